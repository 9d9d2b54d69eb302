set handoff $::env(HANDOFF_DIR)
set objects $::env(OBJECTS_DIR)
file mkdir $objects

# views
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $handoff/rebinner.lef
define_corners ss ff
foreach file $::env(SLOW_LIB_FILES) { read_liberty -corner ss $file }
read_liberty -corner ss $handoff/rebinner_ss.lib
foreach file $::env(FAST_LIB_FILES) { read_liberty -corner ff $file }
read_liberty -corner ff $handoff/rebinner_ff.lib

# pins
set master [[ord::get_db] findMaster rebinner]
if {$master eq "NULL"} { error "$handoff/rebinner.lef has no macro rebinner" }
set directions {}
set buses {}
set supplies {}
foreach term [$master getMTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  lappend bits $name
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> name index]} {
    dict set buses $name [expr {[dict exists $buses $name] ? max($index, [dict get $buses $name]) : $index}]
  }
  dict set directions $name [string tolower [$term getIoType]]
}
foreach corner {ss ff} {
  set names {}
  foreach pin [get_lib_pins rebinner_$corner/rebinner/*] {
    set name [get_full_name $pin]
    if {![dict exists $buses $name] && $name ni $supplies} { lappend names $name }
  }
  if {[lsort $names] ne [lsort $bits]} {
    error "rebinner_$corner.lib and rebinner.lef differ in their signal pins"
  }
}

# wrapper
# one instance of the block, with a port of the same name on each of its signal pins
set netlist [open $objects/rebinner_wrapper.v w]
puts $netlist "module rebinner_wrapper ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
  set range [expr {[dict exists $buses $name] ? " \[[dict get $buses $name]:0\]" : ""}]
  puts $netlist "  $direction$range $name;"
}
set connections [lmap name [dict keys $directions] {format ".%s(%s)" $name $name}]
puts $netlist "  rebinner u_block ([join $connections {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $objects/rebinner_wrapper.v
link_design rebinner_wrapper

# constraints
# func.sdc with the driving cell taken off the clock ports only. At the top the clocks come from
# the top's tree, and the data inputs keep their driver, whose delay the models leave out.
set stream [open constraints/func.sdc]
set text [read $stream]
close $stream
if {![regsub {(\nset_driving_cell [^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text]} {
  error "constraints/func.sdc has no set_driving_cell on all_inputs to take off the clock ports"
}
set stream [open $objects/func_read_back.sdc w]
puts -nonewline $stream $text
close $stream
read_sdc $objects/func_read_back.sdc
set_propagated_clock [all_clocks]

# block timing of the ports
set flat {}
set references {}
set recovery {}
set recovery_clocks {}
set number {(-?[0-9]+\.[0-9]+|none)}
foreach corner {ss ff} {
  set stream [open $handoff/ports_$corner.rpt]
  foreach line [split [read $stream] \n] {
    if {$line eq "" || $line eq "corner $corner"} continue
    if {[regexp {^reference (ring_clk|clk) \S+ (derated|nominal) (-?[0-9]+\.[0-9]+) (-?[0-9]+\.[0-9]+)$} $line -> \
        clock derate early late]} {
      dict set references $corner $derate $clock [list $early $late]
    } elseif {[regexp {^recovery (\S+) (\S+)$} $line -> port pin]} {
      dict lappend recovery $port $corner $pin
    } elseif {[regexp {^recovery_clock (\S+) (derated|nominal) (-?[0-9]+\.[0-9]+) (-?[0-9]+\.[0-9]+)$} $line -> \
        port derate early late]} {
      dict set recovery_clocks $corner $derate $port [list $early $late]
    } elseif {[regexp "^port (\\S+) (input|output) $number $number $number $number\$" $line -> port direction \
        setup hold nominal_setup nominal_hold]} {
      dict set flat $port direction $direction
      dict set flat $port $corner derated setup $setup
      dict set flat $port $corner derated hold $hold
      dict set flat $port $corner nominal setup $nominal_setup
      dict set flat $port $corner nominal hold $nominal_hold
    } else {
      error "ports_$corner.rpt: unread line '$line'"
    }
  }
  close $stream
  foreach derate {derated nominal} {
    foreach clock {clk ring_clk} {
      if {![dict exists $references $corner $derate $clock]} {
        error "ports_$corner.rpt: no $derate reference arrival of $clock"
      }
    }
  }
}
dict for {port values} $flat {
  foreach corner {ss ff} {
    if {![dict exists $values $corner]} { error "$port is missing from ports_$corner.rpt" }
  }
}

# resets
# the flat side of a reset port must come from the recovery checks of its synchronizer, the same
# at both corners, because a path under the reset bound to a pin without a check has nothing in
# the models to compare with. func cuts hold from the reset ports, so removal is not compared.
set resets {}
dict for {port values} $flat {
  if {![string match *rst_n $port]} continue
  set pins {}
  foreach {corner pin} [expr {[dict exists $recovery $port] ? [dict get $recovery $port] : {}}] {
    dict lappend pins $corner $pin
  }
  foreach corner {ss ff} {
    if {![dict exists $pins $corner]} { error "ports_$corner.rpt: no recovery check of $port" }
  }
  if {[lsort [dict get $pins ss]] ne [lsort [dict get $pins ff]]} {
    error "$port reaches other recovery checks at ss than at ff"
  }
  dict set resets $port [lsort [dict get $pins ss]]
}
if {[lsort [dict keys $recovery]] ne [lsort [dict keys $resets]]} {
  error "recovery checks listed for [dict keys $recovery], reset ports [dict keys $resets]"
}

proc port_slack {port corner path_delay} {
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $path_delay -scenes $corner -group_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $path_delay -scenes $corner -group_path_count 1]
  }
  if {![llength $ends]} { return none }
  return [format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

proc group_of {port} {
  foreach {group pattern} {resets *rst_n in in_* out out_* ring ring_*} {
    if {[string match $pattern $port]} { return $group }
  }
  return other
}

# comparison
# port budgets count from the clock arrival at a reference register, which the models carry
# inside their arcs, while the wrapper's port delays count from the clock pin. The reference
# arrival is therefore taken off the read-back slack before the two are compared, late where
# it launches the data (input setup, output hold) and early where it captures, as sign-off
# sees it with the derates and without. A reset port's bound is a set_max_delay that takes no
# clock arrival, while its model arc counts from the clock pins of its synchronizer, so the
# earliest arrival at those pins is taken off in place of the reference register's. With the
# reference register's, the good model read 0.315 ns pessimistic on ring_rst_n at ss on a layout
# whose synchronizer is clocked 0.26 ns before that register, and a ring_rst_n arc made 0.5 ns too
# easy stayed within the bound.
set rows {}
foreach derate {derated nominal} {
  if {$derate eq "nominal"} { unset_timing_derate }
  foreach port [lsort -dictionary [dict keys $flat]] {
    set clock [expr {[string match ring_* $port] ? "ring_clk" : "clk"}]
    foreach corner {ss ff} {
      lassign [dict get $references $corner $derate $clock] early late
      foreach check {setup hold} path_delay {max min} {
        set block [dict get $flat $port $corner $derate $check]
        set model [port_slack [get_ports $port] $corner $path_delay]
        set launch [expr {($check eq "setup") == ([dict get $flat $port direction] eq "input")}]
        set offset [format %.3f [expr {$launch ? -$late : $early}]]
        if {[dict exists $resets $port]} {
          if {![dict exists $recovery_clocks $corner $derate $port]} {
            error "ports_$corner.rpt: no $derate clock arrival at the recovery checks of $port"
          }
          set offset [format %.3f [expr {-[lindex [dict get $recovery_clocks $corner $derate $port] 0]}]]
        }
        if {$block eq "none" || $model eq "none"} {
          set difference [expr {$block eq $model ? "-" : "missing"}]
        } else {
          set difference [format %.3f [expr {$model + $offset - $block}]]
        }
        dict lappend rows "$port $corner $check" $block $model $offset $difference
      }
    }
  }
}

set report [open $handoff/read_back.rpt w]
puts $report "slack of each port in the flat final database (flat) and through the models (model)"
puts $report "difference = model + offset - flat, with the derates of func.sdc and without them (nominal)"
puts $report "reset ports: flat setup is the worst recovery check below, and removal is not timed because func cuts hold"
dict for {port pins} $resets {
  puts $report "  $port recovery [join $pins { }]"
}
puts $report ""
set layout "%-14s %-6s %-6s %9s %9s %9s %10s %12s %13s %18s"
puts $report [format $layout port corner check flat model offset difference \
  nominal_flat nominal_model nominal_difference]
set summary {}
set missing {}
dict for {key values} $rows {
  lassign $key port corner check
  lassign $values block model offset difference nominal_block nominal_model - nominal_difference
  puts $report [format $layout $port $corner $check $block $model $offset $difference \
    $nominal_block $nominal_model $nominal_difference]
  foreach derate {derated nominal} value [list $difference $nominal_difference] {
    if {$value eq "missing"} {
      lappend missing "$port $corner $check $derate"
    } elseif {$value ne "-"} {
      dict lappend summary "[group_of $port] $corner $check $derate" $value
    }
  }
}

# summary
puts $report ""
puts $report [format "%-8s %-6s %-6s %-8s %9s %9s %6s" group corner check derates least most ports]
foreach key [lsort [dict keys $summary]] {
  set values [dict get $summary $key]
  puts $report [format "%-8s %-6s %-6s %-8s %9.3f %9.3f %6d" {*}$key \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

# bound
# a model must never show more slack than the block it stands for. The models are written with
# the block's derates, so every port check, the resets' recovery included, is held to the block's
# derated timing, and the read-back fails where the model's slack exceeds it by more than 0.25 ns. That
# much is allowed because a scalar model sees no input slew. The wrapper's derates apply to the
# models' clock-to-output arcs as well, as the chip's will. That counts the block's variation
# twice on output setup, and output hold needs it, because each clock-to-output arc has one table
# for min and max, taken from the late paths. The differences without derates are reported and
# not bounded, since a model that carries the derates is pessimistic against them by design.
set tolerance 0.25
set optimistic {}
dict for {key values} $rows {
  set difference [lindex $values 3]
  if {[string is double -strict $difference] && $difference > $tolerance} {
    lappend optimistic "$key $difference"
  }
}
puts $report ""
puts $report "derated port checks more than $tolerance ns optimistic: [llength $optimistic]"
foreach line $optimistic { puts $report "  $line" }
close $report
if {[llength $missing]} { error "timed on one side only: [join $missing {, }]" }
if {[llength $optimistic]} {
  error "[llength $optimistic] derated port checks more than $tolerance ns optimistic, see $handoff/read_back.rpt"
}
