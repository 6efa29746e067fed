// Shared sizes, encodings and pipeline latencies of sunstone-kva
package kva_pkg;

  // sizing
  parameter int PASS_TOKENS = 2;
  parameter int PARTS = 4;
  parameter int PAGE_TOKENS = 32;
  parameter int RANK = 32;
  parameter int DIM = 128;
  parameter int PAIRS = 64;
  parameter int MAX_LENGTH = 16384;
  parameter int PT_ENTRIES = 512;
  parameter int QUERY_SLOTS = 3;
  parameter int BASIS_SLOTS = 2;
  parameter int CHAINS_PART = 16;
  parameter int CHAINS_TOP = 8;
  parameter int CHAINS = PARTS * CHAINS_PART + CHAINS_TOP;
  parameter int MACROS = 37;

  // command opcodes
  parameter logic [7:0] OP_LOAD_BASIS = 8'h01;
  parameter logic [7:0] OP_LOAD_QUERY = 8'h02;
  parameter logic [7:0] OP_LOAD_FREQ = 8'h03;
  parameter logic [7:0] OP_LOAD_PAGES = 8'h04;
  parameter logic [7:0] OP_RUN = 8'h05;

  // ring registers (word addresses)
  parameter logic [6:0] REG_ID = 7'h00;
  parameter logic [6:0] REG_CONTROL = 7'h01;
  parameter logic [6:0] REG_AXI_ATTR = 7'h02;
  parameter logic [6:0] REG_STATUS = 7'h03;
  parameter logic [6:0] REG_ERRORS = 7'h04;
  parameter logic [6:0] REG_BIST_FAIL_LO = 7'h05;
  parameter logic [6:0] REG_BIST_FAIL_HI = 7'h06;
  parameter logic [6:0] REG_SCRATCH = 7'h07;
  // The low byte of ID is the design's revision.
  parameter logic [31:0] ID_VALUE = 32'h4B56_4104;

  // AXI_ATTR bit 5 (ARPROT[1]) is held at 1, so every read is non-secure, since a ring frame
  // carries no security state.
  parameter logic [6:0] AXI_ATTR_NONSECURE = 7'h20;
  parameter int RING_LATENCY = 3;
  parameter int RING_RESET_QUIET = 16;

  // arithmetic latencies in clk cycles, input register to output register
  parameter int LAT_DOT = 3;
  parameter int LAT_MUL = 2;
  parameter int LAT_ADD = 3;
  parameter int LAT_EXP = 12;
  parameter int LAT_SINCOS = 6;

endpackage
