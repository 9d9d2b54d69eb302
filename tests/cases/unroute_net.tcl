# the ECO's wiring checks on the final database, then on the same database with the wires of one
# signal net taken away: the first must pass and both checks must stop on the second.
read_db $::env(ODB)
source flow/route_checks.tcl
set block [ord::get_db_block]

set nets [$block getNets]
if {[catch {check_routed $nets "the good database"} message]} {
  puts "check_routed on the good database: fail ($message)"
} else {
  puts "check_routed on the good database: pass ([llength $nets] nets)"
}

# the victim is the routed signal net with the most pins
set victim ""
set most 1
foreach net $nets {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set pins [llength [$net getITerms]]
  if {$pins > $most} {
    set victim $net
    set most $pins
  }
}
if {$victim eq ""} { error "no routed signal net" }
puts "damage: the wires of [$victim getName] ($most pins) are removed"
odb::dbWire_destroy [$victim getWire]

foreach {check arguments} [list check_routed [list $nets "the damaged database"] \
                                check_trunk_wiring [list [list $victim] "the damaged database"]] {
  if {[catch {$check {*}$arguments} message]} {
    puts "$check on the damaged database: fail ($message)"
  } else {
    puts "$check on the damaged database: pass"
  }
}
