# outline
# derived from the synthesized netlist alone, so that the floorplan, the pin order and the checks
# that read it give one outline. The core holds the cells and macros at 44% utilization, and the
# die, which the processor places, is 1.6 times as wide as it is tall to the nearest site. The
# margins are two reserved-track periods west and east and four rows north and south, so that the
# met4 tracks have the same phase from the die and from the core.
namespace eval outline {
  variable utilization 0.44
  variable ratio 1.6
  variable margin_x 9.2
  variable margin_y 10.88
  variable site_name unithd
}

# cell and macro area in um2
proc outline::areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cell_area $macro_area]
}

proc outline::site {block} {
  variable site_name
  foreach lib [[$block getDb] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} { return $site }
  }
  error "no site $site_name in the loaded libraries"
}

# the fewest rows whose core, at the die's side ratio, holds the required area
proc outline::derive {block} {
  variable utilization
  variable ratio
  variable margin_x
  variable margin_y
  set dbu [$block getDbUnitsPerMicron]
  set site [site $block]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set edge_x [expr {round($margin_x * $dbu)}]
  set edge_y [expr {round($margin_y * $dbu)}]

  lassign [areas $block] cell_area macro_area
  if {$cell_area <= 0 || $macro_area <= 0} {
    error "the netlist has $cell_area um2 of cells and $macro_area um2 of macros"
  }
  set required [expr {($cell_area + $macro_area) / $utilization}]
  set rows [expr {int(sqrt($required / $ratio) * $dbu / $row_height) - 10}]
  while 1 {
    set core_height [expr {$rows * $row_height}]
    set die_height [expr {$core_height + 2 * $edge_y}]
    set sites [expr {round(($ratio * $die_height - 2 * $edge_x) / double($site_width))}]
    set core_width [expr {$sites * $site_width}]
    if {double($core_width) * $core_height / $dbu / $dbu >= $required} break
    incr rows
  }
  set die_width [expr {$core_width + 2 * $edge_x}]

  set core [lmap value [list $edge_x $edge_y [expr {$edge_x + $core_width}] [expr {$edge_y + $core_height}]] {
    format %.3f [expr {double($value) / $dbu}]
  }]
  set die [lmap value [list 0 0 $die_width $die_height] { format %.3f [expr {double($value) / $dbu}] }]
  return [dict create \
    cell_area $cell_area macro_area $macro_area required_area $required \
    rows $rows sites $sites core $core die $die \
    utilization [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / (double($core_width) * $core_height)}] \
    die_ratio [expr {double($die_width) / $die_height}] \
    core_ratio [expr {double($core_width) / $core_height}]]
}

proc outline::report {outline} {
  lassign [dict get $outline core] x1 y1 x2 y2
  lassign [dict get $outline die] dx1 dy1 dx2 dy2
  puts [format "outline: cells %.0f um2, macros %.0f um2, required core %.0f um2" \
    [dict get $outline cell_area] [dict get $outline macro_area] [dict get $outline required_area]]
  puts [format "outline: core %.2f x %.2f um (%d sites, %d rows, %.4f:1), %.2f%% utilization" \
    [expr {$x2 - $x1}] [expr {$y2 - $y1}] [dict get $outline sites] [dict get $outline rows] \
    [dict get $outline core_ratio] [dict get $outline utilization]]
  puts [format "outline: die %.2f x %.2f um, %.0f um2 (%.4f:1)" [expr {$dx2 - $dx1}] [expr {$dy2 - $dy1}] \
    [expr {($dx2 - $dx1) * ($dy2 - $dy1)}] [dict get $outline die_ratio]]
}
