// Resequencer core: everything of the top but the plane partitions and the core clock mux.
// Rows are written into per-plane cell buffers, completed cells are numbered with their frame and
// linked into per-(source, plane) queues by each plane's queue engine, the arbiter replays each
// source's rotation and the granted cells reach the egress three cycles after their grant.
module rseq_core
  import rseq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [3:0]            row_valid,
  input  logic [3:0]            row_first,
  input  logic [3:0]            row_last,
  input  logic [3:0]            row_crc_ok,
  input  logic [3:0][255:0]     row_data,
  input  logic [3:0][3:0]       stat_lane_up,
  input  logic [3:0]            stat_aligned,
  input  logic [3:0]            stat_align_loss,
  input  logic [3:0][31:0]      stat_block_drops,

  output logic                  eg_valid,
  input  logic                  eg_ready,
  output logic [1023:0]         eg_data,
  output logic [31:0]           eg_header
);

  // initialization
  logic init_busy;
  logic init_done;
  logic [5:0] init_index;

  // configuration state
  logic [NUM_SOURCES-1:0] enabled;
  logic [NUM_SOURCES-1:0] draining;
  logic [NUM_SOURCES-1:0] restart_request;
  logic [12:0] frame_cells;
  logic [15:0] skip_cycles;

  // per-plane signals
  logic [3:0][3:0][255:0] read_data;
  logic [3:0] buffer_read;
  logic [3:0][SLOT_BITS-1:0] buffer_read_slot;
  logic [3:0] engine_free;
  logic [3:0][SLOT_BITS-1:0] engine_free_slot;
  logic [3:0] drop_free;
  logic [3:0][SLOT_BITS-1:0] drop_free_slot;
  logic [3:0] write_yield;
  logic [3:0][SLOT_BITS:0] free_count;
  logic [3:0] done_valid;
  logic [3:0][SOURCE_BITS-1:0] done_source;
  logic [3:0][SLOT_BITS-1:0] done_slot;
  logic [3:0] done_first;
  logic [3:0] done_parity;
  logic [3:0][1:0] done_kind;
  logic [3:0] drop_header;
  logic [3:0] drop_invalid;
  logic [3:0] drop_config;
  // Only plane 0 carries configuration commands.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] command_valid;
  logic [3:0][31:0] command;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] completion_blocked;
  logic [3:0] drain_issued;
  logic [3:0] set_valid;
  logic [3:0][SOURCE_BITS-1:0] set_source;
  logic [3:0] set_hole;
  logic [3:0][LEVEL_BITS-1:0] set_holes;
  logic [3:0] set_first;
  logic [3:0][FRAME_BITS-1:0] set_frame;
  logic [3:0] update_valid;
  logic [3:0][SOURCE_BITS-1:0] update_source;
  logic [3:0] update_cells_valid;
  logic [3:0] update_cells;
  logic [3:0][LEVEL_BITS-1:0] update_holes;
  logic [3:0] update_head_valid;
  logic [3:0] update_first;
  logic [3:0][FRAME_BITS-1:0] update_frame;
  logic [3:0] drop_disabled;
  logic [3:0] crc_hole;
  logic [3:0] full_hole;
  logic [3:0] kept_hole;
  logic [3:0] drained_cell;
  logic [3:0] numbered;
  logic [3:0][SOURCE_BITS-1:0] numbered_source;
  logic [3:0][1:0] numbered_ahead;
  logic [3:0][NUM_SOURCES-1:0] stale;
  logic [3:0][NUM_SOURCES-1:0] fresh;

  // arbiter and drain signals
  logic [3:0][NUM_SOURCES-1:0] nonempty;
  logic [3:0][NUM_SOURCES-1:0] hole;
  logic [3:0][2:0] engine_op;
  logic [3:0][SOURCE_BITS-1:0] engine_source;
  logic [3:0][LEVEL_BITS-1:0] engine_holes;
  logic [NUM_SOURCES-1:0] frame_done;
  logic [NUM_SOURCES-1:0][FRAME_BITS-1:0] arrival_frame;
  logic [NUM_SOURCES-1:0] backlog_short;
  logic [NUM_SOURCES-1:0] backlog_far;
  logic [NUM_SOURCES-1:0] late;
  logic timeout_valid;
  logic [SOURCE_BITS-1:0] timeout_source;
  logic [SOURCE_BITS-1:0] event_source;
  logic event_discard;
  logic grant_cell;
  logic grant_status;
  logic [1:0] grant_plane;
  logic [22:0] grant_header;
  logic [3:0] drain_claim;
  logic [3:0] drain_request;
  logic [SOURCE_BITS-1:0] drain_source;
  logic drain_done;

  for (genvar p = 0; p < 4; p++) begin : g_plane
    rseq_cell_buffer #(
      .PLANE(p)
    ) u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .active(init_done),
      .row_valid(row_valid[p]),
      .row_first(row_first[p]),
      .row_last(row_last[p]),
      .row_crc_ok(row_crc_ok[p]),
      .row_data(row_data[p]),
      .read_enable(buffer_read[p]),
      .read_slot(buffer_read_slot[p]),
      .read_data(read_data[p]),
      .engine_free(engine_free[p]),
      .engine_free_slot(engine_free_slot[p]),
      .drop_free(drop_free[p]),
      .drop_free_slot(drop_free_slot[p]),
      .write_yield(write_yield[p]),
      .free_count(free_count[p]),
      .done_valid(done_valid[p]),
      .done_source(done_source[p]),
      .done_slot(done_slot[p]),
      .done_first(done_first[p]),
      .done_parity(done_parity[p]),
      .done_kind(done_kind[p]),
      .drop_header(drop_header[p]),
      .drop_invalid(drop_invalid[p]),
      .drop_config(drop_config[p]),
      .command_valid(command_valid[p]),
      .command(command[p])
    );

    rseq_queue_engine #(
      .PLANE(p)
    ) u_engine (
      .clk(clk),
      .rst_n(rst_n),
      .init_write(init_busy),
      .init_index(init_index),
      .done_valid(done_valid[p]),
      .done_source(done_source[p]),
      .done_slot(done_slot[p]),
      .done_first(done_first[p]),
      .done_parity(done_parity[p]),
      .done_kind(done_kind[p]),
      .completion_blocked(completion_blocked[p]),
      .grant_op(engine_op[p]),
      .grant_source(engine_source[p]),
      .grant_holes(engine_holes[p]),
      .drain_request(drain_request[p]),
      .drain_source(drain_source),
      .drain_issued(drain_issued[p]),
      .enabled(enabled),
      .nonempty(nonempty[p]),
      .arrival_frame(arrival_frame),
      .backlog_short(backlog_short),
      .stale(stale[p]),
      .fresh(fresh[p]),
      .numbered(numbered[p]),
      .numbered_source(numbered_source[p]),
      .numbered_ahead(numbered_ahead[p]),
      .set_valid(set_valid[p]),
      .set_source(set_source[p]),
      .set_hole(set_hole[p]),
      .set_holes(set_holes[p]),
      .set_first(set_first[p]),
      .set_frame(set_frame[p]),
      .update_valid(update_valid[p]),
      .update_source(update_source[p]),
      .update_cells_valid(update_cells_valid[p]),
      .update_cells(update_cells[p]),
      .update_holes(update_holes[p]),
      .update_head_valid(update_head_valid[p]),
      .update_first(update_first[p]),
      .update_frame(update_frame[p]),
      .read_enable(buffer_read[p]),
      .read_slot(buffer_read_slot[p]),
      .engine_free(engine_free[p]),
      .engine_free_slot(engine_free_slot[p]),
      .drop_free(drop_free[p]),
      .drop_free_slot(drop_free_slot[p]),
      .drop_disabled(drop_disabled[p]),
      .crc_hole(crc_hole[p]),
      .full_hole(full_hole[p]),
      .kept_hole(kept_hole[p]),
      .drained_cell(drained_cell[p])
    );
  end

  // seed table
  logic hold;
  logic seed_busy;
  logic seed_write;
  logic [SOURCE_BITS-1:0] seed_source;
  logic [15:0] seed_value;
  logic [NUM_SOURCES-1:0] step_request;
  logic restart_valid;
  logic [SOURCE_BITS-1:0] restart_source;
  logic [1:0] restart_plane;
  logic [1:0] restart_next;
  logic step_valid;
  logic [SOURCE_BITS-1:0] step_source;
  logic [1:0] step_next;

  rseq_seed_engine u_seed (
    .clk(clk),
    .rst_n(rst_n),
    .init_busy(init_busy),
    .init_done(init_done),
    .init_index(init_index),
    .seed_write(seed_write),
    .seed_source(seed_source),
    .seed_value(seed_value),
    .hold(hold),
    .restart_request(restart_request),
    .step_request(step_request),
    .busy(seed_busy),
    .restart_valid(restart_valid),
    .restart_source(restart_source),
    .restart_plane(restart_plane),
    .restart_next(restart_next),
    .step_valid(step_valid),
    .step_source(step_source),
    .step_next(step_next)
  );

  // arrival frames
  rseq_frames u_frames (
    .clk(clk),
    .rst_n(rst_n),
    .restart_valid(restart_valid),
    .restart_source(restart_source),
    .stat_aligned(stat_aligned),
    .numbered(numbered),
    .numbered_source(numbered_source),
    .numbered_ahead(numbered_ahead),
    .frame_done(frame_done),
    .timeout_valid(timeout_valid),
    .timeout_source(timeout_source),
    .discard_valid(event_discard),
    .discard_source(event_source),
    .arrival_frame(arrival_frame),
    .backlog_short(backlog_short),
    .backlog_far(backlog_far),
    .late(late),
    .stale(stale),
    .fresh(fresh)
  );

  // configuration
  logic status_taken;
  logic status_request;
  logic [7:0] status_tag;
  logic refused;

  rseq_config u_config (
    .clk(clk),
    .rst_n(rst_n),
    .command_valid(command_valid[0]),
    .command(command[0]),
    .seed_busy(seed_busy),
    .hold(hold),
    .seed_write(seed_write),
    .seed_source(seed_source),
    .seed_value(seed_value),
    .restart_valid(restart_valid),
    .restart_source(restart_source),
    .drain_done(drain_done),
    .drain_source(drain_source),
    .enabled(enabled),
    .draining(draining),
    .restart_request(restart_request),
    .frame_cells(frame_cells),
    .skip_cycles(skip_cycles),
    .status_taken(status_taken),
    .status_request(status_request),
    .status_tag(status_tag),
    .refused(refused)
  );

  rseq_drain u_drain (
    .clk(clk),
    .rst_n(rst_n),
    .draining(draining),
    .nonempty(nonempty),
    .hole(hole),
    .drain_issued(drain_issued),
    .drain_claim(drain_claim),
    .drain_request(drain_request),
    .drain_source(drain_source),
    .drain_done(drain_done)
  );

  // arbiter
  logic output_valid;
  logic [2:0] backing_count;
  logic [5:0] event_skip_hole;
  logic [6:0] event_skip;

  rseq_arbiter u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .enabled(enabled),
    .backlog_far(backlog_far),
    .late(late),
    .aligned(stat_aligned),
    .frame_cells(frame_cells),
    .skip_cycles(skip_cycles),
    .restart_valid(restart_valid),
    .restart_source(restart_source),
    .restart_plane(restart_plane),
    .restart_next(restart_next),
    .step_valid(step_valid),
    .step_source(step_source),
    .step_next(step_next),
    .step_request(step_request),
    .set_valid(set_valid),
    .set_source(set_source),
    .set_hole(set_hole),
    .set_holes(set_holes),
    .set_first(set_first),
    .set_frame(set_frame),
    .update_valid(update_valid),
    .update_source(update_source),
    .update_cells_valid(update_cells_valid),
    .update_cells(update_cells),
    .update_holes(update_holes),
    .update_head_valid(update_head_valid),
    .update_first(update_first),
    .update_frame(update_frame),
    .nonempty(nonempty),
    .hole(hole),
    .write_yield(write_yield),
    .completion_blocked(completion_blocked),
    .drain_claim(drain_claim),
    .output_valid(output_valid),
    .backing_count(backing_count),
    .status_request(status_request),
    .status_taken(status_taken),
    .engine_op(engine_op),
    .engine_source(engine_source),
    .engine_holes(engine_holes),
    .frame_done(frame_done),
    .timeout_valid(timeout_valid),
    .timeout_source(timeout_source),
    .event_source(event_source),
    .grant_cell(grant_cell),
    .grant_status(grant_status),
    .grant_plane(grant_plane),
    .grant_header(grant_header),
    .event_skip_hole(event_skip_hole),
    .event_skip(event_skip),
    .event_discard(event_discard)
  );

  // egress pipeline, stages 2 and 3
  logic stage2_cell;
  logic stage2_status;
  logic [1:0] stage2_plane;
  logic [22:0] stage2_header;
  logic [7:0] stage2_tag;
  logic stage3_cell;
  logic stage3_status;
  logic [1:0] stage3_plane;
  logic [22:0] stage3_header;
  logic [7:0] stage3_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_cell <= 1'b0;
      stage2_status <= 1'b0;
      stage2_plane <= '0;
      stage2_header <= '0;
      stage2_tag <= '0;
      stage3_cell <= 1'b0;
      stage3_status <= 1'b0;
      stage3_plane <= '0;
      stage3_header <= '0;
      stage3_tag <= '0;
    end else begin
      stage2_cell <= grant_cell;
      stage2_status <= grant_status;
      stage2_plane <= grant_plane;
      stage2_header <= grant_status ? 23'(CONFIG_SOURCE) : grant_header;
      stage2_tag <= status_tag;
      stage3_cell <= stage2_cell;
      stage3_status <= stage2_status;
      stage3_plane <= stage2_plane;
      stage3_header <= stage2_header;
      stage3_tag <= stage2_tag;
    end
  end

  // status cell and counters
  logic [31:0][31:0] status_words;
  logic transfer_cell;

  rseq_status u_status (
    .clk(clk),
    .rst_n(rst_n),
    .emitted(transfer_cell),
    .hole_skipped(event_skip_hole),
    .position_skipped(event_skip),
    .discarded(event_discard),
    .drained_cell(drained_cell),
    .drop_invalid(drop_invalid),
    .drop_disabled(drop_disabled),
    .drop_header(drop_header),
    .crc_hole(crc_hole),
    .full_hole(full_hole),
    .kept_hole(kept_hole),
    .drop_config(drop_config),
    .refused(refused),
    .stat_lane_up(stat_lane_up),
    .stat_aligned(stat_aligned),
    .stat_align_loss(stat_align_loss),
    .stat_block_drops(stat_block_drops),
    .enabled(enabled),
    .draining(draining),
    .frame_cells(frame_cells),
    .skip_cycles(skip_cycles),
    .free_count(free_count),
    .tag(stage3_tag),
    .capture(stage3_status),
    .words(status_words)
  );

  // egress
  rseq_egress u_egress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .arrive(stage3_cell | stage3_status),
    .arrive_status(stage3_status),
    .arrive_plane(stage3_plane),
    .arrive_header(stage3_header),
    .plane_data(read_data),
    .status_data(status_words),
    .eg_ready(eg_ready),
    .eg_valid(eg_valid),
    .eg_data(eg_data),
    .eg_header(eg_header),
    .backing_count(backing_count),
    .transfer_cell(transfer_cell)
  );

  assign output_valid = eg_valid;

  // pipeline alignment
  emit_meets_read: assert property (@(posedge clk) disable iff (!rst_n) stage2_cell |-> buffer_read[stage2_plane])
    else $error("emission in G+2 without its buffer read");

endmodule
