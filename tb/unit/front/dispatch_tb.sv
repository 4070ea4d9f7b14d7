// Unit test of qrt_dispatch with the level table, engine stubs and an own-table stub. Every
// message is predicted in message order by a reference of the book rules; the stubs check each
// pulled command against the prediction and carry out its predicted effects.
module dispatch_tb;
  import qrt_pkg::*;

  localparam int N = 6;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #5 clk = ~clk;

  // Dispatch ports
  logic map_sweep_done;
  logic msg_valid = 1'b0;
  logic msg_ready;
  msg_t msg;
  logic [N-1:0] cmd_valid;
  logic [N-1:0] cmd_ready;
  cmd_t [N-1:0] cmd;
  logic [N-1:0] notice_valid;
  logic [N-1:0] notice_ready;
  notice_t [N-1:0] notice;
  logic [N-1:0] engine_busy;
  cmd_op_t [N-1:0] engine_op;
  logic [N-1:0][27:0] engine_scr;
  logic [N-1:0][7:0] engine_level;
  logic [N-1:0] engine_level_valid;
  logic [3:0] more_valid;
  logic [3:0][7:0] more_node;
  logic [N-1:0] more_release;
  logic dispatch_level_valid;
  logic dispatch_level_ready;
  level_req_t dispatch_level_req;
  logic dispatch_level_rsp;
  logic [63:0] rsp_row;
  slot_state_t [63:0] slot_state;
  logic claim_valid;
  claim_t claim;
  logic direct_valid;
  logic direct_ready;
  direct_t direct;
  logic own_notice_valid;
  logic own_notice_ready;
  own_notice_t own_notice;
  logic [7:0] node_reserve = 8'd0;
  logic clear_book_incomplete = 1'b0;
  logic book_incomplete;
  logic map_drop;
  logic node_drop;
  logic level_drop;
  logic [1:0] not_found;
  logic [8:0] live_levels;
  logic [N-1:0][7:0] engine_free;

  // Level table ports of the engine side, driven with random write-backs
  logic level_sweep_done;
  logic [N-1:0] engine_req_valid;
  logic [N-1:0] engine_req_ready;
  level_req_t [N-1:0] engine_req;
  logic [N-1:0] engine_rsp_valid;
  logic own_rsp_valid;
  logic own_req_ready;

  qrt_dispatch #(.N_ENGINES(N)) dut (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .sweep_done(map_sweep_done),
    .msg_valid(msg_valid),
    .msg_ready(msg_ready),
    .msg(msg),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd(cmd),
    .notice_valid(notice_valid),
    .notice_ready(notice_ready),
    .notice(notice),
    .engine_busy(engine_busy),
    .engine_op(engine_op),
    .engine_scr(engine_scr),
    .engine_level(engine_level),
    .engine_level_valid(engine_level_valid),
    .more_valid(more_valid),
    .more_node(more_node),
    .more_release(more_release),
    .level_req_valid(dispatch_level_valid),
    .level_req_ready(dispatch_level_ready),
    .level_req(dispatch_level_req),
    .level_rsp_valid(dispatch_level_rsp),
    .level_rsp_row(rsp_row),
    .slot_state(slot_state),
    .claim_valid(claim_valid),
    .claim(claim),
    .direct_valid(direct_valid),
    .direct_ready(direct_ready),
    .direct(direct),
    .own_notice_valid(own_notice_valid),
    .own_notice_ready(own_notice_ready),
    .own_notice(own_notice),
    .node_reserve(node_reserve),
    .clear_book_incomplete(clear_book_incomplete),
    .book_incomplete(book_incomplete),
    .map_drop(map_drop),
    .node_drop(node_drop),
    .level_drop(level_drop),
    .not_found(not_found),
    .live_levels(live_levels),
    .engine_free(engine_free)
  );

  qrt_level_table #(.N_ENGINES(N)) table_unit (
    .clk(clk),
    .reset(reset),
    .sweep_done(level_sweep_done),
    .dispatch_req_valid(dispatch_level_valid),
    .dispatch_req_ready(dispatch_level_ready),
    .dispatch_req(dispatch_level_req),
    .dispatch_rsp_valid(dispatch_level_rsp),
    .engine_req_valid(engine_req_valid),
    .engine_req_ready(engine_req_ready),
    .engine_req(engine_req),
    .engine_rsp_valid(engine_rsp_valid),
    .own_req_valid(1'b0),
    .own_req_ready(own_req_ready),
    .own_req('0),
    .own_rsp_valid(own_rsp_valid),
    .rsp_row(rsp_row)
  );

  `include "map_model.svh"

  int errors = 0;

  // ---------------------------------------------------------------------------------------------
  // Reference book

  typedef struct {
    logic valid;
    logic [32:0] key;
    logic [2:0] engine;
    logic marked;
    int orders;
  } level_t;

  level_t level [256];
  logic node_live [N][256];
  logic [63:0] node_scr [N][256];
  logic [7:0] node_level [N][256];
  int node_qty [N][256];
  int free_nodes [N];
  int live_order [logic [63:0]];
  logic model_flag;
  int model_counts [4];
  int dut_counts [4];

  // Own slots as the own table would hold them
  slot_state_t slot [64];
  logic [63:0] slot_scr [64];
  logic [2:0] slot_bound_engine [64];
  logic [7:0] slot_bound_node [64];

  // Prediction of one message, looked up by sequence number when its command is pulled
  typedef struct {
    logic valid;
    int engine;
    cmd_t command;
    logic notice;
    notice_t content;
    int slot_index;
    logic [1:0] slot_next;
    logic slot_bind_node;
    logic [7:0] slot_node;
    logic own_clear;
    logic [27:0] own_clear_low;
    logic [3:0] more_valid;
    logic [3:0][7:0] more_node;
  } expect_t;

  expect_t expected [int];
  claim_t expected_claims [$];
  direct_t expected_directs [$];
  own_notice_t own_notices [$];

  // Coverage
  int seen_chain_walk = 0;
  int seen_new_level = 0;
  int seen_level_free = 0;
  int seen_pending_add = 0;
  int seen_pending_aliases = 0;
  int seen_more = 0;
  int seen_bind_found = 0;
  int seen_pending_bind = 0;
  int seen_reject = 0;
  int seen_unbind_cmd = 0;
  int seen_unbind_direct = 0;
  int seen_moves = 0;
  int seen_marked_free = 0;

  function automatic int find_level(input logic [32:0] key);
    for (int r = 0; r < 256; r++) begin
      if (level[r].valid && level[r].key == key) begin
        return r;
      end
    end
    return -1;
  endfunction

  function automatic int lowest_free_row();
    for (int r = 0; r < 256; r++) begin
      if (!level[r].valid) begin
        return r;
      end
    end
    return -1;
  endfunction

  function automatic int lowest_free_node(input int e);
    for (int n = 1; n < 256; n++) begin
      if (!node_live[e][n]) begin
        return n;
      end
    end
    return 0;
  endfunction

  function automatic int best_engine();
    int best;
    best = 0;
    for (int e = 1; e < N; e++) begin
      if (free_nodes[e] > free_nodes[best]) begin
        best = e;
      end
    end
    return best;
  endfunction

  function automatic logic [6:0] bucket_of(input logic [32:0] key);
    return level_bucket(key[32], key[31:0]);
  endfunction

  function automatic cmd_t base_command(input msg_t m, input cmd_op_t op);
    cmd_t c;
    c = '0;
    c.op = op;
    c.seq = m.seq;
    c.qty = m.qty;
    c.scr = m.scr;
    c.slot = m.slot;
    return c;
  endfunction

  // Candidates: hits of one engine in way order, four in the command and the rest in the
  // overflow register
  function automatic void candidates(input logic [27:0] low, input logic [2:0] engine, inout expect_t x);
    int taken;
    taken = 0;
    for (int v = 0; v < 8; v++) begin
      logic [31:0] entry;
      entry = model_way(low, v);
      if (model_hit(low, v) && entry[30:28] == engine) begin
        if (taken < 4) begin
          x.command.cand_valid[taken] = 1'b1;
          x.command.cand_node[taken] = entry[27:20];
        end else begin
          x.more_valid[taken - 4] = 1'b1;
          x.more_node[taken - 4] = entry[27:20];
        end
        taken++;
      end
    end
    x.command.more = x.more_valid != 4'd0;
    if (x.command.more) begin
      seen_more++;
    end
  endfunction

  // Node of the confirmed order among a command's candidates, or -1
  function automatic int confirmed(input expect_t x, input int e, input logic [63:0] scr);
    int found;
    found = -1;
    for (int k = 7; k >= 0; k--) begin
      int n;
      logic valid;
      n = k < 4 ? x.command.cand_node[k] : x.more_node[k - 4];
      valid = k < 4 ? x.command.cand_valid[k] : x.more_valid[k - 4];
      if (valid && node_live[e][n] && node_scr[e][n][63:28] == scr[63:28]) begin
        found = n;
      end
    end
    return found;
  endfunction

  function automatic void remove_order(input int e, input int n, inout expect_t x);
    int r;
    r = node_level[e][n];
    node_live[e][n] = 1'b0;
    live_order.delete(node_scr[e][n]);
    free_nodes[e]++;
    model_clear(node_scr[e][n][27:0], 3'(e), 8'(n));
    level[r].orders--;
    x.notice = 1'b1;
    x.content.node_free = 1'b1;
    x.content.map_clear = 1'b1;
    x.content.node = 8'(n);
    x.content.scr_low = node_scr[e][n][27:0];
    x.content.level = 8'(r);
    x.content.level_empty = level[r].orders == 0;
    if (level[r].orders == 0) begin
      level[r].valid = 1'b0;
      seen_level_free++;
      if (level[r].marked) begin
        model_flag = 1'b1;
        seen_marked_free++;
      end
    end
    for (int s = 0; s < 64; s++) begin
      if (slot[s].state == SLOT_BOUND && slot_bound_engine[s] == 3'(e) && slot_bound_node[s] == 8'(n)) begin
        x.slot_index = s;
        x.slot_next = SLOT_FREE;
      end
    end
  endfunction

  // Predict one message in message order
  function automatic void predict(input msg_t m);
    expect_t x;
    logic [32:0] key;
    int r;
    x = '{default: '0};
    x.slot_index = -1;
    key = {m.side, m.price};
    r = find_level(key);
    if (!m.own && m.kind == MSG_ADD) begin
      int e;
      logic node_ok;
      if (r < 0 && lowest_free_row() < 0) begin
        model_counts[2]++;
        model_flag = 1'b1;
        return;
      end
      if (r >= 0) begin
        e = level[r].engine;
        node_ok = free_nodes[e] > 0;
      end else begin
        e = best_engine();
        node_ok = free_nodes[e] > int'(node_reserve);
      end
      if (!node_ok) begin
        model_counts[1]++;
        if (r >= 0) begin
          level[r].marked = 1'b1;
        end else begin
          model_flag = 1'b1;
        end
        return;
      end
      begin
        int n;
        logic moved;
        logic own_hit;
        logic [63:0] own_slots;
        own_hit = 1'b0;
        own_slots = '0;
        for (int v = 7; v >= 0; v--) begin
          logic [31:0] entry;
          entry = model_way(m.scr[27:0], v);
          if (model_hit(m.scr[27:0], v) && entry[30:28] == OWN_ENGINE) begin
            own_hit = 1'b1;
            own_slots[entry[25:20]] = 1'b1;
          end
        end
        n = lowest_free_node(e);
        if (!model_insert(m.scr[27:0], {1'b1, 3'(e), 8'(n), m.scr[27:8]}, moved)) begin
          model_counts[0]++;
          if (r >= 0) begin
            level[r].marked = 1'b1;
          end else begin
            model_flag = 1'b1;
          end
          return;
        end
        if (moved) begin
          seen_moves++;
        end
        if (r < 0) begin
          r = lowest_free_row();
          level[r].valid = 1'b1;
          level[r].key = key;
          level[r].engine = 3'(e);
          level[r].marked = 1'b0;
          level[r].orders = 0;
          seen_new_level++;
        end
        node_live[e][n] = 1'b1;
        live_order[m.scr] = e;
        node_scr[e][n] = m.scr;
        node_level[e][n] = 8'(r);
        node_qty[e][n] = int'(m.qty);
        free_nodes[e]--;
        level[r].orders++;
        x.valid = 1'b1;
        x.engine = e;
        x.command = base_command(m, CMD_ADD);
        x.command.level = 8'(r);
        x.command.incomplete = level[r].marked || model_flag;
        x.command.cand_valid = 4'b0001;
        x.command.cand_node[0] = 8'(n);
        x.command.own_valid = own_hit;
        if (own_hit) begin
          claim_t c;
          c = '0;
          c.scr = m.scr;
          c.slot = m.slot;
          c.state = SLOT_PENDING;
          c.engine_valid = 1'b1;
          c.engine = 3'(e);
          c.add = 1'b1;
          c.add_slots = own_slots;
          expected_claims.push_back(c);
        end
        for (int s = 0; s < 64; s++) begin
          if (own_slots[s] && slot[s].state == SLOT_PENDING) begin
            seen_pending_add++;
            if ($countones(own_slots) > 1) begin
              seen_pending_aliases++;
            end
            if (slot_scr[s][63:28] == m.scr[63:28]) begin
              x.slot_index = s;
              x.slot_next = SLOT_BOUND;
              x.slot_bind_node = 1'b1;
              x.slot_node = 8'(n);
              x.own_clear = 1'b1;
              x.own_clear_low = m.scr[27:0];
              model_clear(m.scr[27:0], OWN_ENGINE, 8'(s));
            end
          end
        end
      end
    end else if (!m.own) begin
      int e;
      int found;
      if (r < 0) begin
        model_counts[3]++;
        return;
      end
      e = level[r].engine;
      x.command = base_command(m, cmd_op_t'({1'b0, m.kind}));
      x.command.level = 8'(r);
      x.command.incomplete = level[r].marked || model_flag;
      candidates(m.scr[27:0], 3'(e), x);
      if (x.command.cand_valid == 4'b0000) begin
        model_counts[3]++;
        return;
      end
      x.valid = 1'b1;
      x.engine = e;
      found = confirmed(x, e, m.scr);
      if (found > 0) begin
        if (m.kind != MSG_DELETE && int'(m.qty) < node_qty[e][found]) begin
          node_qty[e][found] -= int'(m.qty);
        end else begin
          remove_order(e, found, x);
        end
      end
    end else if (m.kind == OWN_BIND) begin
      logic order_hit;
      logic [2:0] e;
      if (slot[m.slot].state != SLOT_FREE) begin
        direct_t d;
        d.kind = DIRECT_REJECT;
        d.slot = m.slot;
        d.seq = m.seq;
        expected_directs.push_back(d);
        seen_reject++;
        return;
      end
      order_hit = 1'b0;
      e = '0;
      for (int v = 7; v >= 0; v--) begin
        logic [31:0] entry;
        entry = model_way(m.scr[27:0], v);
        if (model_hit(m.scr[27:0], v) && entry[30:28] != OWN_ENGINE) begin
          order_hit = 1'b1;
          e = entry[30:28];
        end
      end
      if (order_hit) begin
        claim_t c;
        int found;
        x.valid = 1'b1;
        x.engine = e;
        x.command = base_command(m, CMD_BIND);
        x.command.incomplete = model_flag;
        x.command.own_valid = 1'b1;
        candidates(m.scr[27:0], e, x);
        c = '0;
        c.store_scr = 1'b1;
        c.scr = m.scr;
        c.slot = m.slot;
        c.state = SLOT_BINDING;
        c.engine_valid = 1'b1;
        c.engine = e;
        expected_claims.push_back(c);
        found = confirmed(x, e, m.scr);
        x.slot_index = m.slot;
        if (found > 0) begin
          x.slot_next = SLOT_BOUND;
          x.slot_bind_node = 1'b1;
          x.slot_node = 8'(found);
          seen_bind_found++;
        end else begin
          x.slot_next = SLOT_FREE;
        end
      end else begin
        logic moved;
        if (model_insert(m.scr[27:0], {1'b1, OWN_ENGINE, {2'b00, m.slot}, m.scr[27:8]}, moved)) begin
          claim_t c;
          c = '0;
          c.store_scr = 1'b1;
          c.scr = m.scr;
          c.slot = m.slot;
          c.state = SLOT_PENDING;
          expected_claims.push_back(c);
          seen_pending_bind++;
        end else begin
          direct_t d;
          d.kind = DIRECT_REJECT;
          d.slot = m.slot;
          d.seq = m.seq;
          expected_directs.push_back(d);
          seen_reject++;
        end
      end
    end else if (m.kind == OWN_UNBIND) begin
      slot_state_t s;
      s = slot[m.slot];
      if (s.state == SLOT_FREE || (s.state == SLOT_PENDING && !s.engine_valid)) begin
        direct_t d;
        d.kind = DIRECT_UNBIND;
        d.slot = m.slot;
        d.seq = m.seq;
        expected_directs.push_back(d);
        begin
          claim_t c;
          c = '0;
          c.slot = m.slot;
          c.state = SLOT_FREE;
          expected_claims.push_back(c);
        end
        if (s.state == SLOT_PENDING) begin
          model_clear(slot_scr[m.slot][27:0], OWN_ENGINE, {2'b00, m.slot});
        end
        seen_unbind_direct++;
      end else begin
        x.valid = 1'b1;
        x.engine = s.engine;
        x.command = base_command(m, CMD_UNBIND);
        x.command.incomplete = model_flag;
        x.command.own_valid = 1'b1;
        x.slot_index = m.slot;
        x.slot_next = SLOT_FREE;
        if (s.state == SLOT_PENDING) begin
          x.own_clear = 1'b1;
          x.own_clear_low = slot_scr[m.slot][27:0];
          model_clear(slot_scr[m.slot][27:0], OWN_ENGINE, {2'b00, m.slot});
        end
        seen_unbind_cmd++;
      end
    end
    if (x.valid) begin
      expected[int'(m.seq)] = x;
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Engine stubs: pull a command, stay busy for a while, then return the predicted notice

  int stub_delay [N];
  int stub_busy_left [N];
  logic stub_busy [N];
  logic stub_notice [N];
  notice_t stub_content [N];
  cmd_op_t stub_op [N];
  logic [27:0] stub_scr [N];
  logic [7:0] stub_level [N];
  logic stub_more [N];
  int notice_taken_cycle [N];
  logic [27:0] notice_taken_scr [N];
  int cycle = 0;

  // A stub with its notice posted counts as idle, as an engine is once the notice is held
  always_comb begin
    for (int e = 0; e < N; e++) begin
      engine_busy[e] = stub_busy[e] && !stub_notice[e];
      engine_op[e] = stub_op[e];
      engine_scr[e] = stub_scr[e];
      engine_level[e] = stub_level[e];
      engine_level_valid[e] = engine_busy[e] && stub_op[e] != CMD_BIND && stub_op[e] != CMD_UNBIND;
      notice_valid[e] = stub_notice[e];
      notice[e] = stub_content[e];
    end
  end

  // Own table stub: claims, direct requests and notices back to dispatch
  logic direct_ready_random;
  assign direct_ready = direct_ready_random;
  assign own_notice_valid = own_notices.size() > 0;
  assign own_notice = own_notices.size() > 0 ? own_notices[0] : '0;

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      slot_state[s] = slot[s];
    end
  end

  task automatic apply_effects(input expect_t x);
    if (x.slot_index >= 0) begin
      slot[x.slot_index].state = x.slot_next;
      if (x.slot_next == SLOT_FREE) begin
        slot[x.slot_index].engine_valid = 1'b0;
      end
      if (x.slot_bind_node) begin
        slot_bound_engine[x.slot_index] = 3'(x.engine);
        slot_bound_node[x.slot_index] = x.slot_node;
      end
    end
    if (x.own_clear) begin
      own_notice_t o;
      o.scr_low = x.own_clear_low;
      o.slot = 6'(x.slot_index);
      own_notices.push_back(o);
    end
  endtask

  // S matters only when it is stored, the engine only when it is valid, and the slot set only
  // in an add's claim
  function automatic logic same_claim(input claim_t a, input claim_t b);
    if (!b.store_scr) begin
      a.scr = '0;
      b.scr = '0;
    end
    if (!b.add) begin
      a.add_slots = '0;
      b.add_slots = '0;
    end
    if (!b.engine_valid) begin
      a.engine = '0;
      b.engine = '0;
    end
    return a == b;
  endfunction

  function automatic string show(input cmd_t c);
    return $sformatf("op %0d seq %0d level %0d inc %b qty %0d scr %h cand %b %h more %b own %b slot %0d", c.op, c.seq, c.level, c.incomplete, c.qty, c.scr, c.cand_valid, c.cand_node, c.more, c.own_valid, c.slot);
  endfunction

  // Handshakes are captured at the rising edge and answered at the falling edge, so the stubs
  // never change a dispatch input at the edge where dispatch samples it
  logic seen_claim;
  claim_t seen_claim_data;
  logic seen_direct;
  direct_t seen_direct_data;
  logic seen_own_taken;
  logic [N-1:0] seen_pull;
  cmd_t [N-1:0] seen_cmd;
  logic [N-1:0] seen_notice_taken;

  always @(posedge clk) begin
    if (!reset) begin
      cycle <= cycle + 1;
    end
    seen_claim <= claim_valid;
    seen_claim_data <= claim;
    seen_direct <= direct_valid && direct_ready;
    seen_direct_data <= direct;
    seen_own_taken <= own_notice_valid && own_notice_ready;
    seen_pull <= cmd_valid & cmd_ready;
    seen_cmd <= cmd;
    seen_notice_taken <= notice_valid & notice_ready;
    dut_counts[0] <= dut_counts[0] + int'(map_drop);
    dut_counts[1] <= dut_counts[1] + int'(node_drop);
    dut_counts[2] <= dut_counts[2] + int'(level_drop);
    dut_counts[3] <= dut_counts[3] + int'(not_found);
  end

  always @(negedge clk) begin
    // Direct requests
    if (seen_direct) begin
      if (expected_directs.size() == 0) begin
        $display("ERROR cycle %0d unexpected direct %p", cycle, seen_direct_data);
        errors++;
      end else begin
        if (seen_direct_data != expected_directs[0]) begin
          $display("ERROR cycle %0d direct %p expected %p", cycle, seen_direct_data, expected_directs[0]);
          errors++;
        end
        void'(expected_directs.pop_front());
      end
      if (seen_direct_data.kind == DIRECT_UNBIND) begin
        if (slot[seen_direct_data.slot].state == SLOT_PENDING) begin
          own_notice_t o;
          o.scr_low = slot_scr[seen_direct_data.slot][27:0];
          o.slot = seen_direct_data.slot;
          own_notices.push_back(o);
        end
        slot[seen_direct_data.slot].state = SLOT_FREE;
        slot[seen_direct_data.slot].engine_valid = 1'b0;
      end
    end
    // Claims
    if (seen_claim) begin
      if (expected_claims.size() == 0) begin
        $display("ERROR cycle %0d unexpected claim %p", cycle, seen_claim_data);
        errors++;
      end else begin
        if (!same_claim(seen_claim_data, expected_claims[0])) begin
          $display("ERROR cycle %0d claim %p expected %p", cycle, seen_claim_data, expected_claims[0]);
          errors++;
        end
        void'(expected_claims.pop_front());
      end
      if (!seen_claim_data.add) begin
        slot[seen_claim_data.slot].state = seen_claim_data.state;
        slot[seen_claim_data.slot].engine_valid = seen_claim_data.engine_valid;
        slot[seen_claim_data.slot].engine = seen_claim_data.engine;
      end
      for (int s = 0; s < 64; s++) begin
        if (seen_claim_data.add && seen_claim_data.add_slots[s] && slot[s].state == SLOT_PENDING) begin
          slot[s].engine_valid = seen_claim_data.engine_valid;
          slot[s].engine = seen_claim_data.engine;
        end
      end
      if (seen_claim_data.store_scr) begin
        slot_scr[seen_claim_data.slot] = seen_claim_data.scr;
      end
    end
    if (seen_own_taken) begin
      void'(own_notices.pop_front());
    end
    direct_ready_random = $urandom_range(0, 2) != 0;
    // Engines
    for (int e = 0; e < N; e++) begin
      more_release[e] = 1'b0;
      if (stub_more[e] && stub_busy_left[e] == 0) begin
        more_release[e] = 1'b1;
        stub_more[e] = 1'b0;
      end
      if (seen_notice_taken[e]) begin
        stub_notice[e] = 1'b0;
        stub_busy[e] = 1'b0;
        notice_taken_cycle[e] = cycle;
        notice_taken_scr[e] = stub_content[e].scr_low;
      end else if (stub_busy[e] && !stub_notice[e]) begin
        if (stub_busy_left[e] > 0) begin
          stub_busy_left[e]--;
        end else begin
          expect_t x;
          x = expected[-1 - e];
          if (x.notice) begin
            stub_notice[e] = 1'b1;
            stub_content[e] = x.content;
          end else begin
            stub_busy[e] = 1'b0;
          end
        end
      end
      if (seen_pull[e]) begin
        int seq;
        expect_t x;
        seq = int'(seen_cmd[e].seq);
        x = '{default: '0};
        x.slot_index = -1;
        if (!expected.exists(seq)) begin
          $display("ERROR cycle %0d engine %0d pulled unexpected command %p", cycle, e, seen_cmd[e]);
          errors++;
        end else begin
          x = expected[seq];
          if (x.engine != e || seen_cmd[e] != x.command) begin
            $display("ERROR cycle %0d engine %0d command %s", cycle, e, show(seen_cmd[e]));
            $display("      expected engine %0d command %s", x.engine, show(x.command));
            errors++;
          end
          if (x.command.more && (more_valid != x.more_valid || more_node != x.more_node)) begin
            $display("ERROR cycle %0d engine %0d overflow %b %h expected %b %h", cycle, e, more_valid, more_node, x.more_valid, x.more_node);
            errors++;
          end
          apply_effects(x);
          expected.delete(seq);
        end
        expected[-1 - e] = x;
        stub_more[e] = seen_cmd[e].more;
        stub_busy[e] = 1'b1;
        stub_busy_left[e] = $urandom_range(0, stub_delay[e]);
        stub_op[e] = seen_cmd[e].op;
        stub_scr[e] = seen_cmd[e].scr[27:0];
        stub_level[e] = seen_cmd[e].level;
      end
      cmd_ready[e] = !stub_busy[e] && $urandom_range(0, 3) != 0;
    end
  end

  // Random engine write-backs of the tail, so dispatch meets a busy level port. The root stays
  // zero, since dispatch keeps a row whose root it reads nonzero.
  logic writeback_on = 1'b1;

  for (genvar e = 0; e < N; e++) begin : g_writeback
    always @(posedge clk) begin
      if (reset) begin
        engine_req_valid[e] <= 1'b0;
      end else if (engine_req_valid[e] && engine_req_ready[e]) begin
        engine_req_valid[e] <= 1'b0;
      end else if (!engine_req_valid[e] && writeback_on && $urandom_range(0, 9) == 0) begin
        engine_req_valid[e] <= 1'b1;
        engine_req[e].row <= 8'($urandom);
        engine_req[e].mask <= 64'h0000_3FFF_C000_0000;
        engine_req[e].wdata <= {$urandom, $urandom} & ~(64'hFF << ROW_ROOT);
        engine_req[e].own_delta <= OWN_DELTA_NONE;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Driving

  int next_seq = 0;

  int accept_cycle;

  task automatic offer(input msg_t m);
    msg = m;
    msg_valid = 1'b1;
    do begin
      @(posedge clk);
    end while (!msg_ready);
    #1;
    accept_cycle = cycle;
    msg_valid = 1'b0;
  endtask

  function automatic msg_t make_feed(input logic [1:0] kind, input logic [63:0] scr, input logic side, input logic [31:0] price, input int qty);
    msg_t m;
    m = '0;
    m.own = 1'b0;
    m.kind = kind;
    m.scr = scr;
    m.side = side;
    m.price = price;
    m.qty = 24'(qty);
    m.seq = 23'(next_seq);
    m.bucket = level_bucket(side, price);
    m.key = {side, price[31:7]};
    for (int b = 0; b < 4; b++) begin
      m.map_row[b] = scr[7:0] ^ map_hash(scr[27:8], b);
    end
    next_seq++;
    return m;
  endfunction

  function automatic msg_t make_own(input logic [1:0] kind, input int slot_index, input logic [63:0] scr);
    msg_t m;
    m = make_feed(kind, scr, 1'b0, 32'd0, 0);
    m.own = 1'b1;
    m.slot = 6'(slot_index);
    return m;
  endfunction

  task automatic send(input msg_t m);
    predict(m);
    offer(m);
  endtask

  // Wait until nothing is left in flight, then compare the state
  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 12) begin
      logic busy;
      @(posedge clk);
      #1;
      busy = dut.state != dut.S_IDLE || (|cmd_valid) || own_notices.size() > 0;
      for (int e = 0; e < N; e++) begin
        busy = busy || stub_busy[e];
      end
      quiet = busy ? 0 : quiet + 1;
    end
    check_state();
  endtask

  function automatic logic [63:0] level_word(input int r);
    return table_unit.u_sram.u_macro.memory[r];
  endfunction

  function automatic logic [63:0] bank_word(input int b, input int r);
    case (b)
      0: return dut.u_map.g_bank[0].u_sram.u_macro.memory[r];
      1: return dut.u_map.g_bank[1].u_sram.u_macro.memory[r];
      2: return dut.u_map.g_bank[2].u_sram.u_macro.memory[r];
      default: return dut.u_map.g_bank[3].u_sram.u_macro.memory[r];
    endcase
  endfunction

  task automatic check_state();
    int live;
    if (expected_claims.size() != 0 || expected_directs.size() != 0) begin
      $display("ERROR cycle %0d missing %0d claims and %0d directs", cycle, expected_claims.size(), expected_directs.size());
      errors++;
      expected_claims.delete();
      expected_directs.delete();
    end
    foreach (expected[seq]) begin
      if (seq >= 0) begin
        $display("ERROR cycle %0d command of message %0d never pulled", cycle, seq);
        errors++;
        expected.delete(seq);
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (dut_counts[i] != model_counts[i]) begin
        $display("ERROR cycle %0d counter %0d (map, node, level, not found) is %0d expected %0d", cycle, i, dut_counts[i], model_counts[i]);
        errors++;
        dut_counts[i] = model_counts[i];
      end
    end
    if (book_incomplete !== model_flag) begin
      $display("ERROR cycle %0d block flag %b expected %b", cycle, book_incomplete, model_flag);
      errors++;
    end
    for (int e = 0; e < N; e++) begin
      if (int'(engine_free[e]) != free_nodes[e]) begin
        $display("ERROR cycle %0d engine %0d free %0d expected %0d", cycle, e, engine_free[e], free_nodes[e]);
        errors++;
      end
    end
    live = 0;
    for (int r = 0; r < 256; r++) begin
      if (level[r].valid) begin
        logic [63:0] w;
        w = level_word(r);
        live++;
        if (!w[ROW_VALID] || w[ROW_KEY +: KEY_W] != level[r].key[32:7] || w[ROW_ENGINE +: 3] != level[r].engine || w[ROW_INCOMPLETE] != level[r].marked) begin
          $display("ERROR cycle %0d level row %0d holds %h", cycle, r, w);
          errors++;
        end
      end
    end
    if (int'(live_levels) != live) begin
      $display("ERROR cycle %0d live levels %0d expected %0d", cycle, live_levels, live);
      errors++;
    end
    // Every bucket chain holds exactly the live levels of its bucket and ends on its bucket
    for (int b = 0; b < 128; b++) begin
      int length;
      int r;
      logic more;
      length = 0;
      more = dut.head_valid[b];
      r = dut.head_row[b];
      while (more && length < 300) begin
        logic [63:0] w;
        w = level_word(r);
        if (!level[r].valid || bucket_of(level[r].key) != 7'(b)) begin
          $display("ERROR cycle %0d bucket %0d chain reaches row %0d", cycle, b, r);
          errors++;
        end
        length++;
        more = w[ROW_NEXT_VALID];
        if (!more && w[ROW_NEXT +: 8] != 8'(b)) begin
          $display("ERROR cycle %0d bucket %0d chain ends without its bucket", cycle, b);
          errors++;
        end
        r = w[ROW_NEXT +: 8];
      end
      for (int l = 0; l < 256; l++) begin
        if (level[l].valid && bucket_of(level[l].key) == 7'(b)) begin
          length--;
        end
      end
      if (length != 0) begin
        $display("ERROR cycle %0d bucket %0d chain length differs by %0d", cycle, b, length);
        errors++;
      end
    end
    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < 256; r++) begin
        if (bank_word(b, r) !== {model_map[b][r][1], model_map[b][r][0]}) begin
          $display("ERROR cycle %0d map bank %0d row %0d holds %h expected %h", cycle, b, r, bank_word(b, r), {model_map[b][r][1], model_map[b][r][0]});
          errors++;
          model_map[b][r][0] = bank_word(b, r)[31:0];
          model_map[b][r][1] = bank_word(b, r)[63:32];
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Traffic

  typedef struct {
    logic [63:0] scr;
    logic [32:0] key;
  } order_t;

  order_t orders [$];
  logic [32:0] keys [$];

  function automatic logic [63:0] fresh_scr(input int pool);
    logic [63:0] s;
    s = {$urandom, $urandom};
    if (pool > 0) begin
      s[27:8] = 20'($urandom_range(0, pool - 1));
      s[7:0] = 8'($urandom_range(0, 1));
    end
    return s;
  endfunction

  function automatic logic live_scr(input logic [63:0] s);
    return live_order.exists(s);
  endfunction

  // Keys of a bucket group: four keys for each of four buckets
  function automatic logic [32:0] group_key(input int bucket, input int index, input logic side);
    logic [31:0] price;
    price = 32'd0;
    price[13:7] = 7'(index);
    price[6:0] = 7'(bucket) ^ 7'(index);
    if (side) begin
      price[6:0] = price[6:0] ^ 7'h10;
    end
    return {side, price};
  endfunction

  task automatic random_message(input int pool, input int add_weight);
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < add_weight || orders.size() == 0) begin
      order_t o;
      o.key = keys[$urandom_range(0, keys.size() - 1)];
      do begin
        o.scr = fresh_scr(pool);
        if ($urandom_range(0, 5) == 0) begin
          int s;
          s = $urandom_range(0, 63);
          if (slot[s].state == SLOT_PENDING) begin
            o.scr = slot_scr[s];
          end
        end
      end while (live_scr(o.scr));
      send(make_feed(MSG_ADD, o.scr, o.key[32], o.key[31:0], $urandom_range(0, 20)));
      if (expected.exists(next_seq - 1)) begin
        orders.push_back(o);
      end
    end else if (pick < add_weight + 30) begin
      int i;
      logic [1:0] kind;
      i = $urandom_range(0, orders.size() - 1);
      kind = 2'($urandom_range(1, 3));
      if ($urandom_range(0, 9) == 0) begin
        send(make_feed(kind, fresh_scr(pool), orders[i].key[32], orders[i].key[31:0], 5));
      end else begin
        send(make_feed(kind, orders[i].scr, orders[i].key[32], orders[i].key[31:0], $urandom_range(1, 25)));
      end
    end else if (pick < add_weight + 38) begin
      logic [63:0] s;
      s = orders.size() > 0 && $urandom_range(0, 1) ? orders[$urandom_range(0, orders.size() - 1)].scr : fresh_scr(pool);
      send(make_own(OWN_BIND, $urandom_range(0, 63), s));
    end else if (pick < add_weight + 44) begin
      send(make_own(OWN_UNBIND, $urandom_range(0, 63), {$urandom, $urandom}));
    end else if (pick < add_weight + 45) begin
      send(make_own(2'd2 + 2'($urandom_range(0, 1)), $urandom_range(0, 63), {$urandom, $urandom}));
    end else begin
      int i;
      i = $urandom_range(0, orders.size() - 1);
      send(make_feed(MSG_DELETE, orders[i].scr, orders[i].key[32], orders[i].key[31:0], 0));
    end
    settle();
    // Forget orders that the reference no longer holds
    for (int i = orders.size() - 1; i >= 0; i--) begin
      if (!live_scr(orders[i].scr)) begin
        orders.delete(i);
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Back-to-back cases of the hazard stall

  int bind_accept_cycle;

  task automatic hazard_cases();
    order_t x;
    order_t y;
    int e;
    int s;
    int alias_slot [2];
    x.key = group_key(9, 0, 1'b0);
    y.key = x.key;
    x.scr = {$urandom, $urandom};
    y.scr = {$urandom, $urandom};
    // Two orders at one level, so it stays
    send(make_feed(MSG_ADD, x.scr, x.key[32], x.key[31:0], 7));
    settle();
    send(make_feed(MSG_ADD, y.scr, y.key[32], y.key[31:0], 7));
    settle();
    e = level[find_level(x.key)].engine;
    s = 0;
    while (slot[s].state != SLOT_FREE) begin
      s++;
    end

    // Execute X fully, then bind X at once: the bind must wait for the map clear
    stub_delay[e] = 40;
    send(make_feed(MSG_EXECUTE, x.scr, x.key[32], x.key[31:0], 7));
    send(make_own(OWN_BIND, s, x.scr));
    bind_accept_cycle = cycle;
    if (!(notice_taken_scr[e] == x.scr[27:0] && notice_taken_cycle[e] <= bind_accept_cycle)) begin
      $display("ERROR bind of an executed order taken at cycle %0d before its map clear", bind_accept_cycle);
      errors++;
    end
    settle();
    if (slot[s].state != SLOT_PENDING) begin
      $display("ERROR bind after a fill left slot %0d in state %0d", s, slot[s].state);
      errors++;
    end
    stub_delay[e] = 3;

    // Add X then delete X, then delete Y and add Y, each pair back to back
    send(make_feed(MSG_ADD, x.scr, x.key[32], x.key[31:0], 4));
    send(make_feed(MSG_DELETE, x.scr, x.key[32], x.key[31:0], 0));
    settle();
    send(make_feed(MSG_ADD, x.scr, x.key[32], x.key[31:0], 4));
    settle();
    stub_delay[e] = 30;
    send(make_feed(MSG_DELETE, y.scr, y.key[32], y.key[31:0], 0));
    send(make_feed(MSG_ADD, y.scr, y.key[32], y.key[31:0], 5));
    settle();
    stub_delay[e] = 3;

    // Add Z then bind Z back to back: the bind finds the new entry
    y.scr = {$urandom, $urandom};
    s++;
    while (slot[s].state != SLOT_FREE) begin
      s++;
    end
    send(make_feed(MSG_ADD, y.scr, y.key[32], y.key[31:0], 2));
    send(make_own(OWN_BIND, s, y.scr));
    settle();
    if (slot[s].state != SLOT_BOUND) begin
      $display("ERROR bind during an add left slot %0d in state %0d", s, slot[s].state);
      errors++;
    end

    // Pending binds of two aliases, then the add of the second: its claim names both slots
    x.scr = {$urandom, $urandom};
    y.scr = x.scr;
    y.scr[63:28] = ~x.scr[63:28];
    for (int k = 0; k < 2; k++) begin
      s++;
      while (slot[s].state != SLOT_FREE) begin
        s++;
      end
      send(make_own(OWN_BIND, s, k == 0 ? x.scr : y.scr));
      settle();
      alias_slot[k] = s;
    end
    send(make_feed(MSG_ADD, y.scr, y.key[32], y.key[31:0], 3));
    settle();
    if (slot[alias_slot[1]].state != SLOT_BOUND || slot[alias_slot[0]].state != SLOT_PENDING) begin
      $display("ERROR add among pending aliases left slots %0d and %0d in states %0d and %0d", alias_slot[0], alias_slot[1], slot[alias_slot[0]].state, slot[alias_slot[1]].state);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Window rate: messages offered back to back, with every level already in the book

  task automatic burst(input logic [1:0] kind, input int first, input int count, output real cycles);
    int start;
    for (int i = first; i < first + count; i++) begin
      if (kind == MSG_ADD) begin
        send(make_feed(MSG_ADD, orders[i].scr, orders[i].key[32], orders[i].key[31:0], 20));
      end else begin
        send(make_feed(kind, orders[i].scr, orders[i].key[32], orders[i].key[31:0], 1));
      end
      if (i == first) begin
        start = accept_cycle;
      end
    end
    cycles = real'(accept_cycle - start) / real'(count - 1);
    settle();
  endtask

  task automatic rate_cases();
    real add_rate;
    real reduce_rate;
    real delete_rate;
    orders.delete();
    for (int l = 0; l < 8; l++) begin
      order_t o;
      o.key = {1'b1, 32'(5000 + l)};
      o.scr = fresh_scr(0);
      send(make_feed(MSG_ADD, o.scr, o.key[32], o.key[31:0], 9));
      settle();
    end
    for (int i = 0; i < 300; i++) begin
      order_t o;
      o.key = {1'b1, 32'(5000 + i % 8)};
      o.scr = fresh_scr(0);
      orders.push_back(o);
    end
    for (int e = 0; e < N; e++) begin
      stub_delay[e] = 1;
    end
    writeback_on = 1'b0;
    burst(MSG_ADD, 0, 150, add_rate);
    burst(MSG_REDUCE, 0, 150, reduce_rate);
    burst(MSG_DELETE, 0, 150, delete_rate);
    $display("dispatch_tb: window cycles per message, free level port: add %0.2f, reduce %0.2f, delete %0.2f (with its map-clear notice)", add_rate, reduce_rate, delete_rate);
    if (add_rate > 6.5 || reduce_rate > 4.5 || delete_rate > 6.5) begin
      $display("ERROR window slower than planned");
      errors++;
    end
    writeback_on = 1'b1;
    burst(MSG_ADD, 150, 150, add_rate);
    burst(MSG_REDUCE, 150, 150, reduce_rate);
    burst(MSG_DELETE, 150, 150, delete_rate);
    $display("dispatch_tb: window cycles per message, level port busy about 60%%: add %0.2f, reduce %0.2f, delete %0.2f", add_rate, reduce_rate, delete_rate);
    for (int e = 0; e < N; e++) begin
      stub_delay[e] = 6;
    end
    orders.delete();
    for (int r = 0; r < 256; r++) begin
      if (level[r].valid) begin
        for (int e = 0; e < N; e++) begin
          for (int n = 1; n < 256; n++) begin
            if (node_live[e][n] && node_level[e][n] == 8'(r)) begin
              send(make_feed(MSG_DELETE, node_scr[e][n], level[r].key[32], level[r].key[31:0], 0));
              settle();
            end
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------

  initial begin
    for (int r = 0; r < 256; r++) begin
      level[r] = '{default: '0};
    end
    for (int e = 0; e < N; e++) begin
      free_nodes[e] = 255;
      stub_delay[e] = 6;
      stub_busy[e] = 1'b0;
      stub_notice[e] = 1'b0;
      stub_busy_left[e] = 0;
      stub_op[e] = CMD_ADD;
      stub_scr[e] = '0;
      stub_level[e] = '0;
      stub_more[e] = 1'b0;
      stub_content[e] = '0;
      notice_taken_cycle[e] = 0;
      notice_taken_scr[e] = '0;
      cmd_ready[e] = 1'b0;
      for (int n = 0; n < 256; n++) begin
        node_live[e][n] = 1'b0;
      end
    end
    for (int s = 0; s < 64; s++) begin
      slot[s] = '0;
      slot_scr[s] = '0;
    end
    for (int i = 0; i < 4; i++) begin
      model_counts[i] = 0;
      dut_counts[i] = 0;
    end
    model_flag = 1'b0;
    model_map_reset();
    repeat (4) @(posedge clk);
    #1;
    reset = 1'b0;
    while (!map_sweep_done || !level_sweep_done) begin
      @(posedge clk);
      #1;
    end
    check_state();

    // Hazard stall and window rate first, on an empty book
    hazard_cases();
    rate_cases();

    // Small ID pool and grouped keys: chains, aliases, map moves and map drops
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 4; i++) begin
        keys.push_back(group_key(b, i, i % 2 == 1));
      end
    end
    for (int m = 0; m < 2500; m++) begin
      random_message(24, 45);
    end
    while (orders.size() > 0) begin
      random_message(24, 0);
    end

    // Wide prices: a full level table, then level drops
    keys.delete();
    for (int k = 0; k < 300; k++) begin
      keys.push_back({1'b0, 32'(1000 + 3 * k)});
    end
    for (int k = 0; k < 300; k++) begin
      send(make_feed(MSG_ADD, fresh_scr(0), 1'b0, keys[k][31:0], 3));
      settle();
      orders.push_back('{scr: msg.scr, key: keys[k]});
    end
    clear_book_incomplete = 1'b1;
    @(posedge clk);
    #1;
    clear_book_incomplete = 1'b0;
    model_flag = 1'b0;
    for (int m = 0; m < 400; m++) begin
      random_message(0, 20);
    end
    while (orders.size() > 0) begin
      random_message(0, 0);
    end

    // Few levels, many orders: engines run out of nodes; a reserve refuses new levels
    keys.delete();
    for (int i = 0; i < 4; i++) begin
      keys.push_back(group_key(70, i, 1'b1));
    end
    node_reserve = 8'd250;
    for (int m = 0; m < 40; m++) begin
      random_message(0, 100);
    end
    node_reserve = 8'd0;
    for (int m = 0; m < 1700; m++) begin
      random_message(0, 100);
    end
    for (int m = 0; m < 300; m++) begin
      random_message(0, 50);
    end
    while (orders.size() > 0) begin
      random_message(0, 0);
    end
    clear_book_incomplete = 1'b1;
    @(posedge clk);
    #1;
    clear_book_incomplete = 1'b0;
    model_flag = 1'b0;
    settle();

    $display("dispatch_tb: drops map %0d node %0d level %0d, not found %0d", model_counts[0], model_counts[1], model_counts[2], model_counts[3]);
    $display("dispatch_tb: %0d new levels, %0d freed (%0d marked), %0d map moves", seen_new_level, seen_level_free, seen_marked_free, seen_moves);
    $display("dispatch_tb: %0d commands with more than four candidates", seen_more);
    $display("dispatch_tb: binds %0d found, %0d pending, %0d by add (%0d among aliases), %0d rejected; unbinds %0d queued, %0d direct", seen_bind_found, seen_pending_bind, seen_pending_add, seen_pending_aliases, seen_reject, seen_unbind_cmd, seen_unbind_direct);
    if (model_counts[0] == 0 || model_counts[1] == 0 || model_counts[2] == 0 || model_counts[3] == 0 || seen_marked_free == 0 || seen_moves == 0 || seen_pending_add == 0 || seen_pending_aliases == 0 || seen_more == 0 || seen_bind_found == 0 || seen_unbind_cmd == 0 || seen_unbind_direct == 0 || seen_reject == 0) begin
      $display("ERROR weak coverage");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS dispatch_tb");
    end else begin
      $display("FAIL dispatch_tb: %0d errors", errors);
    end
    $finish;
  end

  // Timeout
  initial begin
    #50000000;
    $display("FAIL dispatch_tb: timeout at cycle %0d", cycle);
    $finish;
  end

endmodule
