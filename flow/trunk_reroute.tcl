source flow/load.tcl
set ::clock_tree_built 1
load_stage 5_2_diodes.odb
source flow/clock_network.tcl
source flow/trunk_wiring.tcl

# trunks with diodes
# the trunks whose wiring the diode stage took out are routed again alone on met3 and met4 and made
# FIXED, as in the trunk stage, and then every trunk must meet the antenna rule.
set trunk_nets [clock_trunk_nets]
set unrouted {}
foreach net $trunk_nets {
  if {[$net getWire] eq "NULL"} { lappend unrouted $net }
}
puts "clock trunks to route again: [llength $unrouted] [lmap net $unrouted {$net getName}]"
if {[llength $unrouted]} {
  route_trunks $unrouted $::env(REPORTS_DIR)/trunk_reroute_drc.rpt
}
set faults [trunk_antenna_faults $trunk_nets]
if {[llength $faults]} { error "clock trunks break the antenna rule: [lmap net $faults {$net getName}]" }

save_stage 5_2_rerouted.odb
