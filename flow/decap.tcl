# decap after routing
# the fill stage puts decap in every gap of three sites or more, so once the fill cells are out a
# diode or a repair buffer finds almost no free site (DPL-0036). The procedures below take out only
# the decap cells that such a cell needs. Decap never goes back after routing, because a decap
# placed next to finished wiring can break spacing to it.

source flow/blocked_boxes.tcl

proc is_decap {inst} {
  return [string match *__decap_* [[$inst getMaster] getName]]
}

proc remove_fill_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *__fill_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr count
    }
  }
  return $count
}

# single-row cells by row, and the boxes of macros with their halos and of hard blockages
proc placement_map {} {
  global placement_cells placement_rows placement_boxes
  set block [ord::get_db_block]
  set placement_cells [dict create]
  set placement_rows [dict create]
  set placement_boxes [blocked_boxes]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend placement_rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend placement_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
}

# the decap cells under a spot of one row, or "taken" when any other cell, a macro, a blockage or
# the end of the row is in the way
proc spot_decap {x1 y x2 height} {
  global placement_cells placement_rows placement_boxes
  if {![dict exists $placement_rows $y]} { return taken }
  set inside 0
  foreach span [dict get $placement_rows $y] {
    lassign $span start end
    if {$x1 >= $start && $x2 <= $end} { set inside 1 }
  }
  if {!$inside} { return taken }
  foreach box $placement_boxes {
    lassign $box bx1 by1 bx2 by2
    if {$bx2 > $x1 && $bx1 < $x2 && $by2 > $y && $by1 < $y + $height} { return taken }
  }
  set decaps {}
  if {[dict exists $placement_cells $y]} {
    foreach cell [dict get $placement_cells $y] {
      lassign $cell c1 c2 inst
      if {$c2 <= $x1 || $c1 >= $x2} continue
      if {$inst eq "reserved" || ![is_decap $inst]} { return taken }
      lappend decaps $inst
    }
  }
  return [list $decaps]
}

proc take_spot {x1 y x2 decaps} {
  global placement_cells
  set kept {}
  if {[dict exists $placement_cells $y]} {
    foreach cell [dict get $placement_cells $y] {
      if {[lindex $cell 2] ni $decaps} { lappend kept $cell }
    }
  }
  lappend kept [list $x1 $x2 reserved]
  dict set placement_cells $y $kept
  foreach inst $decaps { odb::dbInst_destroy $inst }
  return [llength $decaps]
}

# nearest decap cell of at least four sites within three rows of a point, so that a two-site cell
# fits in its place one site clear of either neighbour
proc nearest_decap {x y height site} {
  global placement_cells
  set best ""
  for {set row -3} {$row <= 3} {incr row} {
    set row_y [expr {$y + $row * $height}]
    if {![dict exists $placement_cells $row_y]} continue
    foreach cell [dict get $placement_cells $row_y] {
      lassign $cell c1 c2 inst
      if {$inst eq "reserved" || ![is_decap $inst] || $c2 - $c1 < 4 * $site} continue
      set cost [expr {abs(($c1 + $c2) / 2 - $x) + abs($row) * $height}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $c1 $row_y $c2 $inst] }
    }
  }
  return $best
}

# pins over the antenna rule, with the layers on which they break it, from the checker's report
proc antenna_pins {report} {
  set pins {}
  set file [open $report r]
  set pin ""
  set layer ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} {
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> inst mterm master]} {
      set pin [list $inst $mterm]
    } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
    } elseif {[string match *(VIOLATED)* $line]} {
      if {$pin eq "" || $layer eq ""} { error "antenna report line outside a pin and layer: $line" }
      dict set pins $pin $layer 1
    }
  }
  close $file
  return $pins
}

# decap for the diodes of repair_antennas
# the repair puts each diode on the first spot of the sink's row that no other cell takes, trying
# left and right of the sink in turn (or, for a fault on a vertical layer, the rows below and above
# it), and legalizes the diodes that found none. The same spots are tried here for each pin over the
# rule, and the decap on the first spot that only decap takes is removed. A pin with no such spot
# within the repair's fifty tries gets the nearest decap of four sites or more taken out, so that
# legalization finds a site near it. Returns the number of decap cells removed.
proc clear_decap_for_diodes {report} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set diode [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set width [$diode getWidth]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core [$block getCoreArea]
  placement_map

  set removed 0
  set spots 0
  set nearest 0
  dict for {pin layers} [antenna_pins $report] {
    lassign $pin name mterm
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "antenna report names an unknown instance $name" }
    set box [$inst getBBox]
    dict for {layer_name flag} $layers {
      set vertical [expr {[[$tech findLayer $layer_name] getDirection] eq "VERTICAL"}]
      set found ""
      if {![[$inst getMaster] isBlock]} {
        set left 0
        set right 0
        set below 0
        set above 0
        for {set try 0} {$try < 50 && $found eq ""} {incr try} {
          set x [$box xMin]
          set y [$box yMin]
          if {$vertical} {
            if {$try % 2 == 0} { set y [expr {$y - $below * $height}]; incr below } else { set y [expr {$y + $above * $height}]; incr above }
          } elseif {$try % 2 == 0} {
            set x [expr {$x - $width - $left * $site}]
            incr left
          } else {
            set x [expr {[$box xMax] + $right * $site}]
            incr right
          }
          if {$x < [$core xMin] || $x + $width > [$core xMax]} continue
          set decaps [spot_decap $x $y [expr {$x + $width}] $height]
          if {$decaps ne "taken"} { set found [list $x $y [lindex $decaps 0]] }
        }
      }
      if {$found ne ""} {
        lassign $found x y decaps
        incr removed [take_spot $x $y [expr {$x + $width}] $decaps]
        incr spots
        continue
      }
      set pin_box [[$inst findITerm $mterm] getBBox]
      set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set py [expr {[$pin_box yMin] - ([$pin_box yMin] - [$core yMin]) % $height}]
      set best [nearest_decap $px $py $height $site]
      if {$best eq ""} { error "no decap near $name/$mterm to make room for a diode" }
      lassign $best cost x1 y x2 decap
      incr removed [take_spot $x1 $y $x2 [list $decap]]
      incr nearest
    }
  }
  puts "decap for diodes: $spots spots beside their pins, $nearest nearest decap cells, $removed decap cells removed"
  return $removed
}

# decap for the cells of a repair
# repair puts a new cell where its net needs it, often several on one spot, so every decap cell
# within two cell widths and 10 um of a new or resized cell, in its own row and the three rows on
# either side, is removed before legalization. A window of two widths and two rows left ten cells of
# one fanout tree without a site (DPL-0036). Returns the number of decap cells removed.
proc clear_decap_for_cells {insts} {
  set block [ord::get_db_block]
  set removed 0
  set by_row [dict create]
  foreach inst [$block getInsts] {
    if {[is_decap $inst]} {
      set box [$inst getBBox]
      dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_y [[$block getCoreArea] yMin]
  set margin [expr {10 * [$block getDbUnitsPerMicron]}]
  foreach inst $insts {
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set x1 [expr {[$box xMin] - 2 * $width - $margin}]
    set x2 [expr {[$box xMax] + 2 * $width + $margin}]
    set row_y [expr {[$box yMin] - ([$box yMin] - $core_y) % $height}]
    for {set row -3} {$row <= 3} {incr row} {
      set y [expr {$row_y + $row * $height}]
      if {![dict exists $by_row $y]} continue
      set kept {}
      foreach cell [dict get $by_row $y] {
        lassign $cell c1 c2 decap
        if {$c2 > $x1 && $c1 < $x2} {
          odb::dbInst_destroy $decap
          incr removed
        } else {
          lappend kept $cell
        }
      }
      dict set by_row $y $kept
    }
  }
  return $removed
}

# decap beside diodes that break the padding
# a diode closer than one site to a padded cell must move, and the nearest decap of four sites or
# more is removed for it first. Returns the number of decap cells removed.
proc clear_decap_for_padding {padded_masters} {
  global placement_cells
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set padded [dict create]
  foreach name $padded_masters { dict set padded $name 1 }
  placement_map
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} continue
    set box [$inst getBBox]
    set y [$box yMin]
    if {![dict exists $placement_cells $y]} continue
    set close 0
    foreach cell [dict get $placement_cells $y] {
      lassign $cell c1 c2 other
      if {$other eq "reserved" || $other eq $inst} continue
      if {$c2 > [$box xMin] - $site && $c1 < [$box xMax] + $site && [dict exists $padded [[$other getMaster] getName]]} {
        set close 1
      }
    }
    if {!$close} continue
    set best [nearest_decap [expr {([$box xMin] + [$box xMax]) / 2}] $y $height $site]
    if {$best eq ""} { error "no decap near [$inst getName] to make room for it" }
    lassign $best cost x1 row_y x2 decap
    incr removed [take_spot $x1 $row_y $x2 [list $decap]]
  }
  return $removed
}

# count and capacitance
# the Liberty views give a decap cell no capacitance, so each master's figure is the gate area of
# its two devices in the kit's SPICE netlist times the oxide capacitance of the tt models (toxe
# 4.148 nm for nfet_01v8 and 4.23 nm for pfet_01v8_hvt, relative permittivity 3.9).
# gate capacitance of each decap master from its devices in the kit's SPICE netlist, at the oxide
# capacitance per area of the tt models (3.9 eps0 over toxe, 4.148 nm nfet and 4.23 nm pfet_01v8_hvt,
# in F/m2), since the Liberty views give none
proc decap_capacitance {} {
  set oxide {sky130_fd_pr__nfet_01v8 8.325e-3 sky130_fd_pr__pfet_01v8_hvt 8.163e-3}
  set netlist [open $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice r]
  set farads [dict create]
  set master ""
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\.subckt\s+(sky130_fd_sc_hd__decap_\d+)\s} $line -> name]} {
      set master $name
      dict set farads $master 0.0
    } elseif {[string match .ends* $line]} {
      set master ""
    } elseif {$master ne "" && [regexp {^X\S+\s+\S+\s+\S+\s+\S+\s+\S+\s+(\S+)\s+w=(\S+)u\s+l=(\S+)u} $line -> model w l]} {
      if {![dict exists $oxide $model]} { error "$master uses $model, which has no oxide figure" }
      # the netlist is written for a scale of 1e-6, so w=870000u is 0.87 um
      dict set farads $master [expr {[dict get $farads $master] + $w * 1e-6 * $l * 1e-6 * 1e-12 * [dict get $oxide $model]}]
    }
  }
  close $netlist
  return $farads
}

proc report_decap {} {
  set farads [decap_capacitance]
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match *__decap_* $name]} { dict incr counts $name }
  }
  set total 0
  set sum 0.0
  foreach name [lsort -dictionary [dict keys $counts]] {
    if {![dict exists $farads $name]} { error "no capacitance figure for $name" }
    set count [dict get $counts $name]
    set each [dict get $farads $name]
    puts [format "decap %s: %d cells, %.2f fF each, %.1f pF" $name $count [expr {$each * 1e15}] [expr {$count * $each * 1e12}]]
    incr total $count
    set sum [expr {$sum + $count * $each}]
  }
  puts [format "decap cells: %d, capacitance %.1f pF" $total [expr {$sum * 1e12}]]
  return [list $total $sum]
}

proc diode_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} { incr count }
  }
  return $count
}
