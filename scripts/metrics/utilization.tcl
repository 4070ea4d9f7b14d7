# Utilization and outline aspect

source [file join [file dirname [info script]] common.tcl]

# Outline of 3:2 at 54% utilization (Spikenard-QRT Specification, section Floorplan)
set utilization_target 54.0
set utilization_tolerance 1.0
set aspect_target 1.5
set aspect_tolerance 0.01

run_check utilization {
  set database [metrics_env METRICS_ODB]
  set limits [metrics_env METRICS_LIMITS]
  load_design slow $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$core_area <= 0} {
    error "core area is empty"
  }
  set aspect [expr {double([$die dx]) / [$die dy]}]

  # Tap, fill and decap cells follow from the outline and do not count
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [footprint_um2 $master]}]
      incr macros
    } elseif {[standard_cell $master] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      set cell_area [expr {$cell_area + [footprint_um2 $master]}]
      incr cells
    }
  }
  if {$cells == 0} {
    error "no standard cells in $database"
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "utilization %s: %d cells %.1f um2, %d macros %.1f um2, core %.1f um2, die %.3f x %.3f um" \
    [file tail $database] $cells $cell_area $macros $macro_area $core_area \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

  set figures [format "%s %.2f%%, aspect %.4f" [file tail $database] $utilization $aspect]
  if {$limits} {
    set utilization_ok [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}]
    set aspect_ok [expr {abs($aspect / $aspect_target - 1.0) <= $aspect_tolerance}]
    verdict [expr {$utilization_ok && $aspect_ok}] [format "%s (limits %.0f +/- %.0f%%, 3:2 within %.0f%%)" \
      $figures $utilization_target $utilization_tolerance [expr {100 * $aspect_tolerance}]]
  } else {
    verdict 1 "$figures (reported, no limit)"
  }
}
