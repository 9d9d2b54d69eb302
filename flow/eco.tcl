source flow/load.tcl
set ::clock_tree_built 1
load_stage 5_4_antennas.odb
# the padding is set again, so that new and resized cells keep clear of padded cells, and the clock
# network is left to the tree stage: its cells stay fixed and its nets are out of bounds to repair.
source flow/padding.tcl
source flow/clock_network.tcl
source flow/decap.tcl
source flow/route_point.tcl
lassign [fix_clock_network] clock_cells clock_nets
# with the flow's fanout limit, repair here split routed nets into buf_1 trees that it timed
# without parasitics, and those broke the slew and capacitance limits at sign-off. The
# specification sets no fanout limit, so this stage repairs slew, capacitance and slack only.
set_max_fanout 100000 [current_design]

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

source flow/parallel.tcl
set delay_cells {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
set trunk_nets [clock_trunk_nets]

source flow/route_checks.tcl
set route_options [list \
  -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
  -verbose 1]

# passes
# a pass repairs, routes its changes and gives the nets routed again their diodes. The diodes load
# the nets that they protect, so the database is extracted again after the first pass and, if it
# still misses, repaired once more with those diodes in place. The diodes of the second pass are
# not seen by any repair.
set database 5_4_antennas.odb
set pass 0
while {1} {
  # parasitics
  # sign-off's own SPEF is read where ECO_SPEF_DIR names it (slow.spef and fast.spef), otherwise
  # each corner is extracted in a session of its own, the two side by side. No estimate source is
  # set, so the nets that repair makes or changes are timed with the library's wire load model
  # (EST-0027) until the next extraction. The global route source stops repair_design on this
  # database (RSZ-0074), and the placement source stops repair_timing (GRT-0703).
  if {$pass == 0 && [info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef }
  } else {
    run_together [extraction_commands $database]
    set stem [file rootname $database]
    foreach corner {slow fast} { read_spef -corner $corner $results/${stem}_$corner.spef }
  }

  # setup is judged with scan_en and test_mode held at 0, as func holds them. The flow's
  # constraints leave both free, so that shift paths get hold repair, and then time scan_en into
  # the clock gates at the func period, a path that exists in neither mode (shift has 40 ns). On
  # the spare-cell placement that path alone missed by 0.3 to 0.4 ns extracted, and repairing it
  # stopped repair_timing on a scan_en net (RSZ-0074). Hold and the electrical limits stay judged
  # with both free.
  puts "before eco pass [expr {$pass + 1}]"
  report_worst_slack -max -digits 3
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  puts "with scan_en and test_mode at 0, as in func:"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  set setup_slack [sta::worst_slack_cmd max]
  unset_case_analysis [get_ports {scan_en test_mode}]
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -violators

  # the misses of each corner alone, written by its extraction session
  set corner_misses {}
  foreach corner {slow fast} {
    set corner_report $results/[file rootname $database]_${corner}_electrical.rpt
    if {![file exists $corner_report]} continue
    set file [open $corner_report]
    foreach line [split [read $file] \n] {
      if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} { lappend corner_misses $name }
    }
    close $file
  }
  puts "misses in one-corner sessions: [llength $corner_misses] [lrange $corner_misses 0 9]"

  set misses [expr {$setup_slack < 0 || [sta::worst_slack_cmd min] < 0 || [llength $corner_misses] > 0 ||
    [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]
  if {!$misses} break

  # fill out
  # the decap stays, and only the cells where new and resized cells and diodes go are removed.
  if {$pass == 0} { remove_fill_cells }
  incr pass

  # the misses are read while the extraction still stands for every net, because repair_design
  # times the nets that it changes without parasitics and then no longer reports them
  set misses_file $::env(REPORTS_DIR)/eco_misses_$pass.rpt
  report_check_types -max_slew -max_capacitance -violators > $misses_file

  # starting point
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }

  global_route -start_incremental
  foreach net $clock_nets { $net setDoNotTouch 1 }

  # repair
  # delay cells are kept out of electrical repair. In one round it split fanout with
  # clkdlybuf4s15_1, which then drove 24 loads at a 2 ns slew and cost 1.4 ns of setup after
  # routing.
  set_dont_use $delay_cells
  if {[catch {repair_design} message]} {
    # in the second pass the routes of the first pass's diode nets can stop the tree builder
    # (RSZ-0074); the buffers by hand below then stand in for it
    puts "pass $pass, repair_design stopped: $message"
  }
  unset_dont_use $delay_cells
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -repair_tns 100
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_timing -hold -hold_margin 0.02

  # extracted misses
  # repair_design times the nets that it would change without parasitics, so it can pass a net whose
  # extracted slew or load is over its limit (a 1.1 mm net from a lane result register to its
  # east-edge output register at 1.60 ns). Each such net gets one buf_8 by hand: halfway to the load
  # for a slew miss at one input pin, at the middle of the loads for misses at several input pins of
  # one net (a scan enable branch of 1.7 mm with twelve loads at 1.69 ns), and beside the driver for
  # a miss at a driver.
  # Where the straight line from driver to load crosses a macro, halfway along it lies inside the
  # macro, and the wire goes round the macro's halo: three nets from buf_12 drivers below an SRAM to
  # loads above it were about 450 um apart in a straight line and 1,010 to 1,080 um long on met1 to
  # met3, with 0.50 to 0.54 ns at the load. Such a buffer goes halfway along the wire instead, moved
  # clear of any macro's halo by 2 um; halfway along the straight line, legalization found no site
  # for them (DPL-0036).
  set file [open $misses_file]
  set miss_pins {}
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} { lappend miss_pins $name }
  }
  close $file
  set miss_pins [concat $miss_pins $corner_misses]
  set missed_loads {}
  set missed_drivers {}
  foreach name [lsort -unique $miss_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    # a diode stays on the net that it protects
    if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} continue
    if {[$iterm isInputSignal]} {
      dict lappend missed_loads [$net getName] $pin
    } else {
      dict set missed_drivers [$net getName] $pin
    }
  }
  set buffered {}
  foreach name [lsort -unique [concat [dict keys $missed_drivers] [dict keys $missed_loads]]] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    lassign [$driver getAvgXY] ok driver_x driver_y
    if {![dict exists $missed_drivers $name] && [llength [dict get $missed_loads $name]] == 1} {
      set loads [dict get $missed_loads $name]
      lassign [[sta::sta_to_db_pin $loads] getAvgXY] ok load_x load_y
      set x [expr {($driver_x + $load_x) / 2}]
      set y [expr {($driver_y + $load_y) / 2}]
      if {[lindex [clear_of_blocks $x $y 0] 0] != $x || [lindex [clear_of_blocks $x $y 0] 1] != $y} {
        set middle [wire_middle $net $driver_x $driver_y $load_x $load_y]
        if {$middle eq ""} { error "net $name crosses a blocked box and has no wire from its driver to $loads" }
        lassign $middle x y length
        lassign [clear_of_blocks $x $y [expr {2 * [$block getDbUnitsPerMicron]}]] x y
        puts "pass $pass, $name: halfway along the straight line is blocked; wire [expr {$length / double([$block getDbUnitsPerMicron])}] um, buffer at [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]"
      }
    } elseif {![dict exists $missed_drivers $name]} {
      set loads [dict get $missed_loads $name]
      set sum_x 0.0
      set sum_y 0.0
      foreach load $loads {
        lassign [[sta::sta_to_db_pin $load] getAvgXY] ok load_x load_y
        set sum_x [expr {$sum_x + $load_x}]
        set sum_y [expr {$sum_y + $load_y}]
      }
      set x [expr {round($sum_x / [llength $loads])}]
      set y [expr {round($sum_y / [llength $loads])}]
      lassign [clear_of_blocks $x $y [expr {2 * [$block getDbUnitsPerMicron]}]] x y
    } else {
      set x $driver_x
      set y $driver_y
      set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
      # a macro's pin lies inside its halo, so the buffer goes toward its loads, 2 um beyond the halo
      set macro [$driver getInst]
      if {[[$macro getMaster] isBlock]} {
        set sum_x 0.0
        set sum_y 0.0
        foreach load $loads {
          lassign [[sta::sta_to_db_pin $load] getAvgXY] ok load_x load_y
          set sum_x [expr {$sum_x + $load_x}]
          set sum_y [expr {$sum_y + $load_y}]
        }
        set dx [expr {$sum_x / [llength $loads] - $x}]
        set dy [expr {$sum_y / [llength $loads] - $y}]
        set length [expr {max(hypot($dx, $dy), 1.0)}]
        set box [$macro getBBox]
        set halo [$macro getHalo]
        set margin [expr {2 * [$block getDbUnitsPerMicron]}]
        set x1 [expr {[$box xMin] - [$halo xMin] - $margin}]
        set y1 [expr {[$box yMin] - [$halo yMin] - $margin}]
        set x2 [expr {[$box xMax] + [$halo xMax] + $margin}]
        set y2 [expr {[$box yMax] + [$halo yMax] + $margin}]
        set step [expr {[$block getDbUnitsPerMicron]}]
        set start_x $x
        set start_y $y
        for {set distance 0} {$distance < $length} {incr distance $step} {
          set x [expr {round($start_x + $dx * $distance / $length)}]
          set y [expr {round($start_y + $dy * $distance / $length)}]
          if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} break
        }
      }
    }
    # the antenna diodes that stand nearer a missed load than the buffer and the driver go to the
    # buffer's output with the loads. Left on the driver's side, five diodes beside a scan input kept
    # the whole 1,080 um wire on the buffer's input net, and they stayed at 0.54 ns while the load
    # itself was mended.
    if {![dict exists $missed_drivers $name]} {
      set diodes 0
      set missed $loads
      foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set iterm [sta::sta_to_db_pin $pin]
        if {![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} continue
        lassign [$iterm getAvgXY] ok diode_x diode_y
        set to_buffer [expr {min(abs($diode_x - $x) + abs($diode_y - $y),
          abs($diode_x - $driver_x) + abs($diode_y - $driver_y))}]
        foreach load $missed {
          lassign [[sta::sta_to_db_pin $load] getAvgXY] ok load_x load_y
          if {abs($diode_x - $load_x) + abs($diode_y - $load_y) < $to_buffer} {
            lappend loads $pin
            incr diodes
            break
          }
        }
      }
      if {$diodes} { puts "pass $pass, $name: $diodes antenna diodes beside the missed loads go with them" }
    }
    # the names are given, since insert_buffer crashed while making its own (signal 11)
    set index [llength $buffered]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $loads \
      -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
      -buffer_name eco_${pass}_buffer_$index -net_name eco_${pass}_net_$index
    lappend buffered $name
  }
  puts "pass $pass, nets buffered by hand for extracted misses: [llength $buffered] ([join $buffered {, }])"

  # legalization
  # unchanged cells are locked, so that only new and resized cells move.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "pass $pass, decap cells removed for new or resized cells: [clear_decap_for_cells $changed]"
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $before $name] 1]
    }
  }
  puts "pass $pass, new or resized cells: [llength $changed]"

  # every signal net on a new or resized cell is routed again: a net that had wires loses them,
  # since its pins have moved, and a net that repair or the buffers by hand made has none yet.
  set touched {}
  set new_nets 0
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
      dict set touched [$net getName] $net
      if {[$net getWire] eq "NULL"} {
        incr new_nets
      } else {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "pass $pass, nets routed again: [dict size $touched], of which without wires before: $new_nets"
  check_trunk_wiring $trunk_nets "pass $pass repair"

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$pass.rpt

  # routing
  set_routing_layers -signal met1-met4 -clock met3-met4
  if {[dict size $touched]} { detailed_route {*}$route_options }
  check_routed [dict values $touched] "pass $pass repair"

  # long nets that are routed again can break the antenna rule again. The clock nets are released
  # first, since the repair stops on a net that is out of bounds (ODB-0373), and the repair leaves
  # every cell with a repaired pin PLACED, clock cells included.
  foreach net $clock_nets { $net setDoNotTouch 0 }
  set report $::env(REPORTS_DIR)/eco_antennas_round.rpt
  # the diodes that the legalization below moves are routed again, which can break the rule on
  # their nets once more (one net in the development build of the spare cells), so the repair and
  # the legalization repeat until the check finds nothing, at most three times
  set settled 0
  for {set attempt 1} {$attempt <= 3 && !$settled} {incr attempt} {
    set rounds 0
    while {[check_antennas -report_file $report] && $rounds < 3} {
      clear_decap_for_diodes $report
      repair_antennas -iterations 1 -ratio_margin 10
      foreach inst $clock_cells { $inst setPlacementStatus FIRM }
      check_trunk_wiring $trunk_nets "pass $pass antenna repair"
      detailed_route {*}$route_options
      incr rounds
    }

    # diodes beside padded cells
    # the diode repair legalizes without the padding, and the diode rounds of 5_4_antennas left eight
    # padded cells with a diode in the gap beside them (DPL-0011). Every diode is legalized again
    # with all other cells locked, and the nets of the diodes that moved are routed again. Each diode
    # that has to move gets a decap cell near it taken out first, to leave it a site.
    puts "pass $pass, decap cells removed for diodes beside padded cells: [clear_decap_for_padding $padded_masters]"
    set diodes {}
    set locked {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
        lappend diodes [list $inst [$inst getLocation]]
      } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set moved {}
    foreach entry $diodes {
      lassign $entry inst place
      if {[$inst getLocation] ne $place} { lappend moved $inst }
    }
    puts "pass $pass, diodes moved clear of the padding: [llength $moved]"
    if {[llength $moved] > 0} {
      global_route -start_incremental
      set diode_nets {}
      foreach inst $moved {
        set net [[$inst findITerm DIODE] getNet]
        if {$net eq "NULL"} continue
        lappend diode_nets $net
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      }
      check_trunk_wiring $trunk_nets "pass $pass diode legalization"
      global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_diodes_$pass.rpt
      detailed_route {*}$route_options
      check_routed $diode_nets "pass $pass diode legalization"
    }
    set settled [expr {![check_antennas -report_file $report]}]
  }
  puts "pass $pass, antenna rule [expr {$settled ? "met" : "still broken"}] after [expr {$attempt - 1}] repair and legalization rounds"

  if {$pass == 2} break
  set database 5_5_eco_pass$pass.odb
  save_stage $database
}

# a clean database goes through unchanged, decap included.
if {$pass == 0} {
  puts "nothing to repair"
  save_stage 5_5_eco.odb
  exit
}

# every signal net is routed, the ECO's own included
check_routed [$block getNets] "the eco"

# fill
# only fill cells go back, since decap added next to finished wiring can break spacing to it.
filler_placement -prefix FILLER_ {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
# the padding is taken off for the check, since the fill stage put decap cells beside padded cells
set_placement_padding -masters $padded_masters -left 0 -right 0
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.rpt
report_decap

save_stage 5_5_eco.odb
