source flow/load.tcl
set ::clock_tree_built 1
load_stage 5_2_access.odb
source flow/clock_network.tcl
source flow/trunk_wiring.tcl

# clock trunks
# the trunks are routed in detail alone and ahead of every other net, on met3 and met4, and made
# FIXED. The signal route runs in a session of its own, because the router keeps the view of a net
# that it has routed once and would not see the new wire type. Pin access comes from the stage
# before, computed with the signal layers.
route_trunks [clock_trunk_nets] $::env(REPORTS_DIR)/trunk_route_drc.rpt

save_stage 5_2_trunks.odb
