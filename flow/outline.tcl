# Outline: a 3:2 die sized so that the scan netlist and the SRAMs fill 54% of the core

source $::env(QRT_FLOW)/common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set margin 2.16

proc master_area {master} {
  upvar dbu dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# Every flop but the reset synchronisers becomes a scan flop after the floorplan.
set scan_area 0.0
set keep [reset_synchroniser_flops]
foreach inst [flops] {
  if {$inst in $keep} continue
  set name [[$inst getMaster] getName]
  set scan [$db findMaster [regsub {^DFFHQN} $name SDFH]]
  set scan_area [expr {$scan_area + [master_area $scan] - [master_area [$inst getMaster]]}]
}

set utilization $::env(OUTLINE_UTILIZATION)
set aspect $::env(OUTLINE_ASPECT)
if {$::env(OUTLINE_WIDTH) ne ""} {
  set width $::env(OUTLINE_WIDTH)
  set height $::env(OUTLINE_HEIGHT)
} else {
  # Die width w solves (w - 2m)(w / aspect - 2m) = core area, then snaps to
  # 3.24 um so that the height lands on 2.16 um (8 rows, 45 M4 tracks).
  set core_area [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
  set b [expr {-2.0 * $margin * (1.0 + 1.0 / $aspect)}]
  set c [expr {4.0 * $margin * $margin - $core_area}]
  set width [expr {(-$b + sqrt($b * $b - 4.0 * $c / $aspect)) / (2.0 / $aspect)}]
  set step [expr {2.16 * $aspect}]
  set width [expr {round($width / $step) * $step}]
  set height [expr {$width / $aspect}]
}
set width [format %.3f $width]
set height [format %.3f $height]
set core_width [expr {$width - 2 * $margin}]
set core_height [expr {$height - 2 * $margin}]
set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "$margin $margin [expr {$width - $margin}] [expr {$height - $margin}]"

set achieved [expr {($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Outline %.3f x %.3f um, core %.3f x %.3f um" $width $height $core_width $core_height]
puts [format "Cells %.1f um2 (scan adds %.1f), SRAMs %.1f um2, utilization %.1f%%" \
  $cell_area $scan_area $macro_area [expr {100 * $achieved}]]

set record [open $::env(RESULTS_DIR)/floorplan.json w]
puts $record [format {{"die_um": [%s, %s], "core_um": [%.3f, %.3f, %.3f, %.3f], "cell_area_um2": %.1f, "scan_area_um2": %.1f, "macro_area_um2": %.1f, "utilization": %.4f, "target_utilization": %s, "aspect": %s, "halo_um": [%s, %s]}} \
  $width $height $margin $margin [expr {$width - $margin}] [expr {$height - $margin}] \
  $cell_area $scan_area $macro_area $achieved $utilization $aspect \
  $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
close $record
