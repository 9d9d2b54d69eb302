source flow/load.tcl
load_stage 1_synth.odb

source flow/outline.tcl
set block [ord::get_db_block]
set outline [outline::derive $block]
outline::report $outline
initialize_floorplan -site $outline::site_name -die_area [dict get $outline die] -core_area [dict get $outline core]
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

# tie cells
set tie_library [get_name [get_property [lindex [get_lib_cells sky130_fd_sc_hd__conb_1] 0] library]]
repair_tie_fanout -separation 5 $tie_library/sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 $tie_library/sky130_fd_sc_hd__conb_1/HI

save_stage 2_1_floorplan.odb
