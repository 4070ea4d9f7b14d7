# Functional mode (ps, fF)

set mode func
source flow/constraints/clocks.sdc

# Test logic is held off in functional operation.
set_case_analysis 0 [get_ports test_mode]

if {![info exists scan_enable_free]} {
  # Scan shift is off in functional operation. The implementation constraints
  # leave scan_en free so that shift paths are timed and hold-repaired.
  set_case_analysis 0 [get_ports scan_en]
}

source flow/constraints/environment.sdc

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

source flow/constraints/feed_west.sdc
source flow/constraints/own_rank_east.sdc
source flow/constraints/register_south.sdc
source flow/constraints/reset_test.sdc
