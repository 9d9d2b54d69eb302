# deliberate test fault: the floorplan's die and core one site wider on the east than the outline
# that the synthesized netlist gives
# usage: FLOORPLAN_ODB=2_1_floorplan.odb BAD_ODB=bad.odb openroad -exit tests/cases/widen_die.tcl
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set site 460
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $site}] [$die yMax]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $site}] [$core yMax]]
write_db $::env(BAD_ODB)
puts "damage: die and core widened by one site"
