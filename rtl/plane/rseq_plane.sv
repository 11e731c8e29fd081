// Plane partition: four lane receivers, their elastic buffers, deskew and cell delineation
module rseq_plane (
  input  logic         rx_lclk0,
  input  logic         rx_lclk1,
  input  logic         rx_lclk2,
  input  logic         rx_lclk3,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic [65:0]  rx_data0,
  input  logic [65:0]  rx_data1,
  input  logic [65:0]  rx_data2,
  input  logic [65:0]  rx_data3,

  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         row_valid,
  output logic         row_first,
  output logic         row_last,
  output logic         row_crc_ok,
  output logic [255:0] row_data,
  output logic [3:0]   stat_lane_up,
  output logic         stat_aligned,
  output logic         stat_align_loss,
  output logic [31:0]  stat_block_drops,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  // lane pins
  logic [3:0] lane_clock_pin;
  logic [3:0] lane_reset_pin_n;
  logic [65:0] lane_data_pin [4];

  assign lane_clock_pin = {rx_lclk3, rx_lclk2, rx_lclk1, rx_lclk0};
  assign lane_reset_pin_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign lane_data_pin[0] = rx_data0;
  assign lane_data_pin[1] = rx_data1;
  assign lane_data_pin[2] = rx_data2;
  assign lane_data_pin[3] = rx_data3;

  // core reset
  logic core_reset_n;

  rseq_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_reset_n)
  );

  // lanes
  logic [3:0] consume;
  logic [3:0] available;
  logic [3:0] marker;
  logic [255:0] oldest_row;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic lane_clk;
    logic lane_reset_n;
    logic block_valid;
    logic block_marker;
    logic [63:0] block_payload;
    logic locked;

    rseq_clock_mux u_clock_mux (
      .clk_func(lane_clock_pin[l]),
      .clk_scan(scan_clk),
      .select_scan(scan_mode),
      .clk_out(lane_clk)
    );

    rseq_reset_sync u_reset_sync (
      .clk(lane_clk),
      .rst_n_in(lane_reset_pin_n[l]),
      .scan_mode(scan_mode),
      .rst_n_out(lane_reset_n)
    );

    rseq_plane_lane #(
      .LANE(2'(l))
    ) u_receiver (
      .clk(lane_clk),
      .rst_n(lane_reset_n),
      .rx_data(lane_data_pin[l]),
      .block_valid(block_valid),
      .block_marker(block_marker),
      .block_payload(block_payload),
      .locked(locked)
    );

    rseq_plane_buffer u_buffer (
      .lane_clk(lane_clk),
      .lane_rst_n(lane_reset_n),
      .lane_reset_pin_n(lane_reset_pin_n[l]),
      .write_valid(block_valid),
      .write_marker(block_marker),
      .write_payload(block_payload),
      .lane_locked(locked),
      .core_clk(core_clk),
      .core_rst_n(core_reset_n),
      .core_reset_pin_n(core_rst_n),
      .consume(consume[l]),
      .available(available[l]),
      .marker(marker[l]),
      .payload(oldest_row[64 * l +: 64]),
      .lane_up(stat_lane_up[l]),
      .drop_count(stat_block_drops[8 * l +: 8]),
      .scan_mode(scan_mode),
      .scan_en(scan_en)
    );
  end

  // deskew
  logic row_pop;
  logic row_marker;
  logic aligned;

  rseq_plane_deskew u_deskew (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .lane_up(stat_lane_up),
    .available(available),
    .marker(marker),
    .consume(consume),
    .row_pop(row_pop),
    .row_marker(row_marker),
    .aligned(aligned)
  );

  // cells
  rseq_plane_cells u_cells (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .aligned(aligned),
    .row_pop(row_pop),
    .row_marker(row_marker),
    .row_in(oldest_row),
    .row_valid(row_valid),
    .row_first(row_first),
    .row_last(row_last),
    .row_crc_ok(row_crc_ok),
    .row_data(row_data),
    .delineating(stat_aligned),
    .align_loss(stat_align_loss),
    .scan_en(scan_en)
  );

  // The flow stitches the scan chains and drives these outputs.
  assign scan_out = 18'd0;

endmodule
