source flow/load.tcl
load_stage 2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# macros by master
set banks {}
set tables {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sky130_sram_2kbyte_1rw1r_32x512_8 { lappend banks $inst }
    sky130_sram_1kbyte_1rw1r_32x256_8 { lappend tables $inst }
  }
}
if {[llength $banks] != 8 || [llength $tables] != 2} {
  error "expected 8 banks and 2 tables, found [llength $banks] and [llength $tables]"
}

# the buffer (a or b) and the bank come from the wrapper's instance name, such as u_bank_b2.
proc bank_position {inst} {
  set name [regsub -all {\\} [$inst getName] {}]
  if {![regexp {bank_([ab])([0-3])/} $name -> buffer bank]} {
    error "no buffer and bank in the name $name"
  }
  return [list [expr {$buffer eq "a" ? 0 : 1}] $bank]
}

# reserved tracks
# every fifth met4 track, counted from the first, is kept for the chip's north-south routes.
set met4 [[ord::get_db_tech] findLayer met4]
lassign [[$block findTrackGrid $met4] getGridPatternX 0] track_origin track_count track_step
set reserved_origin [expr {$track_origin / double($dbu)}]
set reserved_period [expr {5 * $track_step / double($dbu)}]
set track_half_width [expr {[$met4 getWidth] / 2.0 / $dbu}]
puts [format "reserved met4 tracks at %.2f + %.2f k um" $reserved_origin $reserved_period]

# returns the x offset within one reserved period that puts the fewest met4 pins of the master on
# reserved tracks, with pins within spacing of one as the tie-break.
proc best_offset {master mirrored x} {
  global dbu reserved_origin reserved_period track_half_width met4
  set width [expr {[$master getWidth] / double($dbu)}]
  set spacing [expr {[$met4 getSpacing] / double($dbu)}]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "met4"} continue
        set left [expr {[$box xMin] / double($dbu)}]
        set right [expr {[$box xMax] / double($dbu)}]
        if {$mirrored} {
          lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right
        }
        lappend pins [list $left $right]
      }
    }
  }
  set best {}
  for {set step 0} {$step < round($reserved_period / 0.005)} {incr step} {
    set offset [expr {$step * 0.005}]
    set on 0
    set near 0
    foreach pin $pins {
      lassign $pin left right
      set left [expr {$x + $offset + $left}]
      set right [expr {$x + $offset + $right}]
      set first [expr {int(ceil(($left - $track_half_width - $spacing - $reserved_origin) / $reserved_period))}]
      set track [expr {$reserved_origin + $first * $reserved_period}]
      if {$track - $track_half_width < $right && $track + $track_half_width > $left} {
        incr on
      } elseif {$track - $track_half_width - $spacing < $right} {
        incr near
      }
    }
    set score [list $on $near $offset]
    if {$best eq "" || [lindex $score 0] < [lindex $best 0] ||
        ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
      set best $score
    }
  }
  return $best
}

# top edges go 0.8 um above a multiple of 6.9 um, where these macros' side pins were reached
# without global routing overflow.
proc snap_top {bottom height} {
  set top [expr {6.9 * round(($bottom + $height - 0.8) / 6.9) + 0.8}]
  return [expr {$top - $height}]
}

proc place {inst x y orientation} {
  global dbu
  set x [expr {0.005 * round($x / 0.005)}]
  set y [expr {0.005 * round($y / 0.005)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# halo
# set to 15 um, so that the 40 um strips and the channels keep rows beside every pin.
set halo 15.0
set strip 40.0
set channel 80.0
set min_row 14.0

# bank columns
# bank k of both buffers shares column k. The columns are centred, 80 um apart, and a bank goes flush
# with the core edge where its halo would leave a row under 14 um.
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set columns_width [expr {4 * $bank_width + 3 * $channel}]
set end [expr {($core_right - $core_left - $columns_width) / 2.0}]
if {$end - $halo < $min_row} { set end 0.0 }
set north_bottom [expr {$core_top - $strip - $bank_height}]
set south_bottom [expr {$core_bottom + $strip}]
if {$strip - $halo < $min_row} {
  set north_bottom [expr {$core_top - $bank_height}]
  set south_bottom $core_bottom
}
set north_bottom [snap_top $north_bottom $bank_height]
set south_bottom [snap_top $south_bottom $bank_height]

foreach inst $banks {
  lassign [bank_position $inst] buffer bank
  set x [expr {$core_left + $end + $bank * ($bank_width + $channel)}]
  lassign [best_offset $bank_master 0 $x] on near offset
  if {$buffer == 0} {
    place $inst [expr {$x + $offset}] $north_bottom R0
  } else {
    place $inst [expr {$x + $offset}] $south_bottom MX
  }
  puts [format "%s buffer %s bank %d: %d met4 pins on reserved tracks, %d within spacing" \
    [$inst getName] [expr {$buffer == 0 ? "A" : "B"}] $bank $on $near]
}

# tables
# both sit in the spine on either side of the lanes, each with port 1 (the east edge and the
# north-east corner in R0) turned toward the lanes: the tap table to the west in R0 and the row
# table to the east in MY. The two lanes fill about 1.4 mm of the spine. With the tables 500 um
# apart, lane 1 wrapped around the row table and its radial sums crossed it four times.
set lane_gap 1400.0
set table_master [[lindex $tables 0] getMaster]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]
set spine_middle [expr {($south_bottom + $bank_height + $north_bottom) / 2.0}]
set table_bottom [snap_top [expr {$spine_middle - $table_height / 2.0}] $table_height]

# the south edge of a table carries port 0 pins on met4, which the router reaches by a via from the
# met3 track below it. With that edge 0.40 um above the track the via's met4 came within 0.25 um of
# the macro's obstruction, 27 spacing faults in the first two-tap route, where release 2.0's tables
# had the edge 0.02 um above a track. A table therefore takes the top position on the 6.9 um grid
# nearest the spine's middle whose south edge lies at most 0.05 um above a met3 track.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer met3]] getGridPatternY 0] met3_origin met3_count met3_step
set met3_origin [expr {$met3_origin / double($dbu)}]
set met3_step [expr {$met3_step / double($dbu)}]
set best ""
for {set step -12} {$step <= 12} {incr step} {
  set bottom [expr {$table_bottom + 6.9 * $step}]
  set phase [expr {round(1000 * fmod($bottom - $met3_origin + 100 * $met3_step, $met3_step)) / 1000.0}]
  if {$phase >= $met3_step} { set phase 0.0 }
  if {$phase > 0.05} continue
  if {$best eq "" || abs($step) < abs([lindex $best 0])} { set best [list $step $bottom $phase] }
}
if {$best eq ""} { error "no table position within 12 grid steps has its south edge on a met3 track" }
lassign $best step table_bottom phase
puts [format "tables: south edge %.3f um, %.3f um above a met3 track, %d grid steps from the middle" $table_bottom $phase $step]
set middle [expr {($core_left + $core_right) / 2.0}]
foreach inst $tables {
  if {[string match -nocase *tap* [$inst getName]]} {
    set x [expr {$middle - $lane_gap / 2.0 - $table_width}]
    lassign [best_offset $table_master 0 $x] on near offset
    place $inst [expr {$x + $offset}] $table_bottom R0
  } else {
    set x [expr {$middle + $lane_gap / 2.0}]
    lassign [best_offset $table_master 1 $x] on near offset
    place $inst [expr {$x + $offset}] $table_bottom MY
  }
  puts [format "%s: %d met4 pins on reserved tracks, %d within spacing" [$inst getName] $on $near]
}

# the rows inside a halo are cut later, but the global placer sees only blockages, so each
# macro and its halo are also a hard blockage. Cells it put there were otherwise legalized up to
# 230 um away, to the far side of the macro.
foreach inst [concat $banks $tables] {
  set margin [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
  set box [$inst getBBox]
  create_blockage -region [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
    [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}

# channel blockages
# soft blockages keep the placer's logic out of the channels, whose mouths otherwise overflow in
# global routing. Repair buffers may still go there.
foreach inst $banks {
  lassign [bank_position $inst] buffer bank
  set column($buffer,$bank) [$inst getBBox]
}
foreach buffer {0 1} {
  for {set bank 0} {$bank < 3} {incr bank} {
    set west $column($buffer,$bank)
    set east $column($buffer,[expr {$bank + 1}])
    create_blockage -soft -region [list [expr {[$west xMax] / double($dbu)}] [expr {[$west yMin] / double($dbu)}] \
      [expr {[$east xMin] / double($dbu)}] [expr {[$east yMax] / double($dbu)}]]
  }
}

save_stage 2_2_macros.odb
