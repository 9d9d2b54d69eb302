package require json

proc fail_now {message} {
  puts "FAIL targets: $message"
  exit 1
}

foreach name {SYNTH_ODB FLOORPLAN_ODB} {
  if {![info exists ::env($name)]} {
    fail_now "$name is not set"
  }
}
set synth_odb $::env(SYNTH_ODB)
set floorplan_odb $::env(FLOORPLAN_ODB)
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]
set bench_log [expr {[info exists ::env(BENCH_LOG)] ? $::env(BENCH_LOG) : ""}]
set aspect_target 1.6
set aspect_tolerance 0.02
set utilization_target 44.0
set utilization_tolerance 1.0
set outline_tolerance 0.005
set planned_cells 38566
set estimated_cells 38000
set ir_share_pct 0.5
set failed 0

proc verdict {name good text} {
  global failed
  if {$good} {
    puts "pass $name: $text"
  } else {
    puts "FAIL $name: $text"
    set failed 1
  }
}

# cells with a signal pin, and macros
proc cell_figures {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set macros 0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        break
      }
    }
  }
  return [list $cells $cell_area $macros $macro_area]
}

foreach file [list $synth_odb $floorplan_odb] {
  if {![file readable $file]} {
    fail_now "cannot read $file"
  }
}

proc open_block {file} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set chip [$database getChip]
  if {$chip eq "NULL"} {
    fail_now "$file holds no design"
  }
  return [$chip getBlock]
}

# synthesized netlist
set synth_block [open_block $synth_odb]
lassign [cell_figures $synth_block] synth_cells synth_area macros macro_area
if {$synth_cells == 0 || $macros == 0} {
  fail_now "$synth_odb has $synth_cells cells and $macros macros"
}
puts "synthesized netlist: $synth_odb"
puts [format "  %d cells, %.0f um2, %d macros, %.0f um2" $synth_cells $synth_area $macros $macro_area]

# floorplan
set block [open_block $floorplan_odb]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$die_width <= 0 || $die_height <= 0 || $core_area <= 0} {
  fail_now "$floorplan_odb has no floorplan"
}
lassign [cell_figures $block] floorplan_cells floorplan_area floorplan_macros floorplan_macro_area
puts "floorplan: $floorplan_odb"
puts [format "  die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

# outline
set aspect [expr {$die_width / $die_height}]
verdict outline [expr {$die_width > $die_height && abs($aspect / $aspect_target - 1) <= $aspect_tolerance}] \
  [format "width over height %.3f with the long side west to east, target %.1f within 2%%" $aspect $aspect_target]

# derived outline
if {[catch {
  source flow/outline.tcl
  set derived [outline::derive $synth_block]
} message]} {
  fail_now "no outline derived from $synth_odb: $message"
}
outline::report $derived
set mismatches {}
foreach name {die core} rect [list $die $core] {
  set placed [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  foreach corner {x1 y1 x2 y2} value $placed wanted [dict get $derived $name] {
    set value [expr {$value / double($dbu)}]
    if {abs($value - $wanted) > $outline_tolerance} {
      lappend mismatches [format "%s %s %.3f um against %.3f um" $name $corner $value $wanted]
    }
  }
}
if {[llength $mismatches] == 0} {
  verdict derived_outline 1 "die and core equal the outline derived from the synthesized netlist\
within $outline_tolerance um"
} else {
  verdict derived_outline 0 "the floorplan differs from the outline derived from the synthesized netlist:\
[join $mismatches {, }]"
}

# starting utilization
# the synthesized cells count, before scan replacement and ties, as the core was sized from them
set utilization [expr {100.0 * ($synth_area + $macro_area) / $core_area}]
set placed_utilization [expr {100.0 * ($floorplan_area + $floorplan_macro_area) / $core_area}]
verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "synthesized cells and macros over the core %.1f%%, target %.0f%% within 1 point" \
    $utilization $utilization_target]
puts [format "  with the floorplan's own cells (scan flops and ties) %.1f%%" $placed_utilization]

# latency from the bench
set latencies {}
if {$report_file ne ""} {
  if {![file readable $report_file]} {
    fail_now "cannot read $report_file"
  }
  set handle [open $report_file]
  set report [json::json2dict [read $handle]]
  close $handle
  set figures [expr {[dict exists $report figures] ? [dict get $report figures] : {}}]
  foreach key {bench_latency_cycles bench_min_latency_cycles bench_max_latency_cycles} {
    if {[dict exists $figures $key]} {
      lappend latencies [dict get $figures $key]
    }
  }
  puts "bench figures: $report_file"
} elseif {$bench_log ne ""} {
  if {![file readable $bench_log]} {
    fail_now "cannot read $bench_log"
  }
  set handle [open $bench_log]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^FIGURE latency_cycles (\S+)} $line -> value]} {
      lappend latencies $value
    }
  }
  close $handle
  puts "bench figures: $bench_log"
} else {
  fail_now "neither REPORT nor BENCH_LOG is given"
}
# ir drop share
# the specification's 3% per rail is shared with the processor's grid above the met5 pins, because
# the drops add. The block keeps 0.5% and leaves the rest to the chip.
if {$report_file ne ""} {
  if {![dict exists $figures ir_drop_pct]} {
    fail_now "no ir_drop_pct figure in $report_file"
  }
  set ir_drop [dict get $figures ir_drop_pct]
  verdict ir_share [expr {[string is double -strict $ir_drop] && $ir_drop <= $ir_share_pct}] \
    "worst static drop $ir_drop% of the supply, the block's share $ir_share_pct%"
} else {
  verdict ir_share 0 "no sign-off report to read the drop from"
}

if {[llength $latencies] == 0} {
  fail_now "no latency_cycles figure"
}

# latency target
if {[catch {
  set handle [open design.json]
  set design [json::json2dict [read $handle]]
  close $handle
} message]} {
  fail_now "cannot read design.json: $message"
}
if {![dict exists $design defines REBINNER_TAPS]} {
  fail_now "design.json has no REBINNER_TAPS define"
}
set taps [dict get $design defines REBINNER_TAPS]
if {![string is integer -strict $taps]} {
  fail_now "REBINNER_TAPS is '$taps', not a tap count"
}
set latency_target [expr {13 + $taps}]

set latency_good 1
foreach value $latencies {
  if {![string is double -strict $value] || $value != $latency_target} {
    set latency_good 0
  }
}
verdict latency $latency_good "L = [join [lsort -unique $latencies] {, }] cycles, the specification's 13 + TAPS\
is $latency_target at TAPS = $taps (the bound of 20 is a sign-off goal)"

# size
# the planned size counts the macros as cells, as the synthesis report does, and the estimate
# leaves them out
set synth_instances [expr {$synth_cells + $macros}]
puts [format "size: %d cells and %d macros synthesized, %d in all against the planned %d (%.3f times),\
the cells %.3f times the estimated %d, %d cells in the floorplan" \
  $synth_cells $macros $synth_instances $planned_cells [expr {double($synth_instances) / $planned_cells}] \
  [expr {double($synth_cells) / $estimated_cells}] $estimated_cells $floorplan_cells]

if {$failed} {
  puts "FAIL targets"
  exit 1
}
puts "PASS targets"
exit 0
