// Counters and the words of the status cell
module rseq_status
  import rseq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   emitted,
  input  logic [5:0]             hole_skipped,
  input  logic [6:0]             position_skipped,
  input  logic                   discarded,
  input  logic [3:0]             drained_cell,
  input  logic [3:0]             drop_invalid,
  input  logic [3:0]             drop_disabled,
  input  logic [3:0]             drop_header,
  input  logic [3:0]             crc_hole,
  input  logic [3:0]             full_hole,
  input  logic [3:0]             kept_hole,
  input  logic [3:0]             drop_config,
  input  logic                   refused,

  input  logic [3:0][3:0]        stat_lane_up,
  input  logic [3:0]             stat_aligned,
  input  logic [3:0]             stat_align_loss,
  input  logic [3:0][31:0]       stat_block_drops,

  input  logic [NUM_SOURCES-1:0] enabled,
  input  logic [NUM_SOURCES-1:0] draining,
  input  logic [12:0]            frame_cells,
  input  logic [15:0]            skip_cycles,
  input  logic [3:0][SLOT_BITS:0] free_count,
  input  logic [7:0]             tag,
  input  logic                   capture,
  output logic [31:0][31:0]      words
);

  // counters
  // Each count takes at most a few events a cycle. Holes and positions skipped come by runs.
  localparam int COUNTERS = 13;

  logic [COUNTERS-1:0][3:0] increment;
  logic [6:0] holes_held;
  logic [6:0] skips_held;
  logic [COUNTERS-1:0][3:0] increment_held;
  logic [COUNTERS-1:0][31:0] count;

  assign increment[0] = 4'(emitted);
  assign increment[1] = '0;
  assign increment[2] = '0;
  assign increment[3] = 4'(discarded) + 4'($countones(drained_cell));
  assign increment[4] = 4'($countones(drop_invalid)) + 4'($countones(drop_disabled));
  assign increment[5] = 4'($countones(drop_header));
  assign increment[6] = 4'($countones(crc_hole));
  assign increment[7] = 4'($countones(full_hole)) + 4'($countones(kept_hole));
  assign increment[8] = 4'($countones(drop_config)) + 4'(refused);
  for (genvar p = 0; p < 4; p++) begin : g_loss
    assign increment[9+p] = 4'(stat_align_loss[p]);
  end

  // The events are registered before the adders, so the counters run one cycle behind them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_held <= '0;
      holes_held <= '0;
      skips_held <= '0;
      count <= '0;
    end else begin
      increment_held <= increment;
      holes_held <= 7'(hole_skipped);
      skips_held <= position_skipped;
      for (int c = 0; c < COUNTERS; c++) begin
        if (c == 1) begin
          count[c] <= count[c] + 32'(holes_held);
        end else if (c == 2) begin
          count[c] <= count[c] + 32'(skips_held);
        end else begin
          count[c] <= count[c] + 32'(increment_held[c]);
        end
      end
    end
  end

  // drops for a full plane buffer, counted by plane
  // Each count sees its event one cycle late, as count 7 does, so the four sum to word 13 in
  // every status cell. A cell kept as a hole reaches its count from Q3, so a plane can take two
  // drops in one cycle.
  logic [3:0] full_drop_held;
  logic [3:0] second_drop_held;
  logic [3:0][31:0] full_drop_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_drop_held <= '0;
      second_drop_held <= '0;
      full_drop_count <= '0;
    end else begin
      full_drop_held <= full_hole | kept_hole;
      second_drop_held <= full_hole & kept_hole;
      for (int p = 0; p < 4; p++) begin
        full_drop_count[p] <= full_drop_count[p] + 32'(full_drop_held[p]) + 32'(second_drop_held[p]);
      end
    end
  end

  // buffer-full flags, status word 0 bits 19:16
  // Plane p's flag is set at the edge at which its count takes a drop, and cleared at the edge that
  // captures a status cell (capture is high in that cell's last cycle). A drop taken at the
  // capturing edge sets it again, so each status cell's flag is 1 exactly when word 28 + p has moved
  // since the status cell before it, or since core reset.
  logic [3:0] full_drop_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_drop_flag <= '0;
    end else begin
      full_drop_flag <= full_drop_held | (full_drop_flag & {4{!capture}});
    end
  end

  // status words
  logic [63:0] enabled_wide;
  logic [63:0] draining_wide;

  assign enabled_wide = 64'(enabled);
  assign draining_wide = 64'(draining);

  always_comb begin
    words = '0;
    words[0] = {12'd0, full_drop_flag, tag, 1'b0, CONFIG_SOURCE};
    words[1] = enabled_wide[31:0];
    words[2] = enabled_wide[63:32];
    words[3] = draining_wide[31:0];
    words[4] = draining_wide[63:32];
    words[5] = {skip_cycles, 3'd0, frame_cells};
    for (int c = 0; c < 9; c++) begin
      words[6+c] = count[c];
    end
    for (int p = 0; p < 4; p++) begin
      words[15][5*p +: 5] = {stat_aligned[p], stat_lane_up[p]};
      words[16+p] = stat_block_drops[p];
      words[20+p] = count[9+p];
      words[24+p] = 32'(free_count[p]);
      words[28+p] = full_drop_count[p];
    end
  end

endmodule
