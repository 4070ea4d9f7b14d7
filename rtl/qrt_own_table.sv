// Own-order table.
// Each of the 64 own slots keeps its order's S, level, node and last published rank in the own
// SRAM, and a register mirror of its state, engine and level. Engine events and direct requests
// are taken one at a time: the mirror gives the slots that the job touches, and each of them goes
// through a read, an update and a write-back of its row and yields its record. Own counts of the
// level rows and the clearing of pending map entries are requested on the side.
module qrt_own_table #(
  parameter int N_ENGINES = 6
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  output logic sweep_done,
  input  logic [N_ENGINES-1:0] event_valid,
  output logic [N_ENGINES-1:0] event_ready,
  input  qrt_pkg::event_t [N_ENGINES-1:0] events,
  output qrt_pkg::slot_state_t [63:0] slot_state,
  input  logic claim_valid,
  input  qrt_pkg::claim_t claim,
  input  logic direct_valid,
  output logic direct_ready,
  input  qrt_pkg::direct_t direct,
  output logic own_notice_valid,
  input  logic own_notice_ready,
  output qrt_pkg::own_notice_t own_notice,
  output logic own_raise_pending,
  output logic level_req_valid,
  input  logic level_req_ready,
  output qrt_pkg::level_req_t level_req,
  input  logic level_rsp_valid,
  // Own-count requests need only the response pulse, never the old row
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] level_rsp_row,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic record_valid,
  input  logic record_ready,
  output logic [95:0] record
);

  import qrt_pkg::*;

  localparam int SLOTS = 64;
  localparam int REQUESTERS = N_ENGINES + 1;
  localparam int DIRECT_INDEX = N_ENGINES;

  // Own SRAM row fields
  localparam int FIELD_SCR = 0;
  localparam int FIELD_LEVEL = 64;
  localparam int FIELD_NODE = 72;
  localparam int FIELD_ENGINE = 80;
  localparam int FIELD_ORDERS = 83;
  localparam int FIELD_SHARES = 91;
  localparam int FIELD_QTY = 123;

  // Job kinds beyond the engine events
  localparam logic [2:0] JOB_REJECT = 3'd6;

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_MATCH = 2'd1;
  localparam logic [1:0] PHASE_ITERATE = 2'd2;

  localparam logic [3:0] QUEUE_DEPTH = 4'd4;

  // Mirror
  logic mirror_clk;
  logic mirror_enable;
  logic [1:0] mirror_state [SLOTS];
  logic mirror_engine_valid [SLOTS];
  logic [ENGINE_W-1:0] mirror_engine [SLOTS];
  logic [LEVEL_W-1:0] mirror_level [SLOTS];

  // Sweep
  logic [5:0] sweep_row;

  // Intake
  logic [REQUESTERS-1:0] requests;
  logic [REQUESTERS-1:0] requests_after_last;
  logic [2:0] last_grant;
  logic [2:0] grant_index;
  logic grant_found;
  logic can_load;
  logic take;
  event_t selected;
  logic [2:0] selected_kind;

  // Job
  logic [1:0] phase;
  logic [2:0] job_kind;
  logic job_filled;
  logic [SEQ_W-1:0] job_seq;
  logic [LEVEL_W-1:0] job_level;
  logic [ENGINE_W-1:0] job_engine;
  logic [NODE_W-1:0] job_node;
  logic [COUNT_W-1:0] job_orders;
  logic [SHARES_W-1:0] job_shares;
  logic [QTY_W-1:0] job_qty;
  logic [QTY_W-1:0] job_delta;
  logic job_incomplete;
  logic job_own_valid;
  logic [SLOT_W-1:0] job_slot;
  logic [ID_HI_W-1:0] job_id_hi;
  logic [27:0] job_id_lo;
  logic job_direct;
  logic [1:0] job_direct_state;
  logic finished;

  // Slot set
  logic [SLOTS-1:0] level_hit;
  logic [SLOTS-1:0] job_slot_onehot;
  logic [SLOTS-1:0] pending_hit;
  logic [SLOTS-1:0] match_set;
  logic [SLOTS-1:0] slot_set;
  logic [7:0] group_any;
  logic [2:0] first_group;
  logic [7:0] group_bits;
  logic [2:0] first_member;
  logic [SLOT_W-1:0] first_slot;

  // Port use
  logic out_write_now;
  logic claim_write_now;
  logic credit_ok;
  logic start_read;
  logic [1:0] in_flight;
  logic sram_enable;
  logic sram_write;
  logic [5:0] sram_address;
  logic [255:0] sram_write_data;
  // Bits above the quantity are never written
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] sram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Buffered S write of a bind claim
  logic claim_write_valid;
  logic [SLOT_W-1:0] claim_write_slot;
  logic [63:0] claim_write_scr;

  // Read stage
  logic read_valid;
  logic [SLOT_W-1:0] read_slot;
  logic [1:0] read_state;

  // Capture stage
  logic capture_valid;
  logic [SLOT_W-1:0] capture_slot;
  logic [1:0] capture_state;
  logic [ENGINE_W-1:0] capture_engine;
  logic [LEVEL_W-1:0] capture_level;
  logic [NODE_W-1:0] capture_node;
  logic [63:0] capture_scr;
  logic [COUNT_W-1:0] capture_orders;
  logic [SHARES_W-1:0] capture_shares;
  logic [QTY_W-1:0] capture_qty;
  logic capture_touched;
  logic capture_behind;
  logic capture_scr_match;

  // Update
  logic [2:0] live_status;
  logic bind_now;
  logic leave_now;
  logic [SHARES_W-1:0] reduced_shares;
  logic new_write;
  logic [LEVEL_W-1:0] new_level;
  logic [NODE_W-1:0] new_node;
  logic [ENGINE_W-1:0] new_engine;
  logic [COUNT_W-1:0] new_orders;
  logic [SHARES_W-1:0] new_shares;
  logic [QTY_W-1:0] new_qty;
  logic new_record_valid;
  logic [2:0] new_status;
  logic [COUNT_W-1:0] new_record_orders;
  logic [SHARES_W-1:0] new_record_shares;
  logic [QTY_W-1:0] new_record_qty;
  logic new_mirror_valid;
  logic [1:0] new_mirror_state;
  logic new_level_valid;
  logic [1:0] new_level_delta;
  logic new_notice_valid;

  // Output stage
  logic out_valid;
  logic [SLOT_W-1:0] out_slot;
  logic out_write;
  logic [63:0] out_scr;
  logic [LEVEL_W-1:0] out_level;
  logic [NODE_W-1:0] out_node;
  logic [ENGINE_W-1:0] out_engine;
  logic [COUNT_W-1:0] out_orders;
  logic [SHARES_W-1:0] out_shares;
  logic [QTY_W-1:0] out_qty;
  logic out_record_valid;
  logic [95:0] out_record;
  logic out_mirror_valid;
  logic [1:0] out_mirror_state;
  logic out_level_valid;
  logic [1:0] out_level_delta;
  logic out_notice_valid;

  // Side queues
  logic [2:0] record_count;
  logic [2:0] level_count;
  logic [2:0] notice_count;
  logic level_not_empty;
  logic [LEVEL_W+1:0] level_head;
  logic level_waiting;
  logic level_grant;
  logic job_raises;

  // Sweep of the own SRAM after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_row <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_row <= sweep_row + 1'b1;
      if (sweep_row == 6'd63) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // Round robin over the engines and the direct port
  assign requests = {direct_valid, event_valid};

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      requests_after_last[i] = requests[i] && i > int'(last_grant);
    end
    grant_found = 1'b0;
    grant_index = '0;
    for (int i = REQUESTERS - 1; i >= 0; i--) begin
      if (requests_after_last[i]) begin
        grant_found = 1'b1;
        grant_index = 3'(i);
      end
    end
    if (!grant_found) begin
      for (int i = REQUESTERS - 1; i >= 0; i--) begin
        if (requests[i]) begin
          grant_found = 1'b1;
          grant_index = 3'(i);
        end
      end
    end
  end

  // A new job waits until the last one has written its mirror changes
  assign finished = phase == PHASE_ITERATE && slot_set == '0 && !read_valid && !capture_valid;
  assign can_load = !reset && sweep_done && (phase == PHASE_IDLE || finished);
  assign take = can_load && grant_found;

  always_comb begin
    for (int i = 0; i < N_ENGINES; i++) begin
      event_ready[i] = take && int'(grant_index) == i;
    end
  end

  assign direct_ready = take && int'(grant_index) == DIRECT_INDEX;

  // Direct requests become jobs of the same shape as events
  always_comb begin
    selected = '0;
    for (int i = 0; i < N_ENGINES; i++) begin
      if (int'(grant_index) == i) begin
        selected = events[i];
      end
    end
    selected_kind = selected.kind;
    if (int'(grant_index) == DIRECT_INDEX) begin
      selected.seq = direct.seq;
      selected.slot = direct.slot;
      if (direct.kind == DIRECT_REJECT) begin
        selected_kind = JOB_REJECT;
      end else begin
        selected_kind = EV_UNBIND;
      end
    end
  end

  // Job register and phase. A direct request keeps the slot state it met on arrival, because
  // dispatch frees the slot in the mirror on the edge that hands the request over.
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      last_grant <= '0;
      job_kind <= '0;
      job_filled <= 1'b0;
      job_seq <= '0;
      job_level <= '0;
      job_engine <= '0;
      job_node <= '0;
      job_orders <= '0;
      job_shares <= '0;
      job_qty <= '0;
      job_delta <= '0;
      job_incomplete <= 1'b0;
      job_own_valid <= 1'b0;
      job_slot <= '0;
      job_id_hi <= '0;
      job_id_lo <= '0;
      job_direct <= 1'b0;
      job_direct_state <= '0;
    end else if (take) begin
      phase <= PHASE_MATCH;
      last_grant <= grant_index;
      job_kind <= selected_kind;
      job_filled <= selected.filled;
      job_seq <= selected.seq;
      job_level <= selected.level;
      job_engine <= selected.engine;
      job_node <= selected.node;
      job_orders <= selected.orders_ahead;
      job_shares <= selected.shares_ahead;
      job_qty <= selected.qty;
      job_delta <= selected.delta;
      job_incomplete <= selected.incomplete;
      job_own_valid <= selected.own_valid;
      job_slot <= selected.slot;
      job_id_hi <= selected.id_hi;
      job_id_lo <= selected.id_lo;
      job_direct <= int'(grant_index) == DIRECT_INDEX;
      job_direct_state <= mirror_state[direct.slot];
    end else if (phase == PHASE_MATCH) begin
      phase <= PHASE_ITERATE;
    end else if (finished) begin
      phase <= PHASE_IDLE;
    end
  end

  // Slots that the job touches. An add that hit an own entry in the map also reads every
  // pending slot that an add has claimed, one row a cycle like the others, and binds the one
  // whose whole S is its own. Carrying the add's hits through the engine would cost a 64-bit
  // field in every command register.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      level_hit[s] = mirror_state[s] == SLOT_BOUND && mirror_level[s] == job_level
                     && mirror_engine[s] == job_engine;
      pending_hit[s] = job_own_valid && mirror_state[s] == SLOT_PENDING && mirror_engine_valid[s];
    end
    job_slot_onehot = '0;
    job_slot_onehot[job_slot] = 1'b1;
    case (job_kind)
      EV_ADD: begin
        match_set = level_hit | pending_hit;
      end
      EV_REMOVE, EV_REDUCE: begin
        match_set = level_hit;
      end
      default: begin
        match_set = job_slot_onehot;
      end
    endcase
  end

  // Lowest slot of the set, in two steps of eight
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |slot_set[8*g +: 8];
    end
    first_group = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = 3'(g);
      end
    end
    group_bits = slot_set[8*first_group +: 8];
    first_member = '0;
    for (int i = 7; i >= 0; i--) begin
      if (group_bits[i]) begin
        first_member = 3'(i);
      end
    end
    first_slot = {first_group, first_member};
  end

  // SRAM port: sweep, then write-back, then a buffered claim write, then the next read.
  // A slot is read only when every side queue has room for what it may produce, so the
  // read, capture and output stages never stall and the read data is always taken in time.
  assign in_flight = 2'(read_valid) + 2'(capture_valid) + 2'(out_valid);
  assign credit_ok = {1'b0, record_count} + {2'b00, in_flight} < QUEUE_DEPTH
                     && {1'b0, level_count} + {2'b00, in_flight} < QUEUE_DEPTH
                     && {1'b0, notice_count} + {2'b00, in_flight} < QUEUE_DEPTH;
  assign out_write_now = out_valid && out_write;
  assign claim_write_now = !reset && sweep_done && !out_write_now && claim_write_valid;
  assign start_read = !reset && sweep_done && phase == PHASE_ITERATE && slot_set != '0
                 && !out_write_now && !claim_write_valid && credit_ok;

  always_comb begin
    sram_enable = 1'b0;
    sram_write = 1'b0;
    sram_address = first_slot;
    sram_write_data = '0;
    if (reset) begin
      sram_enable = 1'b0;
    end else if (!sweep_done) begin
      sram_enable = 1'b1;
      sram_write = 1'b1;
      sram_address = sweep_row;
    end else if (out_write_now) begin
      sram_enable = 1'b1;
      sram_write = 1'b1;
      sram_address = out_slot;
      sram_write_data[FIELD_SCR +: 64] = out_scr;
      sram_write_data[FIELD_LEVEL +: LEVEL_W] = out_level;
      sram_write_data[FIELD_NODE +: NODE_W] = out_node;
      sram_write_data[FIELD_ENGINE +: ENGINE_W] = out_engine;
      sram_write_data[FIELD_ORDERS +: COUNT_W] = out_orders;
      sram_write_data[FIELD_SHARES +: SHARES_W] = out_shares;
      sram_write_data[FIELD_QTY +: QTY_W] = out_qty;
    end else if (claim_write_valid) begin
      sram_enable = 1'b1;
      sram_write = 1'b1;
      sram_address = claim_write_slot;
      sram_write_data[FIELD_SCR +: 64] = claim_write_scr;
    end else if (start_read) begin
      sram_enable = 1'b1;
    end
  end

  qrt_sram_64x256 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

  // Bind claims carry S, which goes into the slot row before any later read of that row
  always_ff @(posedge clk) begin
    if (reset) begin
      claim_write_valid <= 1'b0;
      claim_write_slot <= '0;
      claim_write_scr <= '0;
    end else begin
      if (claim_write_now) begin
        claim_write_valid <= 1'b0;
      end
      if (claim_valid && claim.store_scr) begin
        claim_write_valid <= 1'b1;
        claim_write_slot <= claim.slot;
        claim_write_scr <= claim.scr;
      end
    end
  end

  // Slot set and read stage
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_set <= '0;
      read_valid <= 1'b0;
      read_slot <= '0;
      read_state <= '0;
    end else begin
      read_valid <= start_read;
      if (phase == PHASE_MATCH) begin
        slot_set <= match_set;
      end else if (start_read) begin
        slot_set[first_slot] <= 1'b0;
      end
      if (start_read) begin
        read_slot <= first_slot;
        read_state <= mirror_state[first_slot];
        if (job_direct) begin
          read_state <= job_direct_state;
        end
      end
    end
  end

  // Capture stage: the row is valid only in the cycle after its read edge. The compares with
  // the job are made here, so the update stage starts from registered decisions.
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
      capture_slot <= '0;
      capture_state <= '0;
      capture_engine <= '0;
      capture_level <= '0;
      capture_node <= '0;
      capture_scr <= '0;
      capture_orders <= '0;
      capture_shares <= '0;
      capture_qty <= '0;
      capture_touched <= 1'b0;
      capture_behind <= 1'b0;
      capture_scr_match <= 1'b0;
    end else begin
      capture_valid <= read_valid;
      if (read_valid) begin
        capture_slot <= read_slot;
        capture_state <= read_state;
        capture_scr <= sram_read_data[FIELD_SCR +: 64];
        capture_level <= sram_read_data[FIELD_LEVEL +: LEVEL_W];
        capture_node <= sram_read_data[FIELD_NODE +: NODE_W];
        capture_engine <= sram_read_data[FIELD_ENGINE +: ENGINE_W];
        capture_orders <= sram_read_data[FIELD_ORDERS +: COUNT_W];
        capture_shares <= sram_read_data[FIELD_SHARES +: SHARES_W];
        capture_qty <= sram_read_data[FIELD_QTY +: QTY_W];
        capture_touched <= sram_read_data[FIELD_NODE +: NODE_W] == job_node;
        capture_behind <= sram_read_data[FIELD_ORDERS +: COUNT_W] > job_orders;
        capture_scr_match <= sram_read_data[FIELD_SCR +: 64] == {job_id_hi, job_id_lo};
      end
    end
  end

  // Rank update of one slot
  always_comb begin
    live_status = STATUS_LIVE;
    if (job_incomplete) begin
      live_status = STATUS_INCOMPLETE;
    end
    reduced_shares = capture_shares - {8'd0, job_delta};

    // Stored rank republished, nothing else changes
    new_write = 1'b0;
    new_level = capture_level;
    new_node = capture_node;
    new_engine = capture_engine;
    new_orders = capture_orders;
    new_shares = capture_shares;
    new_qty = capture_qty;
    new_record_valid = 1'b1;
    new_status = live_status;
    bind_now = 1'b0;
    leave_now = 1'b0;

    case (job_kind)
      EV_ADD: begin
        if (capture_state != SLOT_BOUND) begin
          new_record_valid = capture_scr_match;
          bind_now = capture_scr_match;
        end
      end
      EV_REMOVE: begin
        if (capture_touched) begin
          leave_now = 1'b1;
          new_status = STATUS_CANCELLED;
          if (job_filled) begin
            new_status = STATUS_FILLED;
          end
        end else if (capture_behind) begin
          new_write = 1'b1;
          new_orders = capture_orders - 1'b1;
          new_shares = reduced_shares;
        end
      end
      EV_REDUCE: begin
        if (capture_touched) begin
          new_write = 1'b1;
          new_orders = job_orders;
          new_shares = job_shares;
          new_qty = job_qty;
        end else if (capture_behind) begin
          new_write = 1'b1;
          new_shares = reduced_shares;
        end
      end
      EV_BIND_FOUND: begin
        bind_now = 1'b1;
      end
      EV_BIND_MISS: begin
        leave_now = 1'b1;
        new_status = STATUS_NOT_FOUND;
      end
      EV_UNBIND: begin
        leave_now = 1'b1;
        new_status = STATUS_UNBOUND;
      end
      default: begin
        new_status = STATUS_REJECTED;
      end
    endcase

    // The slot takes the touched order and its rank
    if (bind_now) begin
      new_write = 1'b1;
      new_level = job_level;
      new_node = job_node;
      new_engine = job_engine;
      new_orders = job_orders;
      new_shares = job_shares;
      new_qty = job_qty;
    end

    // Record fields
    new_record_orders = new_orders;
    new_record_shares = new_shares;
    new_record_qty = new_qty;
    if (leave_now || job_kind == JOB_REJECT) begin
      new_record_orders = '0;
      new_record_shares = '0;
      new_record_qty = '0;
    end
    if (job_kind == EV_REMOVE && capture_touched) begin
      new_record_orders = job_orders;
      new_record_shares = job_shares;
    end

    // Mirror, own count and map notice
    new_mirror_valid = bind_now || leave_now;
    new_mirror_state = SLOT_FREE;
    if (bind_now) begin
      new_mirror_state = SLOT_BOUND;
    end
    new_level_valid = (bind_now && capture_state != SLOT_BOUND) || (leave_now && capture_state == SLOT_BOUND);
    new_level_delta = OWN_DELTA_MINUS;
    if (bind_now) begin
      new_level_delta = OWN_DELTA_PLUS;
    end
    new_notice_valid = capture_state == SLOT_PENDING && (job_kind == EV_UNBIND || bind_now);
  end

  // Output stage
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_slot <= '0;
      out_write <= 1'b0;
      out_scr <= '0;
      out_level <= '0;
      out_node <= '0;
      out_engine <= '0;
      out_orders <= '0;
      out_shares <= '0;
      out_qty <= '0;
      out_record_valid <= 1'b0;
      out_record <= '0;
      out_mirror_valid <= 1'b0;
      out_mirror_state <= '0;
      out_level_valid <= 1'b0;
      out_level_delta <= '0;
      out_notice_valid <= 1'b0;
    end else begin
      out_valid <= capture_valid;
      if (capture_valid) begin
        out_slot <= capture_slot;
        out_write <= new_write;
        out_scr <= capture_scr;
        out_level <= new_level;
        out_node <= new_node;
        out_engine <= new_engine;
        out_orders <= new_orders;
        out_shares <= new_shares;
        out_qty <= new_qty;
        out_record_valid <= new_record_valid;
        out_record <= {capture_slot, new_status, new_record_orders, new_record_shares,
                       new_record_qty, job_seq};
        out_mirror_valid <= new_mirror_valid;
        out_mirror_state <= new_mirror_state;
        out_level_valid <= new_level_valid;
        out_level_delta <= new_level_delta;
        out_notice_valid <= new_notice_valid;
      end
    end
  end

  // Mirror, behind its own clock gate. A bind or unbind claim on the same slot lands after the
  // job's change. An add's claim was decided on pending slots some cycles before, so it is
  // dropped for a slot that the job binds or frees on the same edge or has done so already.
  assign mirror_enable = reset || claim_valid || (out_valid && out_mirror_valid);

  qrt_clock_gate u_mirror_gate (
    .clk(clk),
    .enable(mirror_enable),
    .test_enable(scan_en),
    .gated_clk(mirror_clk)
  );

  always_ff @(posedge mirror_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (reset) begin
        mirror_state[i] <= SLOT_FREE;
        mirror_engine_valid[i] <= 1'b0;
        mirror_engine[i] <= '0;
        mirror_level[i] <= '0;
      end else begin
        if (out_valid && out_mirror_valid && int'(out_slot) == i) begin
          mirror_state[i] <= out_mirror_state;
          mirror_engine_valid[i] <= out_mirror_state == SLOT_BOUND;
          mirror_engine[i] <= out_engine;
          mirror_level[i] <= out_level;
        end else if (claim_valid && claim.add && claim.add_slots[i] && mirror_state[i] == SLOT_PENDING) begin
          mirror_engine_valid[i] <= claim.engine_valid;
          mirror_engine[i] <= claim.engine;
        end
        if (claim_valid && !claim.add && int'(claim.slot) == i) begin
          mirror_state[i] <= claim.state;
          mirror_engine_valid[i] <= claim.engine_valid;
          mirror_engine[i] <= claim.engine;
        end
      end
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot_state
    assign slot_state[i].state = mirror_state[i];
    assign slot_state[i].engine_valid = mirror_engine_valid[i];
    assign slot_state[i].engine = mirror_engine[i];
  end

  // Records
  qrt_fifo #(
    .WIDTH(96),
    .ADDRESS_W(2)
  ) u_record_queue (
    .clk(clk),
    .reset(reset),
    .push(out_valid && out_record_valid),
    .push_data(out_record),
    .pop(record_ready),
    .pop_data(record),
    .not_empty(record_valid),
    .count(record_count)
  );

  // Own count requests, one outstanding at a time
  qrt_fifo #(
    .WIDTH(LEVEL_W + 2),
    .ADDRESS_W(2)
  ) u_level_queue (
    .clk(clk),
    .reset(reset),
    .push(out_valid && out_level_valid),
    .push_data({out_level, out_level_delta}),
    .pop(level_grant),
    .pop_data(level_head),
    .not_empty(level_not_empty),
    .count(level_count)
  );

  assign level_req_valid = level_not_empty && !level_waiting;
  assign level_grant = level_req_valid && level_req_ready;
  assign level_req.row = level_head[LEVEL_W+1:2];
  assign level_req.mask = '0;
  assign level_req.wdata = '0;
  assign level_req.own_delta = level_head[1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      level_waiting <= 1'b0;
    end else begin
      level_waiting <= (level_waiting || level_grant) && !level_rsp_valid;
    end
  end

  // Own-count raises still on their way. A job that may bind a slot holds this high from its
  // first cycle, and the queued request then holds it until the level table has written it.
  assign job_raises = job_kind == EV_BIND_FOUND || (job_kind == EV_ADD && job_own_valid);
  assign own_raise_pending = (phase != PHASE_IDLE && job_raises) || level_not_empty || level_waiting;

  // Map clear notices for pending binds
  qrt_fifo #(
    .WIDTH(28 + SLOT_W),
    .ADDRESS_W(2)
  ) u_notice_queue (
    .clk(clk),
    .reset(reset),
    .push(out_valid && out_notice_valid),
    .push_data({out_scr[27:0], out_slot}),
    .pop(own_notice_ready),
    .pop_data(own_notice),
    .not_empty(own_notice_valid),
    .count(notice_count)
  );

endmodule
