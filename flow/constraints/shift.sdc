# Scan shift mode (ps, fF)

set mode shift
source flow/constraints/clocks.sdc

# Shift holds test_mode high, which bypasses the reset synchronisers.
set_case_analysis 1 [get_ports test_mode]

# scan_en is held high at the scan flops rather than at the port. The port
# also drives the test enable of every clock gate, and OpenSTA passes no clock
# edge through a gate whose enable is a constant 1, which would leave every
# flop behind a gate untimed. With the enable free at the gates, their clocks
# propagate and the gating check covers scan_en. A netlist before scan
# insertion has no scan flops, and then only the port's paths are timed.
set scan_enables {}
foreach pin [get_pins -hierarchical */SE] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend scan_enables $pin
  }
}
if {[llength $scan_enables]} {
  set_case_analysis 1 $scan_enables
}

source flow/constraints/environment.sdc

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

source flow/constraints/feed_west.sdc
source flow/constraints/own_rank_east.sdc
source flow/constraints/register_south.sdc
source flow/constraints/reset_test.sdc
