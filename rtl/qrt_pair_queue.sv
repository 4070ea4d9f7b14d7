// Two-entry queue with both entries visible; entry 0 is the head
module qrt_pair_queue #(parameter int WIDTH = 8) (
  input  logic clk,
  input  logic reset,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [1:0] count,
  output logic [1:0][WIDTH-1:0] entry
);

  // Occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
    end else if (push && !pop) begin
      count <= count + 2'd1;
    end else if (pop && !push) begin
      count <= count - 2'd1;
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (pop && count == 2'd2) begin
      entry[0] <= entry[1];
    end else if (push && (count == 2'd0 || pop)) begin
      entry[0] <= push_data;
    end
    if (push && (count == 2'd2 || (count == 2'd1 && !pop))) begin
      entry[1] <= push_data;
    end
  end

endmodule
