# SLVT share of standard cells

source [file join [file dirname [info script]] common.tcl]

# SLVT at most 32% of cells (Spikenard-QRT Specification, section Timing budgets at SS)
set slvt_limit 32.0

run_check slvt {
  set database [metrics_env METRICS_ODB]
  load_design slow $database

  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![standard_cell $master] || [physical_only $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    error "no standard cells in $database"
  }
  set share [expr {100.0 * $slvt / $cells}]
  verdict [expr {$share <= $slvt_limit}] [format "%s %.2f%% (%d of %d cells, limit %.0f%%)" \
    [file tail $database] $share $slvt $cells $slvt_limit]
}
