# Register port on the south edge, clk_reg

set reg_share 0.40
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay {*}$reg_outside -max [expr {$reg_share * $reg_period}] $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max [expr {$reg_share * $reg_period}] $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs
