// Unit test of qrt_own_table with hand-made engine events, claims and direct requests
module own_table_tb;

  import qrt_pkg::*;

  localparam int N_ENGINES = 6;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;
  logic sweep_done;
  logic [N_ENGINES-1:0] event_valid = '0;
  logic [N_ENGINES-1:0] event_ready;
  event_t [N_ENGINES-1:0] events = '0;
  slot_state_t [63:0] slot_state;
  logic claim_valid = 1'b0;
  claim_t claim = '0;
  logic direct_valid = 1'b0;
  logic direct_ready;
  direct_t direct = '0;
  logic own_notice_valid;
  logic own_notice_ready;
  own_notice_t own_notice;
  logic level_req_valid;
  logic level_req_ready;
  level_req_t level_req;
  logic level_rsp_valid;
  logic [63:0] level_rsp_row = '0;
  logic record_valid;
  logic record_ready;
  logic [95:0] record;
  logic own_raise_pending;

  int errors = 0;
  int seed = 1;

  always #0.5 clk = !clk;

  qrt_own_table #(.N_ENGINES(N_ENGINES)) dut (.*);

  // Sinks with random backpressure
  always_ff @(posedge clk) begin
    record_ready <= ($urandom % 4) != 0;
    own_notice_ready <= ($urandom % 3) != 0;
  end

  logic [95:0] got_records [$];
  own_notice_t got_notices [$];
  logic [9:0] got_levels [$];

  always @(posedge clk) begin
    if (record_valid && record_ready) begin
      got_records.push_back(record);
    end
    if (own_notice_valid && own_notice_ready) begin
      got_notices.push_back(own_notice);
    end
  end

  // Level table: random grant, response a few cycles later, one request outstanding
  int level_delay = 0;
  logic level_busy = 1'b0;
  always @(posedge clk) begin
    level_rsp_valid <= 1'b0;
    if (level_busy && !own_raise_pending) begin
      $display("ERROR: own_raise_pending low before the own-count response");
      errors++;
    end
    if (level_busy) begin
      level_delay = level_delay - 1;
      if (level_delay == 0) begin
        level_rsp_valid <= 1'b1;
        level_busy = 1'b0;
      end
    end
    if (level_req_valid && level_req_ready) begin
      if (level_busy) begin
        $display("ERROR: second level request while one is outstanding");
        errors++;
      end
      if (level_req.mask != '0 || level_req.wdata != '0) begin
        $display("ERROR: level request with a write mask");
        errors++;
      end
      got_levels.push_back({level_req.row, level_req.own_delta});
      if (!own_raise_pending) begin
        $display("ERROR: own-count request granted while own_raise_pending is low");
        errors++;
      end
      level_busy = 1'b1;
      level_delay = 2 + ($urandom % 3);
    end
    level_req_ready <= ($urandom % 3) == 0;
  end

  // Expected traffic of one step
  logic [95:0] want_records [$];
  own_notice_t want_notices [$];
  logic [9:0] want_levels [$];

  function automatic logic [95:0] rec(input int slot, input logic [2:0] status, input int orders,
                                      input longint shares, input int qty, input int seq);
    return {6'(slot), status, 8'(orders), 32'(shares), 24'(qty), 23'(seq)};
  endfunction

  task automatic expect_record(input int slot, input logic [2:0] status, input int orders,
                               input longint shares, input int qty, input int seq);
    want_records.push_back(rec(slot, status, orders, shares, qty, seq));
  endtask

  task automatic expect_level(input int row, input logic [1:0] delta);
    want_levels.push_back({8'(row), delta});
  endtask

  task automatic expect_notice(input logic [63:0] scr, input int slot);
    own_notice_t n;
    n.scr_low = scr[27:0];
    n.slot = 6'(slot);
    want_notices.push_back(n);
  endtask

  function automatic string show(input logic [95:0] r);
    return $sformatf("slot %0d status %0d orders %0d shares %0d qty %0d seq %0d",
                     r[95:90], r[89:87], r[86:79], r[78:47], r[46:23], r[22:0]);
  endfunction

  // Wait until the table is idle and every queue has drained, then compare
  task automatic settle(input string name);
    int quiet = 0;
    while (quiet < 12) begin
      @(posedge clk);
      if (dut.phase == 2'd0 && !record_valid && !own_notice_valid && !level_req_valid
          && !dut.level_waiting && !level_busy && !dut.claim_write_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    // Records are compared per slot, in order; different slots may interleave
    if (got_records.size() != want_records.size()) begin
      $display("ERROR %s: %0d records, expected %0d", name, got_records.size(), want_records.size());
      errors++;
    end
    for (int slot = 0; slot < 64; slot++) begin
      logic [95:0] got_slot [$];
      logic [95:0] want_slot [$];
      foreach (got_records[i]) begin
        if (got_records[i][95:90] == 6'(slot)) begin
          got_slot.push_back(got_records[i]);
        end
      end
      foreach (want_records[i]) begin
        if (want_records[i][95:90] == 6'(slot)) begin
          want_slot.push_back(want_records[i]);
        end
      end
      for (int i = 0; i < got_slot.size() || i < want_slot.size(); i++) begin
        if (i >= want_slot.size()) begin
          $display("ERROR %s: unexpected record %s", name, show(got_slot[i]));
          errors++;
        end else if (i >= got_slot.size()) begin
          $display("ERROR %s: missing record %s", name, show(want_slot[i]));
          errors++;
        end else if (got_slot[i] !== want_slot[i]) begin
          $display("ERROR %s: record %s, expected %s", name, show(got_slot[i]), show(want_slot[i]));
          errors++;
        end
      end
    end
    if (got_levels.size() != want_levels.size()) begin
      $display("ERROR %s: %0d level requests, expected %0d", name, got_levels.size(), want_levels.size());
      errors++;
    end
    for (int i = 0; i < got_levels.size() && i < want_levels.size(); i++) begin
      if (got_levels[i] !== want_levels[i]) begin
        $display("ERROR %s: level request row %0d delta %0d, expected row %0d delta %0d", name,
                 got_levels[i][9:2], got_levels[i][1:0], want_levels[i][9:2], want_levels[i][1:0]);
        errors++;
      end
    end
    if (got_notices.size() != want_notices.size()) begin
      $display("ERROR %s: %0d notices, expected %0d", name, got_notices.size(), want_notices.size());
      errors++;
    end
    for (int i = 0; i < got_notices.size() && i < want_notices.size(); i++) begin
      if (got_notices[i] !== want_notices[i]) begin
        $display("ERROR %s: notice %h/%0d, expected %h/%0d", name, got_notices[i].scr_low,
                 got_notices[i].slot, want_notices[i].scr_low, want_notices[i].slot);
        errors++;
      end
    end
    got_records.delete();
    want_records.delete();
    got_levels.delete();
    want_levels.delete();
    got_notices.delete();
    want_notices.delete();
  endtask

  task automatic check_slot(input string name, input int slot, input logic [1:0] state,
                            input logic engine_valid, input int engine);
    if (slot_state[slot].state !== state || slot_state[slot].engine_valid !== engine_valid
        || (engine_valid && slot_state[slot].engine !== 3'(engine))) begin
      $display("ERROR %s: slot %0d state %0d engine %0d/%0d, expected %0d engine %0d/%0d", name,
               slot, slot_state[slot].state, slot_state[slot].engine_valid, slot_state[slot].engine,
               state, engine_valid, engine);
      errors++;
    end
  endtask

  // Stimulus
  task automatic send_event(input int engine, input event_t e);
    @(negedge clk);
    events[engine] = e;
    event_valid[engine] = 1'b1;
    @(posedge clk);
    while (!event_ready[engine]) begin
      @(posedge clk);
    end
    #0.1;
    event_valid[engine] = 1'b0;
  endtask

  task automatic send_claim(input int slot, input logic [1:0] state, input logic engine_valid,
                            input int engine, input logic store_scr, input logic [63:0] scr);
    @(negedge clk);
    claim.slot = 6'(slot);
    claim.state = state;
    claim.engine_valid = engine_valid;
    claim.engine = 3'(engine);
    claim.store_scr = store_scr;
    claim.scr = scr;
    claim_valid = 1'b1;
    @(negedge clk);
    claim_valid = 1'b0;
  endtask

  // The claim that dispatch makes when it commits an add that hits pending slots
  task automatic send_add_claim(input logic [63:0] slots, input int engine);
    @(negedge clk);
    claim = '0;
    claim.state = SLOT_PENDING;
    claim.engine_valid = 1'b1;
    claim.engine = 3'(engine);
    claim.add = 1'b1;
    claim.add_slots = slots;
    claim_valid = 1'b1;
    @(negedge clk);
    claim_valid = 1'b0;
    claim.add = 1'b0;
  endtask

  task automatic send_direct(input logic kind, input int slot, input int seq);
    @(negedge clk);
    direct.kind = kind;
    direct.slot = 6'(slot);
    direct.seq = 23'(seq);
    direct_valid = 1'b1;
    @(posedge clk);
    while (!direct_ready) begin
      @(posedge clk);
    end
    #0.1;
    direct_valid = 1'b0;
  endtask

  // Direct unbind with the FREE claim that dispatch makes on the edge of the hand-over
  task automatic send_direct_freeing(input int slot, input int seq);
    @(negedge clk);
    direct.kind = DIRECT_UNBIND;
    direct.slot = 6'(slot);
    direct.seq = 23'(seq);
    direct_valid = 1'b1;
    #0.1;
    while (!direct_ready) begin
      @(negedge clk);
      #0.1;
    end
    claim = '0;
    claim.slot = 6'(slot);
    claim.state = SLOT_FREE;
    claim_valid = 1'b1;
    @(posedge clk);
    #0.1;
    direct_valid = 1'b0;
    claim_valid = 1'b0;
  endtask

  function automatic event_t ev(input ev_kind_t kind, input int seq, input int level, input int engine,
                                input int node, input int orders, input longint shares,
                                input int qty, input int delta);
    event_t e;
    e = '0;
    e.kind = kind;
    e.seq = 23'(seq);
    e.level = 8'(level);
    e.engine = 3'(engine);
    e.node = 8'(node);
    e.orders_ahead = 8'(orders);
    e.shares_ahead = 32'(shares);
    e.qty = 24'(qty);
    e.delta = 24'(delta);
    return e;
  endfunction

  task automatic bind_found(input int slot, input int seq, input int level, input int engine,
                            input int node, input int orders, input longint shares, input int qty,
                            input logic incomplete, input logic [63:0] scr);
    event_t e;
    send_claim(slot, SLOT_BINDING, 1'b1, engine, 1'b1, scr);
    e = ev(EV_BIND_FOUND, seq, level, engine, node, orders, shares, qty, 0);
    e.own_valid = 1'b1;
    e.slot = 6'(slot);
    e.incomplete = incomplete;
    send_event(engine, e);
  endtask

  localparam logic [63:0] S30 = 64'hABCD_EF01_2345_6789;
  localparam logic [63:0] S31 = 64'h1357_9BDF_0246_8ACE;
  localparam logic [63:0] S41 = 64'h0F0F_1E1E_2D2D_3C3C;
  localparam logic [63:0] S7 = 64'h7777_0000_1234_5678;
  localparam logic [63:0] S42 = 64'h4242_4242_0ABC_DEF0;
  localparam logic [63:0] S32 = 64'h3232_5A5A_0C0C_3232;
  localparam logic [63:0] S33 = 64'h3333_1111_0D0D_3333;

  event_t e;
  int sweep_cycles;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    repeat (4) @(posedge clk);
    #0.1;
    reset = 1'b0;
    sweep_cycles = 0;
    while (!sweep_done) begin
      @(posedge clk);
      #0.1;
      sweep_cycles++;
    end
    if (sweep_cycles != 64) begin
      $display("ERROR: sweep took %0d cycles, expected 64", sweep_cycles);
      errors++;
    end
    for (int s = 0; s < 64; s++) begin
      if (dut.u_sram.u_macro.memory[s] !== '0) begin
        $display("ERROR: own row %0d not cleared by the sweep", s);
        errors++;
      end
    end

    // Level 5 of engine 2 holds A 100, B 200, C 300, D 50, E 70; slots 7, 3, 10 own A, C, E
    bind_found(3, 100, 5, 2, 30, 2, 300, 300, 1'b0, 64'h3333);
    expect_record(3, STATUS_LIVE, 2, 300, 300, 100);
    expect_level(5, OWN_DELTA_PLUS);
    settle("bind found C");
    check_slot("bind found C", 3, SLOT_BOUND, 1'b1, 2);

    bind_found(10, 101, 5, 2, 50, 4, 650, 70, 1'b1, 64'h1010);
    expect_record(10, STATUS_INCOMPLETE, 4, 650, 70, 101);
    expect_level(5, OWN_DELTA_PLUS);
    settle("bind found E, incomplete");

    bind_found(7, 102, 5, 2, 10, 0, 0, 100, 1'b0, 64'h0707);
    expect_record(7, STATUS_LIVE, 0, 0, 100, 102);
    expect_level(5, OWN_DELTA_PLUS);
    settle("bind found A");

    // Slot 20 at level 9 of engine 2, slot 21 at row 5 of engine 3
    bind_found(20, 103, 9, 2, 90, 1, 40, 5, 1'b0, 64'h2020);
    expect_record(20, STATUS_LIVE, 1, 40, 5, 103);
    expect_level(9, OWN_DELTA_PLUS);
    settle("bind found level 9");

    bind_found(21, 104, 5, 3, 30, 0, 0, 11, 1'b0, 64'h2121);
    expect_record(21, STATUS_LIVE, 0, 0, 11, 104);
    expect_level(5, OWN_DELTA_PLUS);
    settle("bind found engine 3");

    // Add F 80 at the tail: every own order at the level is republished unchanged
    send_event(2, ev(EV_ADD, 105, 5, 2, 60, 5, 720, 80, 0));
    expect_record(3, STATUS_LIVE, 2, 300, 300, 105);
    expect_record(7, STATUS_LIVE, 0, 0, 100, 105);
    expect_record(10, STATUS_LIVE, 4, 650, 70, 105);
    settle("add F");

    // The same row on another engine touches only slot 21
    send_event(3, ev(EV_ADD, 106, 5, 3, 31, 1, 11, 9, 0));
    expect_record(21, STATUS_LIVE, 0, 0, 11, 106);
    settle("add on engine 3");

    // Reduce B by 50 (incomplete level): C and E lose 50 shares ahead, A is ahead of B
    e = ev(EV_REDUCE, 107, 5, 2, 20, 1, 100, 150, 50);
    e.incomplete = 1'b1;
    send_event(2, e);
    expect_record(3, STATUS_INCOMPLETE, 2, 250, 300, 107);
    expect_record(7, STATUS_INCOMPLETE, 0, 0, 100, 107);
    expect_record(10, STATUS_INCOMPLETE, 4, 600, 70, 107);
    settle("reduce B");

    // Delete D (rank 3, 550 ahead, 50 shares): only E is behind it
    send_event(2, ev(EV_REMOVE, 108, 5, 2, 40, 3, 550, 0, 50));
    expect_record(3, STATUS_LIVE, 2, 250, 300, 108);
    expect_record(7, STATUS_LIVE, 0, 0, 100, 108);
    expect_record(10, STATUS_LIVE, 3, 550, 70, 108);
    settle("delete D");

    // Reduce own order C by 180
    send_event(2, ev(EV_REDUCE, 109, 5, 2, 30, 2, 250, 120, 180));
    expect_record(3, STATUS_LIVE, 2, 250, 120, 109);
    expect_record(7, STATUS_LIVE, 0, 0, 100, 109);
    expect_record(10, STATUS_LIVE, 3, 370, 70, 109);
    settle("reduce C");

    // Execute A in full. A bind claim for slot 7 lands on the edge that frees it, and wins.
    e = ev(EV_REMOVE, 110, 5, 2, 10, 0, 0, 0, 100);
    e.filled = 1'b1;
    fork
      send_event(2, e);
      begin
        @(posedge clk);
        #0.1;
        while (!(dut.out_valid && dut.out_mirror_valid && dut.out_slot == 6'd7)) begin
          @(posedge clk);
          #0.1;
        end
        claim.slot = 6'd7;
        claim.state = SLOT_PENDING;
        claim.engine_valid = 1'b0;
        claim.engine = '0;
        claim.store_scr = 1'b1;
        claim.scr = S7;
        claim_valid = 1'b1;
        @(posedge clk);
        #0.1;
        claim_valid = 1'b0;
      end
    join
    expect_record(3, STATUS_LIVE, 1, 150, 120, 110);
    expect_record(7, STATUS_FILLED, 0, 0, 0, 110);
    expect_record(10, STATUS_LIVE, 2, 270, 70, 110);
    expect_level(5, OWN_DELTA_MINUS);
    settle("execute A");
    check_slot("execute A with claim", 7, SLOT_PENDING, 1'b0, 0);

    // Slot 7 now pends on S7, written while the table was busy; a direct unbind clears it
    send_direct(DIRECT_UNBIND, 7, 111);
    expect_record(7, STATUS_UNBOUND, 0, 0, 0, 111);
    expect_notice(S7, 7);
    settle("direct unbind of pending 7");
    check_slot("direct unbind of pending 7", 7, SLOT_FREE, 1'b0, 0);

    // Pending bind of slot 30 matched by the add of G 33 (rank 4, 420 ahead)
    send_claim(30, SLOT_PENDING, 1'b0, 0, 1'b1, S30);
    send_add_claim(64'd1 << 30, 2);
    e = ev(EV_ADD, 112, 5, 2, 70, 4, 420, 33, 0);
    e.own_valid = 1'b1;
    e.id_hi = S30[63:28];
    e.id_lo = S30[27:0];
    send_event(2, e);
    expect_record(3, STATUS_LIVE, 1, 150, 120, 112);
    expect_record(10, STATUS_LIVE, 2, 270, 70, 112);
    expect_record(30, STATUS_LIVE, 4, 420, 33, 112);
    expect_level(5, OWN_DELTA_PLUS);
    expect_notice(S30, 30);
    settle("pending bind matched");
    check_slot("pending bind matched", 30, SLOT_BOUND, 1'b1, 2);

    // Alias: the add's ID differs from slot 31's S in bit 28, so slot 31 stays pending
    send_claim(31, SLOT_PENDING, 1'b0, 0, 1'b1, S31);
    send_add_claim(64'd1 << 31, 2);
    e = ev(EV_ADD, 113, 9, 2, 91, 2, 45, 9, 0);
    e.own_valid = 1'b1;
    e.id_hi = S31[63:28] ^ 36'd1;
    e.id_lo = S31[27:0];
    send_event(2, e);
    expect_record(20, STATUS_LIVE, 1, 40, 5, 113);
    settle("pending bind alias");
    check_slot("pending bind alias", 31, SLOT_PENDING, 1'b1, 2);

    // Slot 32 is bound by the add of its ID while an alias add on engine 4 commits. Its claim,
    // on the edge of the bind or after it, must leave the slot bound.
    for (int late = 0; late < 2; late++) begin
      send_claim(32, SLOT_PENDING, 1'b0, 0, 1'b1, S32);
      send_add_claim(64'd1 << 32, 2);
      e = ev(EV_ADD, 140 + late, 12, 2, 100 + late, 0, 0, 6, 0);
      e.own_valid = 1'b1;
      e.id_hi = S32[63:28];
      e.id_lo = S32[27:0];
      fork
        send_event(2, e);
        begin
          @(posedge clk);
          #0.1;
          while (!(dut.out_valid && dut.out_mirror_valid && dut.out_slot == 6'd32)) begin
            @(posedge clk);
            #0.1;
          end
          if (late == 1) begin
            @(posedge clk);
            #0.1;
          end
          claim = '0;
          claim.state = SLOT_PENDING;
          claim.engine_valid = 1'b1;
          claim.engine = 3'd4;
          claim.add = 1'b1;
          claim.add_slots[32] = 1'b1;
          claim_valid = 1'b1;
          @(posedge clk);
          #0.1;
          claim_valid = 1'b0;
          claim.add = 1'b0;
        end
      join
      expect_record(32, STATUS_LIVE, 0, 0, 6, 140 + late);
      expect_level(12, OWN_DELTA_PLUS);
      expect_notice(S32, 32);
      settle("alias claim after a bind");
      check_slot("alias claim after a bind", 32, SLOT_BOUND, 1'b1, 2);
      e = ev(EV_UNBIND, 142 + late, 0, 2, 0, 0, 0, 0, 0);
      e.own_valid = 1'b1;
      e.slot = 6'd32;
      send_event(2, e);
      expect_record(32, STATUS_UNBOUND, 0, 0, 0, 142 + late);
      expect_level(12, OWN_DELTA_MINUS);
      settle("unbind bound 32");
    end

    // Slots 33, 34 and 35 pend on three aliases. The add of the second tries all three and
    // binds 34 alone, and the claim gives the other two its engine.
    send_claim(33, SLOT_PENDING, 1'b0, 0, 1'b1, S33);
    send_claim(34, SLOT_PENDING, 1'b0, 0, 1'b1, S33 ^ (64'd1 << 28));
    send_claim(35, SLOT_PENDING, 1'b0, 0, 1'b1, S33 ^ (64'd2 << 28));
    send_add_claim((64'd7 << 33) | (64'd1 << 40), 3);
    e = ev(EV_ADD, 150, 14, 3, 120, 0, 0, 8, 0);
    e.own_valid = 1'b1;
    e.id_hi = S33[63:28] ^ 36'd1;
    e.id_lo = S33[27:0];
    send_event(3, e);
    expect_record(34, STATUS_LIVE, 0, 0, 8, 150);
    expect_level(14, OWN_DELTA_PLUS);
    expect_notice(S33 ^ (64'd1 << 28), 34);
    settle("pending aliases");
    check_slot("pending aliases", 33, SLOT_PENDING, 1'b1, 3);
    check_slot("pending aliases", 34, SLOT_BOUND, 1'b1, 3);
    check_slot("pending aliases", 35, SLOT_PENDING, 1'b1, 3);
    check_slot("pending aliases", 40, SLOT_FREE, 1'b0, 0);
    for (int k = 0; k < 3; k++) begin
      e = ev(EV_UNBIND, 151 + k, 0, 3, 0, 0, 0, 0, 0);
      e.own_valid = 1'b1;
      e.slot = 6'(33 + k);
      send_event(3, e);
      expect_record(33 + k, STATUS_UNBOUND, 0, 0, 0, 151 + k);
    end
    expect_notice(S33, 33);
    expect_level(14, OWN_DELTA_MINUS);
    expect_notice(S33 ^ (64'd2 << 28), 35);
    settle("unbind pending aliases");

    // Unbind through the engine of the pending slot 31
    e = ev(EV_UNBIND, 114, 0, 2, 0, 0, 0, 0, 0);
    e.own_valid = 1'b1;
    e.slot = 6'd31;
    send_event(2, e);
    expect_record(31, STATUS_UNBOUND, 0, 0, 0, 114);
    expect_notice(S31, 31);
    settle("unbind pending 31");
    check_slot("unbind pending 31", 31, SLOT_FREE, 1'b0, 0);

    // Direct unbind of a free slot, direct unbind of a pending slot without engine, reject
    send_direct(DIRECT_UNBIND, 40, 115);
    expect_record(40, STATUS_UNBOUND, 0, 0, 0, 115);
    settle("direct unbind of free 40");

    send_claim(41, SLOT_PENDING, 1'b0, 0, 1'b1, S41);
    send_direct(DIRECT_UNBIND, 41, 116);
    expect_record(41, STATUS_UNBOUND, 0, 0, 0, 116);
    expect_notice(S41, 41);
    settle("direct unbind of pending 41");

    // Dispatch frees the pending slot in the mirror as it hands the unbind over
    send_claim(42, SLOT_PENDING, 1'b0, 0, 1'b1, S42);
    send_direct_freeing(42, 200);
    expect_record(42, STATUS_UNBOUND, 0, 0, 0, 200);
    expect_notice(S42, 42);
    settle("direct unbind of pending 42 freed by dispatch");
    check_slot("direct unbind of pending 42 freed by dispatch", 42, SLOT_FREE, 1'b0, 0);

    send_direct(DIRECT_REJECT, 3, 117);
    expect_record(3, STATUS_REJECTED, 0, 0, 0, 117);
    settle("reject");
    check_slot("reject", 3, SLOT_BOUND, 1'b1, 2);

    // Bind miss frees the slot without touching the own count
    send_claim(50, SLOT_BINDING, 1'b1, 1, 1'b1, 64'h5050);
    e = ev(EV_BIND_MISS, 118, 0, 1, 0, 0, 0, 0, 0);
    e.own_valid = 1'b1;
    e.slot = 6'd50;
    send_event(1, e);
    expect_record(50, STATUS_NOT_FOUND, 0, 0, 0, 118);
    settle("bind miss");
    check_slot("bind miss", 50, SLOT_FREE, 1'b0, 0);

    // Unbind of the bound slot 10 lowers the own count of its level
    e = ev(EV_UNBIND, 119, 0, 2, 0, 0, 0, 0, 0);
    e.own_valid = 1'b1;
    e.slot = 6'd10;
    send_event(2, e);
    expect_record(10, STATUS_UNBOUND, 0, 0, 0, 119);
    expect_level(5, OWN_DELTA_MINUS);
    settle("unbind bound 10");

    // Delete C (rank 1, 150 ahead): cancelled record, G moves up by one order and 120 shares
    send_event(2, ev(EV_REMOVE, 120, 5, 2, 30, 1, 150, 0, 120));
    expect_record(3, STATUS_CANCELLED, 1, 150, 0, 120);
    expect_record(30, STATUS_LIVE, 3, 300, 33, 120);
    expect_level(5, OWN_DELTA_MINUS);
    settle("delete C");
    check_slot("delete C", 3, SLOT_FREE, 1'b0, 0);

    // Events from two engines at once are both taken
    fork
      send_event(2, ev(EV_ADD, 121, 9, 2, 92, 3, 54, 1, 0));
      send_event(3, ev(EV_REDUCE, 122, 5, 3, 31, 1, 11, 4, 5));
    join
    expect_record(20, STATUS_LIVE, 1, 40, 5, 121);
    expect_record(21, STATUS_LIVE, 0, 0, 11, 122);
    settle("two engines");

    if (errors == 0) begin
      $display("PASS own_table_tb");
    end else begin
      $display("FAIL own_table_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL own_table_tb: timeout");
    $finish;
  end

endmodule
