source flow/load.tcl
set ::clock_tree_built 1
load_stage 5_2_trunks.odb
source flow/padding.tcl
source flow/clock_network.tcl
source flow/trunk_wiring.tcl

# trunk diodes
# a routed trunk that breaks the antenna rule by itself gets its diodes here, before the signal
# route, while the met3 tracks over its pins are still free. Later, in the antenna stage, the
# router could reach those pins only by met2 jogs. Each gate input on such a trunk gets a diode on
# the nearest spot of its own or a nearby row that only fill and decap cells take, one site clear
# of every padded cell. The fill and decap cells under it are removed, the gaps left beside it are
# filled again with fill cells, and the trunk's wiring is taken out, to be routed again in the next
# stage. Pin access is then computed again with the signal layers, since the new diodes have none,
# and that is the first call of the router in this session.
proc cells_by_row {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  return $cells
}

# a spot is free when only fill and decap cells overlap it and no padded cell comes within a site
proc spot_is_free {row_cells x1 x2 step padded} {
  foreach cell $row_cells {
    lassign $cell c1 c2 inst
    if {$c2 <= $x1 - $step || $c1 >= $x2 + $step} continue
    if {[dict exists $padded [[$inst getMaster] getName]]} { return 0 }
    if {$c2 > $x1 && $c1 < $x2 && ![string match FILLER_* [$inst getName]]} { return 0 }
  }
  return 1
}

proc place_trunk_diodes {nets padded_masters} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set width [$master getWidth]
  set rows [$block getRows]
  set site [[lindex $rows 0] getSite]
  set step [$site getWidth]
  set height [$site getHeight]
  set padded [dict create]
  foreach name $padded_masters { dict set padded $name 1 }
  set cells [cells_by_row $block]
  set diodes {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [[$iterm getInst] getMaster] eq $master} continue
      set box [$iterm getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]

      # nearest free spot within three rows and twenty sites of the pin
      set best ""
      foreach row $rows {
        set row_box [$row getBBox]
        set y [$row_box yMin]
        if {abs($y + $height / 2 - $py) > 3 * $height} continue
        set row_cells [expr {[dict exists $cells $y] ? [dict get $cells $y] : {}}]
        set origin [$row_box xMin]
        set first [expr {$origin + (($px - $origin) / $step) * $step}]
        for {set offset -20} {$offset <= 20} {incr offset} {
          set x1 [expr {$first + $offset * $step}]
          set x2 [expr {$x1 + $width}]
          if {$x1 < [$row_box xMin] || $x2 > [$row_box xMax]} continue
          set cost [expr {abs($x1 + $width / 2 - $px) + abs($y + $height / 2 - $py)}]
          if {$best ne "" && $cost >= [lindex $best 0]} continue
          if {[spot_is_free $row_cells $x1 $x2 $step $padded]} { set best [list $cost $row $x1 $y] }
        }
      }
      set sink [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {$best eq ""} { error "no free spot for a diode beside $sink" }

      lassign $best cost row x y
      set kept {}
      foreach cell [dict get $cells $y] {
        lassign $cell c1 c2 inst
        if {$c2 > $x && $c1 < $x + $width} {
          odb::dbInst_destroy $inst
        } else {
          lappend kept $cell
        }
      }
      set name ANTENNA_TRUNK_[llength $diodes]
      set diode [odb::dbInst_create $block $master $name]
      $diode setOrient [$row getOrient]
      $diode setLocation $x $y
      $diode setPlacementStatus FIRM
      [$diode findITerm DIODE] connect $net
      lappend kept [list $x [expr {$x + $width}] $diode]
      dict set cells $y $kept
      puts "trunk diode $name on [$net getName] beside $sink at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
      lappend diodes $diode
    }
  }
  return $diodes
}

set faults [trunk_antenna_faults [clock_trunk_nets]]
puts "clock trunks that break the antenna rule: [llength $faults] [lmap net $faults {$net getName}]"
if {[llength $faults]} {
  set diodes [place_trunk_diodes $faults $padded_masters]
  foreach net $faults { odb::dbWire_destroy [$net getWire] }
  filler_placement -prefix FILLER_TRUNK_ {
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
  }
  global_connect
  # the padding is taken off for the check, since the fill stage put fill cells beside padded cells
  set_placement_padding -masters $padded_masters -left 0 -right 0
  check_placement -verbose
  set_routing_layers -signal met1-met4 -clock met3-met4
  pin_access
}

save_stage 5_2_diodes.odb
