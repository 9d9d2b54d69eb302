# checks on the wiring after an incremental route, each of which stops the stage

# clock trunks
# the trunks arrive routed on met3 and met4 with FIXED wiring, which the router never rips up. A
# trunk that lost its wiring here would be left unrouted, since the router keeps the state that it
# read at its first call in this session, so every step that removes wires is followed by a check.
proc check_trunk_wiring {nets step} {
  set lost {}
  foreach net $nets {
    if {[$net getWire] eq "NULL"} { lappend lost [$net getName] }
  }
  if {[llength $lost]} { error "$step took the wiring of clock trunks: $lost" }
}

# a signal net of two or more pins that the detailed route left without wires stops the stage.
proc check_routed {nets step} {
  set open {}
  foreach net $nets {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} { error "$step left nets without wires: $open" }
}
