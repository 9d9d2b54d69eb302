source flow/load.tcl
set ::clock_tree_built 1
load_stage 5_3_route.odb
# the padding is set again, so that the diodes keep clear of padded cells
source flow/padding.tcl
source flow/clock_network.tcl
source flow/decap.tcl

# the router's settings, as in the routing stage
set_routing_layers -signal met1-met4 -clock met3-met4
set route_options [list \
  -output_drc $::env(REPORTS_DIR)/antennas_drc.rpt \
  -verbose 1]

# clock trunks
# the trunks arrive routed on met3 and met4 and FIXED, and must keep that wiring. The repair
# routes again every net with a diode or a moved cell, so the cells on trunk nets are locked while
# it runs. A trunk that breaks the rule itself gets its diodes in the first round and is routed
# again with its guides on met3 and met4, then FIXED. In a later round a trunk that loses its
# wiring stops the stage, because the router keeps the FIXED state that it read at its first call
# in this session and would leave that net unrouted.
source flow/trunk_wiring.tcl
lassign [clock_network] clock_cells
set trunk_nets [clock_trunk_nets]

# antennas
# a fault left by the router gets a diode, and the touched nets are routed again. The fill cells
# come out for each round and go back once no fault is left. Of the decap, only the cells on the
# spots that the diodes will take are removed, because with all of it left in and the padding kept
# the diodes found no site and legalization stopped (DPL-0036). No decap goes back, since decap
# added next to finished wiring can break spacing to it.
report_decap
set report $::env(REPORTS_DIR)/antennas_round.rpt
set rounds 0
while {[check_antennas -report_file $report] && $rounds < 3} {
  remove_fill_cells
  clear_decap_for_diodes $report
  set diodes_before [diode_count]
  set locked {}
  foreach net $trunk_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }

  # later rounds repair only the nets over the rule. With the margin there, the repair's own estimate
  # took two trunks near the rule into the second round on the first two-tap layout and removed
  # their wiring, which that round cannot route again.
  repair_antennas -iterations 1 -ratio_margin [expr {$rounds == 0 ? 10 : 0}]
  puts "round [expr {$rounds + 1}], diodes added: [expr {[diode_count] - $diodes_before}]"

  # the repair leaves every cell with a repaired pin PLACED, clock cells included
  foreach inst $clock_cells { $inst setPlacementStatus FIRM }
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  set rerouted {}
  foreach net $trunk_nets {
    if {[$net getWire] eq "NULL"} { lappend rerouted $net }
  }
  set names [lmap net $rerouted {$net getName}]
  if {[llength $rerouted] && $rounds > 0} { error "antenna repair took the wiring of clock trunks: $names" }
  if {[llength $rerouted]} { puts "clock trunks with diodes: $names, guides moved: [trunk_guides $rerouted]" }

  detailed_route {*}$route_options
  foreach net $rerouted { fix_wiring $net }
  if {[llength $rerouted]} { report_trunk_layers $rerouted }
  filler_placement -prefix FILLER_ {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/antennas.rpt
global_connect

report_decap
report_design_area
save_stage 5_4_antennas.odb
