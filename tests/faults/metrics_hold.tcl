# Deliberate test bug: inserts hold buffers, in place, until they take 9% of
# the standard-cell area, each one on a net of its own as repair_timing -hold
# would place them

set database build/flow/base/results/asap7/qrt/base/6_final.odb
if {[info exists ::env(FAULT_ODB)]} {
  set database $::env(FAULT_ODB)
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
if {$buffer eq "NULL"} {
  set buffer [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
set wanted [expr {int(ceil(0.09 * $cell_area / (0.91 * $buffer_area)))}]

# Driver -> buffer -> loads, on signal nets with one driver
set count 0
foreach net [$block getNets] {
  if {$count >= $wanted} break
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads]} continue
  set name hold[expr {900000 + $count}]
  set inst [odb::dbInst_create $block $buffer $name]
  set location [[$driver getInst] getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block net_$name]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  incr count
}
puts "Inserted $count hold buffers ([format %.1f [expr {$count * $buffer_area}]] um2 against $cell_area um2)"
write_db $database
