# guides
proc guide_entry {guide} {
  set box [$guide getBox]
  return [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
}

proc add_guide {net entry} {
  lassign $entry layer via_layer x1 y1 x2 y2 congested to_term jumper
  set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
  $guide setIsConnectedToTerm $to_term
  $guide setIsJumper $jumper
}

# the guides of every other net are taken out and handed back, so that the router sees the given
# nets alone
proc keep_guides_of {nets} {
  set kept [dict create]
  foreach net $nets { dict set kept [$net getName] 1 }
  set saved {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $kept [$net getName]]} continue
    set guides [lmap guide [$net getGuides] {guide_entry $guide}]
    if {[llength $guides] == 0} continue
    lappend saved $net $guides
    $net clearGuides
  }
  return $saved
}

proc restore_guides {saved} {
  foreach {net guides} $saved {
    foreach entry $guides { add_guide $net $entry }
  }
}

# trunk guides on met3 and met4
# a guide below met3 that spans more than one gcell moves to met3 if horizontal and to met4 if
# vertical, with a gcell of both layers at each end to keep it joined. Guides of one gcell below met3
# are dropped, and the gcell of every pin gets met3, from which the router drops a via stack.
proc trunk_guides {nets} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set met3 [$tech findLayer met3]
  set met4 [$tech findLayer met4]
  set lowest [$met3 getRoutingLevel]
  set grid_x [[$block getGCellGrid] getGridX]
  set grid_y [[$block getGCellGrid] getGridY]
  set die [$block getDieArea]
  set die_x [$die xMax]
  set die_y [$die yMax]
  set moved 0

  foreach net $nets {
    set guides {}
    foreach guide [$net getGuides] {
      set entry [guide_entry $guide]
      lassign $entry layer via_layer x1 y1 x2 y2
      if {[$layer getRoutingLevel] >= $lowest} {
        lappend guides $entry
        continue
      }
      set span_x [gcell_span $grid_x $die_x $x1 $x2]
      set span_y [gcell_span $grid_y $die_y $y1 $y2]
      if {[llength $span_x] == 1 && [llength $span_y] == 1} continue
      incr moved
      if {[llength $span_x] > 1} {
        set target $met3
        set ends [list [list $x1 $y1 [lindex $span_x 0 1] $y2] [list [lindex $span_x end 0] $y1 $x2 $y2]]
      } else {
        set target $met4
        set ends [list [list $x1 $y1 $x2 [lindex $span_y 0 1]] [list $x1 [lindex $span_y end 0] $x2 $y2]]
      }
      lappend guides [list $target $target $x1 $y1 $x2 $y2 0 0 0]
      foreach end $ends {
        lappend guides [list $met3 $met3 {*}$end 0 0 0] [list $met4 $met4 {*}$end 0 0 0]
      }
    }

    set pins {}
    foreach iterm [$net getITerms] { lappend pins [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getBBox] }
    foreach box $pins {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lassign [lindex [gcell_span $grid_x $die_x $x $x] 0] gx1 gx2
      lassign [lindex [gcell_span $grid_y $die_y $y $y] 0] gy1 gy2
      lappend guides [list $met3 $met3 $gx1 $gy1 $gx2 $gy2 0 1 0]
    }

    $net clearGuides
    foreach entry $guides { add_guide $net $entry }
  }
  return $moved
}

# gcells, as pairs of edges, that the range low to high overlaps
proc gcell_span {edges limit low high} {
  set cells {}
  foreach start $edges end [concat [lrange $edges 1 end] $limit] {
    if {$low == $high ? $start <= $low && $low < $end : $start < $high && $low < $end} {
      lappend cells [list $start $end]
    }
  }
  return $cells
}

# wiring made FIXED
# the detailed router neither rips up nor rewrites a net whose first wire path is FIXED. The wire is
# decoded and encoded again op for op with that type. The decoder gives no patch rectangle to Tcl,
# so those are read from the raw stream, and the new stream must equal the old one but for the wire
# type. In that stream op 14 is a rectangle, and ops 0, 1, 2 and 13 start a path and carry the wire
# type in their top three bits (0x40 is FIXED). The net itself stays ROUTED, because antenna repair
# takes the wiring only of ROUTED nets and tries to build any other from its guides (ANT-0016).
proc fix_wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} return
  set before [raw_wire $wire]
  set index 0
  set rects {}
  foreach {op data} $before {
    if {($op & 0x1f) == 14} { lappend rects [lmap offset {0 2 4 6} {lindex $before [expr {$index + $offset + 1}]}] }
    incr index 2
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set id [$decoder getJunctionId]
    switch $op \
      $odb::dbWireDecoder_PATH { lappend ops [list path [$decoder getLayer]] } \
      $odb::dbWireDecoder_JUNCTION { lappend ops [list junction [$decoder getJunctionValue]] } \
      $odb::dbWireDecoder_SHORT { lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer]] } \
      $odb::dbWireDecoder_VWIRE { lappend ops [list virtual [$decoder getJunctionValue] [$decoder getLayer]] } \
      $odb::dbWireDecoder_POINT { lappend ops [list point $id {*}[$decoder getPoint]] } \
      $odb::dbWireDecoder_POINT_EXT { lappend ops [list point $id {*}[$decoder getPoint_ext]] } \
      $odb::dbWireDecoder_VIA { lappend ops [list via $id [$decoder getVia]] } \
      $odb::dbWireDecoder_TECH_VIA { lappend ops [list tech_via $id [$decoder getTechVia]] } \
      $odb::dbWireDecoder_RECT { set rects [lassign $rects rect]; lappend ops [list rect {*}$rect] } \
      $odb::dbWireDecoder_ITERM { lappend ops [list iterm [$decoder getITerm]] } \
      $odb::dbWireDecoder_BTERM { lappend ops [list bterm [$decoder getBTerm]] } \
      default { error "wire of [$net getName]: op $op cannot be encoded again" }
  }

  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  foreach entry $ops {
    set args [lassign $entry kind]
    switch $kind {
      path { $encoder newPath [lindex $args 0] FIXED }
      junction { $encoder newPath [dict get $ids [lindex $args 0]] FIXED }
      short { $encoder newPathShort [dict get $ids [lindex $args 0]] [lindex $args 1] FIXED }
      virtual { $encoder newPathVirtualWire [dict get $ids [lindex $args 0]] [lindex $args 1] FIXED }
      point { dict set ids [lindex $args 0] [$encoder addPoint {*}[lrange $args 1 end]] }
      via { dict set ids [lindex $args 0] [$encoder addVia [lindex $args 1]] }
      tech_via { dict set ids [lindex $args 0] [$encoder addTechVia [lindex $args 1]] }
      rect { $encoder addRect {*}$args }
      iterm { $encoder addITerm [lindex $args 0] }
      bterm { $encoder addBTerm [lindex $args 0] }
    }
  }
  $encoder end

  set after [raw_wire $wire]
  if {[llength $after] != [llength $before]} { error "wire of [$net getName] changed length when made FIXED" }
  foreach {old old_data} $before {new new_data} $after {
    set kind [expr {$old & 0x1f}]
    if {$kind in {0 1 2 13}} {
      set same [expr {$kind == ($new & 0x1f) && ($new & 0xe0) == 0x40}]
    } else {
      set same [expr {$old == $new}]
    }
    if {!$same || $old_data != $new_data} { error "wire of [$net getName] changed when made FIXED" }
  }
}

# raw ops and operands of a wire
proc raw_wire {wire} {
  set stream {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    lappend stream [$wire getOpcode $index] [$wire getData $index]
  }
  return $stream
}

# shapes of a net's wiring, sorted
proc wiring_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set name [$via getName]
      } else {
        set name [[$path_shape cget -layer] getName]
      }
      lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $shapes]
}

# wire segments, vias aside, that a net has below met3
proc wires_below_met3 {net} {
  set count 0
  foreach shape [wiring_shapes $net] {
    if {[lindex $shape 0] in {li1 met1 met2}} { incr count }
  }
  return $count
}

# trunk wiring by layer
proc report_trunk_layers {nets} {
  set counts [dict create]
  foreach net $nets {
    foreach shape [wiring_shapes $net] { dict incr counts [lindex $shape 0] }
  }
  puts "clock trunks: [llength $nets] nets, shapes by layer and via: [lsort -stride 2 -index 0 $counts]"
}

# trunk route
# the given trunks are routed in detail alone, with the guides of every other net taken out and the
# router held to met3 and met4, so that it reaches each pin by a via stack. Their wiring is then made
# FIXED, which the signal route neither rips up nor rewrites. The router must be called here for the
# first time in its session, because it keeps the layers of its first call, and pin access must be
# in the database already, computed with the signal layers.
proc route_trunks {nets report} {
  set other_guides [keep_guides_of $nets]
  puts "trunk guides moved to met3 and met4: [trunk_guides $nets]"
  set_routing_layers -signal met3-met4 -clock met3-met4
  detailed_route -output_drc $report -no_pin_access -verbose 1
  set_routing_layers -signal met1-met4 -clock met3-met4

  set lower 0
  set unrouted {}
  foreach net $nets {
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    fix_wiring $net
    incr lower [wires_below_met3 $net]
  }
  report_trunk_layers $nets
  if {[llength $unrouted]} { error "clock trunks left unrouted: $unrouted" }
  if {$lower > 0} { error "clock trunks have $lower wires below met3" }
  restore_guides $other_guides
}

# trunks that break the antenna rule
# only the trunks are routed when this runs, so each is checked on its own
proc trunk_antenna_faults {nets} {
  set faults {}
  foreach net $nets {
    if {[check_antennas -net [$net getName]] > 0} { lappend faults $net }
  }
  return $faults
}
