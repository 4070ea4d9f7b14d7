// Register port, clk_reg side.
// A request taken on the four-phase port is held here and sent to clk_core by flipping
// request_toggle; the core flips acknowledge_toggle to the same value once it has carried the
// request out, and holds its read data until the next request. An answer that arrives while
// we see the core in reset is dropped and the request sent again once the reset is over.
module qrt_reg_if (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request_toggle,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [7:0]  request_wdata,
  input  logic        acknowledge_toggle,
  input  logic [31:0] read_data
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_WAIT = 2'd1;
  localparam logic [1:0] STATE_DONE = 2'd2;

  logic [1:0] state;
  logic sent;
  logic answered;
  logic ack_flop;
  logic core_in_reset;
  logic acknowledge_seen;

  // Crossings from clk_core
  qrt_sync u_core_reset_sync (
    .clk(clk),
    .reset(reset),
    .data_in(core_reset),
    .data_out(core_in_reset)
  );

  qrt_sync u_acknowledge_sync (
    .clk(clk),
    .reset(reset),
    .data_in(acknowledge_toggle),
    .data_out(acknowledge_seen)
  );

  assign answered = sent && acknowledge_seen == request_toggle;

  // Request, send, answer and release
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      sent <= 1'b0;
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_wdata <= '0;
      ack_flop <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (reg_req) begin
            state <= STATE_WAIT;
            request_write <= reg_write;
            request_address <= reg_addr;
            // No register stores more than the low byte
            request_wdata <= reg_wdata[7:0];
          end
        end
        STATE_WAIT: begin
          if (!sent) begin
            if (!core_in_reset) begin
              request_toggle <= !request_toggle;
              sent <= 1'b1;
            end
          end else if (answered) begin
            sent <= 1'b0;
            if (!core_in_reset) begin
              state <= STATE_DONE;
              ack_flop <= 1'b1;
              reg_rdata <= read_data;
            end
          end
        end
        default: begin
          if (!reg_req) begin
            state <= STATE_IDLE;
            ack_flop <= 1'b0;
          end
        end
      endcase
    end
  end

  assign reg_ack = ack_flop && !reset;

endmodule
