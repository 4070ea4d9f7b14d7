// Tree engine: one AVL order-statistic tree per price level in its own node SRAM, in time priority.
// Adds go to the tail, and a removal splices the in-order successor into the removed node's place by
// relinking pointers, so nodes never move. Each operation ends with a walk to the root that sums the
// orders and shares ahead of the touched order. Only the next walk address comes straight from the
// SRAM output; everything else works on registered copies of the node words.
module qrt_engine
  import qrt_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  output logic        sweep_done,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  cmd_t        cmd,
  output logic        level_req_valid,
  input  logic        level_req_ready,
  output level_req_t  level_req,
  input  logic        level_rsp_valid,
  input  logic [63:0] level_rsp_row,
  input  logic        own_raise_pending,
  output logic        event_valid,
  input  logic        event_ready,
  output event_t      event_out,
  output logic        notice_valid,
  input  logic        notice_ready,
  output notice_t     notice,
  output logic        busy,
  output cmd_op_t     running_op,
  output logic [27:0] running_scr,
  output logic [7:0]  running_level,
  output logic        running_level_valid,
  input  logic [3:0]  more_valid,
  input  logic [3:0][7:0] more_node,
  output logic        more_release,
  output logic        not_found
);

  typedef struct packed {
    logic [ID_HI_W-1:0] id;
    logic [QTY_W-1:0] qty;
    logic [SHARES_W-1:0] shares;
    logic [COUNT_W-1:0] count;
    logic live;
    logic root;
    logic [1:0] balance;
    logic [NODE_W-1:0] parent;
    logic [NODE_W-1:0] right;
    logic [NODE_W-1:0] left;
  } node_t;

  localparam logic [1:0] EVEN = 2'd0;
  localparam logic [1:0] LEFT_HIGH = 2'd1;
  localparam logic [1:0] RIGHT_HIGH = 2'd2;

  localparam logic [1:0] READ_NONE = 2'd0;
  localparam logic [1:0] READ_FIX = 2'd1;
  localparam logic [1:0] READ_FETCH = 2'd2;

  localparam logic [1:0] WRITE_ZERO = 2'd0;
  localparam logic [1:0] WRITE_ADDED = 2'd1;
  localparam logic [1:0] WRITE_BUFFER = 2'd2;
  localparam logic [1:0] WRITE_PATCHED = 2'd3;

  typedef enum logic [4:0] {
    S_SWEEP,
    S_IDLE,
    S_START,
    S_ADD_LEVEL,
    S_ADD_TAIL,
    S_CONFIRM,
    S_CHECK,
    S_DESCEND,
    S_FIX_CAPTURE,
    S_FIX_READ,
    S_FIX_WRITE,
    S_UPDATE,
    S_ADVANCE,
    S_LAST,
    S_WALK,
    S_PIVOT,
    S_ROTATE,
    S_SINGLE_CAPTURE,
    S_SINGLE_FIX,
    S_SINGLE_WRITE,
    S_INNER,
    S_DOUBLE_SPLIT,
    S_DOUBLE_OUTER,
    S_DOUBLE_WRITE_A,
    S_DOUBLE_FIX_A,
    S_DOUBLE_READ_B,
    S_DOUBLE_WRITE_B,
    S_DOUBLE_FIX_B,
    S_ROTATE_END,
    S_BIND_LEVEL,
    S_FINISH
  } state_t;

  // Command and operation flags
  state_t state;
  logic [7:0] sweep_address;
  // The command's scr, seq and slot fields are read from its payload registers
  cmd_t command;
  logic command_clk;
  logic [63:0] command_scr;
  logic [SEQ_W-1:0] command_seq;
  logic [SLOT_W-1:0] command_slot;
  logic found;
  logic removal;
  logic grow;
  logic retrace;
  logic rank_active;
  logic count_on;
  logic count_dc;
  logic [QTY_W-1:0] count_dq;
  logic xpos_pending;
  logic walk_next;
  logic [7:0] orig_child;
  logic [7:0] new_child;
  logic [COUNT_W-1:0] rank_count;
  logic [SHARES_W-1:0] rank_shares;
  logic root_set;
  logic [7:0] new_root;
  logic tail_set;
  logic [7:0] new_tail;
  logic [7:0] walk_level;
  logic [QTY_W-1:0] event_qty;
  logic [QTY_W-1:0] event_delta;
  logic event_taken;
  logic notice_taken;
  logic dead_pending;
  logic write_queued;
  logic write_granted;
  logic not_found_pulse;
  logic [7:0] address_q;

  // Confirmed order and its successor
  logic [7:0] x_addr;
  logic [7:0] x_left;
  logic [7:0] x_right;
  logic [7:0] x_parent;
  logic x_root;
  logic [QTY_W-1:0] x_qty;
  logic [7:0] succ_addr;
  logic [QTY_W-1:0] succ_qty;
  logic [ID_HI_W-1:0] succ_id;

  // Node cache: cur holds the path node (or the inner node of a double rotation), wb the word to
  // write, pivot the rotation pivot
  node_t cur;
  logic [7:0] cur_addr;
  logic cur_at_removed;
  logic cur_valid;
  logic walk_inflight;
  node_t wb;
  logic [7:0] wb_addr;
  logic wb_dirty;
  node_t pivot;
  logic [7:0] pivot_addr;
  logic rotate_left;
  logic [7:0] rotation_orig;
  logic [7:0] rotation_up;
  logic [1:0] inner_balance;
  logic [7:0] split_a_node;
  logic [7:0] split_b_node;

  // Parent fixes and the fetch that follows them
  logic fix_second;
  logic [1:0][7:0] fix_node;
  logic [1:0][7:0] fix_parent;
  logic [1:0] fix_root;
  logic fetch_valid;
  logic [7:0] fetch_addr;
  logic [1:0] read_kind;
  logic resume_finish;

  // Level port
  level_req_t level_request;
  logic level_request_valid;
  logic level_request_read;
  logic level_queue_valid;
  logic level_wait;
  logic level_wait_read;
  logic level_have;
  logic [7:0] level_root;
  logic [7:0] level_tail;
  logic level_incomplete;
  logic level_own_none;

  // Clock gate and node memory
  logic gated_clk;
  logic clock_enable;

  assign clock_enable = reset | (state != S_IDLE) | cmd_valid | level_queue_valid | level_request_valid | level_wait;

  qrt_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  logic ram_enable;
  logic ram_write;
  logic [7:0] ram_address;
  logic [127:0] ram_write_data;
  logic [127:0] ram_read_data;
  node_t read_word;

  qrt_sram_256x128 u_sram (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(ram_write_data),
    .read_data(ram_read_data)
  );

  assign read_word = node_t'(ram_read_data);

  // Candidate in way order. A command with more than four takes the rest from dispatch's
  // overflow register once the first four are tried.
  logic [3:0] candidate_bit;
  logic candidate_any;
  logic [7:0] candidate_node;

  always_comb begin
    candidate_any = command.cand_valid != 4'd0;
    if (command.cand_valid[0]) begin
      candidate_bit = 4'b0001;
      candidate_node = command.cand_node[0];
    end else if (command.cand_valid[1]) begin
      candidate_bit = 4'b0010;
      candidate_node = command.cand_node[1];
    end else if (command.cand_valid[2]) begin
      candidate_bit = 4'b0100;
      candidate_node = command.cand_node[2];
    end else begin
      candidate_bit = 4'b1000;
      candidate_node = command.cand_node[3];
    end
  end

  // Confirmed order, still in cur during the check
  logic is_add;
  logic is_bind;
  logic confirm_match;
  logic partial;
  logic two_children;
  logic [7:0] only_child;

  assign is_add = command.op == CMD_ADD;
  assign is_bind = command.op == CMD_BIND;
  assign confirm_match = cur.live & (cur.id == command_scr[63:28]);
  assign partial = ((command.op == CMD_REDUCE) | (command.op == CMD_EXECUTE)) & (command.qty < cur.qty);
  assign two_children = (cur.left != 8'd0) & (cur.right != 8'd0);
  assign only_child = cur.left | cur.right;

  // One step up the path; at the removed node's place the successor takes its ID and quantity
  logic at_removed;
  node_t step_word;
  logic [7:0] step_addr;
  logic from_left;
  logic parent_moved;
  logic count_changed;
  logic [1:0] same_high;
  logic [1:0] other_high;
  logic step_rotate;
  logic step_retrace;
  logic step_dirty;
  logic [7:0] step_pivot;
  node_t step_new;

  // Separate adders for the path step and for rotations. We keep the state decode and the
  // removed-node compare out of the 32-bit carry chains, so the compare is registered with every
  // load of cur (cur_at_removed) and the rotation operands follow flags set one state ahead.
  logic [COUNT_W-1:0] rank_count_next;
  logic [SHARES_W-1:0] rank_shares_next;
  logic [COUNT_W-1:0] step_count;
  logic [SHARES_W-1:0] step_shares;
  logic [QTY_W-1:0] reduced_qty;
  logic split_phase;
  logic outer_phase;
  logic sum_from_pivot;
  logic diff_from_cur;
  logic [COUNT_W-1:0] sum_count_base;
  logic [SHARES_W-1:0] sum_shares_base;
  logic [COUNT_W-1:0] sum_count_add;
  logic [SHARES_W-1:0] sum_shares_add;
  logic [QTY_W-1:0] sum_qty_add;
  logic [COUNT_W-1:0] diff_count_base;
  logic [SHARES_W-1:0] diff_shares_base;
  logic [COUNT_W-1:0] diff_count_sub;
  logic [SHARES_W-1:0] diff_shares_sub;
  logic [QTY_W-1:0] diff_qty_sub;
  logic [COUNT_W-1:0] sum_count;
  logic [SHARES_W-1:0] sum_shares;
  logic [COUNT_W-1:0] diff_count;
  logic [SHARES_W-1:0] diff_shares;

  always_comb begin
    at_removed = xpos_pending & cur_at_removed;
    step_word = cur;
    if (at_removed) begin
      step_word.id = succ_id;
      step_word.qty = succ_qty;
    end
    step_addr = at_removed ? succ_addr : cur_addr;
  end

  // Path step
  always_comb begin
    rank_count_next = rank_count + cur.count + 8'd1;
    rank_shares_next = rank_shares + cur.shares + SHARES_W'(step_word.qty);
    step_count = cur.count - COUNT_W'(count_dc);
    step_shares = cur.shares - SHARES_W'(count_dq);
    reduced_qty = cur.qty - command.qty;
  end

  // Rotations
  always_comb begin
    sum_from_pivot = split_phase & ~rotate_left;
    diff_from_cur = split_phase | outer_phase;
    sum_count_base = split_phase ? cur.count : pivot.count;
    sum_shares_base = split_phase ? cur.shares : pivot.shares;
    sum_count_add = sum_from_pivot ? pivot.count : wb.count;
    sum_shares_add = sum_from_pivot ? pivot.shares : wb.shares;
    sum_qty_add = sum_from_pivot ? pivot.qty : wb.qty;
    diff_count_base = split_phase ? pivot.count : wb.count;
    diff_shares_base = split_phase ? pivot.shares : wb.shares;
    diff_count_sub = diff_from_cur ? cur.count : pivot.count;
    diff_shares_sub = diff_from_cur ? cur.shares : pivot.shares;
    diff_qty_sub = diff_from_cur ? cur.qty : pivot.qty;
    sum_count = sum_count_base + sum_count_add + 8'd1;
    sum_shares = sum_shares_base + sum_shares_add + SHARES_W'(sum_qty_add);
    diff_count = diff_count_base - diff_count_sub - 8'd1;
    diff_shares = diff_shares_base - diff_shares_sub - SHARES_W'(diff_qty_sub);
  end

  always_comb begin
    from_left = ~grow & (step_word.left == orig_child);
    parent_moved = xpos_pending & ~at_removed & ~step_word.root & (step_word.parent == x_addr);
    count_changed = count_on & from_left;
    same_high = from_left ? LEFT_HIGH : RIGHT_HIGH;
    other_high = from_left ? RIGHT_HIGH : LEFT_HIGH;

    step_new = step_word;
    if (from_left) begin
      step_new.left = new_child;
    end else begin
      step_new.right = new_child;
    end
    if (parent_moved) begin
      step_new.parent = succ_addr;
    end
    if (count_changed) begin
      step_new.count = step_count;
      step_new.shares = step_shares;
    end

    // Balance after the child subtree grew (add) or shrank (removal)
    step_rotate = 1'b0;
    step_retrace = 1'b0;
    if (retrace) begin
      if (grow) begin
        if (step_word.balance == EVEN) begin
          step_new.balance = same_high;
          step_retrace = 1'b1;
        end else if (step_word.balance == other_high) begin
          step_new.balance = EVEN;
        end else begin
          step_rotate = 1'b1;
        end
      end else begin
        if (step_word.balance == EVEN) begin
          step_new.balance = other_high;
        end else if (step_word.balance == same_high) begin
          step_new.balance = EVEN;
          step_retrace = 1'b1;
        end else begin
          step_rotate = 1'b1;
        end
      end
    end

    step_dirty = retrace | (new_child != orig_child) | parent_moved | count_changed | at_removed;
    step_pivot = from_left ? step_word.right : step_word.left;
  end

  // Rotations: A is in wb, its pivot B in pivot, and for a double rotation the inner node D in cur
  logic [1:0] high_p;
  logic [1:0] high_r;
  logic pivot_even;
  logic double_needed;
  logic [7:0] pivot_near;
  logic [7:0] inner_to_a;
  logic [7:0] inner_to_b;
  node_t single_a;
  node_t single_b;
  node_t double_d;
  node_t double_b;
  node_t double_a;

  always_comb begin
    high_p = rotate_left ? RIGHT_HIGH : LEFT_HIGH;
    high_r = rotate_left ? LEFT_HIGH : RIGHT_HIGH;
    pivot_even = pivot.balance == EVEN;
    double_needed = pivot.balance == high_r;
    pivot_near = rotate_left ? pivot.left : pivot.right;
    inner_to_a = rotate_left ? cur.left : cur.right;
    inner_to_b = rotate_left ? cur.right : cur.left;

    // Single rotation
    single_a = wb;
    if (rotate_left) begin
      single_a.right = pivot_near;
    end else begin
      single_a.left = pivot_near;
      single_a.count = diff_count;
      single_a.shares = diff_shares;
    end
    single_a.parent = pivot_addr;
    single_a.root = 1'b0;
    single_a.balance = pivot_even ? high_p : EVEN;

    single_b = pivot;
    if (rotate_left) begin
      single_b.left = wb_addr;
      single_b.count = sum_count;
      single_b.shares = sum_shares;
    end else begin
      single_b.right = wb_addr;
    end
    single_b.parent = wb.parent;
    single_b.root = wb.root;
    single_b.balance = pivot_even ? high_r : EVEN;

    // Double rotation, first half: D and B
    double_d = cur;
    if (rotate_left) begin
      double_d.left = wb_addr;
      double_d.right = pivot_addr;
    end else begin
      double_d.left = pivot_addr;
      double_d.right = wb_addr;
    end
    double_d.count = sum_count;
    double_d.shares = sum_shares;
    double_d.parent = wb.parent;
    double_d.root = wb.root;
    double_d.balance = EVEN;

    double_b = pivot;
    if (rotate_left) begin
      double_b.left = inner_to_b;
      double_b.count = diff_count;
      double_b.shares = diff_shares;
    end else begin
      double_b.right = inner_to_b;
    end
    double_b.parent = cur_addr;
    double_b.balance = (cur.balance == high_r) ? high_p : EVEN;

    // Double rotation, second half: A, with cur already holding the new D
    double_a = wb;
    if (rotate_left) begin
      double_a.right = split_a_node;
    end else begin
      double_a.left = split_a_node;
      double_a.count = diff_count;
      double_a.shares = diff_shares;
    end
    double_a.parent = cur_addr;
    double_a.root = 1'b0;
    double_a.balance = (inner_balance == high_p) ? high_r : EVEN;
  end

  // Words written from registers
  node_t added_word;
  node_t patched_word;
  node_t reduced_word;

  always_comb begin
    added_word = '0;
    added_word.id = command_scr[63:28];
    added_word.qty = command.qty;
    added_word.live = 1'b1;
    added_word.root = level_tail == 8'd0;
    added_word.parent = (level_tail == 8'd0) ? command.level : level_tail;
  end

  always_comb begin
    patched_word = wb;
    patched_word.parent = fix_parent[0];
    patched_word.root = fix_root[0];
  end

  always_comb begin
    reduced_word = cur;
    reduced_word.qty = reduced_qty;
  end

  // Finish: level write-back, event and notice
  logic [7:0] final_root;
  logic [7:0] final_tail;
  logic tail_removed;
  logic level_read_op;
  logic write_needed;
  logic event_expected;
  logic event_done;
  logic notice_needed;
  logic notice_done;
  logic finish_done;

  always_comb begin
    tail_removed = removal & (x_addr == level_tail);
    final_root = root_set ? new_root : level_root;
    if (tail_set) begin
      final_tail = new_tail;
    end else if (tail_removed) begin
      if (x_left != 8'd0) begin
        final_tail = x_left;
      end else if (x_root) begin
        final_tail = 8'd0;
      end else begin
        final_tail = x_parent;
      end
    end else begin
      final_tail = level_tail;
    end
    level_read_op = (command.op == CMD_ADD) | (command.op == CMD_REDUCE) | (command.op == CMD_EXECUTE) | (command.op == CMD_DELETE);
    write_needed = (is_add | removal) & ((final_root != level_root) | (final_tail != level_tail));
    // No event goes out for a level that holds no own order. An add with a pending slot still
    // sends one because it may bind that slot, and a level operation waits for its row first.
    event_expected = is_bind | (command.op == CMD_UNBIND) | ((is_add | found) & ~(level_own_none & ~command.own_valid));
    event_valid = (state == S_FINISH) & event_expected & ~event_taken & (~level_read_op | level_have);
    // A removal that finds nothing at an empty level also reports the level empty, because
    // dispatch keeps a row while a command for it is queued and would otherwise never free it.
    notice_needed = removal | (level_read_op & ~is_add & ~found & (level_root == 8'd0));
    notice_valid = (state == S_FINISH) & notice_needed & ~notice_taken & level_have & (~write_needed | write_granted);
    event_done = ~event_expected | event_taken | (event_valid & event_ready);
    notice_done = ~notice_needed | notice_taken | (notice_valid & notice_ready);
    finish_done = event_done & notice_done & (~level_read_op | level_have) & (~write_needed | write_granted);
  end

  // Level requests
  logic level_strobe;
  logic level_strobe_read;
  logic [7:0] level_strobe_row;
  logic cmd_take;

  assign cmd_ready = sweep_done & (state == S_IDLE);
  assign cmd_take = cmd_valid & cmd_ready;

  // Command payload
  // The ID, sequence and slot of the running command have a clock gate of their own that
  // opens only when a command is taken. Placement puts most of them beside dispatch and the
  // own table, where on the engine's gate they would stretch its clock tree across the block.
  // The event reads all three, and the notice and dispatch's hazard check read the ID's low
  // part. The ID's high part is also compared with the node word to confirm a candidate,
  // which picks the next node address, and is written into a new node.
  qrt_clock_gate u_command_gate (
    .clk(clk),
    .enable(reset | cmd_take),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_scr <= cmd.scr;
    command_seq <= cmd.seq;
    command_slot <= cmd.slot;
  end

  always_comb begin
    level_strobe = 1'b0;
    level_strobe_read = 1'b1;
    level_strobe_row = command.level;
    case (state)
      S_IDLE: begin
        level_strobe = cmd_take & ((cmd.op == CMD_ADD) | (cmd.op == CMD_REDUCE) | (cmd.op == CMD_EXECUTE) | (cmd.op == CMD_DELETE));
        level_strobe_row = cmd.level;
      end
      S_CHECK: begin
        level_strobe = confirm_match & is_bind & cur.root;
        level_strobe_row = cur.parent;
      end
      S_WALK: begin
        level_strobe = cur_valid & cur.root & is_bind;
        level_strobe_row = cur.parent;
      end
      S_FINISH: begin
        level_strobe = level_have & write_needed & ~write_queued;
        level_strobe_read = 1'b0;
      end
      default: begin
      end
    endcase
  end

  // A new request may go out in the cycle the previous response arrives
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      level_request_valid <= 1'b0;
      level_queue_valid <= 1'b0;
      level_wait <= 1'b0;
      level_wait_read <= 1'b0;
      level_have <= 1'b0;
    end else begin
      if (level_request_valid & level_req_ready) begin
        level_request_valid <= 1'b0;
        level_wait <= 1'b1;
        level_wait_read <= level_request_read;
      end
      if (level_rsp_valid) begin
        level_wait <= 1'b0;
        if (level_wait_read) begin
          level_have <= 1'b1;
          level_root <= level_rsp_row[ROW_ROOT +: NODE_W];
          level_tail <= level_rsp_row[ROW_TAIL +: NODE_W];
          level_incomplete <= level_rsp_row[ROW_INCOMPLETE];
          // A zero count is trusted only when no own-count raise is on its way. A raise that had
          // not reached the row when it was read is still pending at this response.
          level_own_none <= level_rsp_row[ROW_OWN +: 7] == 7'd0 && !own_raise_pending;
        end
      end
      if (cmd_take) begin
        level_have <= 1'b0;
      end
      if (level_strobe) begin
        level_request.row <= level_strobe_row;
        level_request.mask <= level_strobe_read ? 64'd0 : {18'd0, 16'hFFFF, 30'd0};
        level_request.wdata <= {18'd0, final_tail, final_root, 30'd0};
        level_request.own_delta <= OWN_DELTA_NONE;
        level_request_read <= level_strobe_read;
      end
      if ((level_strobe | level_queue_valid) & ~level_request_valid & (~level_wait | level_rsp_valid)) begin
        level_request_valid <= 1'b1;
        level_queue_valid <= 1'b0;
      end else if (level_strobe) begin
        level_queue_valid <= 1'b1;
      end
    end
  end

  assign level_req_valid = level_request_valid;
  assign level_req = level_request;

  // Node memory port
  logic ram_loop;
  logic loop_left;
  logic [7:0] register_address;
  logic [7:0] loop_address;
  logic [1:0] write_select;

  always_comb begin
    ram_enable = 1'b0;
    ram_write = 1'b0;
    ram_loop = 1'b0;
    loop_left = 1'b0;
    register_address = 8'd0;
    write_select = WRITE_ZERO;
    case (state)
      S_SWEEP: begin
        ram_enable = 1'b1;
        ram_write = 1'b1;
        register_address = sweep_address;
      end
      S_START: begin
        if (~is_add & (command.op != CMD_UNBIND) & candidate_any) begin
          ram_enable = 1'b1;
          register_address = candidate_node;
        end
      end
      S_ADD_LEVEL: begin
        if (level_have) begin
          ram_enable = 1'b1;
          if (level_tail == 8'd0) begin
            ram_write = 1'b1;
            register_address = command.cand_node[0];
            write_select = WRITE_ADDED;
          end else begin
            register_address = level_tail;
          end
        end
      end
      S_ADD_TAIL: begin
        ram_enable = 1'b1;
        ram_write = 1'b1;
        register_address = command.cand_node[0];
        write_select = WRITE_ADDED;
      end
      S_CONFIRM: begin
        if (is_bind) begin
          ram_enable = 1'b1;
          ram_loop = 1'b1;
        end
      end
      S_CHECK: begin
        if (~confirm_match) begin
          if (candidate_any) begin
            ram_enable = 1'b1;
            register_address = candidate_node;
          end
        end else if (is_bind) begin
          if (~cur.root) begin
            ram_enable = 1'b1;
            ram_loop = 1'b1;
          end
        end else if (partial) begin
          if (~cur.root) begin
            ram_enable = 1'b1;
            register_address = cur.parent;
          end
        end else if (~two_children) begin
          if (only_child != 8'd0) begin
            ram_enable = 1'b1;
            register_address = only_child;
          end else if (~cur.root) begin
            ram_enable = 1'b1;
            register_address = cur.parent;
          end
        end else begin
          ram_enable = 1'b1;
          register_address = cur.right;
        end
      end
      S_DESCEND: begin
        ram_enable = 1'b1;
        if (cur_valid & (cur.left == 8'd0)) begin
          register_address = x_left;
        end else begin
          ram_loop = 1'b1;
          loop_left = 1'b1;
        end
      end
      S_FIX_CAPTURE: begin
        if (fix_second) begin
          ram_enable = 1'b1;
          register_address = fix_node[1];
        end else if (fetch_valid) begin
          ram_enable = 1'b1;
          register_address = fetch_addr;
        end
      end
      S_FIX_READ: begin
        ram_enable = 1'b1;
        register_address = fetch_addr;
      end
      S_FIX_WRITE, S_SINGLE_FIX: begin
        ram_enable = 1'b1;
        ram_write = 1'b1;
        register_address = fix_node[0];
        write_select = WRITE_PATCHED;
      end
      S_UPDATE: begin
        if (step_rotate) begin
          if (~grow) begin
            ram_enable = 1'b1;
            register_address = step_pivot;
          end
        end else if (~step_word.root) begin
          ram_enable = 1'b1;
          register_address = step_word.parent;
        end
      end
      S_ADVANCE, S_LAST: begin
        if (wb_dirty) begin
          ram_enable = 1'b1;
          ram_write = 1'b1;
          register_address = wb_addr;
          write_select = WRITE_BUFFER;
        end
      end
      S_WALK: begin
        if (~(cur_valid & cur.root)) begin
          ram_enable = 1'b1;
          if (walk_inflight) begin
            ram_loop = 1'b1;
          end else begin
            register_address = cur.parent;
          end
        end
      end
      S_ROTATE: begin
        if (double_needed | (pivot_near != 8'd0)) begin
          ram_enable = 1'b1;
          register_address = pivot_near;
        end
      end
      S_SINGLE_CAPTURE, S_SINGLE_WRITE, S_DOUBLE_WRITE_A, S_DOUBLE_WRITE_B: begin
        ram_enable = 1'b1;
        ram_write = 1'b1;
        register_address = wb_addr;
        write_select = WRITE_BUFFER;
      end
      S_DOUBLE_OUTER: begin
        if (split_a_node != 8'd0) begin
          ram_enable = 1'b1;
          register_address = split_a_node;
        end
      end
      S_DOUBLE_READ_B: begin
        if (split_b_node != 8'd0) begin
          ram_enable = 1'b1;
          register_address = split_b_node;
        end
      end
      S_DOUBLE_FIX_A: begin
        if (split_a_node != 8'd0) begin
          ram_enable = 1'b1;
          ram_write = 1'b1;
          register_address = fix_node[0];
          write_select = WRITE_PATCHED;
        end
      end
      S_DOUBLE_FIX_B: begin
        if (split_b_node != 8'd0) begin
          ram_enable = 1'b1;
          ram_write = 1'b1;
          register_address = fix_node[0];
          write_select = WRITE_PATCHED;
        end
      end
      S_ROTATE_END: begin
        if (~wb.root) begin
          ram_enable = 1'b1;
          register_address = rotation_up;
        end
      end
      S_FINISH: begin
        if (dead_pending) begin
          ram_enable = 1'b1;
          ram_write = 1'b1;
          register_address = x_addr;
        end
      end
      default: begin
      end
    endcase
  end

  // The walk loop: the next address is a pointer field of the word being read out
  assign loop_address = loop_left ? read_word.left : read_word.parent;
  assign ram_address = ram_loop ? loop_address : register_address;

  always_comb begin
    case (write_select)
      WRITE_ADDED: ram_write_data = added_word;
      WRITE_BUFFER: ram_write_data = wb;
      WRITE_PATCHED: ram_write_data = patched_word;
      default: ram_write_data = 128'd0;
    endcase
  end

  // Sequencer
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      state <= S_SWEEP;
      sweep_address <= 8'd0;
      sweep_done <= 1'b0;
      not_found_pulse <= 1'b0;
      event_taken <= 1'b0;
      notice_taken <= 1'b0;
      dead_pending <= 1'b0;
      write_queued <= 1'b0;
      write_granted <= 1'b0;
      removal <= 1'b0;
      found <= 1'b0;
      split_phase <= 1'b0;
      outer_phase <= 1'b0;
    end else begin
      not_found_pulse <= 1'b0;
      address_q <= ram_address;
      split_phase <= state == S_INNER;
      outer_phase <= state == S_DOUBLE_SPLIT;

      case (state)
        S_SWEEP: begin
          sweep_address <= sweep_address + 8'd1;
          if (sweep_address == 8'd255) begin
            sweep_done <= 1'b1;
            state <= S_IDLE;
          end
        end

        S_IDLE: begin
          if (cmd_take) begin
            command <= cmd;
            found <= 1'b0;
            removal <= 1'b0;
            grow <= cmd.op == CMD_ADD;
            retrace <= cmd.op == CMD_ADD;
            rank_active <= cmd.op == CMD_ADD;
            count_on <= 1'b0;
            count_dc <= 1'b0;
            count_dq <= '0;
            xpos_pending <= 1'b0;
            walk_next <= 1'b0;
            orig_child <= 8'd0;
            new_child <= cmd.cand_node[0];
            rank_count <= '0;
            rank_shares <= '0;
            root_set <= 1'b0;
            tail_set <= cmd.op == CMD_ADD;
            new_tail <= cmd.cand_node[0];
            walk_level <= cmd.level;
            event_qty <= (cmd.op == CMD_ADD) ? cmd.qty : '0;
            event_delta <= '0;
            event_taken <= 1'b0;
            notice_taken <= 1'b0;
            dead_pending <= 1'b0;
            write_queued <= 1'b0;
            write_granted <= 1'b0;
            fix_second <= 1'b0;
            fetch_valid <= 1'b0;
            cur_valid <= 1'b0;
            walk_inflight <= 1'b0;
            state <= S_START;
          end
        end

        S_START: begin
          if (is_add) begin
            state <= S_ADD_LEVEL;
          end else if (command.op == CMD_UNBIND) begin
            state <= S_FINISH;
          end else if (candidate_any) begin
            x_addr <= candidate_node;
            command.cand_valid <= command.cand_valid & ~candidate_bit;
            state <= S_CONFIRM;
          end else begin
            not_found_pulse <= ~is_bind;
            state <= S_FINISH;
          end
        end

        S_ADD_LEVEL: begin
          if (level_have) begin
            if (level_tail == 8'd0) begin
              root_set <= 1'b1;
              new_root <= command.cand_node[0];
              state <= S_FINISH;
            end else begin
              state <= S_ADD_TAIL;
            end
          end
        end

        S_ADD_TAIL: begin
          cur <= read_word;
          cur_addr <= address_q;
          cur_at_removed <= address_q == x_addr;
          state <= S_UPDATE;
        end

        S_CONFIRM: begin
          cur <= read_word;
          state <= S_CHECK;
        end

        S_CHECK: begin
          if (~confirm_match) begin
            if (candidate_any) begin
              x_addr <= candidate_node;
              command.cand_valid <= command.cand_valid & ~candidate_bit;
              state <= S_CONFIRM;
            end else if (command.more) begin
              command.cand_valid <= more_valid;
              command.cand_node <= more_node;
              command.more <= 1'b0;
              state <= S_START;
            end else begin
              not_found_pulse <= ~is_bind;
              state <= S_FINISH;
            end
          end else begin
            found <= 1'b1;
            rank_count <= cur.count;
            rank_shares <= cur.shares;
            orig_child <= x_addr;
            x_left <= cur.left;
            x_right <= cur.right;
            x_parent <= cur.parent;
            x_root <= cur.root;
            x_qty <= cur.qty;
            if (is_bind) begin
              event_qty <= cur.qty;
              if (cur.root) begin
                walk_level <= cur.parent;
                state <= S_BIND_LEVEL;
              end else begin
                cur <= read_word;
                cur_addr <= address_q;
                cur_at_removed <= address_q == x_addr;
                cur_valid <= 1'b1;
                walk_inflight <= 1'b1;
                state <= S_WALK;
              end
            end else if (partial) begin
              event_qty <= reduced_qty;
              event_delta <= command.qty;
              wb <= reduced_word;
              wb_addr <= x_addr;
              wb_dirty <= 1'b1;
              count_on <= 1'b1;
              count_dq <= command.qty;
              rank_active <= 1'b1;
              new_child <= x_addr;
              if (cur.root) begin
                state <= S_LAST;
              end else begin
                state <= S_ADVANCE;
              end
            end else begin
              removal <= 1'b1;
              dead_pending <= 1'b1;
              event_delta <= cur.qty;
              count_on <= 1'b1;
              count_dc <= 1'b1;
              count_dq <= cur.qty;
              retrace <= 1'b1;
              if (~two_children) begin
                rank_active <= 1'b1;
                new_child <= only_child;
                if (cur.root) begin
                  root_set <= 1'b1;
                  new_root <= only_child;
                end
                if (only_child != 8'd0) begin
                  fix_node[0] <= only_child;
                  fix_parent[0] <= cur.parent;
                  fix_root[0] <= cur.root;
                  fetch_valid <= ~cur.root;
                  fetch_addr <= cur.parent;
                  resume_finish <= cur.root;
                  state <= S_FIX_CAPTURE;
                end else if (cur.root) begin
                  state <= S_FINISH;
                end else begin
                  wb_dirty <= 1'b0;
                  state <= S_ADVANCE;
                end
              end else begin
                xpos_pending <= 1'b1;
                state <= S_DESCEND;
              end
            end
          end
        end

        // Successor: leftmost node of the right subtree. A match at the right child itself fetches
        // the removed node again, so that the walk substitutes the successor at its place.
        S_DESCEND: begin
          if (cur_valid & (cur.left == 8'd0)) begin
            succ_addr <= cur_addr;
            succ_qty <= cur.qty;
            succ_id <= cur.id;
            fix_node[0] <= x_left;
            fix_parent[0] <= cur_addr;
            fix_root[0] <= 1'b0;
            fix_node[1] <= cur.right;
            fix_parent[1] <= cur.parent;
            fix_root[1] <= 1'b0;
            orig_child <= cur_addr;
            new_child <= cur.right;
            resume_finish <= 1'b0;
            fetch_valid <= 1'b1;
            if (cur_addr != x_right) begin
              fix_second <= cur.right != 8'd0;
              fetch_addr <= cur.parent;
              count_dq <= cur.qty;
            end else begin
              fix_second <= 1'b0;
              fetch_addr <= x_addr;
            end
            state <= S_FIX_CAPTURE;
          end else begin
            cur <= read_word;
            cur_addr <= address_q;
            cur_at_removed <= address_q == x_addr;
            cur_valid <= 1'b1;
          end
        end

        S_FIX_CAPTURE: begin
          wb <= read_word;
          if (fix_second) begin
            read_kind <= READ_FIX;
          end else if (fetch_valid) begin
            read_kind <= READ_FETCH;
            fetch_valid <= 1'b0;
          end else begin
            read_kind <= READ_NONE;
          end
          state <= S_FIX_WRITE;
        end

        S_FIX_READ: begin
          read_kind <= READ_FETCH;
          fetch_valid <= 1'b0;
          state <= S_FIX_WRITE;
        end

        S_FIX_WRITE: begin
          fix_second <= 1'b0;
          fix_node[0] <= fix_node[1];
          fix_parent[0] <= fix_parent[1];
          fix_root[0] <= fix_root[1];
          read_kind <= READ_NONE;
          if (read_kind == READ_FIX) begin
            wb <= read_word;
          end
          if (read_kind == READ_FETCH) begin
            cur <= read_word;
            cur_addr <= address_q;
            cur_at_removed <= address_q == x_addr;
          end
          if (fix_second) begin
            if (fetch_valid) begin
              state <= S_FIX_READ;
            end else begin
              state <= S_FIX_WRITE;
            end
          end else begin
            if (resume_finish) begin
              state <= S_FINISH;
            end else begin
              state <= S_UPDATE;
            end
          end
        end

        S_UPDATE: begin
          if (rank_active & ~from_left) begin
            rank_count <= rank_count_next;
            rank_shares <= rank_shares_next;
          end
          xpos_pending <= xpos_pending & ~at_removed;
          if (at_removed) begin
            rank_active <= 1'b1;
            count_dq <= x_qty;
          end
          wb <= step_new;
          wb_addr <= step_addr;
          wb_dirty <= step_dirty;
          if (step_rotate) begin
            rotate_left <= grow | from_left;
            rotation_orig <= at_removed ? x_addr : step_addr;
            rotation_up <= step_word.parent;
            if (grow) begin
              pivot <= wb;
              pivot_addr <= wb_addr;
              state <= S_ROTATE;
            end else begin
              pivot_addr <= step_pivot;
              state <= S_PIVOT;
            end
          end else begin
            retrace <= step_retrace;
            walk_next <= grow & ~step_retrace;
            orig_child <= at_removed ? x_addr : step_addr;
            new_child <= step_addr;
            if (step_word.root) begin
              root_set <= 1'b1;
              new_root <= step_addr;
              state <= S_LAST;
            end else begin
              state <= S_ADVANCE;
            end
          end
        end

        S_ADVANCE: begin
          cur <= read_word;
          cur_addr <= address_q;
          cur_at_removed <= address_q == x_addr;
          if (walk_next) begin
            cur_valid <= 1'b1;
            walk_inflight <= 1'b0;
            state <= S_WALK;
          end else begin
            state <= S_UPDATE;
          end
        end

        S_LAST: begin
          state <= S_FINISH;
        end

        S_WALK: begin
          if (cur_valid) begin
            if (cur.right == orig_child) begin
              rank_count <= rank_count_next;
              rank_shares <= rank_shares_next;
            end
            orig_child <= cur_addr;
          end
          if (cur_valid & cur.root) begin
            walk_level <= cur.parent;
            cur_valid <= 1'b0;
            walk_inflight <= 1'b0;
            if (is_bind) begin
              state <= S_BIND_LEVEL;
            end else begin
              state <= S_FINISH;
            end
          end else if (walk_inflight) begin
            cur <= read_word;
            cur_addr <= address_q;
            cur_at_removed <= address_q == x_addr;
            cur_valid <= 1'b1;
          end else begin
            cur_valid <= 1'b0;
            walk_inflight <= 1'b1;
          end
        end

        S_PIVOT: begin
          pivot <= read_word;
          state <= S_ROTATE;
        end

        S_ROTATE: begin
          if (~double_needed) begin
            wb <= single_a;
            pivot <= single_b;
            retrace <= ~grow & ~pivot_even;
            fix_node[0] <= pivot_near;
            fix_parent[0] <= wb_addr;
            fix_root[0] <= 1'b0;
            if (pivot_near != 8'd0) begin
              state <= S_SINGLE_CAPTURE;
            end else begin
              state <= S_SINGLE_WRITE;
            end
          end else begin
            state <= S_INNER;
          end
        end

        S_SINGLE_CAPTURE: begin
          wb <= read_word;
          state <= S_SINGLE_FIX;
        end

        S_SINGLE_FIX, S_SINGLE_WRITE: begin
          wb <= pivot;
          wb_addr <= pivot_addr;
          wb_dirty <= 1'b1;
          state <= S_ROTATE_END;
        end

        S_INNER: begin
          cur <= read_word;
          cur_addr <= address_q;
          cur_at_removed <= address_q == x_addr;
          state <= S_DOUBLE_SPLIT;
        end

        S_DOUBLE_SPLIT: begin
          cur <= double_d;
          pivot <= double_b;
          inner_balance <= cur.balance;
          split_a_node <= inner_to_a;
          split_b_node <= inner_to_b;
          state <= S_DOUBLE_OUTER;
        end

        S_DOUBLE_OUTER: begin
          wb <= double_a;
          fix_node[0] <= split_a_node;
          fix_parent[0] <= wb_addr;
          fix_root[0] <= 1'b0;
          state <= S_DOUBLE_WRITE_A;
        end

        S_DOUBLE_WRITE_A: begin
          if (split_a_node != 8'd0) begin
            wb <= read_word;
          end
          state <= S_DOUBLE_FIX_A;
        end

        S_DOUBLE_FIX_A: begin
          wb <= pivot;
          wb_addr <= pivot_addr;
          fix_node[0] <= split_b_node;
          fix_parent[0] <= pivot_addr;
          state <= S_DOUBLE_READ_B;
        end

        S_DOUBLE_READ_B: begin
          state <= S_DOUBLE_WRITE_B;
        end

        S_DOUBLE_WRITE_B: begin
          if (split_b_node != 8'd0) begin
            wb <= read_word;
          end
          state <= S_DOUBLE_FIX_B;
        end

        S_DOUBLE_FIX_B: begin
          wb <= cur;
          wb_addr <= cur_addr;
          wb_dirty <= 1'b1;
          retrace <= 1'b1;
          state <= S_ROTATE_END;
        end

        S_ROTATE_END: begin
          orig_child <= rotation_orig;
          new_child <= wb_addr;
          walk_next <= 1'b0;
          if (wb.root) begin
            root_set <= 1'b1;
            new_root <= wb_addr;
            state <= S_LAST;
          end else begin
            state <= S_ADVANCE;
          end
        end

        S_BIND_LEVEL: begin
          if (level_have) begin
            state <= S_FINISH;
          end
        end

        S_FINISH: begin
          dead_pending <= 1'b0;
          if (level_strobe) begin
            write_queued <= 1'b1;
          end
          if (write_queued & level_request_valid & level_req_ready) begin
            write_granted <= 1'b1;
          end
          if (event_valid & event_ready) begin
            event_taken <= 1'b1;
          end
          if (notice_valid & notice_ready) begin
            notice_taken <= 1'b1;
          end
          if (finish_done) begin
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Event to the own table
  always_comb begin
    event_out = '0;
    case (command.op)
      CMD_ADD: event_out.kind = EV_ADD;
      CMD_BIND: begin
        if (found) begin
          event_out.kind = EV_BIND_FOUND;
        end else begin
          event_out.kind = EV_BIND_MISS;
        end
      end
      CMD_UNBIND: event_out.kind = EV_UNBIND;
      default: begin
        if (removal) begin
          event_out.kind = EV_REMOVE;
        end else begin
          event_out.kind = EV_REDUCE;
        end
      end
    endcase
    event_out.filled = removal & (command.op == CMD_EXECUTE);
    event_out.seq = command_seq;
    event_out.level = is_bind ? walk_level : command.level;
    event_out.engine = ENGINE_W'(ENGINE);
    event_out.node = is_add ? command.cand_node[0] : (found ? x_addr : 8'd0);
    event_out.orders_ahead = rank_count;
    event_out.shares_ahead = rank_shares;
    event_out.qty = event_qty;
    event_out.delta = event_delta;
    event_out.incomplete = command.incomplete | (is_bind & found & level_incomplete);
    event_out.own_valid = command.own_valid;
    event_out.slot = command_slot;
    event_out.id_hi = command_scr[63:28];
    event_out.id_lo = command_scr[27:0];
  end

  // Notice to dispatch
  always_comb begin
    notice.node_free = removal;
    notice.map_clear = removal;
    notice.level_empty = final_root == 8'd0;
    notice.node = x_addr;
    notice.scr_low = command_scr[27:0];
    notice.level = command.level;
  end

  // Exports
  assign busy = sweep_done & (state != S_IDLE);
  always_comb begin
    if (busy) begin
      running_op = command.op;
    end else begin
      running_op = CMD_ADD;
    end
  end
  assign running_scr = busy ? command_scr[27:0] : 28'd0;
  assign running_level = busy ? command.level : 8'd0;

  // The running command can still change its level's tree until it hands over its notice
  assign running_level_valid = busy & level_read_op & ~notice_taken;

  assign not_found = not_found_pulse;

  // Dispatch's overflow register is free again once its candidates are loaded, or when the
  // command ends without needing them
  assign more_release = command.more & (((state == S_CHECK) & ~confirm_match & ~candidate_any) | ((state == S_FINISH) & finish_done));

endmodule
