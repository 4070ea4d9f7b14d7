# Feed ingress on the west edge, clk_core

set feed_share [expr {$mode eq "shift" ? 0.40 : 0.65}]
set feed_inputs [get_ports {feed_valid feed_data[*]}]
set feed_outputs [get_ports feed_ready]

set_input_delay {*}$core_outside -max [expr {$feed_share * $core_period}] $feed_inputs
set_input_delay {*}$core_outside -min 0 $feed_inputs
set_output_delay {*}$core_outside -max [expr {$feed_share * $core_period}] $feed_outputs
set_output_delay {*}$core_outside -min 0 $feed_outputs
