# SRAM placement. North band: the node SRAMs in facing pairs (MY, R0) around a
# channel that holds their two engines. South band: the map banks in two facing
# pairs at the centre, then the level table (MY) and the own table (R0) facing
# each other across the channel of the level arbiter and own-table datapath.

source $::env(QRT_FLOW)/common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# Macro origins sit on the site grid in x and on 2.16 um in y, where rows
# (0.27 um) and M4 tracks (0.048 um) meet, so every SRAM pin is on a track.
proc place {inst x y orient} {
  upvar dbu dbu
  set x [expr {round(round($x / 0.054) * 0.054 * $dbu)}]
  set y [expr {round(round($y / 2.16) * 2.16 * $dbu)}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

proc width_of {inst} {
  upvar dbu dbu
  return [expr {double([[$inst getMaster] getWidth]) / $dbu}]
}

proc height_of {inst} {
  upvar dbu dbu
  return [expr {double([[$inst getMaster] getHeight]) / $dbu}]
}

# Partial placement blockage in um
proc cap_density {x1 y1 x2 y2 percent} {
  upvar dbu dbu block block
  if {$x2 - $x1 < 1.0 || $y2 - $y1 < 1.0} return
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setMaxDensity $percent
}

# Top-level unit of an instance, bus indices dropped
proc unit_of {inst} {
  set name [string map {\\ ""} [$inst getName]]
  return [regsub -all {\[[0-9]+\]} [lindex [split $name ./] 0] ""]
}

set nodes [macros_of fakeram_256x128]
set owns [macros_of fakeram7_64x256]
set units [dict create]
foreach inst [macros_of fakeram_256x64] { dict lappend units [unit_of $inst] $inst }
set maps {}
set levels {}
dict for {unit members} $units {
  if {[llength $members] == 4} { set maps $members }
  if {[llength $members] == 1} { set levels $members }
}
if {[llength $nodes] < 4 || [llength $maps] != 4 || [llength $levels] != 1 || [llength $owns] != 1} {
  utl::error FLW 902 "Expected 4 to 7 node SRAMs, four map banks, one level table and one own table;\
    found [llength $nodes], [llength $maps], [llength $levels] and [llength $owns]."
}

# North band
set node_width [width_of [lindex $nodes 0]]
set node_height [height_of [lindex $nodes 0]]
set node_channel 22.0
set pairs [expr {([llength $nodes] + 1) / 2}]
set used [expr {[llength $nodes] * $node_width + ([llength $nodes] / 2) * $node_channel}]
set spare [expr {$core_width - $used}]
set strip [expr {0.3 * $spare}]
set gap [expr {0.4 * $spare / max(1, $pairs - 1)}]
set node_y [expr {floor(($core_top - $node_height) / 2.16) * 2.16}]
set x [expr {$core_left + $strip}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set left [lindex $nodes [expr {2 * $pair}]]
  set right [lindex $nodes [expr {2 * $pair + 1}]]
  place $left $x $node_y MY
  if {$right eq ""} break
  set channel_left [expr {$x + $node_width}]
  set channel_right [expr {$channel_left + $node_channel}]
  place $right $channel_right $node_y R0
  set x [expr {$channel_right + $node_width + $gap}]
}

# South band: the map pairs sit at the centre unless the level table beside
# them would then crowd the own table, in which case the group moves west.
set map_width [width_of [lindex $maps 0]]
set level [lindex $levels 0]
set own [lindex $owns 0]
set map_channel 12.0
set pair_width [expr {2 * $map_width + $map_channel}]
set pair_gap 8.0
set own_x [expr {floor(($core_right - [width_of $own]) / 0.054) * 0.054}]
set centre [expr {$core_left + $core_width / 2.0}]
set x [expr {$centre - $pair_width - $pair_gap / 2.0}]
set group_right [expr {$x + 2 * $pair_width + $pair_gap + $map_channel + [width_of $level]}]
set x [expr {$x - max(0.0, $group_right - ($own_x - $map_channel))}]
foreach {left right} $maps {
  place $left $x $core_bottom MY
  place $right [expr {$x + $map_width + $map_channel}] $core_bottom R0
  set x [expr {$x + $pair_width + $pair_gap}]
}
place $level [expr {$x - $pair_gap + $map_channel}] $core_bottom MY
place $own $own_x $core_bottom R0

# Density caps: hold buffers of a later ECO must find room next to SRAM pins
# and in the channels, so the placer leaves part of those areas empty.
set strip_width 4.0
foreach inst [concat $nodes $maps $levels $owns] {
  set box [$inst getBBox]
  set x1 [expr {double([$box xMin]) / $dbu}]
  set x2 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMin]) / $dbu}]
  set y2 [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] eq "MY"} {
    cap_density [expr {$x2 + $halo_x}] $y1 [expr {$x2 + $halo_x + $strip_width}] $y2 50
  } else {
    cap_density [expr {$x1 - $halo_x - $strip_width}] $y1 [expr {$x1 - $halo_x}] $y2 50
  }
}
foreach {left right} $nodes {
  if {$right eq ""} continue
  set x1 [expr {double([[$left getBBox] xMax]) / $dbu + $halo_x + $strip_width}]
  set x2 [expr {double([[$right getBBox] xMin]) / $dbu - $halo_x - $strip_width}]
  cap_density $x1 $node_y $x2 $core_top 70
}

check_macros
