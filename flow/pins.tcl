# Pins by side: feed west, own and rank east, register port, resets, clocks,
# test and scan south, nothing north

set block [ord::get_db_block]
set sides {
  left {feed_*}
  right {own_* rank_*}
  bottom {reg_* rst_* clk_* test_mode scan_*}
}

set placed {}
dict for {side patterns} $sides {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  set_io_pin_constraint -pin_names $names -region $side:*
  lappend placed {*}$names
}

set unassigned {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} { lappend unassigned [$bterm getName] }
}
if {[llength $unassigned]} {
  utl::error FLW 908 "Ports with no side: [lrange $unassigned 0 9]"
}
