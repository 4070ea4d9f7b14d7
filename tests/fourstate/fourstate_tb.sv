// Four-state reset check: no control output of qrt may be unknown once reset has acted
`timescale 1ns/1ps
module fourstate_tb;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic feed_valid = 1'b0;
  logic [127:0] feed_data = '0;
  logic feed_ready;
  logic own_valid = 1'b0;
  logic [71:0] own_data = '0;
  logic own_ready;
  logic rank_valid;
  logic [95:0] rank_data;
  logic rank_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;
  int errors = 0;
  bit checking = 1'b0;

  qrt dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .feed_valid(feed_valid),
    .feed_data(feed_data),
    .feed_ready(feed_ready),
    .own_valid(own_valid),
    .own_data(own_data),
    .own_ready(own_ready),
    .rank_valid(rank_valid),
    .rank_data(rank_data),
    .rank_ready(rank_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  always #0.5555 clk_core = ~clk_core;

  initial begin
    #3.3;
    forever #5 clk_reg = ~clk_reg;
  end

  // Control outputs sampled at every core edge once checking starts
  always @(posedge clk_core) begin
    if (checking && $isunknown({feed_ready, own_ready, rank_valid, reg_ack, scan_out})) begin
      $display("FOURSTATE unknown control output at %0t: feed_ready=%b own_ready=%b rank_valid=%b reg_ack=%b scan_out=%h",
               $time, feed_ready, own_ready, rank_valid, reg_ack, scan_out);
      errors++;
    end
    if (checking && rank_valid && $isunknown(rank_data)) begin
      $display("FOURSTATE unknown rank_data with rank_valid at %0t", $time);
      errors++;
    end
  end

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge clk_reg);
    reg_addr = address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    fork
      begin
        wait (reg_ack === 1'b1);
      end
      begin
        #2000;
        $display("FOURSTATE register read timed out");
        errors++;
      end
    join_any
    disable fork;
    data = reg_rdata;
    @(negedge clk_reg);
    reg_req = 1'b0;
    wait (reg_ack !== 1'b1);
  endtask

  task automatic offer_feed(input logic [127:0] word);
    @(negedge clk_core);
    feed_data = word;
    feed_valid = 1'b1;
    @(posedge clk_core);
    while (feed_ready !== 1'b1) @(posedge clk_core);
    @(negedge clk_core);
    feed_valid = 1'b0;
  endtask

  task automatic offer_own(input logic [71:0] word);
    @(negedge clk_core);
    own_data = word;
    own_valid = 1'b1;
    @(posedge clk_core);
    while (own_ready !== 1'b1) @(posedge clk_core);
    @(negedge clk_core);
    own_valid = 1'b0;
  endtask

  logic [31:0] value;

  initial begin
    // Both resets for 60 ns, then control outputs must be known from the third core edge
    #60;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (3) @(posedge clk_core);
    checking = 1'b1;

    // Sweep ends with the inputs open
    repeat (400) @(posedge clk_core);
    if (feed_ready !== 1'b1 || own_ready !== 1'b1) begin
      $display("FOURSTATE ready outputs not high after the sweep");
      errors++;
    end

    register_read(8'h00, value);
    if ($isunknown(value) || value[31:8] !== 24'h515201) begin
      $display("FOURSTATE ID register read %h", value);
      errors++;
    end

    // One add with a bound own order, so a record leaves the block
    offer_feed({64'h0000_0000_0000_0101, 32'd1000, 24'd50, 3'b000, 1'b0, 2'b00, 2'b00});
    offer_own({2'b00, 6'd3, 64'h0000_0000_0000_0101});
    repeat (200) @(posedge clk_core);

    register_read(8'h06, value);
    if (value !== 32'd1) begin
      $display("FOURSTATE RECORD_COUNT read %h, expected 1", value);
      errors++;
    end

    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FOURSTATE FAIL: timeout");
    $finish;
  end

endmodule
