// Abeokuta-RSEQ sizes and shared constants
package rseq_pkg;

  // sizes
  localparam int NUM_SOURCES = 32;
  localparam int SOURCE_BITS = $clog2(NUM_SOURCES);
  localparam int AM_ROWS = 4096;
  localparam int PLANES = 4;
  localparam int LANES = 4;
  localparam int SLOTS = 64;
  localparam int SLOT_BITS = 6;

  // scan
  localparam int PLANE_CHAINS = 18;
  localparam int TOP_OWN_CHAINS = 32;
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

  // resequencer core
  localparam int HOLE_BITS = 20;
  localparam int LINK_HOLE_BITS = 15;
  localparam int FRAME_BITS = 6;
  localparam int BACKLOG_BITS = 19;
  localparam int BACKLOG_FRAMES = 59;
  localparam int BACKLOG_FAR = 30;
  localparam int LEVEL_BITS = 4;
  localparam int LEVEL_COARSE = 14;
  localparam int LEVEL_FULL_HOLES = 30;
  localparam int SHIFT_BITS = 5;
  localparam int EGRESS_CELLS = 5;

  // Hole levels 0 to 13 are exact, 14 stands for 14 to 29 head holes and 15 for 30 or more. A
  // source has at most 15 holes of a plane in flight, so a level of 15 still leaves 15.
  function automatic logic [LEVEL_BITS-1:0] hole_level_code(logic [HOLE_BITS-1:0] holes);
    if (holes >= HOLE_BITS'(LEVEL_FULL_HOLES)) begin
      return '1;
    end else if (holes >= HOLE_BITS'(LEVEL_COARSE)) begin
      return LEVEL_BITS'(LEVEL_COARSE);
    end
    return LEVEL_BITS'(holes);
  endfunction

  // completion kinds
  localparam logic [1:0] DONE_CELL = 2'd0;
  localparam logic [1:0] DONE_CRC_HOLE = 2'd1;
  localparam logic [1:0] DONE_FULL_HOLE = 2'd2;

  // queue engine operations
  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_EMIT = 3'd1;
  localparam logic [2:0] OP_DISCARD = 3'd2;
  localparam logic [2:0] OP_SKIP_HOLE = 3'd3;
  localparam logic [2:0] OP_ENQUEUE = 3'd4;
  localparam logic [2:0] OP_HOLE = 3'd5;
  localparam logic [2:0] OP_DRAIN = 3'd6;

endpackage
