// East rank port: a two-entry queue whose head register drives the pins
module qrt_rank_out (
  input  logic clk,
  input  logic reset,
  input  logic record_valid,
  output logic record_ready,
  input  logic [95:0] record,
  output logic rank_valid,
  input  logic rank_ready,
  output logic [95:0] rank_data,
  output logic record_sent
);

  logic head_valid;
  logic [95:0] head_data;
  logic skid_valid;
  logic [95:0] skid_data;
  logic take;
  logic head_free;

  // Ready depends on the skid entry alone, so rank_ready never reaches the own table in the same cycle
  assign record_ready = !skid_valid;
  assign take = record_valid && record_ready;
  assign head_free = !head_valid || rank_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      head_data <= '0;
      skid_valid <= 1'b0;
    end else if (head_free) begin
      if (skid_valid) begin
        head_valid <= 1'b1;
        head_data <= skid_data;
        skid_valid <= 1'b0;
      end else begin
        head_valid <= take;
        if (take) begin
          head_data <= record;
        end
      end
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !head_free) begin
      skid_data <= record;
    end
  end

  // Port outputs
  assign rank_valid = head_valid && !reset;
  assign rank_data = head_data;
  assign record_sent = rank_valid && rank_ready;

endmodule
