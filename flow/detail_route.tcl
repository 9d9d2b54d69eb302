source flow/load.tcl
set ::clock_tree_built 1
load_stage 5_2_rerouted.odb

# detailed routing
# the router keeps to met1 to met4 and follows the guides. The clock trunks arrive routed and FIXED,
# and the router works around them. Pin access was computed on this same placement in a stage of its
# own and is kept in the database.
set_routing_layers -signal met1-met4 -clock met3-met4
set route_options [list \
  -output_drc $::env(REPORTS_DIR)/route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -drc_report_iter_step 10 \
  -no_pin_access \
  -verbose 1]
detailed_route {*}$route_options

# the router's own antenna count is kept as a report; the diode rounds are the next stage
check_antennas -report_file $::env(REPORTS_DIR)/route_antennas.rpt
global_connect

report_design_area
save_stage 5_3_route.odb
