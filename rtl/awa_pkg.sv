package awa_pkg;

  // sizing
  localparam int LANES = 7;
  localparam int LANE_BITS = 4;
  localparam int BANKS = 16;
  localparam int ROWS = 128;
  localparam int SLOTS = 256;
  localparam int LOG_RECORDS = 1024;
  localparam int SCAN_CHAINS = 16;
  localparam int DRAINS = 4;

  // command link
  localparam logic [1:0] OP_OPEN = 2'd1;
  localparam logic [1:0] OP_COMMIT = 2'd2;
  localparam logic [1:0] OP_ABORT = 2'd3;

  // grant link
  localparam logic [1:0] GNT_GRANT = 2'd1;
  localparam logic [1:0] GNT_COMPLETE = 2'd2;
  localparam logic [1:0] GNT_ERROR = 2'd3;

  localparam logic [7:0] ERR_MALFORMED = 8'd1;
  localparam logic [7:0] ERR_BUSY = 8'd2;
  localparam logic [7:0] ERR_NOT_GRANTED = 8'd3;
  localparam logic [7:0] ERR_NOT_OPEN = 8'd4;

  // slot states
  localparam logic [2:0] SLOT_FREE = 3'd0;
  localparam logic [2:0] SLOT_ACQUIRING = 3'd1;
  localparam logic [2:0] SLOT_GRANTED = 3'd2;
  localparam logic [2:0] SLOT_COMMITTED = 3'd3;
  localparam logic [2:0] SLOT_RELEASING = 3'd4;

  // lookup outcome, bank side and lane side
  localparam logic [2:0] LOOK_OK = 3'd0;
  localparam logic [2:0] LOOK_LOCK = 3'd1;
  localparam logic [2:0] LOOK_CAPACITY = 3'd2;
  localparam logic [2:0] LOOK_PENDING = 3'd3;
  localparam logic [2:0] LOOK_LOST = 3'd4;

  // lock-table way
  localparam logic [1:0] WAY_FREE = 2'd0;
  localparam logic [1:0] WAY_LOCKED = 2'd1;

  typedef struct packed {
    logic [1:0] state;
    logic [7:0] group;
    logic owner;
    logic [20:0] tag;
  } way_t;

  // command fields
  typedef struct packed {
    logic [31:0] buffer;
    logic [10:0] reserved2;
    logic [20:0] length;
    logic [3:0] reserved1;
    logic [43:0] address;
    logic [7:0] tag;
    logic [5:0] reserved0;
    logic [1:0] op;
  } command_t;

  // grant-link message
  typedef struct packed {
    logic [16:0] zero2;
    logic [14:0] sequence_number;
    logic [7:0] zero1;
    logic [7:0] code;
    logic [7:0] tag;
    logic [5:0] zero0;
    logic [1:0] kind;
  } grant_t;

  // back-end record
  typedef struct packed {
    logic [31:0] buffer;
    logic [31:0] first;
    logic [7:0] last_offset;
    logic [7:0] tag;
    logic port;
    logic [14:0] sequence_number;
  } record_t;

  // group-table word
  typedef struct packed {
    logic [15:0] zero1;
    logic [15:0] stamp;
    logic [31:0] buffer;
    logic [8:0] zero0;
    logic [14:0] sequence_number;
    logic [7:0] last_offset;
    logic [31:0] first;
  } group_entry_t;

  // granule to lock-table index
  function automatic logic [2:0] row_fold(input logic [2:0] low_row);
    return low_row ^ (low_row >> 1);
  endfunction

  function automatic logic [3:0] bank_of(input logic [10:0] index);
    return {index[3], index[2:0] ^ row_fold(index[6:4])};
  endfunction

  function automatic logic [6:0] row_of(input logic [10:0] index);
    return index[10:4];
  endfunction

endpackage
