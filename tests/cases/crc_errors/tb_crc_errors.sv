// Eight CRC-32 failures in a row on one plane, at the partition's ports
`timescale 1ns/1fs
module tb_crc_errors;
  import rseq_pkg::*;
  import rseq_ref_pkg::*;
  import rseq_tb_pkg::*;

  localparam real LANE_NS = 66.0 / 53.125;
  localparam real CORE_NS = 1.054;
  localparam int SOURCE = 5;

  // One good cell, seven with a bad CRC-32 and one good cell, which clears the count
  localparam int FIRST_RUN = 7;

  // Then eight with a bad header, as the errors run once sent, and two good cells behind them
  localparam int SECOND_RUN = 8;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [3:0] rx_lclk = '0;
  logic [3:0] rx_rst_n = '0;
  logic [65:0] rx_data [4];
  logic row_valid;
  logic row_first;
  logic row_last;
  logic row_crc_ok;
  logic [255:0] row_data;
  logic [3:0] stat_lane_up;
  logic stat_aligned;
  logic stat_align_loss;
  logic [31:0] stat_block_drops;
  logic [17:0] scan_out;

  rseq_plane dut (
    .rx_lclk0(rx_lclk[0]),
    .rx_lclk1(rx_lclk[1]),
    .rx_lclk2(rx_lclk[2]),
    .rx_lclk3(rx_lclk[3]),
    .rx_rst_n0(rx_rst_n[0]),
    .rx_rst_n1(rx_rst_n[1]),
    .rx_rst_n2(rx_rst_n[2]),
    .rx_rst_n3(rx_rst_n[3]),
    .rx_data0(rx_data[0]),
    .rx_data1(rx_data[1]),
    .rx_data2(rx_data[2]),
    .rx_data3(rx_data[3]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .row_valid(row_valid),
    .row_first(row_first),
    .row_last(row_last),
    .row_crc_ok(row_crc_ok),
    .row_data(row_data),
    .stat_lane_up(stat_lane_up),
    .stat_aligned(stat_aligned),
    .stat_align_loss(stat_align_loss),
    .stat_block_drops(stat_block_drops),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(18'd0),
    .scan_out(scan_out)
  );

  plane_transmitter plane;
  bit started = 0;

  always #(CORE_NS / 2.0) core_clk = ~core_clk;

  // lanes at the nominal rate, each with its own phase, up to two blocks of skew
  localparam real LANE_PHASE [4] = '{0.0, 0.41, 0.83, 0.21};
  localparam real LANE_DELAY [4] = '{0.0, 2.4, 1.1, 0.6};
  localparam int LANE_OFFSET [4] = '{7, 30, 51, 64};

  for (genvar l = 0; l < 4; l++) begin : g_lane
    initial begin
      rx_data[l] = '0;
      wait (started);
      #(LANE_PHASE[l]);
      forever begin
        #(LANE_NS / 2.0);
        rx_lclk[l] = ~rx_lclk[l];
      end
    end

    always @(posedge rx_lclk[l]) begin
      if (l == 0) begin
        plane.row_tick($realtime);
      end
      rx_data[l] <= plane.lanes[l].next_word($realtime, LANE_NS / 2.0);
    end
  end

  // cells
  function automatic logic [1023:0] good_cell(int unsigned serial);
    return traffic_cell(SOURCE, 0, serial, 0, serial, 32'h5EED_0001);
  endfunction

  function automatic void send(logic [1023:0] data, int unsigned serial);
    tx_cell_t entry;
    entry.kind = CELL_TRAFFIC;
    entry.data = data;
    entry.source = SOURCE;
    entry.serial = serial;
    entry.finish = 0.0;
    entry.uncertain = 0;
    plane.cells.push_back(entry);
  endfunction

  // expected cells at the row outputs
  typedef struct {
    int unsigned serial;
    bit header_ok;
    bit crc_ok;
  } seen_t;

  seen_t expected [$];
  seen_t seen [$];
  seen_t current;
  int rows = 0;
  int align_losses = 0;
  int last_serial = -1;
  bit in_cell = 0;

  function automatic void expect_cell(int unsigned serial, bit header_ok, bit crc_ok);
    seen_t entry;
    entry.serial = serial;
    entry.header_ok = header_ok;
    entry.crc_ok = crc_ok;
    expected.push_back(entry);
  endfunction

  function automatic void fail(string message);
    $display("CRC_ERRORS FAIL: %s", message);
    $fatal(1, "CRC_ERRORS FAIL");
  endfunction

  // row monitor
  always @(posedge core_clk) begin
    if (core_rst_n && row_valid) begin
      if (row_first) begin
        if (in_cell) begin
          fail($sformatf("cell %0d ends after %0d rows", current.serial, rows));
        end
        current.serial = row_data[63:32];
        current.header_ok = row_crc_ok;
        current.crc_ok = 1'b0;
        rows = 1;
        in_cell = 1;
      end else if (!in_cell) begin
        fail($sformatf("a row without row_first at %0.1f ns, after cell %0d", $realtime, last_serial));
      end else begin
        rows++;
      end
      if (row_last) begin
        if (rows != 4) begin
          fail($sformatf("cell %0d has %0d rows", current.serial, rows));
        end
        current.crc_ok = row_crc_ok;
        seen.push_back(current);
        last_serial = current.serial;
        in_cell = 0;
      end
    end
    if (core_rst_n && stat_align_loss) begin
      align_losses++;
      if (last_serial != FIRST_RUN + SECOND_RUN + 1) begin
        fail($sformatf("alignment lost at %0.1f ns after cell %0d", $realtime, last_serial));
      end
    end
  end

  task automatic wait_sent(int unsigned extra_cycles);
    while (plane.cells.size() > 0 || plane.busy || !plane.lanes_empty()) begin
      @(posedge core_clk);
    end
    repeat (extra_cycles) @(posedge core_clk);
  endtask

  initial begin
    bit [1023:0] filler;
    logic [1023:0] data;
    int unsigned serial;

    filler = traffic_cell(126, 254, 0, 0, 1, 0);
    plane = new(0, 420, filler);
    for (int l = 0; l < 4; l++) begin
      plane.lanes[l] = new(LANE_OFFSET[l], LANE_DELAY[l], {32'hACE1_0000 + 32'(l), 32'h0BAD_F00D});
    end
    started = 1;

    #30.0;
    rx_rst_n = '1;
    #2.0;
    core_rst_n = 1'b1;

    // block lock on the preamble, then the first marker row
    for (int waited = 0; !stat_aligned; waited++) begin
      @(posedge core_clk);
      if (waited > 2000) begin
        fail("the plane never aligned");
      end
    end
    $display("%0.1f ns: plane aligned", $realtime);

    // seven failures keep delineation, and a good cell clears the count
    serial = 0;
    send(good_cell(serial), serial);
    expect_cell(serial, 1, 1);
    for (int n = 0; n < FIRST_RUN; n++) begin
      serial++;
      data = good_cell(serial);
      data[8 * 64 + 3] = ~data[8 * 64 + 3];
      send(data, serial);
      expect_cell(serial, 1, 0);
    end
    serial++;
    send(good_cell(serial), serial);
    expect_cell(serial, 1, 1);

    // The eighth failure drops delineation. The next cell's row 0 is already taken then, and it
    // must not leave, nor any row after it until a marker row.
    for (int n = 0; n < SECOND_RUN; n++) begin
      serial++;
      data = good_cell(serial);
      data[3] = ~data[3];
      send(data, serial);
      expect_cell(serial, 0, 0);
    end
    for (int n = 0; n < 2; n++) begin
      serial++;
      send(good_cell(serial), serial);
    end
    wait_sent(60);
    if (stat_aligned) begin
      fail("the plane is still delineating after eight failures in a row");
    end

    // realignment on the next marker row
    plane.restart();
    for (int n = 0; n < 2; n++) begin
      serial++;
      send(good_cell(serial), serial);
      expect_cell(serial, 1, 1);
    end
    wait_sent(60);

    if (!stat_aligned) begin
      fail("the plane did not realign on the marker row");
    end
    if (align_losses != 1) begin
      fail($sformatf("%0d alignment losses, expected 1", align_losses));
    end
    if (seen.size() != expected.size()) begin
      fail($sformatf("%0d cells left the plane, expected %0d", seen.size(), expected.size()));
    end
    foreach (expected[i]) begin
      if (seen[i] != expected[i]) begin
        fail($sformatf("cell %0d of the run is serial %0d (header %b, CRC-32 %b), expected %0d (%b, %b)",
                       i, seen[i].serial, seen[i].header_ok, seen[i].crc_ok,
                       expected[i].serial, expected[i].header_ok, expected[i].crc_ok));
      end
    end
    if (stat_block_drops != 32'd0) begin
      fail($sformatf("blocks dropped: %08h", stat_block_drops));
    end
    $display("%0d cells out, %0d dropped behind the eighth failure, 1 alignment loss", seen.size(),
             serial + 1 - seen.size());
    $display("CRC_ERRORS PASS");
    $finish;
  end

  initial begin
    #20000.0;
    fail("time-out");
  end

endmodule
