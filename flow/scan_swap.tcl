# Scan flops: every DFFHQN but the reset synchronisers becomes the SDFH of the
# same drive and flavour, with SE on scan_en. SI stays open until the chains
# are stitched after global placement.

source $::env(QRT_FLOW)/common.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set keep [reset_synchroniser_flops]
if {[llength $keep] != 4} {
  utl::error FLW 901 "Found [llength $keep] reset synchroniser flops, expected 4."
}

set swapped 0
foreach inst [flops] {
  set master [$inst getMaster]
  if {$inst in $keep || ![string match DFFHQN* [$master getName]]} continue
  set scan_master [$db findMaster [regsub {^DFFHQN} [$master getName] SDFH]]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped swapped, [llength $keep] reset synchroniser flops kept"
