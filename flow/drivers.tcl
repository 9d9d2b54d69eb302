source flow/blocked_boxes.tcl

# free sites
# the rows, and the sites that fixed cells, macros with their halos and hard blockages take, are
# collected once per stage. Cells placed with place_beside are added as they go. A fixed padded
# cell takes its padding too, because the legalizer's check counts a fixed neighbour inside it.
proc site_map {} {
  global site_rows site_taken site_boxes site_held padded_masters
  set block [ord::get_db_block]
  set site_rows {}
  set site_taken {}
  set site_boxes [blocked_boxes]
  set site_held {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend site_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {![$master isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      set pad 0
      if {[info exists padded_masters] && [$master getName] in $padded_masters} {
        set pad [[$master getSite] getWidth]
      }
      for {set y [$box yMin]} {$y < [$box yMax]} {incr y [$master getHeight]} {
        dict lappend site_taken $y [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
      }
    }
  }
}

# puts a cell, FIRM, on the free stretch of sites nearest to a point (its centre), in the
# orientation of the row. A padded master keeps its padding clear.
proc place_beside {inst x y} {
  global site_rows site_taken site_boxes site_held padded_masters
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set name [$inst getName]
  if {[dict exists $site_held $name]} {
    lassign [dict get $site_held $name] row_y start end
    set kept {}
    foreach span [dict get $site_taken $row_y] {
      if {$span ne [list $start $end]} { lappend kept $span }
    }
    dict set site_taken $row_y $kept
  }
  set pad 0
  if {[info exists padded_masters] && [$master getName] in $padded_masters} { set pad 1 }

  set best ""
  set best_cost ""
  dict for {row_y rows} $site_rows {
    set dy [expr {abs($row_y + $height / 2 - $y)}]
    if {$dy > 12 * $height} continue
    foreach row $rows {
      lassign $row row_start row_end orient site
      set spans [expr {[dict exists $site_taken $row_y] ? [dict get $site_taken $row_y] : {}}]
      foreach box $site_boxes {
        lassign $box x0 y0 x1 y1
        if {$y0 < $row_y + $height && $y1 > $row_y} { lappend spans [list $x0 $x1] }
      }
      lappend spans [list $row_end $row_end]
      set free_start $row_start
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span start end
        # lowest and highest cell origin on the site grid inside this gap
        set low [expr {$row_start + int(ceil(($free_start - $row_start) / double($site))) * $site + $pad * $site}]
        set high [expr {$row_start + int(floor(($start - $row_start - $width) / double($site))) * $site - $pad * $site}]
        if {$high >= $low} {
          set want [expr {$row_start + int(round(($x - $width / 2 - $row_start) / double($site))) * $site}]
          set cell_x [expr {min(max($want, $low), $high)}]
          set cost [expr {abs($cell_x + $width / 2 - $x) + $dy}]
          if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best [list $cell_x $row_y $orient $site]
          }
        }
        set free_start [expr {max($free_start, $end)}]
      }
    }
  }
  if {$best eq ""} { error "no free site within 12 rows of [$inst getName]" }

  lassign $best cell_x row_y orient site
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $cell_x $row_y
  $inst setPlacementStatus FIRM
  set start [expr {$cell_x - $pad * $site}]
  set end [expr {$cell_x + $width + $pad * $site}]
  dict lappend site_taken $row_y [list $start $end]
  dict set site_held $name [list $row_y $start $end]
}

# buffer size
# the weakest buffer whose drive resistance times the load on its output (pins and wire, from the
# parasitics last estimated) stays within the target at ss. Returns 1 when the cell changed width.
proc size_for_load {inst target} {
  global driver_sizes
  if {![info exists driver_sizes]} {
    set sizes {}
    foreach cell [get_lib_cells */sky130_fd_sc_hd__buf_*] {
      set name [get_name $cell]
      if {[dict exists $sizes $name]} continue
      # the slow libraries are read first, so the first pin found is the ss one
      dict set sizes $name [get_property [lindex [get_lib_pins */$name/X] 0] drive_resistance]
    }
    set driver_sizes [lsort -real -decreasing -stride 2 -index 1 $sizes]
  }
  set net [get_nets -of_objects [get_pins [$inst getName]/X]]
  set load [$net capacitance [sta::find_scene slow] max]
  set chosen ""
  foreach {name resistance} $driver_sizes {
    set chosen $name
    # drive resistance is in kohm, the load in farad
    if {$resistance * 1e3 * $load <= $target} break
  }
  set old_width [[$inst getMaster] getWidth]
  if {$chosen ne [[$inst getMaster] getName]} {
    $inst swapMaster [[ord::get_db] findMaster $chosen]
  }
  return [expr {[[$inst getMaster] getWidth] != $old_width}]
}
