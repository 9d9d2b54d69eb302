read_db $::env(ODB)
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlymetal6s6s_1]

# clock buffers of clk, found through buffers, inverters and clock gates. Only a buffer can be the
# victim, since the delay cell that takes its place does not invert.
set buffers {}
set queue [list [[$block findBTerm clk] getNet]]
set seen [dict create]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output NULL
    foreach name {X Y GCLK} {
      if {[$inst findITerm $name] ne "NULL"} { set output [$inst findITerm $name] }
    }
    if {[$iterm getIoType] ne "INPUT" || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[string match *__clkbuf_* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
    lappend queue [$output getNet]
  }
}

# a delay cell in place of the one that drives the most register clock pins
set victim ""
set most 1
foreach inst $buffers {
  set net [[$inst findITerm X] getNet]
  set clock_pins [lsearch -all -inline -regexp [lmap iterm [$net getITerms] {[$iterm getMTerm] getName}] {^(CLK|clk[01])$}]
  if {[llength $clock_pins] > $most} {
    set victim $inst
    set most [llength $clock_pins]
  }
}
if {$victim eq ""} {
  error "no clock buffer of clk drives register clock pins"
}
puts "damage: [$victim getName] ([[$victim getMaster] getName], $most clock pins) becomes [$delay_master getName]"
$victim swapMaster $delay_master
write_db $::env(BAD_ODB)
