# Deliberate test bug: widens the die of the floorplan database by 8%, in place,
# so that the outline is no longer 3:2

set database build/flow/base/results/asap7/qrt/base/2_floorplan.odb
if {[info exists ::env(FAULT_ODB)]} {
  set database $::env(FAULT_ODB)
}
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {round([$die dx] * 1.08)}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]]
write_db $database
