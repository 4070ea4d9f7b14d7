# Hold buffer area against standard-cell area

source [file join [file dirname [info script]] common.tcl]

# Hold buffers under 8% of cell area (Spikenard-QRT Specification, section Timing budgets at SS)
set hold_limit 8.0

# repair_timing -hold names each buffer that it inserts "hold" and a serial
# number, so an instance is a hold buffer when its name matches this pattern
# and Liberty calls its cell a buffer.
set hold_name {^hold[0-9]+$}

run_check hold_buffers {
  set database [metrics_env METRICS_ODB]
  load_design slow $database

  set cell_area 0.0
  set hold_area 0.0
  set holds 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![standard_cell $master] || [physical_only $master]} continue
    set area [footprint_um2 $master]
    set cell_area [expr {$cell_area + $area}]
    if {![regexp $hold_name [$inst getName]]} continue
    set cell [get_lib_cells */[$master getName]]
    if {$cell eq "" || ![get_property $cell is_buffer]} {
      error "[$inst getName] is a [$master getName], not a buffer"
    }
    set hold_area [expr {$hold_area + $area}]
    incr holds
  }
  if {$cell_area <= 0} {
    error "no standard cells in $database"
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  verdict [expr {$share < $hold_limit}] [format "%s %.2f%% (%d buffers, %.1f of %.1f um2, limit under %.0f%%)" \
    [file tail $database] $share $holds $hold_area $cell_area $hold_limit]
}
