# Own-order events and rank updates on the east edge, clk_core

set own_share [expr {$mode eq "shift" ? 0.40 : 0.45}]
set own_inputs [get_ports {own_valid own_data[*]}]
set own_outputs [get_ports own_ready]

set_input_delay {*}$core_outside -max [expr {$own_share * $core_period}] $own_inputs
set_input_delay {*}$core_outside -min 0 $own_inputs
set_output_delay {*}$core_outside -max [expr {$own_share * $core_period}] $own_outputs
set_output_delay {*}$core_outside -min 0 $own_outputs

set rank_share 0.40
set rank_inputs [get_ports rank_ready]
set rank_outputs [get_ports {rank_valid rank_data[*]}]

set_input_delay {*}$core_outside -max [expr {$rank_share * $core_period}] $rank_inputs
set_input_delay {*}$core_outside -min 0 $rank_inputs
set_output_delay {*}$core_outside -max [expr {$rank_share * $core_period}] $rank_outputs
set_output_delay {*}$core_outside -min 0 $rank_outputs
