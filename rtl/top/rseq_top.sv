// Abeokuta-RSEQ top: four plane partitions, the core clock mux and the resequencer core
module rseq_top
  import rseq_pkg::*;
(
  input  logic          rx_lclk0,
  input  logic          rx_lclk1,
  input  logic          rx_lclk2,
  input  logic          rx_lclk3,
  input  logic          rx_lclk4,
  input  logic          rx_lclk5,
  input  logic          rx_lclk6,
  input  logic          rx_lclk7,
  input  logic          rx_lclk8,
  input  logic          rx_lclk9,
  input  logic          rx_lclk10,
  input  logic          rx_lclk11,
  input  logic          rx_lclk12,
  input  logic          rx_lclk13,
  input  logic          rx_lclk14,
  input  logic          rx_lclk15,
  input  logic          rx_rst_n0,
  input  logic          rx_rst_n1,
  input  logic          rx_rst_n2,
  input  logic          rx_rst_n3,
  input  logic          rx_rst_n4,
  input  logic          rx_rst_n5,
  input  logic          rx_rst_n6,
  input  logic          rx_rst_n7,
  input  logic          rx_rst_n8,
  input  logic          rx_rst_n9,
  input  logic          rx_rst_n10,
  input  logic          rx_rst_n11,
  input  logic          rx_rst_n12,
  input  logic          rx_rst_n13,
  input  logic          rx_rst_n14,
  input  logic          rx_rst_n15,
  input  logic [65:0]   rx_data0,
  input  logic [65:0]   rx_data1,
  input  logic [65:0]   rx_data2,
  input  logic [65:0]   rx_data3,
  input  logic [65:0]   rx_data4,
  input  logic [65:0]   rx_data5,
  input  logic [65:0]   rx_data6,
  input  logic [65:0]   rx_data7,
  input  logic [65:0]   rx_data8,
  input  logic [65:0]   rx_data9,
  input  logic [65:0]   rx_data10,
  input  logic [65:0]   rx_data11,
  input  logic [65:0]   rx_data12,
  input  logic [65:0]   rx_data13,
  input  logic [65:0]   rx_data14,
  input  logic [65:0]   rx_data15,

  input  logic          core_clk,
  input  logic          core_rst_n,
  output logic          eg_valid,
  input  logic          eg_ready,
  output logic [1023:0] eg_data,
  output logic [31:0]   eg_header,

  input  logic          scan_clk,
  input  logic          scan_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0] scan_out
);

  // core clock and reset
  logic clk;
  logic rst_n;

  rseq_clock_mux u_core_clock_mux (
    .clk_func(core_clk),
    .clk_scan(scan_clk),
    .select_scan(scan_mode),
    .clk_out(clk)
  );

  rseq_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_n)
  );

  // partition scan clocks
  // Each partition's scan clock pin takes the core clock mux's output through a gate that opens in
  // scan mode, so that in shift mode its lane and core domains share one clock path from the mux
  // on, and in the functional mode the pin stays low.
  logic [3:0] plane_scan_clk;

  for (genvar plane = 0; plane < 4; plane++) begin : g_scan_clock
    rseq_clock_gate u_gate (
      .clk(clk),
      .enable(scan_mode),
      .test_enable(scan_en),
      .gated_clk(plane_scan_clk[plane])
    );
  end

  // planes
  logic [3:0] row_valid;
  logic [3:0] row_first;
  logic [3:0] row_last;
  logic [3:0] row_crc_ok;
  logic [3:0][255:0] row_data;
  logic [3:0][3:0] stat_lane_up;
  logic [3:0] stat_aligned;
  logic [3:0] stat_align_loss;
  logic [3:0][31:0] stat_block_drops;

  rseq_plane u_plane0 (
    .rx_lclk0(rx_lclk0),
    .rx_lclk1(rx_lclk1),
    .rx_lclk2(rx_lclk2),
    .rx_lclk3(rx_lclk3),
    .rx_rst_n0(rx_rst_n0),
    .rx_rst_n1(rx_rst_n1),
    .rx_rst_n2(rx_rst_n2),
    .rx_rst_n3(rx_rst_n3),
    .rx_data0(rx_data0),
    .rx_data1(rx_data1),
    .rx_data2(rx_data2),
    .rx_data3(rx_data3),
    .core_clk(clk),
    .core_rst_n(core_rst_n),
    .row_valid(row_valid[0]),
    .row_first(row_first[0]),
    .row_last(row_last[0]),
    .row_crc_ok(row_crc_ok[0]),
    .row_data(row_data[0]),
    .stat_lane_up(stat_lane_up[0]),
    .stat_aligned(stat_aligned[0]),
    .stat_align_loss(stat_align_loss[0]),
    .stat_block_drops(stat_block_drops[0]),
    .scan_clk(plane_scan_clk[0]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[17:0]),
    .scan_out(scan_out[17:0])
  );

  rseq_plane u_plane1 (
    .rx_lclk0(rx_lclk4),
    .rx_lclk1(rx_lclk5),
    .rx_lclk2(rx_lclk6),
    .rx_lclk3(rx_lclk7),
    .rx_rst_n0(rx_rst_n4),
    .rx_rst_n1(rx_rst_n5),
    .rx_rst_n2(rx_rst_n6),
    .rx_rst_n3(rx_rst_n7),
    .rx_data0(rx_data4),
    .rx_data1(rx_data5),
    .rx_data2(rx_data6),
    .rx_data3(rx_data7),
    .core_clk(clk),
    .core_rst_n(core_rst_n),
    .row_valid(row_valid[1]),
    .row_first(row_first[1]),
    .row_last(row_last[1]),
    .row_crc_ok(row_crc_ok[1]),
    .row_data(row_data[1]),
    .stat_lane_up(stat_lane_up[1]),
    .stat_aligned(stat_aligned[1]),
    .stat_align_loss(stat_align_loss[1]),
    .stat_block_drops(stat_block_drops[1]),
    .scan_clk(plane_scan_clk[1]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[35:18]),
    .scan_out(scan_out[35:18])
  );

  rseq_plane u_plane2 (
    .rx_lclk0(rx_lclk8),
    .rx_lclk1(rx_lclk9),
    .rx_lclk2(rx_lclk10),
    .rx_lclk3(rx_lclk11),
    .rx_rst_n0(rx_rst_n8),
    .rx_rst_n1(rx_rst_n9),
    .rx_rst_n2(rx_rst_n10),
    .rx_rst_n3(rx_rst_n11),
    .rx_data0(rx_data8),
    .rx_data1(rx_data9),
    .rx_data2(rx_data10),
    .rx_data3(rx_data11),
    .core_clk(clk),
    .core_rst_n(core_rst_n),
    .row_valid(row_valid[2]),
    .row_first(row_first[2]),
    .row_last(row_last[2]),
    .row_crc_ok(row_crc_ok[2]),
    .row_data(row_data[2]),
    .stat_lane_up(stat_lane_up[2]),
    .stat_aligned(stat_aligned[2]),
    .stat_align_loss(stat_align_loss[2]),
    .stat_block_drops(stat_block_drops[2]),
    .scan_clk(plane_scan_clk[2]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[53:36]),
    .scan_out(scan_out[53:36])
  );

  rseq_plane u_plane3 (
    .rx_lclk0(rx_lclk12),
    .rx_lclk1(rx_lclk13),
    .rx_lclk2(rx_lclk14),
    .rx_lclk3(rx_lclk15),
    .rx_rst_n0(rx_rst_n12),
    .rx_rst_n1(rx_rst_n13),
    .rx_rst_n2(rx_rst_n14),
    .rx_rst_n3(rx_rst_n15),
    .rx_data0(rx_data12),
    .rx_data1(rx_data13),
    .rx_data2(rx_data14),
    .rx_data3(rx_data15),
    .core_clk(clk),
    .core_rst_n(core_rst_n),
    .row_valid(row_valid[3]),
    .row_first(row_first[3]),
    .row_last(row_last[3]),
    .row_crc_ok(row_crc_ok[3]),
    .row_data(row_data[3]),
    .stat_lane_up(stat_lane_up[3]),
    .stat_aligned(stat_aligned[3]),
    .stat_align_loss(stat_align_loss[3]),
    .stat_block_drops(stat_block_drops[3]),
    .scan_clk(plane_scan_clk[3]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[71:54]),
    .scan_out(scan_out[71:54])
  );

  // resequencer core
  rseq_core u_core (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .row_valid(row_valid),
    .row_first(row_first),
    .row_last(row_last),
    .row_crc_ok(row_crc_ok),
    .row_data(row_data),
    .stat_lane_up(stat_lane_up),
    .stat_aligned(stat_aligned),
    .stat_align_loss(stat_align_loss),
    .stat_block_drops(stat_block_drops),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_data(eg_data),
    .eg_header(eg_header)
  );

  // The flow stitches the top's own chains, and their outputs are held low until then.
  assign scan_out[TOP_CHAINS-1:PLANES*PLANE_CHAINS] = '0;

endmodule
