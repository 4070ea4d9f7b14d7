# Every supply pin is on its net, and each supply net is one connected grid

set block [ord::get_db_block]
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach pin [lrange $open_pins 0 19] { puts "Unconnected supply pin: $pin" }
if {[llength $open_pins]} {
  utl::error FLW 904 "[llength $open_pins] supply pins are not on a supply net."
}

# Cells are not placed yet (repair_tie_fanout left its ties near the SRAM
# pins), so only macros and taps are held to the grid here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
puts "Supply: every pin connected, VDD and VSS grids whole"
