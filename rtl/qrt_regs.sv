// Register file, clk_core side.
// A flip of the synchronised request toggle takes the held request from the register side;
// the next cycle carries it out and flips the acknowledge toggle with the read data held.
// The toggles follow the register-domain reset only, so a core reset leaves them matched
// with the register side, and a request cut short by a core reset is taken again after it.
module qrt_regs #(
  parameter int N_ENGINES = 6
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        reg_reset,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [7:0]  request_wdata,
  output logic        acknowledge_toggle,
  output logic [31:0] read_data,
  input  logic        core_ready,
  input  logic        book_incomplete,
  input  logic        feed_accepted,
  input  logic        own_accepted,
  input  logic        record_sent,
  input  logic        map_drop,
  input  logic        node_drop,
  input  logic        level_drop,
  input  logic [1:0]  dispatch_not_found,
  input  logic [N_ENGINES-1:0] engine_not_found,
  input  logic [8:0]  live_levels,
  input  logic [N_ENGINES-1:0][7:0] engine_free,
  output logic [7:0]  node_reserve,
  output logic        clear_book_incomplete
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h02;
  localparam logic [7:0] ADDRESS_NODE_RESERVE = 8'h03;
  localparam logic [7:0] ADDRESS_FIRST_COUNTER = 8'h04;
  localparam logic [7:0] ADDRESS_LIVE_LEVELS = 8'h0B;
  localparam logic [7:0] ADDRESS_ENGINE_FREE = 8'h10;
  localparam int COUNTERS = 7;
  localparam logic [31:0] ID_VALUE = 32'h5152_0100 | 32'(N_ENGINES);

  localparam int NOT_FOUND = 6;

  logic reg_in_reset;
  logic request_seen;
  logic take;
  logic execute;
  logic execute_toggle;
  logic taken_toggle;
  logic held_write;
  logic [7:0] held_address;
  logic [7:0] held_wdata;
  logic [31:0] read_value;
  logic clear_counters;
  logic [COUNTERS-2:0] pulses;
  logic [N_ENGINES-1:0] engine_not_found_pulses;
  logic [1:0] dispatch_not_found_count;
  logic [3:0] not_found_sum;
  logic [3:0] not_found_total;
  logic [COUNTERS-1:0][31:0] counters;
  logic [COUNTERS-1:0][3:0] increments;

  // Crossings from clk_reg. Neither synchroniser follows the core reset: a request toggle
  // forced low in a core reset would look like a new request once the reset ends.
  qrt_sync u_reg_reset_sync (
    .clk(clk),
    .reset(1'b0),
    .data_in(reg_reset),
    .data_out(reg_in_reset)
  );

  qrt_sync u_request_sync (
    .clk(clk),
    .reset(reg_in_reset),
    .data_in(request_toggle),
    .data_out(request_seen)
  );

  // Take and carry out
  assign take = !reset && !reg_in_reset && !execute && request_seen != taken_toggle;

  always_ff @(posedge clk) begin
    if (reset) begin
      execute <= 1'b0;
      execute_toggle <= 1'b0;
      held_write <= 1'b0;
      held_address <= '0;
      held_wdata <= '0;
    end else begin
      execute <= take;
      if (take) begin
        execute_toggle <= request_seen;
        held_write <= request_write;
        held_address <= request_address;
        held_wdata <= request_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reg_in_reset) begin
      taken_toggle <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else if (execute && !reset) begin
      taken_toggle <= execute_toggle;
      acknowledge_toggle <= execute_toggle;
    end
  end

  // Read data is held without reset until the next request, so the register side never
  // samples it while a core reset changes it
  always_ff @(posedge clk) begin
    if (execute && !reset) begin
      read_data <= '0;
      if (!held_write) begin
        read_data <= read_value;
      end
    end
  end

  // Read mux
  always_comb begin
    read_value = '0;
    if (held_address == ADDRESS_ID) begin
      read_value = ID_VALUE;
    end
    if (held_address == ADDRESS_STATUS) begin
      read_value = {30'd0, book_incomplete, core_ready};
    end
    if (held_address == ADDRESS_NODE_RESERVE) begin
      read_value = {24'd0, node_reserve};
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (held_address == ADDRESS_FIRST_COUNTER + 8'(i)) begin
        read_value = counters[i];
      end
    end
    if (held_address == ADDRESS_LIVE_LEVELS) begin
      read_value = {23'd0, live_levels};
    end
    for (int e = 0; e < N_ENGINES; e++) begin
      if (held_address == ADDRESS_ENGINE_FREE + 8'(e)) begin
        read_value = {24'd0, engine_free[e]};
      end
    end
  end

  // Writes
  always_ff @(posedge clk) begin
    if (reset) begin
      node_reserve <= '0;
      clear_book_incomplete <= 1'b0;
      clear_counters <= 1'b0;
    end else begin
      clear_book_incomplete <= 1'b0;
      clear_counters <= 1'b0;
      if (execute && held_write && !reg_in_reset) begin
        if (held_address == ADDRESS_NODE_RESERVE) begin
          node_reserve <= held_wdata;
        end
        if (held_address == ADDRESS_CONTROL) begin
          clear_book_incomplete <= held_wdata[0];
          clear_counters <= held_wdata[1];
        end
      end
    end
  end

  // Event pulses are registered once, and the not-found pulses summed, before the counters
  always_ff @(posedge clk) begin
    if (reset) begin
      pulses <= '0;
      engine_not_found_pulses <= '0;
      dispatch_not_found_count <= '0;
      not_found_sum <= '0;
    end else begin
      // Counter order follows the addresses 0x04 to 0x09
      pulses <= {level_drop, node_drop, map_drop, record_sent, own_accepted, feed_accepted};
      engine_not_found_pulses <= engine_not_found;
      dispatch_not_found_count <= dispatch_not_found;
      not_found_sum <= not_found_total;
    end
  end

  always_comb begin
    not_found_total = 4'(dispatch_not_found_count);
    for (int i = 0; i < N_ENGINES; i++) begin
      not_found_total = not_found_total + 4'(engine_not_found_pulses[i]);
    end
    for (int i = 0; i < COUNTERS - 1; i++) begin
      increments[i] = 4'(pulses[i]);
    end
    increments[NOT_FOUND] = not_found_sum;
  end

  // Counters; a clear keeps the events of its own cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      counters <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (clear_counters) begin
          counters[i] <= {28'd0, increments[i]};
        end else begin
          counters[i] <= counters[i] + {28'd0, increments[i]};
        end
      end
    end
  end

endmodule
