source flow/load.tcl
load_stage 3_1_global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# returns the clock port behind a register's clock pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# registers by clock
set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} { error "[$inst getName] has no rising-edge clock pin" }
  dict lappend registers [clock_port $clock] $inst
}
foreach {clock members} $registers {
  puts "$clock: [llength $members] scan registers"
}
if {[lsort [dict keys $registers]] ne {clk ring_clk}} {
  error "scan registers found on clocks [dict keys $registers]"
}

# synchronizer first stages
# a register whose D comes from a register of the other clock, or from a tie cell (a reset
# synchronizer's first stage), may not end a chain.
set domain {}
dict for {clock members} $registers {
  foreach inst $members { dict set domain $inst $clock }
}
proc first_stage {inst} {
  global domain
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  set driver [driver_of $net]
  if {$driver eq ""} { return 0 }
  set source [$driver getInst]
  if {[string match *__conb_* [[$source getMaster] getName]]} { return 1 }
  return [expr {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]}]
}

# index of a point along a Hilbert curve over a 2^order grid, so that registers close on the curve
# are close on the die.
proc hilbert_index {order x y} {
  set size [expr {1 << $order}]
  set index 0
  for {set side [expr {$size >> 1}]} {$side > 0} {set side [expr {$side >> 1}]} {
    set right [expr {($x & $side) > 0}]
    set up [expr {($y & $side) > 0}]
    incr index [expr {$side * $side * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc order_by_location {members} {
  global dbu
  set order 10
  set die [[ord::get_db_block] getDieArea]
  set scale [expr {((1 << $order) - 1.0) / max([$die dx], [$die dy])}]
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend keyed [list [hilbert_index $order [expr {int($x * $scale)}] [expr {int($y * $scale)}]] $inst]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

# chains
# scan_in[7:0] and scan_out[7:0] carry eight clk chains and bit 8 the ring_clk chain. Each domain is
# cut along the curve into chains of equal length, and no chain mixes clocks, so no lockup latch is
# needed.
set chains {}
set ordered [order_by_location [dict get $registers clk]]
set length [expr {int(ceil([llength $ordered] / 8.0))}]
for {set chain 0} {$chain < 8} {incr chain} {
  lappend chains [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
lappend chains [order_by_location [dict get $registers ring_clk]]

set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set scan_enable [[$block findBTerm scan_en] getNet]

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# port buffers
# a new buffer between two nets at a port goes on the free sites beside its pin, as every other port
# buffer does in global placement. The output buffers stay FIRM there, and the input buffers become
# PLACED again, so that repair can size them and detailed placement legalize them.
source flow/padding.tcl
source flow/drivers.tcl
site_map
set core [$block getCoreArea]
set scan_input_buffers {}
proc port_buffer {name input output bterm} {
  global block buffer_master core scan_input_buffers
  set inst [odb::dbInst_create $block $buffer_master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
  place_beside $inst $x $y
  if {[$bterm getIoType] eq "INPUT"} { lappend scan_input_buffers $inst }
}

set chain 0
foreach members $chains {
  set last [llength $members]
  while {[first_stage [lindex $members [incr last -1]]]} {}
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

  set input [$block findBTerm "scan_in\[$chain\]"]
  set input_net [$input getNet]
  set net [new_net scan_chain_${chain}_in]
  port_buffer scan_in_buffer_$chain $input_net $net $input
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [new_net scan_chain_${chain}_[$inst getId]]
      $q connect $net
    }
  }

  # the RTL ties scan_out low until insertion: that tie, and any port buffer after it, goes.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set output_net [$output getNet]
  set driver [driver_of $output_net]
  while {$driver ne ""} {
    set inst [$driver getInst]
    set upstream [$inst findITerm A]
    set upstream [expr {$upstream eq "NULL" ? "NULL" : [$upstream getNet]}]
    odb::dbInst_destroy $inst
    set driver ""
    if {$upstream ne "NULL" && [llength [$upstream getITerms]] == 1 && [llength [$upstream getBTerms]] == 0} {
      set driver [driver_of $upstream]
    }
  }
  port_buffer scan_out_buffer_$chain $net $output_net $output
  puts "chain $chain: [llength $members] registers, [[lindex $members 0] getName] to [[lindex $members end] getName]"
  incr chain
}
foreach inst $scan_input_buffers { $inst setPlacementStatus PLACED }
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}
global_connect

save_stage 3_2_scan.odb
