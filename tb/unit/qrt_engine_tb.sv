// Unit testbench of qrt_engine against a queue model of its levels
`timescale 1ns / 1ps

module qrt_engine_tb;
  import qrt_pkg::*;

  localparam int ENGINE = 3;
  localparam int LEVELS = 6;
  localparam int CATEGORIES = 7;

  // Plusargs
  longint unsigned seed;
  int commands;
  int backpressure;
  int grant_wait;
  int rsp_latency;
  int verbose;
  int deep;

  // Clock and reset
  logic clk;
  logic reset;
  logic scan_en;
  longint unsigned cycle;

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Engine ports
  logic sweep_done;
  logic cmd_valid;
  logic cmd_ready;
  cmd_t cmd;
  logic level_req_valid;
  logic level_req_ready;
  level_req_t level_req;
  logic level_rsp_valid;
  logic [63:0] level_rsp_row;
  logic own_raise_pending;
  logic event_valid;
  logic event_ready;
  event_t event_out;
  logic notice_valid;
  logic notice_ready;
  notice_t notice;
  logic busy;
  cmd_op_t running_op;
  logic [27:0] running_scr;
  logic [7:0] running_level;
  logic running_level_valid;
  logic [3:0] more_valid = '0;
  logic [3:0][7:0] more_node = '0;
  logic more_release;
  logic not_found;

  qrt_engine #(
    .ENGINE(ENGINE)
  ) dut (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .sweep_done(sweep_done),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd(cmd),
    .level_req_valid(level_req_valid),
    .level_req_ready(level_req_ready),
    .level_req(level_req),
    .level_rsp_valid(level_rsp_valid),
    .level_rsp_row(level_rsp_row),
    .own_raise_pending(own_raise_pending),
    .event_valid(event_valid),
    .event_ready(event_ready),
    .event_out(event_out),
    .notice_valid(notice_valid),
    .notice_ready(notice_ready),
    .notice(notice),
    .busy(busy),
    .running_op(running_op),
    .running_scr(running_scr),
    .running_level(running_level),
    .running_level_valid(running_level_valid),
    .more_valid(more_valid),
    .more_node(more_node),
    .more_release(more_release),
    .not_found(not_found)
  );

  // Random numbers (xorshift, so a seed gives the same run on every simulator)
  logic [63:0] rng;

  function automatic logic [63:0] random64();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng;
  endfunction

  function automatic int random_below(int n);
    return int'(random64() % 64'(n));
  endfunction

  function automatic string event_text(event_t e);
    ev_kind_t kind;
    kind = e.kind;
    return $sformatf("%s filled %0d seq %0d level %0d engine %0d node %0d ahead %0d/%0d qty %0d delta %0d incomplete %0d own %0d slot %0d id %h %h",
                     kind.name(), e.filled, e.seq, e.level, e.engine, e.node, e.orders_ahead, e.shares_ahead, e.qty, e.delta,
                     e.incomplete, e.own_valid, e.slot, e.id_hi, e.id_lo);
  endfunction

  function automatic string notice_text(notice_t n);
    return $sformatf("free %0d clear %0d empty %0d node %0d scr %h level %0d", n.node_free, n.map_clear, n.level_empty, n.node, n.scr_low, n.level);
  endfunction

  // Error count
  int errors;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors > 20) begin
      $display("FAIL: too many errors");
      $finish;
    end
  endtask

  // Level table responder
  logic [63:0] rows [256];
  logic pending;
  int pending_count;
  logic [63:0] pending_row;
  logic holding;
  level_req_t held_req;

  always @(posedge clk) begin
    if (reset) begin
      level_rsp_valid <= 1'b0;
      pending <= 1'b0;
      holding <= 1'b0;
    end else begin
      level_rsp_valid <= 1'b0;
      level_rsp_row <= random64();
      if (pending) begin
        if (pending_count <= 1) begin
          level_rsp_valid <= 1'b1;
          level_rsp_row <= pending_row;
          pending <= 1'b0;
        end else begin
          pending_count <= pending_count - 1;
        end
      end
      if (holding && level_req_valid && (level_req !== held_req)) begin
        fail("level request changed before its grant");
      end
      if (holding && !level_req_valid) begin
        fail("level request dropped before its grant");
      end
      holding <= level_req_valid & ~level_req_ready;
      held_req <= level_req;
      if (level_req_valid && level_req_ready) begin
        logic [63:0] old_row;
        logic [63:0] merged;
        if (pending) begin
          fail("second level request while one is outstanding");
        end
        old_row = rows[level_req.row];
        merged = (old_row & ~level_req.mask) | (level_req.wdata & level_req.mask);
        if (level_req.own_delta != OWN_DELTA_NONE) begin
          fail("engine level request changes the own count");
        end
        if (level_req.mask != 64'd0 && level_req.mask != 64'h0000_3FFF_C000_0000) begin
          fail($sformatf("unexpected level write mask %h", level_req.mask));
        end
        rows[level_req.row] <= merged;
        pending <= 1'b1;
        pending_count <= rsp_latency;
        pending_row <= old_row;
      end
    end
  end

  always @(negedge clk) begin
    level_req_ready = (grant_wait == 0) ? 1'b1 : (random_below(grant_wait + 1) == 0);
    event_ready = (backpressure == 0) ? 1'b1 : (random_below(3) != 0);
    notice_ready = (backpressure == 0) ? 1'b1 : (random_below(3) != 0);
  end

  // Handshake monitor
  event_t got_event [4];
  int got_events;
  notice_t got_notice [4];
  int got_notices;
  longint unsigned got_event_cycle;
  int got_not_found;
  int got_releases;
  int commands_with_more = 0;
  logic pulled;
  longint unsigned pull_cycle;
  cmd_t running_cmd;

  always @(posedge clk) begin
    if (!reset) begin
      if (event_valid && event_ready) begin
        got_event[got_events % 4] = event_out;
        got_events++;
        got_event_cycle = cycle;
      end
      if (notice_valid && notice_ready) begin
        got_notice[got_notices % 4] = notice;
        got_notices++;
      end
      if (not_found) begin
        got_not_found++;
      end
      if (more_release) begin
        got_releases++;
      end
      if (cmd_valid && cmd_ready) begin
        pulled = 1'b1;
        pull_cycle = cycle;
        running_cmd = cmd;
      end
      if (verbose > 1 && busy) begin
        $display("  %0d %s addr %0d en %b we %b cur %0d wb %0d pivot %0d", cycle, dut.state.name(), dut.ram_address, dut.ram_enable, dut.ram_write, dut.cur_addr, dut.wb_addr, dut.pivot_addr);
      end
      if (busy) begin
        if (cmd_ready) begin
          fail("cmd_ready high while busy");
        end
        if (running_op != running_cmd.op || running_scr != running_cmd.scr[27:0] || running_level != running_cmd.level) begin
          fail("running command exports differ from the pulled command");
        end
      end
    end
  end

  // Coverage of the engine's sequences
  longint unsigned update_cycles;
  longint unsigned walk_cycles;
  longint unsigned descend_cycles;
  longint unsigned rotations;
  longint unsigned double_rotations;
  longint unsigned fix_writes;
  longint unsigned fix_pairs;
  longint unsigned root_rotations;
  longint unsigned successor_is_right;

  always @(posedge clk) begin
    string name;
    if (!reset) begin
      name = dut.state.name();
      update_cycles += (name == "S_UPDATE") ? 1 : 0;
      walk_cycles += (name == "S_WALK") ? 1 : 0;
      descend_cycles += (name == "S_DESCEND") ? 1 : 0;
      rotations += (name == "S_ROTATE") ? 1 : 0;
      double_rotations += (name == "S_INNER") ? 1 : 0;
      fix_writes += (name == "S_FIX_WRITE") ? 1 : 0;
      fix_pairs += (name == "S_FIX_READ") ? 1 : 0;
      root_rotations += (name == "S_ROTATE_END" && dut.wb.root) ? 1 : 0;
      successor_is_right += (name == "S_DESCEND" && dut.cur_valid && dut.cur.left == 8'd0 && dut.cur_addr == dut.x_right) ? 1 : 0;
    end
  end

  // Book model: the orders of each level in time priority
  int order_list [LEVELS][256];
  int order_size [LEVELS];
  int level_row [LEVELS];
  logic [63:0] node_scr [256];
  logic [23:0] node_qty [256];
  int node_level [256];
  int free_nodes [$];
  int live_count;
  logic [22:0] sequence_number;

  function automatic longint unsigned shares_before(int level, int index);
    longint unsigned total;
    total = 0;
    for (int i = 0; i < index; i++) begin
      total += node_qty[order_list[level][i]];
    end
    return total;
  endfunction

  function automatic int find_index(int level, int node);
    for (int i = 0; i < order_size[level]; i++) begin
      if (order_list[level][i] == node) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Tree check: links, balance, left counts and shares, in-order sequence, level row
  int order_seen [$];
  int visit [$];
  int stack [$];
  int subtree_height [256];
  int subtree_size [256];
  longint unsigned subtree_shares [256];
  bit reached [256];

  function automatic logic [127:0] node_word(int node);
    return dut.u_sram.u_macro.memory[node];
  endfunction

  task automatic check_level(int level);
    logic [127:0] word;
    logic [127:0] child;
    int row;
    int root;
    int tail;
    int node;
    int head;
    int left;
    int right;
    int expected_balance;
    int difference;
    row = level_row[level];
    root = int'(rows[row][ROW_ROOT +: 8]);
    tail = int'(rows[row][ROW_TAIL +: 8]);
    if (order_size[level] == 0) begin
      if (root != 0 || tail != 0) begin
        fail($sformatf("level %0d empty but root %0d tail %0d", row, root, tail));
      end
      return;
    end
    if (tail != order_list[level][order_size[level] - 1]) begin
      fail($sformatf("level %0d tail %0d, expected %0d", row, tail, order_list[level][order_size[level] - 1]));
    end
    if (root == 0) begin
      fail($sformatf("level %0d has orders but no root", row));
      return;
    end
    for (int i = 0; i < 256; i++) begin
      reached[i] = 1'b0;
    end

    // Breadth first: links and root flags
    visit.delete();
    visit.push_back(root);
    reached[root] = 1'b1;
    head = 0;
    while (head < visit.size()) begin
      node = visit[head];
      head++;
      word = node_word(node);
      if (word[NODE_LIVE] !== 1'b1) begin
        fail($sformatf("node %0d in level %0d is not live", node, row));
      end
      if (node == root) begin
        if (word[NODE_ROOT] !== 1'b1 || int'(word[NODE_PARENT +: 8]) != row) begin
          fail($sformatf("root %0d of level %0d: root bit %b parent %0d", node, row, word[NODE_ROOT], word[NODE_PARENT +: 8]));
        end
      end else if (word[NODE_ROOT] !== 1'b0) begin
        fail($sformatf("node %0d has the root bit but is not the root", node));
      end
      left = int'(word[NODE_LEFT +: 8]);
      right = int'(word[NODE_RIGHT +: 8]);
      if (left != 0) begin
        child = node_word(left);
        if (int'(child[NODE_PARENT +: 8]) != node || child[NODE_ROOT]) begin
          fail($sformatf("left child %0d of %0d has parent %0d", left, node, child[NODE_PARENT +: 8]));
        end
        if (reached[left]) begin
          fail($sformatf("node %0d reached twice in level %0d", left, row));
          return;
        end
        reached[left] = 1'b1;
        visit.push_back(left);
      end
      if (right != 0) begin
        child = node_word(right);
        if (int'(child[NODE_PARENT +: 8]) != node || child[NODE_ROOT]) begin
          fail($sformatf("right child %0d of %0d has parent %0d", right, node, child[NODE_PARENT +: 8]));
        end
        if (reached[right]) begin
          fail($sformatf("node %0d reached twice in level %0d", right, row));
          return;
        end
        reached[right] = 1'b1;
        visit.push_back(right);
      end
    end

    // Bottom up: heights, sizes, share totals, balance and left fields
    for (int i = visit.size() - 1; i >= 0; i--) begin
      node = visit[i];
      word = node_word(node);
      left = int'(word[NODE_LEFT +: 8]);
      right = int'(word[NODE_RIGHT +: 8]);
      subtree_height[node] = 1 + ((left ? subtree_height[left] : 0) > (right ? subtree_height[right] : 0) ? (left ? subtree_height[left] : 0) : (right ? subtree_height[right] : 0));
      subtree_size[node] = 1 + (left ? subtree_size[left] : 0) + (right ? subtree_size[right] : 0);
      subtree_shares[node] = longint'(word[NODE_QTY +: 24]) + (left ? subtree_shares[left] : 0) + (right ? subtree_shares[right] : 0);
      difference = (left ? subtree_height[left] : 0) - (right ? subtree_height[right] : 0);
      if (difference > 1 || difference < -1) begin
        fail($sformatf("node %0d of level %0d out of balance by %0d", node, row, difference));
      end
      expected_balance = (difference == 1) ? 1 : (difference == -1) ? 2 : 0;
      if (int'(word[NODE_BALANCE +: 2]) != expected_balance) begin
        fail($sformatf("node %0d of level %0d balance field %0d, heights give %0d", node, row, word[NODE_BALANCE +: 2], expected_balance));
      end
      if (int'(word[NODE_COUNT +: 8]) != (left ? subtree_size[left] : 0)) begin
        fail($sformatf("node %0d left count %0d, expected %0d", node, word[NODE_COUNT +: 8], left ? subtree_size[left] : 0));
      end
      if (longint'(word[NODE_SHARES +: 32]) != (left ? subtree_shares[left] : 0)) begin
        fail($sformatf("node %0d left shares %0d, expected %0d", node, word[NODE_SHARES +: 32], left ? subtree_shares[left] : 0));
      end
    end

    // In order equals time order, with the model's IDs and quantities
    order_seen.delete();
    stack.delete();
    node = root;
    while (node != 0 || stack.size() != 0) begin
      while (node != 0) begin
        stack.push_back(node);
        word = node_word(node);
        node = int'(word[NODE_LEFT +: 8]);
      end
      node = stack.pop_back();
      order_seen.push_back(node);
      word = node_word(node);
      node = int'(word[NODE_RIGHT +: 8]);
    end
    if (order_seen.size() != order_size[level]) begin
      fail($sformatf("level %0d holds %0d nodes, model %0d", row, order_seen.size(), order_size[level]));
      return;
    end
    for (int i = 0; i < order_seen.size(); i++) begin
      node = order_list[level][i];
      if (order_seen[i] != node) begin
        fail($sformatf("level %0d position %0d holds node %0d, model %0d", row, i, order_seen[i], node));
        return;
      end
      word = node_word(node);
      if (word[NODE_ID +: 36] !== node_scr[node][63:28] || word[NODE_QTY +: 24] !== node_qty[node]) begin
        fail($sformatf("node %0d ID or quantity differs from the model", node));
      end
    end
  endtask

  task automatic check_book();
    logic [127:0] word;
    for (int level = 0; level < LEVELS; level++) begin
      check_level(level);
    end
    for (int node = 0; node < 256; node++) begin
      word = node_word(node);
      if (node_level[node] < 0 && word[NODE_LIVE] !== 1'b0) begin
        fail($sformatf("free node %0d is live", node));
      end
    end
  endtask

  // Statistics per kind of operation, from pull to event and from pull to idle
  string category_name [CATEGORIES] = '{"add", "reduce/partial exec", "remove", "bind found", "bind miss", "not found", "unbind"};
  longint unsigned latency_sum [CATEGORIES];
  longint unsigned latency_worst [CATEGORIES];
  longint unsigned occupancy_sum [CATEGORIES];
  longint unsigned occupancy_worst [CATEGORIES];
  longint unsigned category_count [CATEGORIES];
  int worst_size [CATEGORIES];

  // Expected outcome of the command under test
  logic expect_event;
  event_t expected_event;
  logic expect_notice;
  notice_t expected_notice;
  logic expect_not_found;
  int category;

  // Candidate list: the true node (if any) among decoys, in random way order. With more than
  // four, the command's places are all taken and the rest wait in the overflow register, as
  // dispatch packs them.
  task automatic fill_candidates(inout cmd_t c, input int true_node);
    int decoys;
    int total;
    int places;
    int slots [4];
    logic [7:0] nodes [8];
    logic valid [8];
    int decoy;
    int position;
    int j;
    int swap;
    decoys = random_below(4);
    if (random_below(4) == 0) begin
      decoys = 4 + random_below(4);
    end
    if (true_node == 0 && decoys == 0 && random_below(4) != 0) begin
      decoys = 1;
    end
    if (true_node != 0 && decoys == 8) begin
      decoys = 7;
    end
    total = decoys + (true_node != 0 ? 1 : 0);
    places = total > 4 ? 4 : 0;
    for (int i = 0; i < 8; i++) begin
      nodes[i] = 8'(1 + random_below(255));
      valid[i] = 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      slots[i] = i;
    end
    for (int i = 0; i < 4; i++) begin
      j = random_below(4);
      swap = slots[i];
      slots[i] = slots[j];
      slots[j] = swap;
    end
    // Order of the candidates: decoys and the true node at a random rank
    position = total == 0 ? 0 : random_below(total);
    for (int i = 0; i < total; i++) begin
      int place;
      if (places == 0) begin
        place = slots[i];
      end else begin
        place = i;
      end
      valid[place] = 1'b1;
      if (true_node != 0 && i == position) begin
        nodes[place] = 8'(true_node);
      end else begin
        do begin
          decoy = 1 + random_below(255);
        end while (decoy == true_node);
        nodes[place] = 8'(decoy);
      end
    end
    c.cand_valid = {valid[3], valid[2], valid[1], valid[0]};
    c.cand_node = {nodes[3], nodes[2], nodes[1], nodes[0]};
    c.more = total > 4;
    more_valid = {valid[7], valid[6], valid[5], valid[4]};
    more_node = {nodes[7], nodes[6], nodes[5], nodes[4]};
    if (c.more) begin
      commands_with_more++;
    end
  endtask

  // Phases shape the book: growth, shrinking, churn, and one deep level
  int phase_kind;
  int phase_focus;
  int phase_left;

  function automatic int pick_level(input bit need_orders);
    int level;
    int tries;
    tries = 0;
    do begin
      if (phase_focus >= 0 && random_below(10) < 8) begin
        level = phase_focus;
      end else begin
        level = random_below(LEVELS);
      end
      tries++;
    end while (need_orders && order_size[level] == 0 && tries < 50);
    if (need_orders && order_size[level] == 0) begin
      for (int i = 0; i < LEVELS; i++) begin
        if (order_size[i] != 0) begin
          level = i;
        end
      end
    end
    return level;
  endfunction

  function automatic int pick_index(int level);
    int size;
    int draw;
    size = order_size[level];
    draw = random_below(10);
    if (draw < 3) begin
      return 0;
    end else if (draw < 4) begin
      return size - 1;
    end
    return random_below(size);
  endfunction

  function automatic logic [23:0] pick_qty();
    int draw;
    draw = random_below(20);
    if (draw == 0) begin
      return 24'd0;
    end else if (draw < 4) begin
      return 24'(random64()) | 24'h800000;
    end
    return 24'(1 + random_below(1000));
  endfunction

  // Build one command and its expected outcome, and update the model
  task automatic next_command(output cmd_t c);
    int draw;
    int level;
    int index;
    int node;
    logic [23:0] amount;
    logic [63:0] scr;
    int op;
    int size;

    if (phase_left == 0) begin
      phase_kind = (deep != 0) ? 4 : random_below(5);
      phase_focus = (deep != 0) ? 0 : (random_below(2) == 0) ? random_below(LEVELS) : -1;
      phase_left = (phase_kind == 4) ? 800 + random_below(800) : 200 + random_below(600);
    end
    phase_left--;

    c = '0;
    c.seq = sequence_number;
    sequence_number++;
    c.incomplete = random_below(8) == 0;
    c.own_valid = random_below(2) == 0;
    c.slot = 6'(random_below(64));
    expect_event = 1'b0;
    expect_notice = 1'b0;
    expect_not_found = 1'b0;

    draw = random_below(100);
    if (phase_kind == 4 && phase_focus < 0) begin
      phase_focus = random_below(LEVELS);
    end
    if (live_count == 0) begin
      op = (draw < 90) ? 0 : (draw < 94) ? 4 : (draw < 97) ? 5 : 6;
    end else if (free_nodes.size() == 0) begin
      op = 1 + random_below(3);
    end else begin
      case (phase_kind)
        0: op = (draw < 75) ? 0 : (draw < 88) ? 1 + random_below(3) : (draw < 96) ? 3 : 4 + random_below(3);
        1: op = (draw < 25) ? 0 : (draw < 85) ? 1 + random_below(3) : (draw < 95) ? 3 : 4 + random_below(3);
        2: op = (draw < 50) ? 0 : (draw < 88) ? 1 + random_below(3) : (draw < 95) ? 3 : 4 + random_below(3);
        4: op = (draw < 80) ? 0 : (draw < 95) ? 1 + random_below(2) : 3;
        default: op = (draw < 60) ? 0 : (draw < 92) ? 1 + random_below(3) : (draw < 97) ? 3 : 4 + random_below(3);
      endcase
    end

    // op: 0 add, 1 reduce, 2 execute, 3 bind, 1..3 also delete by draw, 4 not found, 5 bind miss, 6 unbind
    case (op)
      0: begin
        level = (phase_kind == 4) ? phase_focus : pick_level(1'b0);
        index = random_below(free_nodes.size());
        node = free_nodes[index];
        free_nodes.delete(index);
        scr = random64();
        c.op = CMD_ADD;
        c.level = 8'(level_row[level]);
        c.qty = pick_qty();
        c.scr = scr;
        c.cand_valid = 4'(random64());
        c.cand_node[0] = 8'(node);
        c.cand_node[1] = 8'(random64());
        c.cand_node[2] = 8'(random64());
        c.cand_node[3] = 8'(random64());
        expect_event = 1'b1;
        expected_event = '0;
        expected_event.kind = EV_ADD;
        expected_event.node = 8'(node);
        expected_event.orders_ahead = 8'(order_size[level]);
        expected_event.shares_ahead = 32'(shares_before(level, order_size[level]));
        expected_event.qty = c.qty;
        category = 0;
        size = order_size[level];
        order_list[level][order_size[level]] = node;
        order_size[level]++;
        node_scr[node] = scr;
        node_qty[node] = c.qty;
        node_level[node] = level;
        live_count++;
      end
      1, 2: begin
        level = pick_level(1'b1);
        if (phase_kind == 4 && free_nodes.size() != 0) begin
          for (int i = 0; i < LEVELS; i++) begin
            if (i != phase_focus && order_size[i] != 0) begin
              level = i;
            end
          end
        end
        index = pick_index(level);
        node = order_list[level][index];
        size = order_size[level];
        draw = random_below(10);
        c.op = (random_below(3) == 0) ? CMD_DELETE : (op == 1) ? CMD_REDUCE : CMD_EXECUTE;
        c.level = 8'(level_row[level]);
        c.scr = node_scr[node];
        if (node_qty[node] != 0 && draw < 6) begin
          amount = 24'(random64() % 64'(node_qty[node]));
        end else if (draw < 8) begin
          amount = node_qty[node];
        end else begin
          amount = node_qty[node] + 24'(1 + random_below(100));
          if (amount < node_qty[node]) begin
            amount = 24'hFFFFFF;
          end
        end
        c.qty = amount;
        fill_candidates(c, node);
        expect_event = 1'b1;
        expected_event = '0;
        expected_event.node = 8'(node);
        expected_event.orders_ahead = 8'(index);
        expected_event.shares_ahead = 32'(shares_before(level, index));
        if (c.op != CMD_DELETE && amount < node_qty[node]) begin
          expected_event.kind = EV_REDUCE;
          expected_event.qty = node_qty[node] - amount;
          expected_event.delta = amount;
          node_qty[node] = node_qty[node] - amount;
          category = 1;
        end else begin
          expected_event.kind = EV_REMOVE;
          expected_event.filled = c.op == CMD_EXECUTE;
          expected_event.delta = node_qty[node];
          for (int i = index; i + 1 < order_size[level]; i++) begin
            order_list[level][i] = order_list[level][i + 1];
          end
          order_size[level]--;
          node_level[node] = -1;
          free_nodes.push_back(node);
          live_count--;
          expect_notice = 1'b1;
          expected_notice.node_free = 1'b1;
          expected_notice.map_clear = 1'b1;
          expected_notice.level_empty = order_size[level] == 0;
          expected_notice.node = 8'(node);
          expected_notice.scr_low = c.scr[27:0];
          expected_notice.level = c.level;
          category = 2;
        end
      end
      3: begin
        level = pick_level(1'b1);
        index = random_below(order_size[level]);
        node = order_list[level][index];
        size = order_size[level];
        c.op = CMD_BIND;
        c.level = 8'd0;
        c.scr = node_scr[node];
        c.own_valid = 1'b1;
        fill_candidates(c, node);
        expect_event = 1'b1;
        expected_event = '0;
        expected_event.kind = EV_BIND_FOUND;
        expected_event.node = 8'(node);
        expected_event.level = 8'(level_row[level]);
        expected_event.orders_ahead = 8'(index);
        expected_event.shares_ahead = 32'(shares_before(level, index));
        expected_event.qty = node_qty[node];
        category = 3;
      end
      4: begin
        level = pick_level(1'b0);
        size = order_size[level];
        c.op = (random_below(3) == 0) ? CMD_DELETE : (random_below(2) == 0) ? CMD_REDUCE : CMD_EXECUTE;
        c.level = 8'(level_row[level]);
        c.scr = random64();
        c.qty = pick_qty();
        fill_candidates(c, 0);
        expect_not_found = 1'b1;
        // At an empty level the miss reports the level empty, with no node or map work
        if (size == 0) begin
          expect_notice = 1'b1;
          expected_notice = '0;
          expected_notice.level_empty = 1'b1;
          expected_notice.scr_low = c.scr[27:0];
          expected_notice.level = c.level;
        end
        category = 5;
      end
      5: begin
        size = 0;
        c.op = CMD_BIND;
        c.level = 8'd0;
        c.scr = random64();
        c.own_valid = 1'b1;
        fill_candidates(c, 0);
        expect_event = 1'b1;
        expected_event = '0;
        expected_event.kind = EV_BIND_MISS;
        category = 4;
      end
      default: begin
        size = 0;
        c.op = CMD_UNBIND;
        c.level = 8'(random64());
        c.scr = random64();
        c.own_valid = 1'b1;
        expect_event = 1'b1;
        expected_event = '0;
        expected_event.kind = EV_UNBIND;
        expected_event.level = c.level;
        category = 6;
      end
    endcase

    // Held for the whole command. Without it, a level with an own count of zero gets no event
    // unless the add carries a pending slot.
    own_raise_pending = random_below(4) == 0;
    if ((op == 0 || op == 1 || op == 2) && rows[c.level][ROW_OWN +: 7] == 7'd0 && !own_raise_pending && !c.own_valid) begin
      expect_event = 1'b0;
    end

    if (expect_event) begin
      expected_event.seq = c.seq;
      expected_event.engine = 3'(ENGINE);
      if (op != 3 && op != 6) begin
        expected_event.level = c.level;
      end
      expected_event.incomplete = c.incomplete | ((op == 3) ? rows[level_row[level]][ROW_INCOMPLETE] : 1'b0);
      expected_event.own_valid = c.own_valid;
      expected_event.slot = c.slot;
      expected_event.id_hi = c.scr[63:28];
      expected_event.id_lo = c.scr[27:0];
    end
    worst_size[category] = (size > worst_size[category]) ? size : worst_size[category];
  endtask

  // Offer one command and wait until the engine is idle again
  task automatic run_command(input cmd_t c);
    cmd_op_t op;
    longint unsigned latency;
    longint unsigned occupancy;
    int guard;
    op = c.op;
    got_events = 0;
    got_notices = 0;
    got_not_found = 0;
    got_releases = 0;
    pulled = 1'b0;
    cmd = c;
    cmd_valid = 1'b1;
    guard = 0;
    while (!pulled) begin
      @(negedge clk);
      guard++;
      if (guard > 1000) begin
        fail("command not taken");
        $finish;
      end
    end
    cmd_valid = 1'b0;
    cmd = '0;
    guard = 0;
    while (busy) begin
      @(negedge clk);
      guard++;
      if (guard > 2000) begin
        fail("engine hangs");
        $finish;
      end
    end
    occupancy = cycle - pull_cycle;

    if (got_events != (expect_event ? 1 : 0)) begin
      fail($sformatf("%0d events for %s, expected %0d", got_events, op.name(), expect_event));
    end else if (expect_event && got_event[0] != expected_event) begin
      fail($sformatf("%s event differs\n  got      %s\n  expected %s", op.name(), event_text(got_event[0]), event_text(expected_event)));
    end
    // The node field means something only with node_free
    if (expect_notice && !expected_notice.node_free) begin
      expected_notice.node = got_notice[0].node;
    end
    if (got_notices != (expect_notice ? 1 : 0)) begin
      fail($sformatf("%0d notices for %s, expected %0d", got_notices, op.name(), expect_notice));
    end else if (expect_notice && got_notice[0] != expected_notice) begin
      fail($sformatf("notice differs\n  got      %s\n  expected %s", notice_text(got_notice[0]), notice_text(expected_notice)));
    end
    if (got_not_found != (expect_not_found ? 1 : 0)) begin
      fail($sformatf("%0d not-found pulses for %s, expected %0d", got_not_found, op.name(), expect_not_found));
    end
    if (got_releases != (c.more ? 1 : 0)) begin
      fail($sformatf("%0d overflow releases for %s, expected %0d", got_releases, op.name(), c.more));
    end

    latency = expect_event ? (got_event_cycle - pull_cycle) : occupancy;
    category_count[category]++;
    latency_sum[category] += latency;
    occupancy_sum[category] += occupancy;
    if (latency > latency_worst[category]) begin
      latency_worst[category] = latency;
    end
    if (occupancy > occupancy_worst[category]) begin
      occupancy_worst[category] = occupancy;
    end
  endtask

  initial begin
    cmd_t c;
    cmd_op_t shown_op;
    logic [127:0] word;
    int used [256];
    int row;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("commands=%d", commands)) begin
      commands = 2000;
    end
    if (!$value$plusargs("backpressure=%d", backpressure)) begin
      backpressure = 0;
    end
    if (!$value$plusargs("grant_wait=%d", grant_wait)) begin
      grant_wait = 0;
    end
    if (!$value$plusargs("rsp_latency=%d", rsp_latency)) begin
      rsp_latency = 2;
    end
    if (!$value$plusargs("deep=%d", deep)) begin
      deep = 0;
    end
    if (!$value$plusargs("verbose=%d", verbose)) begin
      verbose = 0;
    end
    rng = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    void'(random64());

    // Level rows: random distinct rows, other fields random, root and tail empty
    for (int i = 0; i < 256; i++) begin
      used[i] = 0;
      rows[i] = random64() & ~64'h0000_3FFF_C000_0000;
    end
    for (int level = 0; level < LEVELS; level++) begin
      do begin
        row = random_below(256);
      end while (used[row] != 0);
      used[row] = 1;
      level_row[level] = row;
    end
    for (int node = 0; node < 256; node++) begin
      node_level[node] = -1;
    end
    for (int level = 0; level < LEVELS; level++) begin
      order_size[level] = 0;
    end
    for (int node = 1; node < 256; node++) begin
      free_nodes.push_back(node);
    end
    for (int i = 0; i < CATEGORIES; i++) begin
      latency_sum[i] = 0;
      latency_worst[i] = 0;
      occupancy_sum[i] = 0;
      occupancy_worst[i] = 0;
      category_count[i] = 0;
      worst_size[i] = 0;
    end
    update_cycles = 0;
    walk_cycles = 0;
    descend_cycles = 0;
    rotations = 0;
    double_rotations = 0;
    fix_writes = 0;
    fix_pairs = 0;
    root_rotations = 0;
    successor_is_right = 0;
    live_count = 0;
    sequence_number = 23'd0;
    phase_left = 0;
    errors = 0;
    cycle = 0;

    // Reset and sweep
    scan_en = 1'b0;
    cmd_valid = 1'b0;
    cmd = '0;
    own_raise_pending = 1'b0;
    reset = 1'b1;
    repeat (5) @(negedge clk);
    reset = 1'b0;
    while (!sweep_done) begin
      @(negedge clk);
      if (cmd_ready && !sweep_done) begin
        fail("cmd_ready before the sweep ends");
      end
    end
    for (int node = 0; node < 256; node++) begin
      word = node_word(node);
      if (word !== 128'd0) begin
        fail($sformatf("node %0d not cleared by the sweep", node));
      end
    end

    for (int n = 0; n < commands; n++) begin
      next_command(c);
      if (verbose != 0) begin
        shown_op = c.op;
        $display("%0d: %s level %0d node %0d qty %0d cand %b sizes %0d %0d %0d %0d %0d %0d", n, shown_op.name(), c.level, c.cand_node[0], c.qty, c.cand_valid,
                 order_size[0], order_size[1], order_size[2], order_size[3], order_size[4], order_size[5]);
      end
      run_command(c);
      check_book();
      // Dispatch may mark the level between commands; the engine must keep the mark
      if (random_below(50) == 0) begin
        row = level_row[random_below(LEVELS)];
        rows[row][ROW_INCOMPLETE] = ~rows[row][ROW_INCOMPLETE];
      end
      // The own table may bring a level's own count to zero or back between commands
      if (random_below(10) == 0) begin
        row = level_row[random_below(LEVELS)];
        rows[row][ROW_OWN +: 7] = (random_below(2) == 0) ? 7'd0 : 7'(1 + random_below(64));
      end
      if (random_below(20) == 0) begin
        repeat (random_below(4)) @(negedge clk);
      end
    end

    $display("engine unit test: seed %0d, %0d commands, deep %0d, backpressure %0d, grant wait %0d, response latency %0d", seed, commands, deep, backpressure, grant_wait, rsp_latency);
    $display("%-22s %8s %12s %12s %12s %12s %10s", "operation", "count", "event mean", "event worst", "idle mean", "idle worst", "max level");
    for (int i = 0; i < CATEGORIES; i++) begin
      if (category_count[i] != 0) begin
        $display("%-22s %8d %12.2f %12d %12.2f %12d %10d", category_name[i], category_count[i], real'(latency_sum[i]) / real'(category_count[i]), latency_worst[i], real'(occupancy_sum[i]) / real'(category_count[i]), occupancy_worst[i], worst_size[i]);
      end
    end
    $display("cycles in update %0d, walk %0d, descent %0d; rotations %0d (double %0d, at the root %0d); parent fixes %0d (two with a fetch %0d); successor is the right child %0d",
             update_cycles, walk_cycles, descend_cycles, rotations, double_rotations, root_rotations, fix_writes, fix_pairs, successor_is_right);
    $display("commands with more than four candidates %0d", commands_with_more);
    if (commands_with_more == 0) begin
      fail("no command with more than four candidates");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
