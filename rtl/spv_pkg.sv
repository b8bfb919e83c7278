// Shared sizes, formats and register addresses of the slice
package spv_pkg;

  // Hit word fields
  localparam int HIT_BITS = 64;
  localparam int WIRE_BITS = 12;
  localparam int TICK_BITS = 16;
  localparam int CHARGE_BITS = 16;
  localparam int WINDOW_BITS = 11;
  localparam int OFFSET_BITS = 5;

  localparam int HIT_WIRE_LSB = 0;
  localparam int HIT_TICK_LSB = 12;
  localparam int HIT_CHARGE_LSB = 28;
  localparam int HIT_MARKER_BIT = 63;

  // Buffers and accumulator
  localparam int HITS_PER_WINDOW = 128;
  localparam int HIT_INDEX_BITS = 7;
  localparam int HIT_COUNT_BITS = 8;
  localparam int BANKS = 16;
  localparam int BANK_WORDS = 256;
  localparam int BANK_ADDR_BITS = 8;
  localparam int COLLECTION_WIRES = 512;
  localparam int TAG_BITS = 3;
  localparam int COUNT_BITS = 5;
  localparam int SUM_BITS = 8;
  localparam int GROUP_BITS = 3;
  localparam int MACROS = 22;

  // Geometry fixed point: 12 fraction bits
  localparam int COEFF_BITS = 16;
  localparam int OFFSET_TERM_BITS = 24;
  localparam int FRACTION_BITS = 12;

  // Accumulator entry
  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [COUNT_BITS-1:0] count;
    logic [SUM_BITS-1:0] sum;
  } entry_t;

  // Vote from a lane to a bank
  typedef struct packed {
    logic [3:0] bank;
    logic [BANK_ADDR_BITS-1:0] address;
    logic [1:0] entry;
    logic [SUM_BITS-1:0] charge;
  } vote_t;

  // Vote as a bank receives it
  typedef struct packed {
    logic [BANK_ADDR_BITS-1:0] address;
    logic [1:0] entry;
    logic [SUM_BITS-1:0] charge;
  } bank_vote_t;

  // Working copy of the geometry registers
  typedef struct packed {
    logic signed [COEFF_BITS-1:0] ku;
    logic signed [COEFF_BITS-1:0] kv;
    logic signed [OFFSET_TERM_BITS-1:0] c0;
    logic signed [COEFF_BITS-1:0] hu;
    logic signed [COEFF_BITS-1:0] hv;
    logic signed [OFFSET_TERM_BITS-1:0] h0;
    logic signed [15:0] h_min;
    logic signed [15:0] h_max;
    logic [4:0] tolerance;
    logic [3:0] charge_shift;
  } geometry_t;

  // Space point fields
  localparam int SP_BITS = 128;

  // Register addresses (word addresses)
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_MBIST_FAIL = 8'h02;
  localparam logic [7:0] REG_LANES = 8'h03;
  localparam logic [7:0] REG_KU = 8'h04;
  localparam logic [7:0] REG_KV = 8'h05;
  localparam logic [7:0] REG_C0 = 8'h06;
  localparam logic [7:0] REG_HU = 8'h07;
  localparam logic [7:0] REG_HV = 8'h08;
  localparam logic [7:0] REG_H0 = 8'h09;
  localparam logic [7:0] REG_H_MIN = 8'h0A;
  localparam logic [7:0] REG_H_MAX = 8'h0B;
  localparam logic [7:0] REG_TICK_TOLERANCE = 8'h0C;
  localparam logic [7:0] REG_CHARGE_SHIFT = 8'h0D;
  localparam logic [7:0] REG_THRESHOLD = 8'h0E;
  localparam logic [7:0] REG_TIMEOUT = 8'h0F;
  localparam logic [7:0] REG_OVERFLOW_U = 8'h10;
  localparam logic [7:0] REG_OVERFLOW_V = 8'h11;
  localparam logic [7:0] REG_OVERFLOW_C = 8'h12;
  localparam logic [7:0] REG_TIMEOUTS = 8'h13;
  localparam logic [7:0] REG_WIRE_DROPS = 8'h14;
  localparam logic [7:0] REG_LATE_WORDS = 8'h15;
  localparam logic [7:0] REG_START_DISCARDS = 8'h16;
  localparam logic [7:0] REG_WINDOWS = 8'h17;
  localparam logic [7:0] REG_SPACE_POINTS = 8'h18;
  localparam logic [7:0] REG_VOTES = 8'h19;
  localparam logic [7:0] REG_READOUT_LATENCY = 8'h1A;
  localparam logic [7:0] REG_FIRST_CHECK = 8'h1B;
  localparam logic [7:0] REG_LAST_CHECK = 8'h1C;
  localparam logic [7:0] REG_LANE_CHECKS = 8'h20;

endpackage
