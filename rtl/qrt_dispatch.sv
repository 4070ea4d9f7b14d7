// Dispatch.
// One window takes engine and own-table notices first and messages second, one operation at a
// time, so every message sees the ID map, the level chains and the free lists exactly as the
// operations before it left them. A message waits outside the window while a queued or running
// removal or a map-clear notice has its S[27:0]. Inside, it reads the map and walks its level's
// bucket chain through the level table, then allocates, enqueues a command, claims a slot or
// hands an own event straight to the own table. A command or direct answer that cannot be
// handed over at once waits in a holding register, so the window never waits for an engine or
// the own table.
module qrt_dispatch #(parameter int N_ENGINES = 6) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  output logic sweep_done,
  input  logic msg_valid,
  output logic msg_ready,
  input  qrt_pkg::msg_t msg,
  output logic [N_ENGINES-1:0] cmd_valid,
  input  logic [N_ENGINES-1:0] cmd_ready,
  output qrt_pkg::cmd_t [N_ENGINES-1:0] cmd,
  input  logic [N_ENGINES-1:0] notice_valid,
  output logic [N_ENGINES-1:0] notice_ready,
  input  qrt_pkg::notice_t [N_ENGINES-1:0] notice,
  input  logic [N_ENGINES-1:0] engine_busy,
  input  qrt_pkg::cmd_op_t [N_ENGINES-1:0] engine_op,
  input  logic [N_ENGINES-1:0][27:0] engine_scr,
  input  logic [N_ENGINES-1:0][7:0] engine_level,
  input  logic [N_ENGINES-1:0] engine_level_valid,
  output logic [3:0] more_valid,
  output logic [3:0][7:0] more_node,
  input  logic [N_ENGINES-1:0] more_release,
  output logic level_req_valid,
  input  logic level_req_ready,
  output qrt_pkg::level_req_t level_req,
  input  logic level_rsp_valid,
  input  logic [63:0] level_rsp_row,
  input  qrt_pkg::slot_state_t [63:0] slot_state,
  output logic claim_valid,
  output qrt_pkg::claim_t claim,
  output logic direct_valid,
  input  logic direct_ready,
  output qrt_pkg::direct_t direct,
  input  logic own_notice_valid,
  output logic own_notice_ready,
  input  qrt_pkg::own_notice_t own_notice,
  input  logic [7:0] node_reserve,
  input  logic clear_book_incomplete,
  output logic book_incomplete,
  output logic map_drop,
  output logic node_drop,
  output logic level_drop,
  output logic [1:0] not_found,
  output logic [8:0] live_levels,
  output logic [N_ENGINES-1:0][7:0] engine_free
);

  import qrt_pkg::*;

  typedef enum logic [4:0] {
    S_IDLE,
    S_MAP_WAIT,
    S_WALK_REQ,
    S_WALK_WAIT,
    S_WALK_CHECK,
    S_ADD_DECIDE,
    S_ADD_COMMIT,
    S_SEARCH,
    S_MARK,
    S_BIND_DECIDE,
    S_OWN_COMMIT,
    S_UNBIND_DECIDE,
    S_ENQUEUE,
    S_DIRECT,
    S_CLEAR,
    S_UNLINK_HEAD,
    S_UNLINK_WRITE,
    S_FREE
  } state_t;

  typedef enum logic [1:0] {
    WALK_LOOKUP,
    WALK_READ_EMPTY,
    WALK_FIND_END,
    WALK_FIND_PREVIOUS
  } walk_t;

  localparam int CMD_W = $bits(cmd_t);

  // Lowest set bit of a 256-bit vector, in two 16-way steps
  function automatic logic [7:0] first_set(input logic [255:0] bits);
    logic [15:0] group_any;
    logic [3:0] group;
    logic [15:0] group_bits;
    logic [3:0] offset;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[16 * g +: 16];
    end
    group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
      end
    end
    group_bits = bits[16 * group +: 16];
    offset = 4'd0;
    for (int b = 15; b >= 0; b--) begin
      if (group_bits[b]) begin
        offset = 4'(b);
      end
    end
    return {group, offset};
  endfunction

  function automatic logic is_removal(input cmd_op_t op);
    return op == CMD_REDUCE || op == CMD_EXECUTE || op == CMD_DELETE;
  endfunction

  state_t state;
  state_t entry_state;
  state_t notice_state;
  walk_t walk_purpose;

  // Window
  logic w_own;
  logic [1:0] w_kind;
  logic [63:0] w_scr;
  logic [QTY_W-1:0] w_qty;
  logic [SLOT_W-1:0] w_slot;
  logic [SEQ_W-1:0] w_seq;
  logic [BUCKET_W-1:0] w_bucket;
  logic [KEY_W-1:0] w_key;
  logic w_add;
  logic w_removal;
  logic w_bind;
  slot_state_t slot_now;

  // Notice in the window
  logic [LEVEL_W-1:0] notice_level;
  logic notice_empty;
  logic level_in_use;

  // Level walk
  logic [LEVEL_W-1:0] walk_row;
  logic row_match;
  logic row_has_candidate;
  logic row_room;
  logic enqueue_room;
  logic row_candidate_any;
  logic [ENGINE_W-1:0] row_engine;
  logic row_incomplete;
  logic row_next_valid;
  logic [LEVEL_W-1:0] row_next;
  logic row_empty;
  logic empty_next_valid;
  logic [LEVEL_W-1:0] empty_next;
  logic empty_incomplete;
  logic [BUCKET_W-1:0] empty_bucket;
  logic [LEVEL_W-1:0] previous_row;
  logic head_is_empty;

  // Decision
  logic [ENGINE_W-1:0] dec_engine;
  logic [NODE_W-1:0] dec_node;
  logic [LEVEL_W-1:0] dec_level;
  logic dec_new;
  logic dec_incomplete;
  logic dec_own_valid;
  logic [63:0] dec_pending_slots;
  logic direct_kind;

  // Level structure
  logic [127:0] head_valid;
  logic [127:0][LEVEL_W-1:0] head_row;
  logic [BUCKET_W-1:0] head_index;
  logic head_commit;
  logic head_unlink;
  logic head_read_valid;
  logic [LEVEL_W-1:0] head_read_row;
  logic head_write;
  logic head_write_valid;
  logic [LEVEL_W-1:0] head_write_row;
  logic held_write;
  logic [BUCKET_W-1:0] held_index;
  logic held_valid;
  logic [LEVEL_W-1:0] held_row;
  logic held_hit;
  logic [255:0] free_row;
  logic row_write;
  logic [LEVEL_W-1:0] row_index;
  logic node_write;
  logic [ENGINE_W-1:0] node_engine;
  logic [NODE_W-1:0] node_index;
  logic [LEVEL_W-1:0] next_free_row;
  logic any_free_row;

  // Engines
  logic [N_ENGINES-1:0][255:0] free_node;
  logic [N_ENGINES-1:0][NODE_W-1:0] next_free_node;
  logic [N_ENGINES-1:0][7:0] free_count;
  logic [7:0][7:0] count_padded;
  logic [7:0][NODE_W-1:0] next_node_padded;
  logic [7:0] room_padded;
  logic [ENGINE_W-1:0] best_engine;
  logic best_ok;
  logic [3:0][ENGINE_W-1:0] pair_engine;
  logic [3:0][7:0] pair_count;
  logic [1:0][ENGINE_W-1:0] quad_engine;
  logic [1:0][7:0] quad_count;
  logic [ENGINE_W-1:0] top_engine;
  logic [7:0] top_count;

  // Queues
  logic [N_ENGINES-1:0] queue_clock;
  logic [N_ENGINES-1:0] queue_push;
  logic [N_ENGINES-1:0] queue_pop;
  logic [N_ENGINES-1:0] queue_enable;
  logic [N_ENGINES-1:0][1:0] queue_count;
  cmd_t [N_ENGINES-1:0][1:0] queue_entry;
  cmd_t push_cmd;
  logic push_fire;
  logic [ENGINE_W-1:0] push_engine;
  logic held_cmd_valid;
  logic held_cmd_load;
  cmd_t held_cmd;
  logic [ENGINE_W-1:0] held_cmd_engine;

  // Map
  logic map_lookup_start;
  logic map_clear_start;
  logic [3:0][7:0] map_start_rows;
  logic [19:0] map_start_tag;
  logic [2:0] map_clear_engine;
  logic [7:0] map_clear_node;
  logic [7:0] map_hit;
  logic [7:0][2:0] map_hit_engine;
  logic [7:0][7:0] map_hit_node;
  logic map_direct_ok;
  logic map_search_start;
  logic map_search_done;
  logic map_search_found;
  logic map_insert_start;
  logic [2:0] map_insert_engine;
  logic [7:0] map_insert_node;

  // Candidates and first hits
  logic [ENGINE_W-1:0] filter_engine;
  logic [7:0] candidate_hits;
  logic [3:0] cand_valid;
  logic [3:0][NODE_W-1:0] cand_node;
  logic [3:0] cand_more_valid;
  logic [3:0][NODE_W-1:0] cand_more_node;
  logic push_more;
  logic map_many;
  logic more_busy;
  logic more_wait;
  logic order_hit_any;
  logic [ENGINE_W-1:0] order_hit_engine;
  logic own_hit_any;
  logic [63:0] own_hit_slots;

  // Handshakes
  logic msg_take;
  logic notice_pending;
  logic notice_take;
  logic [N_ENGINES-1:0] notice_pick;
  logic [ENGINE_W-1:0] sel_engine;
  logic [NODE_W-1:0] sel_node;
  logic [27:0] sel_scr;
  logic [LEVEL_W-1:0] sel_level;
  logic sel_node_free;
  logic sel_map_clear;
  logic sel_level_empty;
  logic sel_in_use;
  logic [N_ENGINES-1:0] engine_in_use;
  logic hazard;
  logic msg_add;
  logic hazard_ok;
  logic check_lookup;
  logic check_removal_done;
  logic window_open;
  logic add_decide;
  logic add_found;
  logic [ENGINE_W-1:0] add_engine;
  logic add_node_ok;
  logic add_level_ok;
  logic commit_fire;
  logic book_set;

  assign w_add = !w_own && w_kind == MSG_ADD;
  assign w_removal = !w_own && w_kind != MSG_ADD;
  assign w_bind = w_own && w_kind == OWN_BIND;

  // ---------------------------------------------------------------------------------------------
  // Free lists and engine choice

  always_comb begin
    count_padded = '0;
    next_node_padded = '0;
    room_padded = '0;
    for (int e = 0; e < N_ENGINES; e++) begin
      count_padded[e] = free_count[e];
      next_node_padded[e] = next_free_node[e];
      room_padded[e] = queue_count[e] != 2'd2;
    end
  end

  // Most free nodes, lower index on a tie; unused slots of the tree hold zero and sit on the right
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (count_padded[2 * p + 1] > count_padded[2 * p]) begin
        pair_engine[p] = ENGINE_W'(2 * p + 1);
        pair_count[p] = count_padded[2 * p + 1];
      end else begin
        pair_engine[p] = ENGINE_W'(2 * p);
        pair_count[p] = count_padded[2 * p];
      end
    end
    for (int q = 0; q < 2; q++) begin
      if (pair_count[2 * q + 1] > pair_count[2 * q]) begin
        quad_engine[q] = pair_engine[2 * q + 1];
        quad_count[q] = pair_count[2 * q + 1];
      end else begin
        quad_engine[q] = pair_engine[2 * q];
        quad_count[q] = pair_count[2 * q];
      end
    end
    if (quad_count[1] > quad_count[0]) begin
      top_engine = quad_engine[1];
      top_count = quad_count[1];
    end else begin
      top_engine = quad_engine[0];
      top_count = quad_count[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      best_engine <= '0;
      best_ok <= 1'b0;
      next_free_row <= '0;
      any_free_row <= 1'b0;
    end else begin
      best_engine <= top_engine;
      best_ok <= top_count > node_reserve;
      next_free_row <= first_set(free_row);
      any_free_row <= |free_row;
    end
  end

  // One bitmap write a cycle: an allocation at commit or a node freed by a notice
  assign node_write = commit_fire || (notice_take && sel_node_free && sel_node != 8'd0);
  assign node_engine = commit_fire ? dec_engine : sel_engine;
  assign node_index = commit_fire ? dec_node : sel_node;

  for (genvar e = 0; e < N_ENGINES; e++) begin : g_engine
    always_ff @(posedge clk) begin
      if (reset) begin
        next_free_node[e] <= 8'd1;
      end else begin
        next_free_node[e] <= first_set(free_node[e]);
      end
    end

    // Node 0 is the null pointer and never becomes free
    always_ff @(posedge clk) begin
      if (reset) begin
        free_node[e] <= {{255{1'b1}}, 1'b0};
        free_count[e] <= 8'd255;
      end else if (node_write && node_engine == ENGINE_W'(e)) begin
        free_node[e][node_index] <= !commit_fire;
        if (commit_fire) begin
          free_count[e] <= free_count[e] - 8'd1;
        end else begin
          free_count[e] <= free_count[e] + 8'd1;
        end
      end
    end

    assign engine_free[e] = free_count[e];
  end

  // ---------------------------------------------------------------------------------------------
  // Command queues

  // A command that finds its queue full waits in one holding register, and the window goes on
  // taking notices. The engine frees room only once it has handed over its notice and its
  // own-table event, and the own table can need the window to take its notices first.
  // Messages wait outside the window while the register is full, so it never meets a second
  // command.
  assign held_cmd_load = push_fire && !room_padded[push_engine];

  always_ff @(posedge clk) begin
    if (reset) begin
      held_cmd_valid <= 1'b0;
    end else if (held_cmd_load) begin
      held_cmd_valid <= 1'b1;
    end else if (held_cmd_valid && room_padded[held_cmd_engine]) begin
      held_cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (held_cmd_load) begin
      held_cmd <= push_cmd;
      held_cmd_engine <= push_engine;
    end
  end

  for (genvar e = 0; e < N_ENGINES; e++) begin : g_queue
    assign queue_push[e] = room_padded[e] && ((push_fire && push_engine == ENGINE_W'(e)) || (held_cmd_valid && held_cmd_engine == ENGINE_W'(e)));
    assign queue_pop[e] = cmd_valid[e] && cmd_ready[e];
    assign queue_enable[e] = reset || queue_push[e] || queue_pop[e];

    qrt_clock_gate u_gate (
      .clk(clk),
      .enable(queue_enable[e]),
      .test_enable(scan_en),
      .gated_clk(queue_clock[e])
    );

    qrt_pair_queue #(.WIDTH(CMD_W)) u_queue (
      .clk(queue_clock[e]),
      .reset(reset),
      .push(queue_push[e]),
      .push_data(held_cmd_valid ? held_cmd : push_cmd),
      .pop(queue_pop[e]),
      .count(queue_count[e]),
      .entry(queue_entry[e])
    );

    assign cmd_valid[e] = queue_count[e] != 2'd0;
    assign cmd[e] = queue_entry[e][0];
  end

  // ---------------------------------------------------------------------------------------------
  // Hazard on the waiting message. The result is registered, and the window's own operation is
  // compared as well, so the check still holds on the edge where that operation is enqueued.
  // An add also waits for a queued or running add of the same S[27:0]. Both may carry the same
  // pending slot, and the later claim then names the engine of the slot's unbind only once the
  // earlier add has reached the own table.

  assign msg_add = !msg.own && msg.kind == MSG_ADD;

  always_comb begin
    hazard = 1'b0;
    for (int e = 0; e < N_ENGINES; e++) begin
      for (int k = 0; k < 2; k++) begin
        if (queue_count[e] > 2'(k) && (is_removal(queue_entry[e][k].op) || (msg_add && queue_entry[e][k].op == CMD_ADD)) && queue_entry[e][k].scr[27:0] == msg.scr[27:0]) begin
          hazard = 1'b1;
        end
      end
      if (engine_busy[e] && (is_removal(engine_op[e]) || (msg_add && engine_op[e] == CMD_ADD)) && engine_scr[e] == msg.scr[27:0]) begin
        hazard = 1'b1;
      end
      if (notice_valid[e] && notice[e].map_clear && notice[e].scr_low == msg.scr[27:0]) begin
        hazard = 1'b1;
      end
    end
    if (state != S_IDLE && w_scr[27:0] == msg.scr[27:0]) begin
      hazard = 1'b1;
    end
    if (more_wait && !msg_add) begin
      hazard = 1'b1;
    end
    if (msg.own && msg.kind != OWN_BIND) begin
      hazard = 1'b0;
    end
    if (direct_valid || state == S_DIRECT || held_cmd_valid || held_cmd_load) begin
      hazard = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hazard_ok <= 1'b0;
    end else begin
      hazard_ok <= msg_valid && !hazard && !msg_take;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Window entry

  assign notice_pending = (|notice_valid) || own_notice_valid;
  assign notice_take = sweep_done && window_open && notice_pending;

  assign check_lookup = state == S_WALK_CHECK && walk_purpose == WALK_LOOKUP;
  assign check_removal_done = check_lookup && w_removal && (row_match ? (!row_has_candidate || row_room) : !row_next_valid);
  assign window_open = state == S_IDLE || (state == S_ENQUEUE && enqueue_room) || check_removal_done;
  assign msg_ready = sweep_done && window_open && !notice_pending && hazard_ok;
  assign msg_take = msg_valid && msg_ready;

  // Notice choice: lowest engine first, then the own table
  always_comb begin
    notice_pick = '0;
    for (int e = N_ENGINES - 1; e >= 0; e--) begin
      if (notice_valid[e]) begin
        notice_pick = '0;
        notice_pick[e] = 1'b1;
      end
    end
  end

  assign notice_ready = notice_take ? notice_pick : '0;
  assign own_notice_ready = notice_take && !(|notice_valid);

  // A level is in use while a command for it is queued, being pushed or running. The engine
  // takes its next command as soon as its notice is held, so the running command can be a
  // later one at the same level. The removal that sent the notice no longer counts.
  always_comb begin
    for (int e = 0; e < N_ENGINES; e++) begin
      engine_in_use[e] = 1'b0;
      for (int k = 0; k < 2; k++) begin
        if (queue_count[e] > 2'(k) && queue_entry[e][k].op != CMD_BIND && queue_entry[e][k].op != CMD_UNBIND && queue_entry[e][k].level == notice[e].level) begin
          engine_in_use[e] = 1'b1;
        end
      end
      if (push_fire && push_engine == ENGINE_W'(e) && push_cmd.op != CMD_BIND && push_cmd.op != CMD_UNBIND && push_cmd.level == notice[e].level) begin
        engine_in_use[e] = 1'b1;
      end
      if (held_cmd_valid && held_cmd_engine == ENGINE_W'(e) && held_cmd.op != CMD_BIND && held_cmd.op != CMD_UNBIND && held_cmd.level == notice[e].level) begin
        engine_in_use[e] = 1'b1;
      end
      if (engine_level_valid[e] && engine_level[e] == notice[e].level) begin
        engine_in_use[e] = 1'b1;
      end
    end
    sel_engine = OWN_ENGINE;
    sel_node = {2'b00, own_notice.slot};
    sel_scr = own_notice.scr_low;
    sel_level = '0;
    sel_node_free = 1'b0;
    sel_map_clear = 1'b1;
    sel_level_empty = 1'b0;
    sel_in_use = 1'b0;
    for (int e = 0; e < N_ENGINES; e++) begin
      if (notice_pick[e]) begin
        sel_engine = ENGINE_W'(e);
        sel_node = notice[e].node;
        sel_scr = notice[e].scr_low;
        sel_level = notice[e].level;
        sel_node_free = notice[e].node_free;
        sel_map_clear = notice[e].map_clear;
        sel_level_empty = notice[e].level_empty;
        sel_in_use = engine_in_use[e];
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // ID map

  assign map_lookup_start = msg_take && (!msg.own || msg.kind == OWN_BIND);
  assign map_clear_start = notice_take && sel_map_clear;
  assign map_clear_engine = sel_engine;
  assign map_clear_node = sel_node;

  // The rows are chosen by the pending notice rather than by the take, which only enables the
  // read, to keep the window decision off the SRAM address
  always_comb begin
    if (notice_pending) begin
      map_start_tag = sel_scr[27:8];
      for (int bank = 0; bank < 4; bank++) begin
        map_start_rows[bank] = sel_scr[7:0] ^ map_hash(sel_scr[27:8], bank);
      end
    end else begin
      map_start_tag = msg.scr[27:8];
      map_start_rows = msg.map_row;
    end
  end

  qrt_id_map u_map (
    .clk(clk),
    .reset(reset),
    .sweep_done(sweep_done),
    .lookup_start(map_lookup_start),
    .clear_start(map_clear_start),
    .start_rows(map_start_rows),
    .start_tag(map_start_tag),
    .clear_engine(map_clear_engine),
    .clear_node(map_clear_node),
    .hit(map_hit),
    .hit_engine(map_hit_engine),
    .hit_node(map_hit_node),
    .direct_ok(map_direct_ok),
    .search_start(map_search_start),
    .search_done(map_search_done),
    .search_found(map_search_found),
    .insert_start(map_insert_start),
    .insert_engine(map_insert_engine),
    .insert_node(map_insert_node)
  );

  // Hits of the engine that owns the level in way order, four in the command and the rest in
  // the shared overflow register
  assign filter_engine = state == S_WALK_CHECK ? row_engine : dec_engine;

  always_comb begin
    logic [3:0] taken;
    for (int way = 0; way < 8; way++) begin
      candidate_hits[way] = map_hit[way] && map_hit_engine[way] == filter_engine;
    end
    cand_valid = '0;
    cand_node = '0;
    cand_more_valid = '0;
    cand_more_node = '0;
    taken = 4'd0;
    for (int way = 0; way < 8; way++) begin
      if (candidate_hits[way]) begin
        if (!taken[2]) begin
          cand_valid[taken[1:0]] = 1'b1;
          cand_node[taken[1:0]] = map_hit_node[way];
        end else begin
          cand_more_valid[taken[1:0]] = 1'b1;
          cand_more_node[taken[1:0]] = map_hit_node[way];
        end
        taken = taken + 4'd1;
      end
    end
  end

  // Five or more hits of any engine, a bound on the candidates that needs no engine compare
  always_comb begin
    logic [3:0] hits;
    hits = 4'd0;
    for (int way = 0; way < 8; way++) begin
      hits = hits + 4'(map_hit[way]);
    end
    map_many = hits > 4'd4;
  end

  // A removal or bind with more than four candidates lends the rest to its engine through
  // one register, which the engine reads once it has tried the first four. A removal or bind
  // waits outside the window while the register is lent, or may be by the operation in the
  // window, so it never waits for the register inside. The engine can need two of its notices
  // taken before it reaches the command that holds the register, and the window takes
  // notices only while it is open.
  assign push_more = (w_removal || w_bind) && (|cand_more_valid);
  assign more_wait = more_busy || (state != S_IDLE && (w_removal || w_bind) && map_many);

  always_ff @(posedge clk) begin
    if (reset) begin
      more_busy <= 1'b0;
    end else if (push_fire && push_more) begin
      more_busy <= 1'b1;
    end else if (|more_release) begin
      more_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (push_fire && push_more) begin
      more_valid <= cand_more_valid;
      more_node <= cand_more_node;
    end
  end

  // First order hit and every own-slot hit. The pending entries of aliases share the ID's
  // ways, so an add can hit several slots, and the own table finds the one whose ID it is.
  always_comb begin
    order_hit_any = 1'b0;
    order_hit_engine = '0;
    own_hit_any = 1'b0;
    own_hit_slots = '0;
    for (int way = 7; way >= 0; way--) begin
      if (map_hit[way] && map_hit_engine[way] != OWN_ENGINE) begin
        order_hit_any = 1'b1;
        order_hit_engine = map_hit_engine[way];
      end
      if (map_hit[way] && map_hit_engine[way] == OWN_ENGINE) begin
        own_hit_any = 1'b1;
        own_hit_slots[map_hit_node[way][SLOT_W-1:0]] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Add decision: level, then engine and node, then map

  assign add_decide = state == S_ADD_DECIDE || (check_lookup && w_add && (row_match || !row_next_valid));
  assign add_found = state == S_WALK_CHECK && row_match;
  assign add_engine = add_found ? row_engine : best_engine;
  assign add_node_ok = add_found ? count_padded[row_engine] != 8'd0 : best_ok;
  assign add_level_ok = add_found || any_free_row;

  assign map_search_start = (add_decide && add_level_ok && add_node_ok && !map_direct_ok) || (state == S_BIND_DECIDE && slot_now.state == SLOT_FREE && !order_hit_any && !map_direct_ok);

  assign commit_fire = state == S_ADD_COMMIT && (!dec_new || level_req_ready);
  assign map_insert_start = commit_fire || state == S_OWN_COMMIT;
  assign map_insert_engine = state == S_OWN_COMMIT ? OWN_ENGINE : dec_engine;
  assign map_insert_node = state == S_OWN_COMMIT ? {2'b00, w_slot} : dec_node;

  // ---------------------------------------------------------------------------------------------
  // Commands

  always_comb begin
    push_fire = 1'b0;
    push_engine = dec_engine;
    if (check_lookup && w_removal && row_match && row_has_candidate && row_room) begin
      push_fire = 1'b1;
      push_engine = row_engine;
    end else if (state == S_ENQUEUE) begin
      push_fire = 1'b1;
    end else if (commit_fire) begin
      push_fire = 1'b1;
    end
  end

  always_comb begin
    push_cmd.seq = w_seq;
    push_cmd.qty = w_qty;
    push_cmd.scr = w_scr;
    push_cmd.cand_valid = cand_valid;
    push_cmd.cand_node = cand_node;
    push_cmd.more = push_more;
    push_cmd.own_valid = 1'b0;
    push_cmd.slot = w_slot;
    if (state == S_WALK_CHECK) begin
      push_cmd.level = walk_row;
      push_cmd.incomplete = row_incomplete || book_incomplete;
    end else begin
      push_cmd.level = dec_level;
      push_cmd.incomplete = dec_incomplete;
    end
    if (w_own) begin
      push_cmd.own_valid = 1'b1;
      push_cmd.op = w_kind == OWN_BIND ? CMD_BIND : CMD_UNBIND;
    end else begin
      push_cmd.op = cmd_op_t'({1'b0, w_kind});
    end
    if (w_own && w_kind != OWN_BIND) begin
      push_cmd.cand_valid = '0;
      push_cmd.cand_node = '0;
    end
    if (w_add) begin
      push_cmd.cand_valid = 4'b0001;
      push_cmd.cand_node = '0;
      push_cmd.cand_node[0] = dec_node;
      push_cmd.own_valid = dec_own_valid;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Claims and direct requests

  always_comb begin
    claim_valid = 1'b0;
    claim.store_scr = 1'b0;
    claim.scr = w_scr;
    claim.slot = w_slot;
    claim.state = SLOT_PENDING;
    claim.engine_valid = 1'b0;
    claim.engine = dec_engine;
    claim.add = 1'b0;
    claim.add_slots = dec_pending_slots;
    if (commit_fire && dec_own_valid) begin
      claim_valid = 1'b1;
      claim.engine_valid = 1'b1;
      claim.add = 1'b1;
    end else if (state == S_ENQUEUE && w_bind) begin
      claim_valid = 1'b1;
      claim.store_scr = 1'b1;
      claim.state = SLOT_BINDING;
      claim.engine_valid = 1'b1;
    end else if (state == S_OWN_COMMIT) begin
      claim_valid = 1'b1;
      claim.store_scr = 1'b1;
    end else if (direct_valid && direct_ready && direct_kind == DIRECT_UNBIND) begin
      // The slot is free from this message on, so a later add of the same ID that meets the
      // pending entry before the own table clears it does not bind it again
      claim_valid = 1'b1;
      claim.state = SLOT_FREE;
    end
  end

  // A direct answer is held here until the own table takes it, and the window stays open for
  // notices meanwhile. The own table takes it only once its job in progress has finished, and
  // that job can need the window to take its map-clear notices first. Messages wait outside
  // while the answer is held, so w_slot, w_seq and direct_kind hold still.
  always_ff @(posedge clk) begin
    if (reset) begin
      direct_valid <= 1'b0;
    end else if (state == S_DIRECT) begin
      direct_valid <= 1'b1;
    end else if (direct_ready) begin
      direct_valid <= 1'b0;
    end
  end

  assign direct.kind = direct_kind;
  assign direct.slot = w_slot;
  assign direct.seq = w_seq;

  // ---------------------------------------------------------------------------------------------
  // Level table requests

  always_comb begin
    level_req_valid = 1'b0;
    level_req.row = walk_row;
    level_req.mask = '0;
    level_req.wdata = '0;
    level_req.own_delta = OWN_DELTA_NONE;
    case (state)
      S_WALK_REQ: begin
        level_req_valid = 1'b1;
      end
      S_ADD_COMMIT: begin
        // New level, linked at the head of its bucket. The own count is left alone, since
        // the own table may still owe the row's previous level a decrement.
        level_req_valid = dec_new;
        level_req.row = dec_level;
        level_req.mask = ~(64'h7F << ROW_OWN);
        level_req.wdata[ROW_VALID] = 1'b1;
        level_req.wdata[ROW_KEY +: KEY_W] = w_key;
        level_req.wdata[ROW_ENGINE +: ENGINE_W] = dec_engine;
        level_req.wdata[ROW_NEXT_VALID] = head_read_valid;
        if (head_read_valid) begin
          level_req.wdata[ROW_NEXT +: LEVEL_W] = head_read_row;
        end else begin
          level_req.wdata[ROW_NEXT +: LEVEL_W] = {1'b0, w_bucket};
        end
      end
      S_MARK: begin
        level_req_valid = 1'b1;
        level_req.row = dec_level;
        level_req.mask[ROW_INCOMPLETE] = 1'b1;
        level_req.wdata[ROW_INCOMPLETE] = 1'b1;
      end
      S_UNLINK_WRITE: begin
        level_req_valid = 1'b1;
        level_req.row = previous_row;
        level_req.mask[ROW_NEXT_VALID] = 1'b1;
        level_req.mask[ROW_NEXT +: LEVEL_W] = '1;
        level_req.wdata[ROW_NEXT_VALID] = empty_next_valid;
        level_req.wdata[ROW_NEXT +: LEVEL_W] = empty_next;
      end
      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------------------------------------
  // Window sequence

  always_ff @(posedge clk) begin
    slot_now <= slot_state[w_slot];
  end

  always_ff @(posedge clk) begin
    if (msg_take) begin
      w_own <= msg.own;
      w_kind <= msg.kind;
      w_scr <= msg.scr;
      w_qty <= msg.qty;
      w_slot <= msg.slot;
      w_seq <= msg.seq;
      w_bucket <= msg.bucket;
      w_key <= msg.key;
    end else if (notice_take) begin
      w_scr <= {36'd0, sel_scr};
    end
  end

  always_ff @(posedge clk) begin
    if (notice_take) begin
      notice_level <= sel_level;
      notice_empty <= sel_level_empty;
      level_in_use <= sel_in_use;
    end
  end

  // Level row as returned, with flags for any map hit of the row's engine and for room in its
  // queue. Only the window pushes into a queue while a message is in it, so room seen here still
  // holds when the removal is enqueued, and the end of a removal needs no compare or queue
  // lookup.
  always_comb begin
    row_candidate_any = 1'b0;
    for (int way = 0; way < 8; way++) begin
      if (map_hit[way] && map_hit_engine[way] == level_rsp_row[ROW_ENGINE +: ENGINE_W]) begin
        row_candidate_any = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_WALK_WAIT && level_rsp_valid) begin
      row_match <= level_rsp_row[ROW_VALID] && level_rsp_row[ROW_KEY +: KEY_W] == w_key;
      row_has_candidate <= row_candidate_any;
      row_room <= room_padded[level_rsp_row[ROW_ENGINE +: ENGINE_W]];
      row_engine <= level_rsp_row[ROW_ENGINE +: ENGINE_W];
      row_incomplete <= level_rsp_row[ROW_INCOMPLETE];
      row_next_valid <= level_rsp_row[ROW_NEXT_VALID];
      row_next <= level_rsp_row[ROW_NEXT +: LEVEL_W];
      row_empty <= level_rsp_row[ROW_ROOT +: NODE_W] == 8'd0;
    end
  end

  // First step of a notice. The level check waits for the registered in-use flag in S_CLEAR,
  // which keeps the engines' running state off the window's next-state logic.
  always_comb begin
    notice_state = S_IDLE;
    if (sel_map_clear || sel_level_empty) begin
      notice_state = S_CLEAR;
    end
  end

  // First step of a message: feed messages with a bucket chain walk it, adds without one and
  // own binds and unbinds wait for the map and slot state, the rest end on entry
  always_comb begin
    entry_state = S_IDLE;
    if (!msg.own && head_read_valid) begin
      entry_state = S_WALK_REQ;
    end else if (!msg.own && msg.kind == MSG_ADD) begin
      entry_state = S_MAP_WAIT;
    end else if (msg.own && (msg.kind == OWN_BIND || msg.kind == OWN_UNBIND)) begin
      entry_state = S_MAP_WAIT;
    end
  end

  // head_commit and head_unlink follow state == S_ADD_COMMIT and state == S_UNLINK_HEAD, so
  // the bucket-head read index is chosen by a flop rather than by a state decode
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= S_IDLE;
      walk_purpose <= WALK_LOOKUP;
      head_commit <= 1'b0;
      head_unlink <= 1'b0;
    end else begin
      head_commit <= 1'b0;
      head_unlink <= 1'b0;
      case (state)
        S_IDLE: begin
          if (notice_take) begin
            state <= notice_state;
            walk_purpose <= WALK_READ_EMPTY;
          end else if (msg_take) begin
            state <= entry_state;
            walk_purpose <= WALK_LOOKUP;
          end
        end
        S_MAP_WAIT: begin
          if (w_add) begin
            state <= S_ADD_DECIDE;
          end else if (w_bind) begin
            state <= S_BIND_DECIDE;
          end else begin
            state <= S_UNBIND_DECIDE;
          end
        end
        S_WALK_REQ: begin
          if (level_req_ready) begin
            state <= S_WALK_WAIT;
          end
        end
        S_WALK_WAIT: begin
          if (level_rsp_valid) begin
            state <= S_WALK_CHECK;
          end
        end
        S_WALK_CHECK: begin
          case (walk_purpose)
            WALK_LOOKUP: begin
              if (!row_match && row_next_valid) begin
                state <= S_WALK_REQ;
              end else if (w_add) begin
                if (!add_level_ok || !add_node_ok) begin
                  state <= add_found && add_level_ok ? S_MARK : S_IDLE;
                end else begin
                  state <= map_direct_ok ? S_ADD_COMMIT : S_SEARCH;
                  head_commit <= map_direct_ok;
                end
              end else if (row_match && row_has_candidate && !row_room) begin
                state <= S_ENQUEUE;
              end else if (notice_take) begin
                state <= notice_state;
                walk_purpose <= WALK_READ_EMPTY;
              end else if (msg_take) begin
                state <= entry_state;
              end else begin
                state <= S_IDLE;
              end
            end
            WALK_READ_EMPTY: begin
              // An add that finished while the notice waited has refilled the tree, so the row stays
              if (!row_empty) begin
                state <= S_IDLE;
              end else if (row_next_valid) begin
                state <= S_WALK_REQ;
                walk_purpose <= WALK_FIND_END;
              end else begin
                state <= S_UNLINK_HEAD;
                head_unlink <= 1'b1;
              end
            end
            WALK_FIND_END: begin
              if (row_next_valid) begin
                state <= S_WALK_REQ;
              end else begin
                state <= S_UNLINK_HEAD;
                head_unlink <= 1'b1;
              end
            end
            default: begin
              if (row_next_valid && row_next == notice_level) begin
                state <= S_UNLINK_WRITE;
              end else if (row_next_valid) begin
                state <= S_WALK_REQ;
              end else begin
                state <= S_FREE;
              end
            end
          endcase
        end
        S_ADD_DECIDE: begin
          if (!add_level_ok || !add_node_ok) begin
            state <= S_IDLE;
          end else begin
            state <= map_direct_ok ? S_ADD_COMMIT : S_SEARCH;
            head_commit <= map_direct_ok;
          end
        end
        S_SEARCH: begin
          if (map_search_done) begin
            if (map_search_found) begin
              state <= w_add ? S_ADD_COMMIT : S_OWN_COMMIT;
              head_commit <= w_add;
            end else if (w_add) begin
              state <= dec_new ? S_IDLE : S_MARK;
            end else begin
              state <= S_DIRECT;
            end
          end
        end
        S_ADD_COMMIT: begin
          if (commit_fire) begin
            state <= S_IDLE;
          end else begin
            head_commit <= 1'b1;
          end
        end
        S_MARK: begin
          if (level_req_ready) begin
            state <= S_IDLE;
          end
        end
        S_BIND_DECIDE: begin
          if (slot_now.state != SLOT_FREE) begin
            state <= S_DIRECT;
          end else if (order_hit_any) begin
            state <= S_ENQUEUE;
          end else if (map_direct_ok) begin
            state <= S_OWN_COMMIT;
          end else begin
            state <= S_SEARCH;
          end
        end
        S_OWN_COMMIT: begin
          state <= S_IDLE;
        end
        S_UNBIND_DECIDE: begin
          if (slot_now.state == SLOT_FREE || (slot_now.state == SLOT_PENDING && !slot_now.engine_valid)) begin
            state <= S_DIRECT;
          end else begin
            state <= S_ENQUEUE;
          end
        end
        S_ENQUEUE: begin
          state <= S_IDLE;
          if (notice_take) begin
            state <= notice_state;
            walk_purpose <= WALK_READ_EMPTY;
          end else if (msg_take) begin
            state <= entry_state;
            walk_purpose <= WALK_LOOKUP;
          end
        end
        S_DIRECT: begin
          state <= S_IDLE;
        end
        S_CLEAR: begin
          if (notice_empty && !level_in_use) begin
            state <= S_WALK_REQ;
            walk_purpose <= WALK_READ_EMPTY;
          end else begin
            state <= S_IDLE;
          end
        end
        S_UNLINK_HEAD: begin
          if (head_read_valid && !head_is_empty) begin
            state <= S_WALK_REQ;
            walk_purpose <= WALK_FIND_PREVIOUS;
          end else begin
            state <= S_FREE;
          end
        end
        S_UNLINK_WRITE: begin
          if (level_req_ready) begin
            state <= S_FREE;
          end
        end
        S_FREE: begin
          state <= S_IDLE;
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Walk row
  always_ff @(posedge clk) begin
    if (msg_take) begin
      walk_row <= head_read_row;
    end else if (notice_take) begin
      walk_row <= sel_level;
    end else if (state == S_WALK_CHECK && row_next_valid) begin
      walk_row <= row_next;
    end else if (state == S_UNLINK_HEAD) begin
      walk_row <= head_read_row;
    end
  end

  // Level that is being freed. The last row of a chain keeps its bucket in the next field, so
  // the chain of a freed row is found without a bucket table.
  assign head_is_empty = head_read_valid && head_read_row == notice_level;

  always_ff @(posedge clk) begin
    if (state == S_WALK_CHECK && walk_purpose == WALK_READ_EMPTY) begin
      empty_next_valid <= row_next_valid;
      empty_next <= row_next;
      empty_incomplete <= row_incomplete;
    end
    if (state == S_WALK_CHECK && walk_purpose != WALK_LOOKUP && !row_next_valid) begin
      empty_bucket <= row_next[BUCKET_W-1:0];
    end
    if (state == S_WALK_CHECK) begin
      previous_row <= walk_row;
    end
  end

  // Decisions
  always_ff @(posedge clk) begin
    if (add_decide) begin
      dec_engine <= add_engine;
      dec_node <= next_node_padded[add_engine];
      dec_level <= add_found ? walk_row : next_free_row;
      dec_new <= !add_found;
      dec_incomplete <= (add_found && row_incomplete) || book_incomplete;
      dec_own_valid <= own_hit_any;
      dec_pending_slots <= own_hit_slots;
    end else if (check_lookup && w_removal) begin
      dec_engine <= row_engine;
      dec_level <= walk_row;
      dec_incomplete <= row_incomplete || book_incomplete;
    end else if (state == S_BIND_DECIDE) begin
      dec_engine <= order_hit_engine;
      dec_level <= '0;
      dec_incomplete <= book_incomplete;
    end else if (state == S_UNBIND_DECIDE) begin
      dec_engine <= slot_now.engine;
      dec_level <= '0;
      dec_incomplete <= book_incomplete;
    end
  end

  // Room of the queue that a bind or unbind goes to, seen when it is decided, so the window can
  // take the next message on the edge of the push
  always_ff @(posedge clk) begin
    if (state == S_BIND_DECIDE) begin
      enqueue_room <= room_padded[order_hit_engine];
    end else if (state == S_UNBIND_DECIDE) begin
      enqueue_room <= room_padded[slot_now.engine];
    end else if (state != S_ENQUEUE) begin
      enqueue_room <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_BIND_DECIDE || state == S_SEARCH) begin
      direct_kind <= DIRECT_REJECT;
    end else if (state == S_UNBIND_DECIDE) begin
      direct_kind <= DIRECT_UNBIND;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Level rows, bucket heads and counters

  // Bucket heads have one read and one write port. The read index follows the step that needs
  // it: the waiting message on entry, the new level's bucket at commit, the freed row's bucket
  // while it is unlinked.
  always_comb begin
    head_index = msg.bucket;
    if (head_commit) begin
      head_index = w_bucket;
    end else if (head_unlink) begin
      head_index = empty_bucket;
    end
  end

  assign head_write = (commit_fire && dec_new) || (head_unlink && head_is_empty);
  assign head_write_valid = head_commit || empty_next_valid;
  assign head_write_row = head_commit ? dec_level : empty_next;

  // Head writes are registered and land one edge later, which keeps the state decode off the
  // enables of all 128 heads. A read of the same bucket in between is served from the held
  // write, so no read sees the delay.
  always_ff @(posedge clk) begin
    if (reset) begin
      held_write <= 1'b0;
    end else begin
      held_write <= head_write;
    end
  end

  // Loaded every cycle so that only held_write waits for the write decision
  always_ff @(posedge clk) begin
    held_index <= head_index;
    held_valid <= head_write_valid;
    held_row <= head_write_row;
  end

  assign held_hit = held_write && held_index == head_index;
  assign head_read_valid = held_hit ? held_valid : head_valid[head_index];
  assign head_read_row = held_hit ? held_row : head_row[head_index];

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= '0;
    end else if (held_write) begin
      head_valid[held_index] <= held_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (held_write) begin
      head_row[held_index] <= held_row;
    end
  end

  // Free rows and the live count
  assign row_write = (commit_fire && dec_new) || state == S_FREE;
  assign row_index = state == S_FREE ? notice_level : dec_level;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_row <= '1;
      live_levels <= '0;
    end else if (row_write) begin
      free_row[row_index] <= state == S_FREE;
      if (state == S_FREE) begin
        live_levels <= live_levels - 9'd1;
      end else begin
        live_levels <= live_levels + 9'd1;
      end
    end
  end

  // Drops, misses and the block flag
  always_comb begin
    book_set = 1'b0;
    if (add_decide && !add_level_ok) begin
      book_set = 1'b1;
    end
    if (add_decide && add_level_ok && !add_node_ok && !add_found) begin
      book_set = 1'b1;
    end
    if (state == S_SEARCH && map_search_done && !map_search_found && w_add && dec_new) begin
      book_set = 1'b1;
    end
    if (state == S_FREE && empty_incomplete) begin
      book_set = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      book_incomplete <= 1'b0;
      map_drop <= 1'b0;
      node_drop <= 1'b0;
      level_drop <= 1'b0;
      not_found <= 2'd0;
    end else begin
      if (book_set) begin
        book_incomplete <= 1'b1;
      end else if (clear_book_incomplete) begin
        book_incomplete <= 1'b0;
      end
      level_drop <= add_decide && !add_level_ok;
      node_drop <= add_decide && add_level_ok && !add_node_ok;
      map_drop <= state == S_SEARCH && map_search_done && !map_search_found && w_add;
      // A removal that ends its walk with no candidate opens the window for the next one, which
      // can miss on its bucket in the same cycle, so the two misses are counted apart
      not_found <= 2'(msg_take && !msg.own && msg.kind != MSG_ADD && !head_read_valid) + 2'(check_lookup && w_removal && (row_match ? !row_has_candidate : !row_next_valid));
    end
  end

endmodule
