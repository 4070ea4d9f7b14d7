// Port stubs of the macros and the clock-gate cell, so Yosys keeps them as instances
(* blackbox *) module fakeram_256x128(input clk, input ce_in, input we_in, input [7:0] addr_in, input [127:0] wd_in, output [127:0] rd_out); endmodule
(* blackbox *) module fakeram_256x64(input clk, input ce_in, input we_in, input [7:0] addr_in, input [63:0] wd_in, output [63:0] rd_out); endmodule
(* blackbox *) module fakeram7_64x256(input clk, input ce_in, input we_in, input [5:0] addr_in, input [255:0] wd_in, output [255:0] rd_out); endmodule
(* blackbox *) module ICGx1_ASAP7_75t_R(input CLK, input ENA, input SE, output GCLK); endmodule
