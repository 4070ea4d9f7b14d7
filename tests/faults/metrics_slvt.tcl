# Deliberate test bug: swaps standard cells to their SLVT twins, in place, until
# 40% of the cells are SLVT

set database build/flow/base/results/asap7/qrt/base/6_final.odb
if {[info exists ::env(FAULT_ODB)]} {
  set database $::env(FAULT_ODB)
}
read_db $database
set db [ord::get_db]

set cells {}
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  lappend cells $inst
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

set wanted [expr {int(ceil(0.40 * [llength $cells]))}]
foreach inst $cells {
  if {$slvt >= $wanted} break
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr slvt
}
puts "SLVT cells: $slvt of [llength $cells]"
write_db $database
