// Four-state run of the top: no unknown control output once reset has acted
`timescale 1ns/1fs

module xstate_tb;

  import rseq_pkg::*;
  import rseq_ref_pkg::*;
  import rseq_tb_pkg::*;

  localparam int LANE_COUNT = PLANES * LANES;
  localparam real CORE_PERIOD_NS = 1.054;
  localparam real LANE_NOMINAL_NS = 66.0 / 53.125;
  localparam real RESET_NS = 24.0;
  localparam int PREAMBLE_ROWS = 600;
  localparam int SOURCES = 4;
  localparam int CELLS_PER_SOURCE = 24;
  localparam real TIMEOUT_NS = 20000.0;

  // ports
  logic core_clk;
  logic core_rst_n;
  logic [LANE_COUNT-1:0] rx_lclk;
  logic [LANE_COUNT-1:0] rx_rst_n;
  logic [65:0] rx_data [LANE_COUNT];
  logic eg_valid;
  logic eg_ready;
  logic [1023:0] eg_data;
  logic [31:0] eg_header;
  logic [TOP_CHAINS-1:0] scan_out;

  rseq_top dut (
    .rx_lclk0(rx_lclk[0]), .rx_lclk1(rx_lclk[1]), .rx_lclk2(rx_lclk[2]), .rx_lclk3(rx_lclk[3]),
    .rx_lclk4(rx_lclk[4]), .rx_lclk5(rx_lclk[5]), .rx_lclk6(rx_lclk[6]), .rx_lclk7(rx_lclk[7]),
    .rx_lclk8(rx_lclk[8]), .rx_lclk9(rx_lclk[9]), .rx_lclk10(rx_lclk[10]), .rx_lclk11(rx_lclk[11]),
    .rx_lclk12(rx_lclk[12]), .rx_lclk13(rx_lclk[13]), .rx_lclk14(rx_lclk[14]), .rx_lclk15(rx_lclk[15]),
    .rx_rst_n0(rx_rst_n[0]), .rx_rst_n1(rx_rst_n[1]), .rx_rst_n2(rx_rst_n[2]), .rx_rst_n3(rx_rst_n[3]),
    .rx_rst_n4(rx_rst_n[4]), .rx_rst_n5(rx_rst_n[5]), .rx_rst_n6(rx_rst_n[6]), .rx_rst_n7(rx_rst_n[7]),
    .rx_rst_n8(rx_rst_n[8]), .rx_rst_n9(rx_rst_n[9]), .rx_rst_n10(rx_rst_n[10]), .rx_rst_n11(rx_rst_n[11]),
    .rx_rst_n12(rx_rst_n[12]), .rx_rst_n13(rx_rst_n[13]), .rx_rst_n14(rx_rst_n[14]), .rx_rst_n15(rx_rst_n[15]),
    .rx_data0(rx_data[0]), .rx_data1(rx_data[1]), .rx_data2(rx_data[2]), .rx_data3(rx_data[3]),
    .rx_data4(rx_data[4]), .rx_data5(rx_data[5]), .rx_data6(rx_data[6]), .rx_data7(rx_data[7]),
    .rx_data8(rx_data[8]), .rx_data9(rx_data[9]), .rx_data10(rx_data[10]), .rx_data11(rx_data[11]),
    .rx_data12(rx_data[12]), .rx_data13(rx_data[13]), .rx_data14(rx_data[14]), .rx_data15(rx_data[15]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_data(eg_data),
    .eg_header(eg_header),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // partition ports under watch
  logic [3:0] row_valid;
  logic [3:0] row_first;
  logic [3:0] row_last;
  logic [3:0] stat_aligned;

  assign row_valid = {dut.u_plane3.row_valid, dut.u_plane2.row_valid, dut.u_plane1.row_valid, dut.u_plane0.row_valid};
  assign row_first = {dut.u_plane3.row_first, dut.u_plane2.row_first, dut.u_plane1.row_first, dut.u_plane0.row_first};
  assign row_last = {dut.u_plane3.row_last, dut.u_plane2.row_last, dut.u_plane1.row_last, dut.u_plane0.row_last};
  assign stat_aligned = {dut.u_plane3.stat_aligned, dut.u_plane2.stat_aligned, dut.u_plane1.stat_aligned,
                         dut.u_plane0.stat_aligned};

  // lanes
  // Each lane runs at its own offset within +/-100 ppm and phase, and the planes' transmitters
  // of the testbench send the blocks. A plane sends its rows at its slowest lane's rate.
  bench_random random;
  plane_transmitter planes [PLANES];
  real lane_period [LANE_COUNT];
  real lane_phase [LANE_COUNT];
  int unsigned slowest [PLANES];
  bit setup_done = 0;

  for (genvar n = 0; n < LANE_COUNT; n++) begin : g_lane
    initial begin
      rx_lclk[n] = 0;
      rx_data[n] = '0;
      wait (setup_done);
      #(lane_phase[n]);
      forever begin
        #(lane_period[n] / 2.0);
        rx_lclk[n] = ~rx_lclk[n];
      end
    end

    always @(posedge rx_lclk[n]) begin
      if (slowest[n / LANES] == n)
        planes[n / LANES].row_tick($realtime);
      rx_data[n] <= planes[n / LANES].lanes[n % LANES].next_word($realtime, lane_period[n] / 2.0);
    end
  end

  // core clock
  initial begin
    core_clk = 0;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = ~core_clk;
    end
  end

  // checks at every core clock edge once reset has acted
  bit checking = 0;
  int unsigned edges = 0;
  int unsigned unknown = 0;
  int unsigned emitted = 0;

  always @(posedge core_clk) begin
    eg_ready <= core_rst_n && random.chance(0.7);
    if (checking) begin
      edges++;
      if ($isunknown(eg_valid)) begin
        unknown++;
        $error("xstate: eg_valid unknown at %0.3f ns", $realtime);
      end
      if (eg_valid === 1'b1 && $isunknown({eg_header, eg_data})) begin
        unknown++;
        $error("xstate: eg_header or eg_data unknown with eg_valid at %0.3f ns", $realtime);
      end
      if ($isunknown({row_valid, row_first, row_last, stat_aligned})) begin
        unknown++;
        $error("xstate: a partition's row_valid, row_first, row_last or stat_aligned unknown at %0.3f ns (%b %b %b %b)",
               $realtime, row_valid, row_first, row_last, stat_aligned);
      end
      if (eg_valid === 1'b1 && eg_ready === 1'b1)
        emitted++;
    end
    if (unknown > 20)
      finish_run();
  end

  // row for the summary
  task automatic finish_run();
    string result_file;
    int result;
    if (!$value$plusargs("result=%s", result_file))
      $fatal(1, "xstate: no +result= file");
    result = $fopen(result_file, "w");
    $fdisplay(result, "design\tcore_edges\tcells\tunknown\tresult");
    $fdisplay(result, "rseq_top\t%0d\t%0d\t%0d\t%s", edges, emitted, unknown,
              unknown == 0 && emitted == SOURCES * CELLS_PER_SOURCE ? "pass" : "FAIL");
    $fclose(result);
    $finish;
  endtask

  // run
  initial begin
    source_plan plans [SOURCES];
    logic [63:0] commands [$];
    tx_cell_t entry;
    int unsigned salt;
    real slowest_period;
    int unsigned seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(64'(seed));
    salt = random.next();
    for (int n = 0; n < LANE_COUNT; n++) begin
      lane_period[n] = LANE_NOMINAL_NS / (1.0 + (random.uniform() * 200.0 - 100.0) * 1.0e-6);
      lane_phase[n] = random.uniform() * lane_period[n];
    end
    for (int p = 0; p < PLANES; p++) begin
      slowest[p] = LANES * p;
      for (int l = 1; l < LANES; l++)
        if (lane_period[LANES * p + l] > lane_period[slowest[p]])
          slowest[p] = LANES * p + l;
      slowest_period = lane_period[slowest[p]];
      planes[p] = new(p, PREAMBLE_ROWS, '0);
      for (int l = 0; l < LANES; l++)
        planes[p].lanes[l] = new(random.below(66), random.uniform() * 2.0 * slowest_period,
                                 {random.next(), random.next()});
    end

    // Both resets are asserted from the start for at least the specification's minimum length.
    // Checks begin after four core edges in reset, by which the reset has reached every core
    // register.
    core_rst_n = 0;
    rx_rst_n = '0;
    eg_ready = 0;
    setup_done = 1;
    repeat (4) @(posedge core_clk);
    #(0.1);
    checking = 1;
    #(RESET_NS);
    rx_rst_n = '1;
    #(5.0);
    core_rst_n = 1;

    // alignment
    fork
      wait (stat_aligned === 4'b1111);
      begin
        #(TIMEOUT_NS / 4.0);
        $error("xstate: planes aligned %b at %0.3f ns", stat_aligned, $realtime);
        finish_run();
      end
    join_any
    disable fork;

    // enable the sources on plane 0, then send their cells in rotation
    for (int s = 0; s < SOURCES; s++)
      commands.push_back(command_enable(s));
    foreach (commands[i]) begin
      entry.kind = CELL_CONFIG;
      entry.data = config_cell(commands[i], salt + i);
      entry.source = CONFIG_SOURCE;
      entry.serial = 0;
      planes[0].urgent.push_back(entry);
    end
    wait (planes[0].configs_sent == commands.size());
    #(100.0);

    for (int s = 0; s < SOURCES; s++)
      plans[s] = new(s);
    for (int i = 0; i < CELLS_PER_SOURCE; i++) begin
      for (int s = 0; s < SOURCES; s++) begin
        entry.kind = CELL_TRAFFIC;
        entry.data = traffic_cell(s, 0, plans[s].serial, plans[s].frame, plans[s].k, salt);
        entry.source = s;
        entry.serial = plans[s].serial;
        planes[plans[s].next_plane()].cells.push_back(entry);
        plans[s].advance();
      end
    end

    fork
      wait (emitted == SOURCES * CELLS_PER_SOURCE);
      begin
        #(TIMEOUT_NS);
        $error("xstate: %0d of %0d cells left the egress by %0.3f ns", emitted, SOURCES * CELLS_PER_SOURCE,
               $realtime);
      end
    join_any
    disable fork;
    repeat (20) @(posedge core_clk);

    finish_run();
  end

endmodule
