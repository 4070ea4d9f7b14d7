// Reset synchroniser: assertion and release both take two edges of the domain's clock.
// In test mode the port drives the domain reset directly, so scan controls it.
module qrt_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= ~reset_n;
    second_stage <= first_stage;
  end

  assign reset = test_mode ? ~reset_n : second_stage;

endmodule
