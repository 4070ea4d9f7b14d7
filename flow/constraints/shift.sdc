# Scan shift mode (ps, fF)

set mode shift
source flow/constraints/clocks.sdc

# Shift holds the scan enable and test mode high, which also bypasses the
# reset synchronisers and opens every clock gate.
set_case_analysis 1 [get_ports {test_mode scan_en}]

source flow/constraints/environment.sdc

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

source flow/constraints/feed_west.sdc
source flow/constraints/own_rank_east.sdc
source flow/constraints/register_south.sdc
source flow/constraints/reset_test.sdc
