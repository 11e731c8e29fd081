// Elastic buffer of one lane, from the lane clock into the core clock.
// Eight entries are written on the lane clock and read on the core clock, and each side sees the
// other's pointer in Gray code through a two-flop synchronizer. The read side moves blocks into a
// queue of two head registers as soon as they are visible, so a lane that leads the others keeps
// two of its blocks in the core domain while a lagging lane's block reaches the front head at once.
// A block that finds the buffer full is dropped and counted, and the count crosses in Gray code.
module rseq_plane_buffer (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        lane_reset_pin_n,
  input  logic        write_valid,
  input  logic        write_marker,
  input  logic [63:0] write_payload,
  input  logic        lane_locked,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_reset_pin_n,
  input  logic        consume,
  output logic        available,
  output logic        marker,
  output logic [63:0] payload,
  output logic        lane_up,
  output logic [7:0]  drop_count,

  input  logic        scan_mode,
  input  logic        scan_en
);

  localparam int ENTRIES = 8;

  // resets seen across the crossing
  logic core_reset_seen_n;
  logic lane_reset_seen_n;
  logic write_rst_n;
  logic read_rst_n;

  rseq_reset_sync u_core_reset_sync (
    .clk(lane_clk),
    .rst_n_in(core_reset_pin_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_reset_seen_n)
  );

  rseq_reset_sync u_lane_reset_sync (
    .clk(core_clk),
    .rst_n_in(lane_reset_pin_n),
    .scan_mode(scan_mode),
    .rst_n_out(lane_reset_seen_n)
  );

  assign write_rst_n = lane_rst_n & core_reset_seen_n;
  assign read_rst_n = core_rst_n & lane_reset_seen_n;

  // read pointer in the lane domain
  // The pointer synchronizers clear only with the other side's reset. When this side is reset
  // alone, the other side's pointer drops to zero within a few cycles, well inside the minimum
  // reset length, and arrives here as a plain Gray value.
  logic [3:0] read_gray;
  logic [3:0] read_gray_lane;

  rseq_sync2 #(
    .WIDTH(4)
  ) u_read_pointer_sync (
    .clk(lane_clk),
    .rst_n(core_reset_seen_n),
    .d(read_gray),
    .q(read_gray_lane)
  );

  // write pointer
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] write_next;
  logic full;
  logic write;
  logic drop;

  assign full = write_gray == {~read_gray_lane[3:2], read_gray_lane[1:0]};
  assign write = write_valid && !full;
  assign drop = write_valid && full;
  assign write_next = write_binary + 4'd1;

  always_ff @(posedge lane_clk) begin
    if (!write_rst_n) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else if (write) begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // entries
  logic [64:0] entry [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;
    logic [64:0] stored;

    rseq_clock_gate u_entry_gate (
      .clk(lane_clk),
      .enable(write && write_binary[2:0] == 3'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {write_marker, write_payload};
    end

    assign entry[i] = stored;
  end

  // dropped blocks
  logic [7:0] drop_binary;
  logic [7:0] drop_gray;
  logic [7:0] drop_next;

  assign drop_next = drop_binary + 8'd1;

  always_ff @(posedge lane_clk) begin
    if (!write_rst_n) begin
      drop_binary <= 8'd0;
      drop_gray <= 8'd0;
    end else if (drop) begin
      drop_binary <= drop_next;
      drop_gray <= drop_next ^ (drop_next >> 1);
    end
  end

  // lane state in the core domain
  logic [3:0] write_gray_core;
  logic [7:0] drop_gray_core;

  rseq_sync2 #(
    .WIDTH(4)
  ) u_write_pointer_sync (
    .clk(core_clk),
    .rst_n(lane_reset_seen_n),
    .d(write_gray),
    .q(write_gray_core)
  );

  rseq_sync2 #(
    .WIDTH(8)
  ) u_drop_count_sync (
    .clk(core_clk),
    .rst_n(lane_reset_seen_n),
    .d(drop_gray),
    .q(drop_gray_core)
  );

  rseq_sync2 #(
    .WIDTH(1)
  ) u_lane_up_sync (
    .clk(core_clk),
    .rst_n(lane_reset_seen_n),
    .d(lane_locked),
    .q(lane_up)
  );

  // drop count in binary
  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      drop_count <= 8'd0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        drop_count[i] <= ^(drop_gray_core >> i);
      end
    end
  end

  // read pointer
  logic [3:0] read_binary;
  logic [3:0] read_next;
  logic not_empty;
  logic front_valid;
  logic back_valid;
  logic advance;

  assign not_empty = write_gray_core != read_gray;
  assign advance = not_empty && (!back_valid || consume);
  assign read_next = read_binary + 4'd1;

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
    end else if (advance) begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // head queue
  logic [64:0] read_entry;
  logic [64:0] back_head;
  logic front_load;
  logic back_load;
  logic front_clk;
  logic back_clk;

  assign read_entry = entry[read_binary[2:0]];
  assign front_load = (!front_valid || consume) && (back_valid || not_empty);
  assign back_load = not_empty && front_valid && (back_valid == consume);

  rseq_clock_gate u_front_gate (
    .clk(core_clk),
    .enable(front_load),
    .test_enable(scan_en),
    .gated_clk(front_clk)
  );

  rseq_clock_gate u_back_gate (
    .clk(core_clk),
    .enable(back_load),
    .test_enable(scan_en),
    .gated_clk(back_clk)
  );

  always_ff @(posedge front_clk) begin
    {marker, payload} <= back_valid ? back_head : read_entry;
  end

  always_ff @(posedge back_clk) begin
    back_head <= read_entry;
  end

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      front_valid <= 1'b0;
      back_valid <= 1'b0;
    end else begin
      front_valid <= front_load || (front_valid && !consume);
      back_valid <= back_load || (back_valid && !consume);
    end
  end

  assign available = front_valid;

endmodule
