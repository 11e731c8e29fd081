// Abeokuta-RSEQ sizes and shared constants
package rseq_pkg;

  // sizes
  localparam int NUM_SOURCES = 64;
  localparam int SOURCE_BITS = $clog2(NUM_SOURCES);
  localparam int AM_ROWS = 4096;
  localparam int PLANES = 4;
  localparam int LANES = 4;
  localparam int SLOTS = 64;
  localparam int SLOT_BITS = 6;

  // scan
  localparam int PLANE_CHAINS = 18;
  localparam int TOP_OWN_CHAINS = 24;
  localparam int TOP_CHAINS = PLANES * PLANE_CHAINS + TOP_OWN_CHAINS;

  // cell header
  localparam logic [6:0] CONFIG_SOURCE = 7'd127;

  // alignment marker payload bits 55:0
  localparam logic [55:0] AM_PATTERN = 56'hA5C3_9669_3C5A_F0;

  // configuration commands
  localparam logic [7:0] CMD_FRAME_CELLS = 8'h01;
  localparam logic [7:0] CMD_SKIP_CYCLES = 8'h02;
  localparam logic [7:0] CMD_SEED = 8'h03;
  localparam logic [7:0] CMD_ENABLE = 8'h04;
  localparam logic [7:0] CMD_DISABLE = 8'h05;
  localparam logic [7:0] CMD_STATUS = 8'h06;

  // reset values
  localparam int DEFAULT_FRAME_CELLS = 256;
  localparam int DEFAULT_SKIP_CYCLES = 256;

endpackage
