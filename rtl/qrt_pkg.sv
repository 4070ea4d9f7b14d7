// Shared widths, formats and types of the queue-position tracker
package qrt_pkg;

  localparam int ENGINE_W = 3;
  localparam int NODE_W = 8;
  localparam int SLOT_W = 6;
  localparam int SEQ_W = 23;
  localparam int QTY_W = 24;
  localparam int SHARES_W = 32;
  localparam int COUNT_W = 8;
  localparam int TAG_W = 20;
  localparam int LEVEL_W = 8;
  localparam int KEY_W = 26;
  localparam int BUCKET_W = 7;
  localparam int ID_HI_W = 36;

  // A map entry whose engine field holds this value names an own slot
  localparam logic [ENGINE_W-1:0] OWN_ENGINE = 3'd7;

  // Feed message types
  localparam logic [1:0] MSG_ADD = 2'd0;
  localparam logic [1:0] MSG_REDUCE = 2'd1;
  localparam logic [1:0] MSG_EXECUTE = 2'd2;
  localparam logic [1:0] MSG_DELETE = 2'd3;

  // Own event operations
  localparam logic [1:0] OWN_BIND = 2'd0;
  localparam logic [1:0] OWN_UNBIND = 2'd1;

  // Record status codes
  localparam logic [2:0] STATUS_LIVE = 3'd0;
  localparam logic [2:0] STATUS_INCOMPLETE = 3'd1;
  localparam logic [2:0] STATUS_FILLED = 3'd2;
  localparam logic [2:0] STATUS_CANCELLED = 3'd3;
  localparam logic [2:0] STATUS_NOT_FOUND = 3'd4;
  localparam logic [2:0] STATUS_UNBOUND = 3'd5;
  localparam logic [2:0] STATUS_REJECTED = 3'd6;

  // Message from ingress to dispatch
  typedef struct packed {
    logic own;
    logic [1:0] kind;
    logic [63:0] scr;
    logic side;
    logic [31:0] price;
    logic [QTY_W-1:0] qty;
    logic [SLOT_W-1:0] slot;
    logic [SEQ_W-1:0] seq;
    logic [BUCKET_W-1:0] bucket;
    logic [KEY_W-1:0] key;
    logic [3:0][7:0] map_row;
  } msg_t;

  // Engine commands
  typedef enum logic [2:0] {
    CMD_ADD = 3'd0,
    CMD_REDUCE = 3'd1,
    CMD_EXECUTE = 3'd2,
    CMD_DELETE = 3'd3,
    CMD_BIND = 3'd4,
    CMD_UNBIND = 3'd5
  } cmd_op_t;

  typedef struct packed {
    cmd_op_t op;
    logic [SEQ_W-1:0] seq;
    logic [LEVEL_W-1:0] level;
    logic incomplete;
    logic [QTY_W-1:0] qty;
    logic [63:0] scr;
    logic [3:0] cand_valid;
    logic [3:0][NODE_W-1:0] cand_node;
    logic more;
    logic own_valid;
    logic [SLOT_W-1:0] slot;
  } cmd_t;

  // Engine events to the own table
  typedef enum logic [2:0] {
    EV_ADD = 3'd0,
    EV_REMOVE = 3'd1,
    EV_REDUCE = 3'd2,
    EV_BIND_FOUND = 3'd3,
    EV_BIND_MISS = 3'd4,
    EV_UNBIND = 3'd5
  } ev_kind_t;

  typedef struct packed {
    ev_kind_t kind;
    logic filled;
    logic [SEQ_W-1:0] seq;
    logic [LEVEL_W-1:0] level;
    logic [ENGINE_W-1:0] engine;
    logic [NODE_W-1:0] node;
    logic [COUNT_W-1:0] orders_ahead;
    logic [SHARES_W-1:0] shares_ahead;
    logic [QTY_W-1:0] qty;
    logic [QTY_W-1:0] delta;
    logic incomplete;
    logic own_valid;
    logic [SLOT_W-1:0] slot;
    logic [ID_HI_W-1:0] id_hi;
    logic [27:0] id_lo;
  } event_t;

  // Engine notices to dispatch
  typedef struct packed {
    logic node_free;
    logic map_clear;
    logic level_empty;
    logic [NODE_W-1:0] node;
    logic [27:0] scr_low;
    logic [LEVEL_W-1:0] level;
  } notice_t;


  // Level table request: read the row, then merge the masked bits and adjust the own count
  typedef struct packed {
    logic [LEVEL_W-1:0] row;
    logic [63:0] mask;
    logic [63:0] wdata;
    logic [1:0] own_delta;
  } level_req_t;

  // Own slot states
  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_PENDING = 2'd1;
  localparam logic [1:0] SLOT_BINDING = 2'd2;
  localparam logic [1:0] SLOT_BOUND = 2'd3;

  typedef struct packed {
    logic [1:0] state;
    logic engine_valid;
    logic [ENGINE_W-1:0] engine;
  } slot_state_t;

  // Slot claim from dispatch, applied by the own table in the next cycle; a bind claim
  // (PENDING or BINDING from a bind) also carries the ID's S for the own SRAM row, and an
  // add's claim only sets the engine of each slot in add_slots that is still pending
  typedef struct packed {
    logic store_scr;
    logic [63:0] scr;
    logic [SLOT_W-1:0] slot;
    logic [1:0] state;
    logic engine_valid;
    logic [ENGINE_W-1:0] engine;
    logic add;
    logic [63:0] add_slots;
  } claim_t;

  // Own events that dispatch hands straight to the own table
  localparam logic DIRECT_REJECT = 1'b0;
  localparam logic DIRECT_UNBIND = 1'b1;

  typedef struct packed {
    logic kind;
    logic [SLOT_W-1:0] slot;
    logic [SEQ_W-1:0] seq;
  } direct_t;

  // Own table request to clear a pending bind's map entry
  typedef struct packed {
    logic [27:0] scr_low;
    logic [SLOT_W-1:0] slot;
  } own_notice_t;

  // Node word fields
  localparam int NODE_LEFT = 0;
  localparam int NODE_RIGHT = 8;
  localparam int NODE_PARENT = 16;
  localparam int NODE_BALANCE = 24;
  localparam int NODE_ROOT = 26;
  localparam int NODE_LIVE = 27;
  localparam int NODE_COUNT = 28;
  localparam int NODE_SHARES = 36;
  localparam int NODE_QTY = 68;
  localparam int NODE_ID = 92;

  // Level row fields
  localparam int ROW_VALID = 0;
  localparam int ROW_KEY = 1;
  localparam int ROW_ENGINE = 27;
  localparam int ROW_ROOT = 30;
  localparam int ROW_TAIL = 38;
  localparam int ROW_OWN = 46;
  localparam int ROW_INCOMPLETE = 53;
  localparam int ROW_NEXT_VALID = 54;
  localparam int ROW_NEXT = 55;

  // Level table request codes for the own count
  localparam logic [1:0] OWN_DELTA_NONE = 2'd0;
  localparam logic [1:0] OWN_DELTA_PLUS = 2'd1;
  localparam logic [1:0] OWN_DELTA_MINUS = 2'd2;

  // ID scramble round function
  function automatic logic [31:0] scramble_round(input logic [31:0] x);
    logic [31:0] r3;
    logic [31:0] r11;
    logic [31:0] r24;
    r3 = {x[28:0], x[31:29]};
    r11 = {x[20:0], x[31:21]};
    r24 = {x[7:0], x[31:8]};
    return r3 ^ r11 ^ r24 ^ 32'h9E3779B9;
  endfunction

  // Two Feistel rounds, so the scramble is a bijection
  function automatic logic [63:0] scramble(input logic [63:0] id);
    logic [31:0] r1;
    logic [31:0] r2;
    r1 = id[63:32] ^ scramble_round(id[31:0]);
    r2 = id[31:0] ^ scramble_round(r1);
    return {r1, r2};
  endfunction

  // Map row hash of bank b
  function automatic logic [7:0] map_hash(input logic [TAG_W-1:0] tag, input int bank);
    logic [7:0] fold;
    logic [15:0] twice;
    logic [7:0] rotated;
    logic [7:0] salt;
    fold = tag[7:0] ^ tag[15:8] ^ {4'b0000, tag[19:16]};
    twice = {fold, fold};
    rotated = twice[15 - 2 * bank -: 8];
    case (bank)
      0: salt = 8'h00;
      1: salt = 8'h5A;
      2: salt = 8'hA5;
      default: salt = 8'h3C;
    endcase
    return rotated ^ salt;
  endfunction

  // Level bucket of a side and price
  function automatic logic [BUCKET_W-1:0] level_bucket(input logic side, input logic [31:0] price);
    logic [32:0] k;
    k = {side, price};
    return k[6:0] ^ k[13:7] ^ k[20:14] ^ k[27:21] ^ {2'b00, k[32:28]};
  endfunction

endpackage
