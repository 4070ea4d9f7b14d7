// Message ingress.
// Feed words and own events are captured at the pins with no logic in front, numbered in the
// order they were accepted (feed first on a shared edge) and parked in two-entry buffers. The two
// buffers are merged in number order, the order ID is scrambled, and the level and map hashes
// are added in a second register stage that drives dispatch.
module qrt_feed_in (
  input  logic         clk,
  input  logic         reset,
  input  logic         core_ready,
  input  logic         feed_valid,
  input  logic [127:0] feed_data,
  output logic         feed_ready,
  input  logic         own_valid,
  input  logic [71:0]  own_data,
  output logic         own_ready,
  output logic         msg_valid,
  input  logic         msg_ready,
  output qrt_pkg::msg_t msg,
  output logic         feed_accepted,
  output logic         own_accepted
);

  import qrt_pkg::*;

  localparam int FEED_W = 64 + 32 + QTY_W + 1 + 2 + SEQ_W;
  localparam int OWN_W = 2 + SLOT_W + 64 + SEQ_W;

  typedef struct packed {
    logic [63:0] id;
    logic [31:0] price;
    logic [QTY_W-1:0] qty;
    logic side;
    logic [1:0] kind;
    logic [SEQ_W-1:0] seq;
  } feed_entry_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [SLOT_W-1:0] slot;
    logic [63:0] id;
    logic [SEQ_W-1:0] seq;
  } own_entry_t;

  logic [63:0] feed_id;
  logic [31:0] feed_price;
  logic [QTY_W-1:0] feed_qty;
  logic feed_side;
  logic [1:0] feed_kind;
  logic feed_pin_valid;
  logic feed_pin_ready;
  logic feed_ready_flop;
  logic [71:0] own_word;
  logic own_pin_valid;
  logic own_pin_ready;
  logic own_ready_flop;
  logic feed_take;
  logic own_take;
  logic [SEQ_W-1:0] next_seq;
  feed_entry_t feed_push_entry;
  own_entry_t own_push_entry;
  logic [1:0] feed_count;
  logic [1:0] own_count;
  // Only the heads are read here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][FEED_W-1:0] feed_entries;
  logic [1:0][OWN_W-1:0] own_entries;
  /* verilator lint_on UNUSEDSIGNAL */
  feed_entry_t feed_head;
  own_entry_t own_head;
  logic [3:0] seq_distance;
  logic feed_first;
  logic head_available;
  logic stage_valid;
  logic stage_load;
  logic feed_pop;
  logic own_pop;
  logic msg_load;
  logic stage_own;
  logic [1:0] stage_kind;
  logic [63:0] stage_scr;
  logic stage_side;
  logic [31:0] stage_price;
  logic [QTY_W-1:0] stage_qty;
  logic [SLOT_W-1:0] stage_slot;
  logic [SEQ_W-1:0] stage_seq;
  logic [2:0] feed_load;
  logic [2:0] own_load;

  // Pin registers
  always_ff @(posedge clk) begin
    feed_id <= feed_data[127:64];
    feed_price <= feed_data[63:32];
    feed_qty <= feed_data[31:8];
    feed_side <= feed_data[4];
    feed_kind <= feed_data[1:0];
    feed_pin_valid <= feed_valid;
    own_word <= own_data;
    own_pin_valid <= own_valid;
  end

  assign feed_ready = feed_ready_flop & ~reset;
  assign own_ready = own_ready_flop & ~reset;

  always_ff @(posedge clk) begin
    feed_pin_ready <= feed_ready;
    own_pin_ready <= own_ready;
  end

  assign feed_take = feed_pin_valid && feed_pin_ready;
  assign own_take = own_pin_valid && own_pin_ready;
  assign feed_accepted = feed_take;
  assign own_accepted = own_take;

  // Sequence numbers
  always_ff @(posedge clk) begin
    if (reset) begin
      next_seq <= '0;
    end else begin
      next_seq <= next_seq + SEQ_W'(feed_take) + SEQ_W'(own_take);
    end
  end

  assign feed_push_entry.id = feed_id;
  assign feed_push_entry.price = feed_price;
  assign feed_push_entry.qty = feed_qty;
  assign feed_push_entry.side = feed_side;
  assign feed_push_entry.kind = feed_kind;
  assign feed_push_entry.seq = next_seq;

  assign own_push_entry.kind = own_word[71:70];
  assign own_push_entry.slot = own_word[69:64];
  assign own_push_entry.id = own_word[63:0];
  assign own_push_entry.seq = next_seq + SEQ_W'(feed_take);

  // Skid buffers
  qrt_pair_queue #(.WIDTH(FEED_W)) u_feed_buffer (
    .clk(clk),
    .reset(reset),
    .push(feed_take),
    .push_data(feed_push_entry),
    .pop(feed_pop),
    .count(feed_count),
    .entry(feed_entries)
  );

  qrt_pair_queue #(.WIDTH(OWN_W)) u_own_buffer (
    .clk(clk),
    .reset(reset),
    .push(own_take),
    .push_data(own_push_entry),
    .pop(own_pop),
    .count(own_count),
    .entry(own_entries)
  );

  // Ready for the next cycle. A word may arrive at this edge and at the next one before the
  // flop can fall again, so both are counted against the two entries.
  assign feed_load = 3'(feed_count) + 3'(feed_take) + 3'(feed_ready_flop);
  assign own_load = 3'(own_count) + 3'(own_take) + 3'(own_ready_flop);

  always_ff @(posedge clk) begin
    if (reset) begin
      feed_ready_flop <= 1'b0;
      own_ready_flop <= 1'b0;
    end else begin
      feed_ready_flop <= core_ready && feed_load <= 3'd1 + 3'(feed_pop);
      own_ready_flop <= core_ready && own_load <= 3'd1 + 3'(own_pop);
    end
  end

  // Merge in sequence order. At most six words are between the pins and the merge, so four
  // bits of the number are enough to tell which head came first.
  assign feed_head = feed_entries[0];
  assign own_head = own_entries[0];
  assign seq_distance = feed_head.seq[3:0] - own_head.seq[3:0];
  assign feed_first = feed_count != 2'd0 && (own_count == 2'd0 || seq_distance >= 4'd8);
  assign head_available = feed_count != 2'd0 || own_count != 2'd0;

  assign msg_load = stage_valid && (!msg_valid || msg_ready);
  assign stage_load = head_available && (!stage_valid || msg_load);
  assign feed_pop = stage_load && feed_first;
  assign own_pop = stage_load && !feed_first;

  // Stage 1: select and scramble
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else if (stage_load) begin
      stage_valid <= 1'b1;
    end else if (msg_load) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      if (feed_first) begin
        stage_own <= 1'b0;
        stage_kind <= feed_head.kind;
        stage_scr <= scramble(feed_head.id);
        stage_side <= feed_head.side;
        stage_price <= feed_head.price;
        stage_qty <= feed_head.qty;
        stage_slot <= '0;
        stage_seq <= feed_head.seq;
      end else begin
        stage_own <= 1'b1;
        stage_kind <= own_head.kind;
        stage_scr <= scramble(own_head.id);
        stage_side <= 1'b0;
        stage_price <= '0;
        stage_qty <= '0;
        stage_slot <= own_head.slot;
        stage_seq <= own_head.seq;
      end
    end
  end

  // Stage 2: hashes
  always_ff @(posedge clk) begin
    if (reset) begin
      msg_valid <= 1'b0;
    end else if (msg_load) begin
      msg_valid <= 1'b1;
    end else if (msg_ready) begin
      msg_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (msg_load) begin
      msg.own <= stage_own;
      msg.kind <= stage_kind;
      msg.scr <= stage_scr;
      msg.side <= stage_side;
      msg.price <= stage_price;
      msg.qty <= stage_qty;
      msg.slot <= stage_slot;
      msg.seq <= stage_seq;
      msg.bucket <= level_bucket(stage_side, stage_price);
      msg.key <= {stage_side, stage_price[31:7]};
      for (int bank = 0; bank < 4; bank++) begin
        msg.map_row[bank] <= stage_scr[7:0] ^ map_hash(stage_scr[27:8], bank);
      end
    end
  end

endmodule
