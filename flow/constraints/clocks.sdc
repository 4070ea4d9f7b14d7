# Clocks and the crossing between them

set core_period [expr {$mode eq "shift" ? 10000.0 : 1111.0}]
set reg_period 10000.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# The two clocks are asynchronous. Every path between them ends in a two-flop
# synchroniser or is held data qualified by one, so setup is bounded to 1 ns
# without clock latency, which keeps the skew between the held bits small.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Hold has no meaning between asynchronous clocks; the bounds above stay.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
