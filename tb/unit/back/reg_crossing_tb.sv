// Unit test of the register port crossing (qrt_reg_if, qrt_regs) with resets in every cycle of a transfer
module reg_crossing_tb;

  localparam int N_ENGINES = 6;
  localparam logic [31:0] ID_VALUE = 32'h5152_0106;
  localparam realtime SEEN_BOUND = 35.0;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic test_mode = 1'b0;
  logic core_reset;
  logic reg_reset;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic request_toggle;
  logic request_write;
  logic [7:0] request_address;
  logic [7:0] request_wdata;
  logic acknowledge_toggle;
  logic acknowledge_late;
  logic [31:0] read_data;
  realtime acknowledge_skew = 0.0;

  logic feed_accepted = 1'b0;
  logic [N_ENGINES-1:0] engine_not_found = '0;
  logic [1:0] dispatch_not_found = 2'd0;
  logic [N_ENGINES-1:0][7:0] engine_free;
  logic [7:0] node_reserve;
  logic clear_book_incomplete;

  int errors = 0;
  int seed = 1;
  realtime core_half = 0.5555;
  realtime stretch = 0.0;

  // Clocks; the core clock is stretched now and then to move its phase against clk_reg
  initial begin
    forever begin
      #(core_half);
      clk_core = 1'b1;
      #(core_half);
      clk_core = 1'b0;
      if (stretch > 0.0) begin
        #(stretch);
        stretch = 0.0;
      end
    end
  end

  always #5 clk_reg = !clk_reg;

  qrt_reset_sync u_core_reset (.clk(clk_core), .reset_n(rst_core_n), .test_mode(test_mode), .reset(core_reset));
  qrt_reset_sync u_reg_reset (.clk(clk_reg), .reset_n(rst_reg_n), .test_mode(test_mode), .reset(reg_reset));

  qrt_reg_if u_reg_if (
    .clk(clk_reg),
    .reset(reg_reset),
    .core_reset(core_reset),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .acknowledge_toggle(acknowledge_late),
    .read_data(read_data)
  );

  // Wire delay of the acknowledge crossing, up to the 1 ns that the constraints allow
  always @(acknowledge_toggle) begin
    acknowledge_late <= #(acknowledge_skew) acknowledge_toggle;
  end

  for (genvar e = 0; e < N_ENGINES; e++) begin : g_free
    assign engine_free[e] = 8'(200 + e);
  end

  qrt_regs #(.N_ENGINES(N_ENGINES)) u_regs (
    .clk(clk_core),
    .reset(core_reset),
    .reg_reset(reg_reset),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .acknowledge_toggle(acknowledge_toggle),
    .read_data(read_data),
    .core_ready(!core_reset),
    .book_incomplete(1'b1),
    .feed_accepted(feed_accepted),
    .own_accepted(1'b0),
    .record_sent(1'b0),
    .map_drop(1'b0),
    .node_drop(1'b0),
    .level_drop(1'b0),
    .dispatch_not_found(dispatch_not_found),
    .engine_not_found(engine_not_found),
    .live_levels(9'd77),
    .engine_free(engine_free),
    .node_reserve(node_reserve),
    .clear_book_incomplete(clear_book_incomplete)
  );

  // Reference of NODE_RESERVE and the log of carried-out requests, from the core side
  logic [7:0] model_reserve = '0;
  int executions = 0;
  int write_executions = 0;
  realtime last_execution = 0.0;
  logic [31:0] last_value = '0;
  logic [7:0] last_address = '0;
  realtime core_reset_release = 0.0;
  logic core_reset_before = 1'b0;

  always @(posedge clk_core) begin
    if (core_reset) begin
      model_reserve <= '0;
    end else if (u_regs.execute && !u_regs.reg_in_reset) begin
      executions++;
      last_execution = $realtime;
      last_address = u_regs.held_address;
      if (u_regs.held_write) begin
        write_executions++;
        last_value = '0;
        if (u_regs.held_address == 8'h03) begin
          model_reserve <= u_regs.held_wdata;
        end
      end else begin
        last_value = u_regs.read_value;
        if (u_regs.held_address == 8'h03 && u_regs.read_value !== {24'd0, model_reserve}) begin
          $display("ERROR: NODE_RESERVE reads %h, reference %h", u_regs.read_value, model_reserve);
          errors++;
        end
      end
    end
    if (core_reset_before && !core_reset) begin
      core_reset_release = $realtime;
    end
    core_reset_before <= core_reset;
  end

  // Port rules: acknowledge only a raised request, and never from a register side in reset
  logic ack_before = 1'b0;
  logic req_before = 1'b0;
  always @(posedge clk_reg) begin
    if (reg_ack && !ack_before && !req_before) begin
      $display("ERROR %0t: reg_ack rose without reg_req", $realtime);
      errors++;
    end
    if (reg_ack && reg_reset) begin
      $display("ERROR %0t: reg_ack high in a register reset", $realtime);
      errors++;
    end
    ack_before <= reg_ack;
    req_before <= reg_req;
  end

  // Whether the register side saw a core reset while it waited for the answer
  logic transfer_open = 1'b0;
  logic saw_core_reset = 1'b0;
  always @(posedge clk_reg) begin
    if (transfer_open && u_reg_if.state == 2'd1 && u_reg_if.core_in_reset) begin
      saw_core_reset <= 1'b1;
    end
  end

  // Four-phase master; it abandons the transfer when its own reset asserts
  logic [31:0] got_data;
  logic got_ack;
  realtime request_time;
  realtime ack_time;

  task automatic transfer(input logic write, input logic [7:0] address, input logic [31:0] wdata);
    int cycles;
    @(posedge clk_reg);
    #1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    request_time = $realtime;
    transfer_open = 1'b1;
    saw_core_reset = 1'b0;
    got_ack = 1'b0;
    cycles = 0;
    forever begin
      @(posedge clk_reg);
      cycles++;
      if (reg_ack) begin
        got_ack = 1'b1;
        got_data = reg_rdata;
        ack_time = $realtime;
        break;
      end
      if (!rst_reg_n) begin
        break;
      end
      if (cycles > 400) begin
        $display("ERROR %0t: no reg_ack for a kept request (address %h)", $realtime, address);
        errors++;
        break;
      end
    end
    #1;
    reg_req = 1'b0;
    transfer_open = 1'b0;
    cycles = 0;
    while (reg_ack && cycles < 100) begin
      @(posedge clk_reg);
      cycles++;
    end
    #1;
  endtask

  task automatic plain_read(input logic [7:0] address, input logic [31:0] expected, input string name);
    transfer(1'b0, address, '0);
    if (!got_ack || got_data !== expected) begin
      $display("ERROR %0t %s: read %h gave %h (ack %0d), expected %h", $realtime, name, address,
               got_data, got_ack, expected);
      errors++;
    end
  endtask

  task automatic plain_write(input logic [7:0] address, input logic [31:0] data);
    transfer(1'b1, address, data);
    if (!got_ack) begin
      $display("ERROR %0t: write %h not acknowledged", $realtime, address);
      errors++;
    end
  endtask

  task automatic wait_ready();
    while (!rst_core_n || !rst_reg_n || core_reset || reg_reset || u_regs.reg_in_reset
           || u_reg_if.core_in_reset) begin
      @(posedge clk_reg);
    end
    repeat (3) @(posedge clk_reg);
  endtask

  // One transfer with resets asserted at a chosen clk_reg cycle relative to its request
  int kind;
  int offset;
  realtime reset_time;
  realtime reset_length;
  logic [7:0] old_value;
  logic [7:0] new_value;
  logic is_write;
  logic use_core;
  logic use_reg;
  int executions_before;
  int writes_before;
  int checked_transfers = 0;
  int late_acks = 0;
  int repeated = 0;
  logic aligned = 1'b0;

  task automatic reset_case(input int cycle);
    old_value = 8'($urandom_range(1, 255));
    new_value = old_value ^ 8'($urandom_range(1, 255));
    is_write = 1'($urandom);
    use_core = kind != 1;
    use_reg = kind != 0;
    reset_length = 50.0;
    if ($urandom % 2) begin
      reset_length = 50.0 + real'($urandom_range(0, 40));
    end
    stretch = real'($urandom_range(0, 1110)) / 1000.0;
    acknowledge_skew = real'($urandom_range(0, 1000)) / 1000.0;

    // Known state, and stale read data from another register
    plain_write(8'h03, {24'd0, old_value});
    plain_read(8'h03, {24'd0, old_value}, "setup");
    plain_read(8'h00, ID_VALUE, "setup");

    executions_before = executions;
    writes_before = write_executions;
    fork
      begin
        repeat (4) @(posedge clk_reg);
        transfer(is_write, 8'h03, {24'd0, new_value});
      end
      begin
        if (aligned) begin
          // Core reset rising on the very edge that carries the request out
          @(posedge u_regs.take);
          #0.05;
        end else begin
          repeat (4 + cycle) @(posedge clk_reg);
          #(real'($urandom_range(1, 9900)) / 1000.0);
        end
        reset_time = $realtime;
        if (use_core) begin
          rst_core_n = 1'b0;
        end
        if (use_reg) begin
          rst_reg_n = 1'b0;
        end
        #(reset_length);
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
      end
    join
    wait_ready();
    checked_transfers++;

    // A kept request is always acknowledged unless the register side was reset
    if (!got_ack && !use_reg) begin
      $display("ERROR kind %0d cycle %0d: kept request lost", kind, cycle);
      errors++;
    end

    // Data comes from a run of this request, after any core reset that the register side saw
    if (got_ack && !is_write) begin
      if (last_address != 8'h03 || got_data !== last_value) begin
        $display("ERROR kind %0d cycle %0d: read %h, last run of the request gave %h at %h", kind,
                 cycle, got_data, last_value, last_address);
        errors++;
      end
      if (got_data !== {24'd0, old_value} && got_data !== 32'd0) begin
        $display("ERROR kind %0d cycle %0d: read %h is neither %h nor the reset value", kind, cycle,
                 got_data, old_value);
        errors++;
      end
      if (use_core && ack_time > reset_time + SEEN_BOUND && reset_time > request_time
          && got_data !== 32'd0) begin
        $display("ERROR kind %0d cycle %0d: read at %0t reports %h from before the core reset at %0t",
                 kind, cycle, ack_time, got_data, reset_time);
        errors++;
      end
    end
    if (got_ack && saw_core_reset && last_execution < core_reset_release) begin
      $display("ERROR kind %0d cycle %0d: completion at %0t after a seen core reset from an earlier run",
               kind, cycle, ack_time);
      errors++;
    end
    if (got_ack && use_core && ack_time > reset_time + SEEN_BOUND) begin
      late_acks++;
    end

    // Runs: once without a core reset, at most twice across one
    if (is_write) begin
      if (write_executions - writes_before > (use_core ? 2 : 1)) begin
        $display("ERROR kind %0d cycle %0d: write carried out %0d times", kind, cycle,
                 write_executions - writes_before);
        errors++;
      end
      if (got_ack && write_executions == writes_before) begin
        $display("ERROR kind %0d cycle %0d: write acknowledged but never carried out", kind, cycle);
        errors++;
      end
      if (write_executions - writes_before == 2) begin
        repeated++;
      end
    end else if (executions - executions_before > 1) begin
      repeated++;
    end

    // A write acknowledged well after the core reset was carried out after it
    if (use_core && !use_reg && is_write && got_ack && ack_time > reset_time + SEEN_BOUND
        && reset_time > request_time && model_reserve !== new_value) begin
      $display("ERROR kind %0d cycle %0d: write acknowledged after the core reset did not stay", kind,
               cycle);
      errors++;
    end

    // The register holds the reference value afterwards
    plain_read(8'h03, {24'd0, model_reserve}, "after");
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if ($test$plusargs("trace")) begin
      $dumpfile("reg_crossing.vcd");
      $dumpvars(0, reg_crossing_tb);
    end
    #37;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    wait_ready();

    // Registers without resets
    plain_read(8'h00, ID_VALUE, "ID");
    plain_read(8'h01, 32'h3, "STATUS");
    plain_read(8'h0B, 32'd77, "LIVE_LEVELS");
    plain_read(8'h12, 32'd202, "ENGINE_FREE[2]");
    plain_read(8'h16, 32'd0, "ENGINE_FREE[6]");
    plain_read(8'h02, 32'd0, "CONTROL");
    plain_read(8'h3F, 32'd0, "unused address");
    plain_write(8'h03, 32'hFFFF_FF5A);
    plain_read(8'h03, 32'h5A, "NODE_RESERVE");
    plain_write(8'h00, 32'h1234_5678);
    plain_read(8'h00, ID_VALUE, "ID after write");

    // Counters, summed pulses, clear
    for (int i = 0; i < 37; i++) begin
      @(posedge clk_core);
      #0.1;
      feed_accepted = 1'b1;
      engine_not_found = 6'b100101;
      dispatch_not_found = 2'd2;
      @(posedge clk_core);
      #0.1;
      feed_accepted = 1'b0;
      engine_not_found = '0;
      dispatch_not_found = 2'd0;
    end
    plain_read(8'h04, 32'd37, "FEED_COUNT");
    plain_read(8'h0A, 32'd185, "NOT_FOUND");
    plain_read(8'h0A, 32'd185, "NOT_FOUND again");
    plain_write(8'h02, 32'h2);
    plain_read(8'h04, 32'd0, "FEED_COUNT after clear");
    plain_read(8'h0A, 32'd0, "NOT_FOUND after clear");

    // Resets in every clk_reg cycle of a transfer: core alone, register alone, both
    for (int round = 0; round < 6; round++) begin
      for (kind = 0; kind < 3; kind++) begin
        for (int cycle = -6; cycle < 14; cycle++) begin
          reset_case(cycle);
        end
      end
    end

    // Core reset aligned with the run of the request, acknowledge wire skewed
    aligned = 1'b1;
    kind = 0;
    for (int round = 0; round < 200; round++) begin
      reset_case(0);
    end

    $display("transfers with resets %0d, acknowledged late after a core reset %0d, repeated runs %0d",
             checked_transfers, late_acks, repeated);
    if (errors == 0) begin
      $display("PASS reg_crossing_tb");
    end else begin
      $display("FAIL reg_crossing_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
