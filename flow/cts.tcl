source flow/load.tcl
load_stage 3_4_detail_place.odb
source flow/padding.tcl
source flow/clock_network.tcl

set block [ord::get_db_block]
file mkdir $::env(REPORTS_DIR)

set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

# clock port buffers
# each clock port drives one clkbuf_16 placed at the core edge beside it, and legalization may move
# it a row inwards (the clk buffer stands in the second row, since the scan output buffers hold
# the first). Otherwise the port's weak driver
# (buf_2 in the constraints) drives the wire to the root of the tree, which costs about 1.5 ns of
# insertion delay and a 2 ns slew at ss. The port keeps its net, which carries the port's name, and
# the loads move to a new net behind the buffer: with the port moved to a new net instead, the
# netlist written from the database named two nets clk, and sign-off found the port and the buffer
# driving one net and the buffer's input undriven.
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set buffered [odb::dbNet_create $block ${port}_buffered]
  $buffered setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  set buffer [odb::dbInst_create $block $clock_buffer ${port}_port_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$clock_buffer getWidth]))}]
  set y [expr {[$pin yMin] < [$core yMin] ? [$core yMin] : [$core yMax] - [$clock_buffer getHeight]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# tree cells
set tree_inverter [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set tree_leaf [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set tap_width [expr {450 * $dbu}]
set tap_height [expr {300 * $dbu}]
set leaf_sinks 16
set leaf_side [expr {80 * $dbu}]
set tap_leaves 8
set half_taps 4
set trunk_spacing [expr {1000.0 * $dbu}]

# repeaters of one master from net to a point, the last one standing there; returns its net
proc run_trunk {net master from_x from_y to_x to_y count prefix} {
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set net [clock_cell $master ${prefix}_$index $net \
      [expr {$from_x + ($to_x - $from_x) * $fraction}] [expr {$from_y + ($to_y - $from_y) * $fraction}]]
  }
  puts [format "%s: %d %s over %.0f um to (%.1f %.1f) um" $prefix $count [$master getName] \
    [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($::dbu)}] \
    [expr {$to_x / double($::dbu)}] [expr {$to_y / double($::dbu)}]]
  return $net
}

# clock gates
# only the gates whose clock pin lies on the clk network are the design's. Spare gates have their
# clock tied and their output open, and are left where they stand.
set port_buffer [$block findInst clk_port_buffer]
set clk_net [[$port_buffer findITerm X] getNet]
set gates {}
set spare_gates 0
foreach inst [$block getInsts] {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm CLK] getNet] eq $clk_net} {
    lappend gates $inst
  } else {
    incr spare_gates
  }
}
if {![llength $gates]} { error "no clock gate on the clk network" }
puts "clock gates: [llength $gates] design gates, $spare_gates spare gates left out"

# ungated tree
# the ungated registers and every SRAM clock pin share one H-tree from the middle of their box, which
# is the hub. Its levels are clkinv_16 stages, because an inverter stage covers a millimetre at
# ss in about 60% of the time of a clkbuf_16 stage. The trunk from the port buffer to the hub
# has an even number of inverters, so that the hub and the clock gates see the clock in phase.
set ungated [clock_sinks $clk_net $gates]
set box [sink_box $ungated]
lassign $box x1 y1 x2 y2
set hub_x [expr {($x1 + $x2) / 2}]
set hub_y [expr {($y1 + $y2) / 2}]
lassign [$port_buffer getLocation] start_x start_y
set distance [expr {abs($hub_x - $start_x) + abs($hub_y - $start_y)}]
set count [expr {max(2, int(ceil($distance / $trunk_spacing)))}]
set hub_net [run_trunk $clk_net $tree_inverter $start_x $start_y $hub_x $hub_y [expr {$count + $count % 2}] clk_trunk]

set clock_tree_nodes [list [list 0 $hub_net $hub_x $hub_y]]
set depth [tree_depth $box $tap_width $tap_height]
set leaves [h_tree $hub_net $box $ungated $depth clk_tree]
puts [format "ungated tree: %d sinks, box %.0f x %.0f um, %d levels, %d leaf buffers" [llength $ungated] \
  [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}] $depth $leaves]

# gated trees
# each gate stands at the middle of its registers and is fed from the node of the ungated tree
# nearest to it after zero or two inverters, so that its clock is in phase. Below the gate the same
# H-tree is built over its own registers. Only nodes of the ungated tree may feed a gate, since a
# node below another gate carries that gate's enable.
set feed_nodes [lmap node $clock_tree_nodes {expr {[lindex $node 0] in {0 2} ? $node : [continue]}}]
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [clock_sinks $gated_net]
  set box [sink_box $sinks]
  lassign $box x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set best ""
  foreach node $feed_nodes {
    lassign $node level net node_x node_y
    set gap [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $net $level] }
  }
  lassign $best gap net level
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $net
  place_clock_cell $gate $x $y
  set depth [tree_depth $box $tap_width $tap_height]
  set prefix [string map {/ _} [file dirname [file dirname [$gate getName]]]]_clock
  set leaves [h_tree $gated_net $box $sinks $depth $prefix]
  puts [format "%s: %d sinks, fed from %s (level %d, %.0f um), box %.0f x %.0f um, %d levels, %d leaf buffers" \
    [$gate getName] [llength $sinks] [$net getName] $level [expr {$gap / double($dbu)}] \
    [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}] $depth $leaves]
}

# ring clock
# ring_clk has no insertion target, so clkbuf_16 repeaters carry it to its registers.
set ring_buffer [$block findInst ring_clk_port_buffer]
set ring_net [[$ring_buffer findITerm X] getNet]
set sinks [clock_sinks $ring_net]
set box [sink_box $sinks]
lassign $box x1 y1 x2 y2
lassign [$ring_buffer getLocation] start_x start_y
set x [expr {($x1 + $x2) / 2}]
set y [expr {($y1 + $y2) / 2}]
set count [expr {int(ceil((abs($x - $start_x) + abs($y - $start_y)) / $trunk_spacing))}]
set ring_root [run_trunk $ring_net $tree_leaf $start_x $start_y $x $y $count ring_clk_trunk]
set depth [tree_depth $box $tap_width $tap_height]
set leaves [h_tree $ring_root $box $sinks $depth ring_clk_tree]
puts "ring_clk tree: [llength $sinks] sinks, $depth levels, $leaves leaf buffers"

# port budgets on the built tree
# the constraints measure the port budgets from the mean clock arrival at the registers, so they are
# read again now that the tree exists.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement

# phase
# every path from the port must hold an even number of inverters. A register reached through an odd
# number sees its rising edge half a period late, so the stage stops on it.
report_checks -path_delay max -format end > /dev/null
set half_period [expr {[get_property [get_clocks clk] period] / 2}]
foreach pin [all_registers -clock clk -clock_pins] {
  if {[get_property $pin arrival_max_rise] > $half_period} {
    error "the clock reaches [get_full_name $pin] inverted"
  }
}

# tap balance
# a tap in a sparse region drives fewer and nearer leaves than one in a dense region, so it arrives
# early. Each tap whose latest sink arrives before the latest of all by at least the delay of one of
# the cells below gets the longest such cell ahead of its inverter, once. A second cell in series
# would speed up the first, so the delays below would no longer hold.
proc tap_arrivals {} {
  report_checks -path_delay max -format end > /dev/null
  set arrivals [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set leaf [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    set tap [[[[$leaf getInst] findITerm A] getNet] getFirstOutput]
    dict lappend arrivals [[$tap getInst] getName] [get_property $pin arrival_max_rise]
  }
  set taps [dict create]
  dict for {name values} $arrivals {
    set values [lsort -real $values]
    dict set taps $name [list [lindex $values 0] [lindex $values end]]
  }
  return $taps
}

proc sink_window {taps} {
  set early 1e9
  set late 0.0
  dict for {name range} $taps {
    set early [expr {min($early, [lindex $range 0])}]
    set late [expr {max($late, [lindex $range 1])}]
  }
  return [list $early $late]
}

# delay added ahead of a clkinv_16 tap at ss, as read on the two-tap placement: clkdlybuf4s25_2 0.72
# to 0.75 ns, clkdlybuf4s18_2 0.55 to 0.58 ns, clkbuf_4 0.37 to 0.40 ns and clkbuf_8 0.29 to 0.32 ns.
# The clkbuf_8 threshold is kept below its delay, because the overshoot step below takes back any cell
# that makes its tap later than the latest tap without a cell. Each run prints the delays again for
# the placement at hand. The two delay buffers keep the tap input's slew near 0.4 ns, where a
# clkbuf_1 of the same delay gave about 0.85 ns against the 0.5 ns limit.
set delay_cells [list \
  0.75 sky130_fd_sc_hd__clkdlybuf4s25_2 \
  0.58 sky130_fd_sc_hd__clkdlybuf4s18_2 \
  0.38 sky130_fd_sc_hd__clkbuf_4 \
  0.24 sky130_fd_sc_hd__clkbuf_8]
set taps [tap_arrivals]
lassign [sink_window $taps] early late
puts [format "before balance: %d taps, sinks %.3f to %.3f ns" [dict size $taps] $early $late]
set balance_cells 0
set balanced {}
dict for {name range} $taps {
  set shortfall [expr {$late - [lindex $range 1]}]
  set master ""
  foreach {delay cell} $delay_cells {
    if {$shortfall >= $delay} {
      set master [[ord::get_db] findMaster $cell]
      break
    }
  }
  if {$master eq ""} continue
  set tap [$block findInst $name]
  set input [$tap findITerm A]
  lassign [$tap getLocation] x y
  set name_index clk_balance_$balance_cells
  set delayed [clock_cell $master $name_index [$input getNet] [expr {$x - [$master getWidth]}] $y]
  $input disconnect
  $input connect $delayed
  dict set balanced $name $name_index
  incr balance_cells
}
estimate_parasitics -placement
set taps [tap_arrivals]

# balance cell delays on this placement, from each cell's input to its output
set measured {}
dict for {name cell} $balanced {
  set master [[[$block findInst $cell] getMaster] getName]
  dict lappend measured $master [expr {[get_property [get_pins $cell/X] arrival_max_rise] - \
    [get_property [get_pins $cell/A] arrival_max_rise]}]
}
dict for {master delays} $measured {
  set delays [lsort -real $delays]
  puts [format "balance cell %s: %d cells, %.3f to %.3f ns" $master [llength $delays] [lindex $delays 0] [lindex $delays end]]
}

# overshoot
# a balanced tap that ends after the latest tap without a balance cell gets the next faster cell, or
# loses its cell when it has the fastest. The reference is read again after each round, because
# once the cells are in, the taps without one arrive earlier than before balance.
set stepped 0
set removed 0
set rounds 0
while {1} {
  set reference 0.0
  dict for {name range} $taps {
    if {![dict exists $balanced $name]} { set reference [expr {max($reference, [lindex $range 1])}] }
  }
  set changed 0
  dict for {name cell} $balanced {
    if {[lindex [dict get $taps $name] 1] <= $reference} continue
    set changed 1
    set inst [$block findInst $cell]
    set faster ""
    set found 0
    foreach {delay master} $delay_cells {
      if {$found} {
        set faster $master
        break
      }
      if {$master eq [[$inst getMaster] getName]} { set found 1 }
    }
    if {$faster ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $faster]
      incr stepped
      continue
    }
    set input [[$block findInst $name] findITerm A]
    set delayed [$input getNet]
    set source [[$inst findITerm A] getNet]
    $input disconnect
    $input connect $source
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $delayed
    dict unset balanced $name
    incr removed
    incr balance_cells -1
  }
  if {!$changed} break
  incr rounds
  estimate_parasitics -placement
  set taps [tap_arrivals]
  puts [format "overshoot round %d: reference %.3f ns" $rounds $reference]
}
estimate_parasitics -placement
lassign [sink_window [tap_arrivals]] early late
puts [format "after balance: %d cells (%d made faster and %d taken out in %d rounds), sinks %.3f to %.3f ns" \
  $balance_cells $stepped $removed $rounds $early $late]

report_clock_skew -scenes slow -digits 3
report_clock_latency -clocks clk -scenes slow -digits 3 > $::env(REPORTS_DIR)/cts_latency_slow.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# setup and hold repair
# hold is repaired with 0.1 ns in hand, because the placement estimate is optimistic against the
# extracted parasitics at the fast corner.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.1

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports
report_design_area
report_clock_skew -scenes slow -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
foreach corner {slow fast} {
  puts "$corner corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3
  report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 > $::env(REPORTS_DIR)/cts_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 > $::env(REPORTS_DIR)/cts_hold_$corner.rpt
}

# the tree's cells are fixed from here on and its nets marked as clock nets
fix_clock_network

save_stage 4_cts.odb
