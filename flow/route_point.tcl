# points on a routed net for the ECO's buffers by hand
# a net that repair buffered at placement was timed along a straight line, and where that line
# crosses a macro the router takes the wire round the macro and its halo. The straight line's
# middle then lies inside the macro, where no cell may stand, and the wire is far longer than the
# line. These procedures find the middle of the wire itself and, where that lies in a blocked box,
# the nearest point clear of it.

source flow/blocked_boxes.tcl

# the wire of a net as a graph: each end of a wire segment is a node "x,y", and the segments are
# edges with their lengths. A via joins the layers at one point, so the layer is left out of the
# node. A segment is cut at every node that lies on it, where another segment meets it, and nodes
# within 3 um of each other are joined, since the router joins some wires only through a pin's own
# shapes. Returns a dict from node to a list of {node length} pairs.
proc wire_graph {net} {
  set wire [$net getWire]
  set graph [dict create]
  if {$wire eq "NULL"} { return $graph }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  set points [dict create]
  set segments {}
  set nodes [dict create]
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT ||
        $op == $odb::dbWireDecoder_VWIRE} {
      set previous ""
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set id [$decoder getJunctionValue]
      set previous [expr {[dict exists $points $id] ? [dict get $points $id] : ""}]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
      } else {
        lassign [$decoder getPoint_ext] x y
      }
      dict set points [$decoder getJunctionId] [list $x $y]
      dict set nodes "$x,$y" [list $x $y]
      if {$previous ne "" && $previous ne [list $x $y]} { lappend segments [concat $previous $x $y] }
      set previous [list $x $y]
    }
  }
  foreach node [dict keys $nodes] { dict set graph $node {} }
  set bridge [expr {3 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    set on {}
    dict for {node point} $nodes {
      lassign $point x y
      if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2) &&
          ($x1 == $x2 || $y1 == $y2)} {
        lappend on [list [expr {abs($x - $x1) + abs($y - $y1)}] $node]
      }
    }
    set on [lsort -integer -index 0 $on]
    for {set i 1} {$i < [llength $on]} {incr i} {
      lassign [lindex $on [expr {$i - 1}]] d1 n1
      lassign [lindex $on $i] d2 n2
      dict lappend graph $n1 [list $n2 [expr {$d2 - $d1}]]
      dict lappend graph $n2 [list $n1 [expr {$d2 - $d1}]]
    }
  }
  set names [dict keys $nodes]
  for {set i 0} {$i < [llength $names]} {incr i} {
    lassign [dict get $nodes [lindex $names $i]] xa ya
    for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
      lassign [dict get $nodes [lindex $names $j]] xb yb
      set distance [expr {abs($xa - $xb) + abs($ya - $yb)}]
      if {$distance <= $bridge} {
        dict lappend graph [lindex $names $i] [list [lindex $names $j] $distance]
        dict lappend graph [lindex $names $j] [list [lindex $names $i] $distance]
      }
    }
  }
  return $graph
}

# the node of a graph nearest to a point
proc nearest_node {graph x y} {
  set best ""
  set best_distance 0
  foreach node [dict keys $graph] {
    lassign [split $node ,] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# the middle of the wire between two points, or "" when the net has no wire joining them
proc wire_middle {net from_x from_y to_x to_y} {
  set graph [wire_graph $net]
  if {[dict size $graph] == 0} { return "" }
  set start [nearest_node $graph $from_x $from_y]
  set end [nearest_node $graph $to_x $to_y]
  # shortest paths from the start (the graphs have a few dozen nodes)
  set distance [dict create $start 0]
  set parent [dict create]
  set open [list $start]
  set done [dict create]
  while {[llength $open]} {
    set node ""
    foreach candidate $open {
      if {$node eq "" || [dict get $distance $candidate] < [dict get $distance $node]} { set node $candidate }
    }
    set open [lsearch -all -inline -exact -not $open $node]
    dict set done $node 1
    foreach edge [dict get $graph $node] {
      lassign $edge next length
      if {[dict exists $done $next]} continue
      set through [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        if {![dict exists $distance $next]} { lappend open $next }
        dict set distance $next $through
        dict set parent $next $node
      }
    }
  }
  if {![dict exists $distance $end]} { return "" }
  set path [list $end]
  while {[lindex $path 0] ne $start} { set path [linsert $path 0 [dict get $parent [lindex $path 0]]] }
  set half [expr {[dict get $distance $end] / 2.0}]
  set walked 0.0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [split [lindex $path [expr {$i - 1}]] ,] x1 y1
    lassign [split [lindex $path $i] ,] x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$walked + $length >= $half} {
      set share [expr {$length ? ($half - $walked) / $length : 0.0}]
      return [list [expr {round($x1 + ($x2 - $x1) * $share)}] [expr {round($y1 + ($y2 - $y1) * $share)}] \
        [dict get $distance $end]]
    }
    set walked [expr {$walked + $length}]
  }
  lassign [split $end ,] x y
  return [list $x $y [dict get $distance $end]]
}

# the nearest point clear of every blocked box (macros with their halos, hard blockages) by a
# margin, moving straight out of each box that holds the point through its nearest edge that
# leaves the point inside the core
proc clear_of_blocks {x y margin} {
  set boxes [blocked_boxes]
  set core [[ord::get_db_block] getCoreArea]
  for {set round 0} {$round < 8} {incr round} {
    set inside ""
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x > $x1 - $margin && $x < $x2 + $margin && $y > $y1 - $margin && $y < $y2 + $margin} {
        set inside $box
        break
      }
    }
    if {$inside eq ""} { return [list $x $y] }
    lassign $inside x1 y1 x2 y2
    set moves [list \
      [list [expr {$x - ($x1 - $margin)}] [expr {$x1 - $margin}] $y] \
      [list [expr {($x2 + $margin) - $x}] [expr {$x2 + $margin}] $y] \
      [list [expr {$y - ($y1 - $margin)}] $x [expr {$y1 - $margin}]] \
      [list [expr {($y2 + $margin) - $y}] $x [expr {$y2 + $margin}]]]
    set inside_core {}
    foreach move $moves {
      lassign $move distance mx my
      if {$mx >= [$core xMin] + $margin && $mx <= [$core xMax] - $margin &&
          $my >= [$core yMin] + $margin && $my <= [$core yMax] - $margin} { lappend inside_core $move }
    }
    if {![llength $inside_core]} break
    lassign [lindex [lsort -real -index 0 $inside_core] 0] distance x y
  }
  error "no point clear of the blocked boxes near $x $y"
}
