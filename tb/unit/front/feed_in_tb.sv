// Unit test of qrt_feed_in: numbering, merge order, hashes, ready in reset and back-pressure
module feed_in_tb;
  import qrt_pkg::*;

  localparam int CYCLES = 30000;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic core_ready = 1'b0;
  logic feed_valid = 1'b0;
  logic [127:0] feed_data = '0;
  logic feed_ready;
  logic own_valid = 1'b0;
  logic [71:0] own_data = '0;
  logic own_ready;
  logic msg_valid;
  logic msg_ready = 1'b0;
  msg_t msg;
  logic feed_accepted;
  logic own_accepted;

  qrt_feed_in dut (.*);

  always #5 clk = ~clk;

  msg_t expected [$];
  int errors = 0;
  int seq = 0;
  int feeds = 0;
  int owns = 0;
  int same_edge = 0;
  int received = 0;
  int accepted_pulses = 0;

  function automatic msg_t expect_feed(input logic [127:0] word);
    msg_t m;
    m = '0;
    m.kind = word[1:0];
    m.scr = scramble(word[127:64]);
    m.side = word[4];
    m.price = word[63:32];
    m.qty = word[31:8];
    return m;
  endfunction

  function automatic msg_t expect_own(input logic [71:0] word);
    msg_t m;
    m = '0;
    m.own = 1'b1;
    m.kind = word[71:70];
    m.slot = word[69:64];
    m.scr = scramble(word[63:0]);
    return m;
  endfunction

  function automatic msg_t finish(input msg_t m);
    msg_t f;
    f = m;
    f.seq = 23'(seq);
    f.bucket = level_bucket(m.side, m.price);
    f.key = {m.side, m.price[31:7]};
    for (int b = 0; b < 4; b++) begin
      f.map_row[b] = m.scr[7:0] ^ map_hash(m.scr[27:8], b);
    end
    return f;
  endfunction

  // Transfers on each edge, in the specified order: feed first
  always @(posedge clk) begin
    logic feed_transfer;
    logic own_transfer;
    feed_transfer = feed_valid && feed_ready;
    own_transfer = own_valid && own_ready;
    if (reset && (feed_transfer || own_transfer)) begin
      $display("ERROR transfer during reset");
      errors++;
    end
    if (!core_ready && (feed_ready || own_ready)) begin
      $display("ERROR ready before the core is ready");
      errors++;
    end
    if (feed_transfer) begin
      expected.push_back(finish(expect_feed(feed_data)));
      seq++;
      feeds++;
    end
    if (own_transfer) begin
      expected.push_back(finish(expect_own(own_data)));
      seq++;
      owns++;
    end
    if (feed_transfer && own_transfer) begin
      same_edge++;
    end
    accepted_pulses += int'(feed_accepted) + int'(own_accepted);
    if (msg_valid && msg_ready) begin
      if (expected.size() == 0) begin
        $display("ERROR message without a transfer");
        errors++;
      end else begin
        if (msg !== expected[0]) begin
          $display("ERROR message %h expected %h", msg, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
      received++;
    end
    if (dut.feed_count == 2'd2 && dut.feed_pin_valid && dut.feed_pin_ready && !dut.feed_pop) begin
      $display("ERROR feed buffer overflow");
      errors++;
    end
    if (dut.own_count == 2'd2 && dut.own_pin_valid && dut.own_pin_ready && !dut.own_pop) begin
      $display("ERROR own buffer overflow");
      errors++;
    end
  end

  // Senders hold valid and data until the transfer
  task automatic drive(input int cycle);
    if (!feed_valid || feed_ready) begin
      feed_valid <= $urandom_range(0, 2) != 0;
      feed_data <= {$urandom, $urandom, $urandom, $urandom};
    end
    if (!own_valid || own_ready) begin
      own_valid <= $urandom_range(0, 2) != 0;
      own_data <= {8'($urandom), $urandom, $urandom};
    end
    msg_ready <= (cycle / 2000) % 2 == 0 ? 1'b1 : $urandom_range(0, 3) == 0;
  endtask

  initial begin
    repeat (5) @(posedge clk);
    reset <= 1'b0;
    repeat (20) begin
      @(posedge clk);
      drive(0);
    end
    core_ready <= 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      drive(cycle);
      if (cycle == CYCLES / 2) begin
        // A reset in mid-traffic loses what was in flight and restarts the numbers
        reset <= 1'b1;
        @(posedge clk);
        @(posedge clk);
        reset <= 1'b0;
        expected.delete();
        seq = 0;
      end
    end
    feed_valid <= 1'b0;
    own_valid <= 1'b0;
    msg_ready <= 1'b1;
    repeat (20) @(posedge clk);
    if (expected.size() != 0) begin
      $display("ERROR %0d messages lost", expected.size());
      errors++;
    end
    if (accepted_pulses != feeds + owns) begin
      $display("ERROR %0d acceptance pulses for %0d transfers", accepted_pulses, feeds + owns);
      errors++;
    end
    if (received < 10000 || same_edge < 500) begin
      $display("ERROR weak coverage: %0d messages, %0d shared edges", received, same_edge);
      errors++;
    end
    $display("feed_in_tb: %0d feed words, %0d own events (%0d on a shared edge), %0d messages out", feeds, owns, same_edge, received);
    if (errors == 0) begin
      $display("PASS feed_in_tb");
    end else begin
      $display("FAIL feed_in_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
