// Shift-mode flush of every scan chain of the gate-level netlist
module scan_shift_tb;

  localparam int CHAINS = 16;

  logic        clk_core;
  logic        clk_reg;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  int          cycles;
  int          length [CHAINS];
  bit          invert [CHAINS];
  bit          stream [CHAINS][];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          first_mismatch [CHAINS];

  qrt dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (1'b1),
    .rst_reg_n  (1'b1),
    .feed_valid (1'b0),
    .feed_data  (128'd0),
    .feed_ready (),
    .own_valid  (1'b0),
    .own_data   (72'd0),
    .own_ready  (),
    .rank_valid (),
    .rank_data  (),
    .rank_ready (1'b0),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    clk_core = 1'b0;
    clk_reg = 1'b0;
    scan_in = '0;

    // Chain settings from the trace, where a negative length leaves a chain out
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles given");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int parity;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length%0d given", chain);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), parity)) begin
        $fatal(1, "no +invert%0d given", chain);
      end
      invert[chain] = parity[0];
    end

    // One xorshift stream per chain, each from its own seed
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
      stream[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain][cycle] = state[31];
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // Both clocks run at 10 ns and in phase. The bit driven at the falling
    // edge of cycle c is captured at its rising edge, so scan_out carries bit
    // c - length when it is sampled just before the rising edge of cycle c.
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk_core = 1'b0;
      clk_reg = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] >= 0 && cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (stream[chain][cycle - length[chain]] ^ invert[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
      #1;
      clk_core = 1'b1;
      clk_reg = 1'b1;
      #5;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] >= 0) begin
        $display("CHAIN %0d compared %0d mismatches %0d first %0d",
                 chain, compared[chain], mismatches[chain], first_mismatch[chain]);
      end
    end
    $display("SIMULATION DONE %0d cycles", cycles);
    $finish;
  end

endmodule
