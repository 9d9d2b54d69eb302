source flow/load.tcl
load_stage 2_4_tapcells.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# the met5 straps are the block's supply pins. The met4 stripes sit midway between reserved tracks:
# their pitch and spacing are whole reserved periods and the offset is taken from the track grid.
set met4 [[ord::get_db_tech] findLayer met4]
lassign [[$block findTrackGrid $met4] getGridPatternX 0] track_origin track_count track_step
set period [expr {5.0 * $track_step / $dbu}]
set stripe_width 1.6
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set stripe_middle [expr {$track_origin / double($dbu) + $period / 2.0}]
set stripe_offset [expr {fmod($stripe_middle - $core_left + 10 * $period, $period)}]

define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $stripe_width -pitch [expr {6 * $period}] \
  -spacing [expr {3 * $period - $stripe_width}] -offset $stripe_offset
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# sram rings
# each macro gets its own ring in its halo, on met3 along the north and south edges and on met4
# along the west and east edges, joined to the met5 straps and, through them, to the macro's met4
# supply pins. The met4 sides are set between reserved tracks, like the stripes. The met3 sides
# stand 3 um off the macro, clear of the 1.5 um in which met3 reaches pins on reserved tracks.
set ring_width 1.2
set ring_spacing 0.5
set ring_span [expr {2 * $ring_width + $ring_spacing}]
set track_first [expr {$track_origin / double($dbu)}]
set track_clearance [expr {([$met4 getWidth] / 2.0 + [$met4 getSpacing]) / $dbu}]
set ring 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set west [expr {[$box xMin] / double($dbu)}]
  set east [expr {[$box xMax] / double($dbu)}]
  # each pair of met4 sides starts just clear of the nearest reserved track outside it.
  set track [expr {$track_first + $period * floor(($west - 1.0 - $ring_span - $track_clearance - $track_first) / $period)}]
  set west_offset [expr {$west - ($track + $track_clearance) - $ring_span}]
  set track [expr {$track_first + $period * ceil(($east + 1.0 + $ring_span + $track_clearance - $track_first) / $period)}]
  set east_offset [expr {($track - $track_clearance) - $east - $ring_span}]
  set pattern ^[regsub -all {[][\\.*+?(){}|^$]} [$inst getName] {\\&}]$
  define_pdn_grid -name sram_ring_$ring -voltage_domains CORE -macro -instances [list $pattern] -grid_over_boundary
  add_pdn_ring -grid sram_ring_$ring -layers {met3 met4} -widths $ring_width -spacings $ring_spacing \
    -core_offsets [list $west_offset 3.0 $east_offset 3.0]
  add_pdn_connect -grid sram_ring_$ring -layers {met3 met4}
  add_pdn_connect -grid sram_ring_$ring -layers {met4 met5}
  incr ring
}

pdngen

# vias on the srams' own pins
# pdngen joins each macro's met3 and met4 supply pins where they cross, but the macro's layout has
# its own via3 array there. The two arrays overlap off pitch and break the kit's via3.1 and via3.2
# rules, so a grid via whose two layers both lie on supply pins of one macro is removed.
proc supply_pin_boxes {inst} {
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

proc on_pin {boxes layer x y} {
  foreach box $boxes {
    lassign $box name left bottom right top
    if {$name eq $layer && $x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { return 1 }
  }
  return 0
}

set removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins [supply_pin_boxes $inst]
  set outline [$inst getBBox]
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        if {[$box xMin] < [$outline xMin] || [$box xMax] > [$outline xMax]} continue
        if {[$box yMin] < [$outline yMin] || [$box yMax] > [$outline yMax]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        if {[on_pin $pins $bottom $x $y] && [on_pin $pins $top $x $y]} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
}
puts "grid vias removed from macro supply pins: $removed"

save_stage 2_5_pdn.odb
