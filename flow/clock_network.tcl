# clock network
# the cells and nets from the clock ports to the register and macro clock pins, found by tracing
# forward from the ports through every cell that is neither sequential nor a macro: port buffers,
# trunk and tree buffers, balance cells and clock gates.
proc clock_network {{ports {clk ring_clk}}} {
  set block [ord::get_db_block]
  set cells [dict create]
  set nets [dict create]
  set pending {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    lappend pending [$bterm getNet]
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] && ![string match *__sdlclkp_* [$master getName]]} continue
      if {[dict exists $cells [$inst getName]]} continue
      dict set cells [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT"} { lappend pending [$output getNet] }
      }
    }
  }
  return [list [dict values $cells] [dict values $nets]]
}

# the clock network's cells are fixed in place and its nets marked as clock nets, so that later
# legalization, repair and incremental routing leave the tree and its routes alone.
proc fix_clock_network {} {
  lassign [clock_network] cells nets
  foreach inst $cells {
    if {[$inst getPlacementStatus] ne "FIRM"} { $inst setPlacementStatus FIRM }
  }
  foreach net $nets {
    $net setSigType CLOCK
  }
  puts "clock network: [llength $cells] cells fixed, [llength $nets] nets"
  return [list $cells $nets]
}

# clock trunks
# the nets of the clock network that drive anything but register and macro clock pins: port and
# trunk buffers, tree buffers, clock gates, balance cells and diodes.
proc clock_trunk_nets {} {
  set register_pins [dict create]
  set trunks {}
  foreach net [lindex [clock_network] 1] {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {![dict exists $register_pins $key]} {
        set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
        dict set register_pins $key [expr {$lib_pin ne "" && [get_property $lib_pin is_register_clock]}]
      }
      if {![dict get $register_pins $key]} {
        lappend trunks $net
        break
      }
    }
  }
  return $trunks
}

# a non-default rule equal to the default widths and spacings
proc default_width_rule {name} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule $name]
  if {$rule ne "NULL"} { return $rule }
  set rule [odb::dbTechNonDefaultRule_create $block $name]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [$layer getSpacing]
  }
  return $rule
}

# tree construction

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# a clock cell that falls on a macro or its halo moves to the nearest edge of that hard blockage
proc place_clock_cell {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
    set moves [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - [$master getWidth]}] $y] \
      [list [expr {[$box xMax] - $x}] [$box xMax] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - [$master getHeight]}]] \
      [list [expr {[$box yMax] - $y}] $x [$box yMax]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  set x [expr {max([$core xMin], min(round($x), [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min(round($y), [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# a cell whose input joins net and whose output drives a new net of its own
proc clock_cell {master name net x y} {
  set cell [odb::dbInst_create [ord::get_db_block] $master $name]
  set output [clock_net ${name}_net]
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $net }
    if {[$iterm isOutputSignal]} { $iterm connect $output }
  }
  place_clock_cell $cell $x $y
  return $output
}

# sinks are {x y iterm}, at the pin for a macro and at the cell's middle otherwise
proc clock_sinks {net {skip {}}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getInst] in $skip} continue
    set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  return $sinks
}

proc sink_box {sinks} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

# levels of halving, longer side first, until the box fits a tap region; even, so that the inverters
# of the tree leave the clock in phase
proc tree_depth {box width height} {
  lassign $box x1 y1 x2 y2
  set box_width [expr {$x2 - $x1}]
  set box_height [expr {$y2 - $y1}]
  set depth 0
  while {$box_width > $width || $box_height > $height} {
    if {$box_width >= $box_height} { set box_width [expr {$box_width / 2}] } else { set box_height [expr {$box_height / 2}] }
    incr depth
  }
  return [expr {$depth + $depth % 2}]
}

# the sinks are cut at the median of the longer side of their box until each part has at most count
# sinks and fits in a square of side
proc sink_clusters {sinks count side} {
  lassign [sink_box $sinks] x1 y1 x2 y2
  if {[llength $sinks] <= $count && $x2 - $x1 <= $side && $y2 - $y1 <= $side} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$x2 - $x1 >= $y2 - $y1 ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_clusters [lrange $sorted 0 $half-1] $count $side] \
    [sink_clusters [lrange $sorted $half end] $count $side]]
}

# each cluster of sinks moves to a leaf buffer of its own at its middle, driven from net
proc leaf_buffers {net clusters prefix master} {
  foreach cluster $clusters {
    set sum_x 0
    set sum_y 0
    foreach sink $cluster {
      incr sum_x [lindex $sink 0]
      incr sum_y [lindex $sink 1]
    }
    set leaf [clock_cell $master ${prefix}_leaf_[llength [$net getITerms]] $net \
      [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
    foreach sink $cluster {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $leaf
    }
  }
  return [llength $clusters]
}

# H-tree below net over box: each level halves the box across its longer side, and an inverter at the
# middle of the box drives each half that holds sinks. In the last level the sinks of a half are
# clustered, and the half gets one inverter for every group of up to tap_leaves clusters, so that a
# dense region does not load its tap more than a sparse one. A half with more than half_taps taps
# gets them behind clkbuf_16 cells of its own, each driving at most half_taps taps: a last-level
# node that drove 17 taps took 0.8 ns alone, and one clkbuf_16 driving 13 taps took 0.58 ns with a
# 0.5 ns slew, and each held the latest sinks of its tree. Nodes are recorded as {level net x y},
# where (x y) is the middle of the half that the net reaches.
proc h_tree {net box sinks depth prefix {level 1}} {
  global tree_inverter tree_leaf leaf_sinks leaf_side tap_leaves half_taps
  if {$depth == 0} {
    return [leaf_buffers $net [sink_clusters $sinks $leaf_sinks $leaf_side] $prefix $tree_leaf]
  }
  lassign $box x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  if {$x2 - $x1 >= $y2 - $y1} {
    set axis 0
    set cut $x
    set halves [list [list $x1 $y1 $x $y2] [list $x $y1 $x2 $y2]]
  } else {
    set axis 1
    set cut $y
    set halves [list [list $x1 $y1 $x2 $y] [list $x1 $y $x2 $y2]]
  }
  set leaves 0
  foreach side {0 1} half $halves {
    set part [lmap sink $sinks {expr {([lindex $sink $axis] < $cut) == !$side ? $sink : [continue]}}]
    if {![llength $part]} continue
    lassign $half hx1 hy1 hx2 hy2
    if {$depth > 1} {
      set child [clock_cell $tree_inverter ${prefix}_$side $net $x $y]
      lappend ::clock_tree_nodes [list $level $child [expr {($hx1 + $hx2) / 2}] [expr {($hy1 + $hy2) / 2}]]
      incr leaves [h_tree $child $half $part [expr {$depth - 1}] ${prefix}_$side [expr {$level + 1}]]
      continue
    }
    set clusters [sink_clusters $part $leaf_sinks $leaf_side]
    set middles {}
    foreach cluster $clusters {
      lassign [sink_box $cluster] cx1 cy1 cx2 cy2
      lappend middles [list [expr {($cx1 + $cx2) / 2}] [expr {($cy1 + $cy2) / 2}] $cluster]
    }
    set groups [sink_clusters $middles $tap_leaves 1e12]
    set tap_net $net
    set drivers [expr {int(ceil([llength $groups] / double($half_taps)))}]
    set group_index 0
    foreach group $groups {
      if {$drivers > 1 && $group_index % $half_taps == 0} {
        set tap_net [clock_cell $tree_leaf ${prefix}_${side}_half_[expr {$group_index / $half_taps}] $net $x $y]
      }
      set tap [clock_cell $tree_inverter ${prefix}_${side}_$group_index $tap_net $x $y]
      incr leaves [leaf_buffers $tap [lmap middle $group {lindex $middle 2}] ${prefix}_${side}_$group_index $tree_leaf]
      incr group_index
    }
  }
  return $leaves
}
