// First-word-fall-through FIFO of 2**ADDRESS_W entries
module qrt_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDRESS_W = 2
) (
  input  logic clk,
  input  logic reset,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] pop_data,
  output logic not_empty,
  output logic [ADDRESS_W:0] count
);

  localparam int DEPTH = 1 << ADDRESS_W;

  logic [WIDTH-1:0] storage [DEPTH];
  logic [ADDRESS_W-1:0] read_pointer;
  logic [ADDRESS_W-1:0] write_pointer;
  logic do_push;
  logic do_pop;

  assign not_empty = count != '0;
  assign do_pop = pop && not_empty;
  assign do_push = push && (count != (ADDRESS_W + 1)'(DEPTH) || do_pop);
  assign pop_data = storage[read_pointer];

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (do_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (do_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (do_push && !do_pop) begin
        count <= count + 1'b1;
      end else if (do_pop && !do_push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (do_push) begin
      storage[write_pointer] <= push_data;
    end
  end

endmodule
