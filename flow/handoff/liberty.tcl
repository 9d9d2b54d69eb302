set corner $::env(CORNER)
set results $::env(RESULTS_DIR)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
source flow/handoff/reset_checks.tcl

# corner
# one corner per session, because with two corners loaded the model takes the slow corner's
# clock-to-output for the fast view as well and hides hold misses at the processor top.
switch $corner {
  ss {
    set libraries $::env(SLOW_LIB_FILES)
    set parasitics $results/6_final_slow.spef
  }
  ff {
    set libraries $::env(FAST_LIB_FILES)
    set parasitics $results/6_final_fast.spef
  }
  default { error "CORNER is $corner, not ss or ff" }
}
foreach file $libraries { read_liberty $file }
read_db $results/6_final.odb
read_spef $parasitics

# constraints
# the model is written from a run-time copy of func.sdc without its driving cells and loads.
# write_timing_model counts a port's driving cell into every arc from that port, the clock ports'
# into every arc, and at the processor top the pins are driven by the top's own cells and clock
# tree. Its output arcs take the load at the top as a table index, and with the loads left in
# they counted each output's load twice (about 0.06 ns at ss).
set objects $::env(OBJECTS_DIR)
file mkdir $objects
set stream [open constraints/func.sdc]
set text [read $stream]
close $stream
foreach command {set_driving_cell set_load} {
  if {![regsub -all "\\n$command \[^\\n\]*" $text "\n" text]} {
    error "constraints/func.sdc has no $command to strip"
  }
}
set model_sdc $objects/func_model_$corner.sdc
set stream [open $model_sdc w]
puts -nonewline $stream $text
close $stream

# derates
# write_timing_model sets every set_timing_derate aside, which would leave the block's on-chip
# variation out of the model. The derates are therefore recorded as func.sdc sets them, and the
# block's own delays are written to an SDF, scaled by them (early on the min and late on the max
# values) and annotated back, so that the model is written from derated delays. Only the forms that
# an SDF delay can carry are accepted, which are cell and net delays of clock and data paths alike
# and of both edges, on the whole design or on library cells.
set derates {}
foreach command {set_timing_derate_cmd set_timing_derate_cell_cmd set_timing_derate_inst_cmd
    set_timing_derate_net_cmd} {
  rename ::sta::$command ::sta::sdc_$command
}
proc ::sta::set_timing_derate_cmd {type path edges side factor} {
  lappend ::derates [list design $type $path $edges $side $factor]
  sdc_set_timing_derate_cmd $type $path $edges $side $factor
}
proc ::sta::set_timing_derate_cell_cmd {cell type path edges side factor} {
  lappend ::derates [list [get_name $cell] $type $path $edges $side $factor]
  sdc_set_timing_derate_cell_cmd $cell $type $path $edges $side $factor
}
proc ::sta::set_timing_derate_inst_cmd {args} {
  error "set_timing_derate on an instance cannot be carried into the timing model"
}
proc ::sta::set_timing_derate_net_cmd {args} {
  error "set_timing_derate on a net cannot be carried into the timing model"
}
set ::clock_tree_built 1
read_sdc $model_sdc
foreach command {set_timing_derate_cmd set_timing_derate_cell_cmd set_timing_derate_inst_cmd
    set_timing_derate_net_cmd} {
  rename ::sta::$command {}
  rename ::sta::sdc_$command ::sta::$command
}

set factors {}
foreach record $derates {
  lassign $record target type path edges side factor
  if {$type eq "cell_check" || $edges ne "rise_fall"} {
    error "set_timing_derate $type $edges on $target cannot be carried into the timing model"
  }
  dict set factors $target $type $side $path $factor
}
set scale {}
dict for {target types} $factors {
  dict for {type sides} $types {
    foreach side {min max} {
      if {![dict exists $sides $side clk] || ![dict exists $sides $side data]
          || [dict get $sides $side clk] != [dict get $sides $side data]} {
        error "set_timing_derate $type $side on $target differs between clock and data paths or is unset"
      }
      dict set scale $target $type $side [dict get $sides $side data]
    }
  }
}
foreach type {cell_delay net_delay} {
  if {![dict exists $scale design $type]} { error "func.sdc sets no $type derate on the whole design" }
}

# the SDF writer escapes the hierarchy divider in the flat instance names, and the reader then
# finds none of those cells and only some of their pins, so the escapes are taken out. Every
# delay must come back annotated, or the model would mix derated and nominal arcs.
set nominal_sdf $objects/rebinner_$corner.sdf
set derated_sdf $objects/rebinner_${corner}_derated.sdf
write_sdf -digits 5 -no_timestamp -no_version $nominal_sdf
set input [open $nominal_sdf]
set output [open $derated_sdf w]
set cell_type ""
set scaled 0
set triple {\((-?[0-9]+\.[0-9]+)::(-?[0-9]+\.[0-9]+)\)}
while {[gets $input line] >= 0} {
  set line [string map {\\/ /} $line]
  if {[regexp {^\s*\(CELLTYPE "([^"]+)"\)$} $line -> cell_type]} {
    puts $output $line
    continue
  }
  if {[regexp {^\s*\((INTERCONNECT|IOPATH) } $line -> kind]} {
    if {$kind eq "INTERCONNECT"} {
      set factor [dict get $scale design net_delay]
    } elseif {[dict exists $scale $cell_type cell_delay]} {
      set factor [dict get $scale $cell_type cell_delay]
    } else {
      set factor [dict get $scale design cell_delay]
    }
    set matches [regexp -all -indices -inline $triple $line]
    set empty [regexp -all {\(\)} $line]
    if {![llength $matches] || [llength $matches] / 3 + $empty != [regexp -all {\(} $line] - 1} {
      error "$nominal_sdf: unread delay line '$line'"
    }
    for {set index [expr {[llength $matches] - 3}]} {$index >= 0} {incr index -3} {
      lassign [lrange $matches $index [expr {$index + 2}]] whole early late
      lassign $whole first last
      set early [string range $line {*}$early]
      set late [string range $line {*}$late]
      set line [string replace $line $first $last [format "(%.5f::%.5f)" \
        [expr {$early * [dict get $factor min]}] [expr {$late * [dict get $factor max]}]]]
    }
    incr scaled
  }
  puts $output $line
}
close $input
close $output
read_sdf $derated_sdf
sta::redirect_string_begin
report_annotated_delay
set annotation [sta::redirect_string_end]
if {![regexp {\n-+\n\s*([0-9]+)\s+([0-9]+)\s+([0-9]+)\s*$} $annotation -> total annotated missing]
    || $annotated != $scaled || $missing != 0} {
  error "the derated delays annotate only part of the block:\n$annotation"
}
puts "derates from func.sdc: $scale"
puts "annotated $annotated of $total cell and net delays, scaled by the derates"

# model
write_timing_model -library_name rebinner_$corner -cell_name rebinner $handoff/rebinner_$corner.lib
sta::remove_delay_slew_annotations

# block timing of the ports
# every port budget in func.sdc counts from the clock arrival at one register near the mean
# arrival. For the read-back that arrival is taken as the model's arcs see it, from the clock
# pins without a driving cell, early and late, with the derates and without. Reading func.sdc on
# top then puts the driving cells and loads back, which OpenSTA cannot remove, so the model has
# to be written first. The ports are timed as sign-off reads func.sdc, once with its derates and
# once without.
set report [open $handoff/ports_$corner.rpt w]
puts $report "corner $corner"
set references {}
set clock_arrivals {}
foreach clock {clk ring_clk} {
  dict set references $clock [lindex [at_mean_arrival $clock] end]
}
foreach derate {derated nominal} {
  if {$derate eq "nominal"} { unset_timing_derate }
  dict for {clock pin} $references {
    set arrivals [lmap side {min max} { format %.3f [get_property $pin arrival_${side}_rise] }]
    puts $report "reference $clock [get_full_name $pin] $derate $arrivals"
  }
  # the register clock pins as the model's arcs see them, for the reset ports below
  foreach pin [all_registers -clock_pins] {
    dict set clock_arrivals $derate [get_full_name $pin] \
      [lmap side {min max} { format %.3f [get_property $pin arrival_${side}_rise] }]
  }
}
read_sdc constraints/func.sdc

# a port load set after timing has run drops the parasitics of that port's net, so the
# parasitics are read again now that func.sdc has put the loads back
read_spef $parasitics

proc port_slack {port path_delay {checks {}}} {
  if {[llength $checks]} {
    set ends [find_timing_paths -from $port -to $checks -path_delay $path_delay -group_path_count 1]
  } elseif {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $path_delay -group_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $path_delay -group_path_count 1]
  }
  if {![llength $ends]} { return none }
  set end [lindex $ends 0]
  if {[llength $checks] && [$end check_role] ni {recovery removal}} {
    error "[get_full_name $port] is timed to [get_full_name [$end pin]] as [$end check_role]"
  }
  return [format %.3f [sta::time_sta_ui [$end slack]]]
}

set ports {}
foreach port [get_ports {in_* out_* ring_* rst_n}] {
  if {[get_full_name $port] ne "ring_clk"} { dict set ports [get_full_name $port] $port }
}

# resets
# a reset port is timed to the recovery checks that its bound stands for, found by query. Without
# them its worst path under the bound ends at the input of the synchronizer's bypass gate, which
# has no check and whose output func holds constant, and no model can carry that path. func cuts
# hold from the reset ports, so no removal check is timed and a reset has no hold figure.
# The bound of a reset port is a set_max_delay that takes no clock arrival, while the model's
# setup arc of the port counts from the clock pins of the synchronizer flops that it stands for.
# Their earliest arrival, as the model's arcs see it, is written for the read-back, which takes it
# off the model's slack of that port in place of the reference register's.
set recovery {}
foreach port [get_ports *rst_n] {
  set name [get_full_name $port]
  dict set recovery $name [recovery_endpoints $port]
  foreach pin [dict get $recovery $name] { puts $report "recovery $name [get_full_name $pin]" }
  foreach derate {derated nominal} {
    set early {}
    set late {}
    foreach pin [dict get $recovery $name] {
      set found 0
      foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[dict exists $clock_arrivals $derate [get_full_name $candidate]]} {
          lassign [dict get $clock_arrivals $derate [get_full_name $candidate]] min max
          lappend early $min
          lappend late $max
          set found 1
        }
      }
      if {!$found} { error "no clock pin arrival for the recovery check at [get_full_name $pin]" }
    }
    puts $report "recovery_clock $name $derate [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]"
  }
}

set slacks {}
foreach derate {derated nominal} {
  if {$derate eq "nominal"} { unset_timing_derate }
  dict for {name port} $ports {
    set checks [expr {[dict exists $recovery $name] ? [dict get $recovery $name] : {}}]
    dict lappend slacks $name [port_slack $port max $checks] [port_slack $port min $checks]
  }
}
foreach name [lsort -dictionary [dict keys $slacks]] {
  puts $report "port $name [get_property [dict get $ports $name] direction] [dict get $slacks $name]"
}
close $report
