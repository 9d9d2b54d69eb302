# usage: MACROS_DB=2_2_macros.odb PIN_ORDER=constraints/pin_order.csv openroad -exit scripts/write_pin_order.tcl
read_db $::env(MACROS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# macros
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
  if {[regexp {bank_([ab])([0-3])/} [regsub -all {\\} [$inst getName] {}] -> buffer bank]} {
    dict set banks $buffer$bank [$inst getBBox]
    dict set halos $buffer$bank [$inst getHalo]
  }
}
if {[dict size $banks] != 8} {
  error "found [dict size $banks] banks, expected 8"
}
set spine_bottom [[dict get $banks b0] yMax]
set spine_top [[dict get $banks a0] yMin]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set channel_middle [expr {([[dict get $banks b1] xMax] + [[dict get $banks b2] xMin]) / 2}]
set core [$block getCoreArea]

# track grids
proc track_grid {name axis} {
  set grid [$::block findTrackGrid [$::tech findLayer $name]]
  lassign [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
  return [list $origin $step]
}
lassign [track_grid met2 x] met2_origin met2_step
lassign [track_grid met3 y] met3_origin met3_step
lassign [track_grid met4 x] met4_origin met4_step
set reserved_period [expr {5 * $met4_step}]

# pin shapes, across and along the edge
set shape [dict create \
  met2 [list [expr {round(0.14 * $dbu)}] [expr {round(0.485 * $dbu)}]] \
  met3 [list [expr {round(0.30 * $dbu)}] [expr {round(0.80 * $dbu)}]] \
  met4 [list [expr {round(0.30 * $dbu)}] [expr {round(1.60 * $dbu)}]]]

set rows {}
proc add_pin {name edge layer centre} {
  global rows shape die
  lassign [dict get $shape $layer] width length
  set half [expr {$width / 2}]
  switch $edge {
    west { set box [list [$die xMin] [expr {$centre - $half}] [expr {[$die xMin] + $length}] [expr {$centre + $half}]] }
    east { set box [list [expr {[$die xMax] - $length}] [expr {$centre - $half}] [$die xMax] [expr {$centre + $half}]] }
    north { set box [list [expr {$centre - $half}] [expr {[$die yMax] - $length}] [expr {$centre + $half}] [$die yMax]] }
    south { set box [list [expr {$centre - $half}] [$die yMin] [expr {$centre + $half}] [expr {[$die yMin] + $length}]] }
  }
  lappend rows [list $name $edge $layer $centre $box]
}

proc bus {name high} {
  set bits {}
  for {set bit $high} {$bit >= 0} {incr bit -1} { lappend bits "$name\[$bit\]" }
  return $bits
}

# west and east
# each group is centred on the spine, one pin every third met3 track, from south to north.
proc edge_group {edge names} {
  global met3_origin met3_step spine_middle
  set spacing [expr {3 * $met3_step}]
  set first [expr {$spine_middle - $spacing * ([llength $names] - 1) / 2.0}]
  set first [expr {$met3_origin + $met3_step * round(($first - $met3_origin) / double($met3_step))}]
  foreach name $names {
    add_pin $name $edge met3 $first
    incr first $spacing
  }
}
edge_group west [concat in_valid in_ready [bus in_data 31]]
edge_group east [concat out_valid [bus out_data 31]]

# north
# the ring pins stand over the west end region, between the core's west edge and the halo of bank
# A0. The clock is on the met4 track just east of a reserved track, and the other ring pins follow
# on every fifth met2 track, the first 4.83 um east of the clock as in the earlier pin orders. The
# group moves by whole reserved periods to the middle of the region.
set ring_names {ring_rst_n ring_in ring_capture ring_shift ring_update ring_out}
set met2_spacing [expr {5 * $met2_step}]
set ring_offset [expr {round(4.83 * $dbu)}]
set ring_span [expr {$ring_offset + $met2_spacing * ([llength $ring_names] - 1)}]
set region_west [$core xMin]
set region_east [expr {[[dict get $banks a0] xMin] - [[dict get $halos a0] xMin]}]
set wanted [expr {($region_west + $region_east - $ring_span) / 2}]
set period [expr {round(($wanted - $met4_origin - $met4_step) / double($reserved_period))}]
set ring_clock [expr {$met4_origin + $period * $reserved_period + $met4_step}]
add_pin ring_clk north met4 $ring_clock
set centre [expr {$ring_clock + $ring_offset}]
foreach name $ring_names {
  add_pin $name north met2 $centre
  incr centre $met2_spacing
}

# south
# the core clock is on the met4 track just east of the reserved track nearest the middle of the
# centre channel, with the reset, mode and scan pins on every fifth met2 track around it.
set south_west [concat [bus scan_in 8] scan_en test_mode rst_n scan_out\[8\]]
set south_east [bus scan_out 7]
set period [expr {round(($channel_middle - $met4_origin - $met4_step) / double($reserved_period))}]
set clock [expr {$met4_origin + $period * $reserved_period + $met4_step}]
add_pin clk south met4 $clock
set centre [expr {$clock - round(2.07 * $dbu) - $met2_spacing * ([llength $south_west] - 1)}]
foreach name [concat $south_west $south_east] {
  add_pin $name south met2 $centre
  incr centre $met2_spacing
  if {$name eq "scan_out\[8\]"} { set centre [expr {$clock + round(0.23 * $dbu)}] }
}

# every signal port is listed once
set ports [lsort [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]]
set listed [lsort [lmap row $rows {lindex $row 0}]]
if {$ports ne $listed} {
  error "the pin order does not list exactly the design's signal ports"
}

# track of each pin, across the edge
set file [open $::env(PIN_ORDER) w]
puts $file "# written by scripts/write_pin_order.tcl from the macro stage of the derived outline (make pin-order)"
puts $file "# and read by the pin stage. Each pin is one rectangle, in um from the die origin."
puts $file "pin,edge,order,layer,track,x_min,y_min,x_max,y_max"
foreach edge {west north east south} {
  set order 0
  foreach row [lsort -integer -index 3 [lsearch -all -inline -exact -index 1 $rows $edge]] {
    lassign $row name edge layer centre box
    switch $layer {
      met2 { set track [expr {($centre - $met2_origin) / double($met2_step)}] }
      met3 { set track [expr {($centre - $met3_origin) / double($met3_step)}] }
      met4 { set track [expr {($centre - $met4_origin) / double($met4_step)}] }
    }
    if {$track != round($track)} {
      error "$name is off the $layer tracks"
    }
    puts $file [join [concat [list $name $edge [incr order] $layer [expr {round($track)}]] [lmap value $box {um $value}]] ,]
  }
}
close $file
puts [format "wrote %d pins to %s, spine middle %s um, centre channel middle %s um" [llength $rows] \
  $::env(PIN_ORDER) [um $spine_middle] [um $channel_middle]]
