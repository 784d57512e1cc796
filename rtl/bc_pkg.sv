// Blackcap-RMS package

package bc_pkg;

  // engine count, 6 to 8
  parameter int NUM_ENGINES = 8;

  // hit word fields
  parameter int HIT_POS_W = 12;
  parameter int HIT_SEG_W = 4;
  parameter int HIT_W = 16;
  parameter int TAG_W = 6;
  parameter int WORD_W = 24;

  // buffer geometry
  parameter int SLOTS = 8;
  parameter int MAX_HITS = 64;
  parameter int MAX_PAIRS = 128;
  parameter int BINS = 32;
  parameter int ROW_SLOTS = 8;

  // decision record
  parameter int RECORD_W = 40;

  // geometric scale: 625/1024 as +512 +128 -16 +1, over 2^10
  parameter int SCALE_SHIFT = 10;

  // register addresses
  parameter logic [7:0] REG_ID = 8'h00;
  parameter logic [7:0] REG_PAIR_LO = 8'h01;
  parameter logic [7:0] REG_PAIR_HI = 8'h02;
  parameter logic [7:0] REG_EXT_OFFSET = 8'h03;
  parameter logic [7:0] REG_BEND_SHIFT = 8'h04;
  parameter logic [7:0] REG_SAG_WINDOW = 8'h05;
  parameter logic [7:0] REG_CURV_THRESHOLD = 8'h06;
  parameter logic [7:0] REG_EVENTS = 8'h10;
  parameter logic [7:0] REG_HIT_OVERFLOWS = 8'h11;
  parameter logic [7:0] REG_ROW_OVERFLOWS = 8'h12;
  parameter logic [7:0] REG_PAIR_OVERFLOWS = 8'h13;
  parameter logic [7:0] REG_MISMATCHES = 8'h14;

  // reset values
  parameter logic [31:0] ID_VALUE = 32'hBC52_0001;
  parameter logic [12:0] PAIR_LO_RESET = 13'sd0;
  parameter logic [12:0] PAIR_HI_RESET = 13'sd255;
  parameter logic [7:0] EXT_OFFSET_RESET = 8'sd0;
  parameter logic [2:0] BEND_SHIFT_RESET = 3'd3;
  parameter logic [14:0] SAG_WINDOW_RESET = 15'd1024;
  parameter logic [15:0] CURV_THRESHOLD_RESET = 16'd2048;

  // seed as issued and broadcast
  typedef struct packed {
    logic        valid;
    logic        pair;
    logic        last;
    logic        phase;
    logic [11:0] pos_inner;
    logic [11:0] pos_middle;
    logic [15:0] factor;
    logic [15:0] offset;
    logic [5:0]  tag;
    logic [5:0]  status;
  } seed_t;

  // status bits, as in record bits 39:34
  parameter int STATUS_INNER_OVERFLOW = 0;
  parameter int STATUS_MIDDLE_OVERFLOW = 1;
  parameter int STATUS_OUTER_OVERFLOW = 2;
  parameter int STATUS_ROW_OVERFLOW = 3;
  parameter int STATUS_PAIR_OVERFLOW = 4;
  parameter int STATUS_MISMATCH = 5;

  // ---------------------------------------------------------------------
  // ring: configuration frame layout
  // ---------------------------------------------------------------------

  // frame length and command byte bits
  parameter int RING_FRAME_BYTES = 7;
  parameter int RING_DONE_BIT = 7;
  parameter int RING_WRITE_BIT = 6;
  parameter int RING_TABLE_BIT = 5;

endpackage
