// Self-checking testbench of rseq_top
`timescale 1ns/1fs

module rseq_tb;

  import rseq_pkg::*;
  import rseq_ref_pkg::*;
  import rseq_tb_pkg::*;

  localparam int LANE_COUNT = PLANES * LANES;
  localparam real LANE_NOMINAL_NS = 66.0 / 53.125;
  localparam real RESET_NS = 24.0;
  localparam int PREAMBLE_ROWS = 420;
  localparam int QUEUE_CAP = 3;
  localparam real UNCERTAIN_NS = 30.0;
  localparam int INVALID_SOURCE = 126;
  localparam int FINAL_TAG = 8'hEE;
  localparam int EGRESS_ENTRIES = 5;
  // a cell leaves four cycles after its grant while eg_ready is high (top pipeline G to G+4)
  localparam int GRANT_TO_EGRESS = 4;
  // allowance from the pins to the cell's queue, which the ports do not show (12 to 18 cycles
  // in the RTL)
  localparam int RECEIVE_CYCLES = 20;
  localparam int WINDOW_CYCLES = 4000;
  localparam int RECOVERY_CYCLES = 800;
  localparam real STALE_RELEASE_PERIODS = 3.5;
  localparam real SCAN_NS = 10.0;
  // up to 65 slips of about three blocks each, then 64 good headers
  localparam int RELOCK_BLOCKS = 400;
  // 28,000 core cycles are 23,750 lane periods, in which lanes 200 ppm apart slip 4.75 blocks
  localparam int SKEW_PPM_CYCLES = 28000;
  localparam int SKEW_PPM_SLIPS = 3;

  // run settings
  string test_name;
  int unsigned seed;
  real core_period;
  bench_random random;

  // ports
  logic core_oscillator;
  logic [LANE_COUNT-1:0] rx_lclk;

  logic core_rst_n;
  logic [LANE_COUNT-1:0] rx_rst_n;
  logic eg_valid;
  logic eg_ready;
  logic [1023:0] eg_data;
  logic [31:0] eg_header;
  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;

  // In capture mode (scan_mode high, scan_en low) every domain runs on scan_clk. The functional
  // clocks keep running and must reach no domain, and the bench follows the clock that each
  // domain runs on.
  bit capture = 0;
  logic core_clk;
  int unsigned cells_in_reset = 0;

  assign core_clk = capture ? scan_clk : core_oscillator;

  // lanes and planes
  real lane_period [LANE_COUNT];
  real lane_ppm [LANE_COUNT];
  real lane_phase [LANE_COUNT];
  real lane_edge [LANE_COUNT];
  int unsigned slowest [PLANES];
  plane_transmitter planes [PLANES];
  bit setup_done = 0;

  // sources
  source_plan plans [NUM_SOURCES];
  source_expectation expected [NUM_SOURCES];
  bit tx_enabled [NUM_SOURCES];
  real tx_start [NUM_SOURCES];
  bit dut_enabled [NUM_SOURCES];
  int unsigned epoch [NUM_SOURCES];
  int unsigned header_rest [NUM_SOURCES];
  int unsigned loss_frame [NUM_SOURCES][PLANES];
  int unsigned loss_count [NUM_SOURCES][PLANES];
  real loss_since [NUM_SOURCES];
  int unsigned frame_cells;
  int unsigned skip_cycles;
  int unsigned salt;
  int trace_source = -1;
  real watchdog_ns = 25000.0;

  // skew_ppm: the plane with the +100 and -100 ppm lanes and three blocks of skew
  int unsigned ppm_plane;
  int unsigned fast_lane;
  int unsigned slow_lane;

  // frame of a mid-frame loss, plus 1, or 0 for none
  int unsigned loose_frame [NUM_SOURCES];

  // traffic shape
  bit traffic_on = 0;
  real traffic_rate = 1.0;
  real chance_crc = 0.0;
  real chance_header = 0.0;
  real chance_invalid = 0.0;
  real chance_disabled = 0.0;
  real chance_midframe = 0.0;
  bit lockstep = 0;
  int unsigned crc_run [PLANES];

  // time-out probes, one per source
  typedef enum int {
    PROBE_IDLE,
    PROBE_ARMED,
    PROBE_LOST,
    PROBE_WATCH
  } probe_state_t;
  probe_state_t probe_state [NUM_SOURCES];
  int unsigned probe_plane [NUM_SOURCES];
  int unsigned probe_serial [NUM_SOURCES];
  int unsigned probes_done = 0;
  real probe_early_margin = 1.0e9;
  real probe_late_margin = 1.0e9;

  // the source's cells after the lost position, whose first arrival can start the time-out
  typedef struct {
    int unsigned plane;
    int unsigned serial;
  } later_cell_t;
  later_cell_t probe_later [NUM_SOURCES][$];
  real last_departure [NUM_SOURCES];

  // expected counters, cleared with the core
  int unsigned count_emitted;
  int unsigned count_discards;
  int unsigned count_drop_source;
  int unsigned count_drop_source_uncertain;
  int unsigned count_drop_header;
  int unsigned count_drop_crc;
  int unsigned count_drop_full [PLANES];
  int unsigned count_config_refused;
  int unsigned count_align_losses [PLANES];
  bit [31:0] block_drop_mask [PLANES];
  bit [31:0] block_drops [PLANES];

  // slots held per plane, in arrival order
  typedef struct {
    int unsigned source;
    int unsigned serial;
  } holder_t;
  holder_t holders [PLANES][$];

  // status requests in flight
  typedef struct {
    bit [7:0] tag;
    bit exact;
  } status_request_t;
  status_request_t status_requests [$];
  bit [31:0] last_status [32];
  int unsigned statuses_seen = 0;

  // egress
  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_ONE_IN_TEN,
    READY_GAPS,
    READY_LOW
  } ready_mode_t;
  ready_mode_t ready_mode = READY_ALWAYS;
  real ready_chance = 0.6;
  longint unsigned cycle = 0;
  int unsigned reset_edges = 0;
  bit reset_acted = 0;
  bit previous_valid = 0;
  bit previous_ready = 0;
  logic [1023:0] previous_data;
  logic [31:0] previous_header;
  int unsigned drain_source = NUM_SOURCES;
  int unsigned drain_allowance = 0;
  int unsigned window_cells = 0;
  bit window_open = 0;
  bit order_check = 0;
  int order_previous = -1;
  int unsigned order_checked = 0;
  int unsigned order_skip = 0;
  int unsigned midframe_losses = 0;

  // Bound checkers, which only the project's own builds of the bench add, count their failures
  // and the buffer fill here.
  int unsigned macro_faults = 0;
  bit fill_watch = 0;
  bit fill_seen [LANE_COUNT];
  int fill_low [LANE_COUNT];
  int fill_high [LANE_COUNT];

  // per-source tally of skew_ppm, which reports losses and reordering instead of stopping
  bit tally = 0;
  int unsigned tally_sent [NUM_SOURCES];
  int unsigned tally_received [NUM_SOURCES];
  int unsigned tally_out_of_order [NUM_SOURCES];
  int unsigned tally_next [NUM_SOURCES];
  int unsigned mismatches = 0;
  string first_mismatch = "";

  // highest k seen on the egress per source
  int unsigned top_k [NUM_SOURCES];

  // frame ends seen on the egress while watched
  bit watch_frame_ends = 0;
  int unsigned frame_end_cells = 0;

  // design under test
  rseq_top dut (
    .rx_lclk0(rx_lclk[0]), .rx_lclk1(rx_lclk[1]), .rx_lclk2(rx_lclk[2]), .rx_lclk3(rx_lclk[3]),
    .rx_lclk4(rx_lclk[4]), .rx_lclk5(rx_lclk[5]), .rx_lclk6(rx_lclk[6]), .rx_lclk7(rx_lclk[7]),
    .rx_lclk8(rx_lclk[8]), .rx_lclk9(rx_lclk[9]), .rx_lclk10(rx_lclk[10]), .rx_lclk11(rx_lclk[11]),
    .rx_lclk12(rx_lclk[12]), .rx_lclk13(rx_lclk[13]), .rx_lclk14(rx_lclk[14]),
    .rx_lclk15(rx_lclk[15]),
    .rx_rst_n0(rx_rst_n[0]), .rx_rst_n1(rx_rst_n[1]), .rx_rst_n2(rx_rst_n[2]),
    .rx_rst_n3(rx_rst_n[3]), .rx_rst_n4(rx_rst_n[4]), .rx_rst_n5(rx_rst_n[5]),
    .rx_rst_n6(rx_rst_n[6]), .rx_rst_n7(rx_rst_n[7]), .rx_rst_n8(rx_rst_n[8]),
    .rx_rst_n9(rx_rst_n[9]), .rx_rst_n10(rx_rst_n[10]), .rx_rst_n11(rx_rst_n[11]),
    .rx_rst_n12(rx_rst_n[12]), .rx_rst_n13(rx_rst_n[13]), .rx_rst_n14(rx_rst_n[14]),
    .rx_rst_n15(rx_rst_n[15]),
    .rx_data0(lane[0].data), .rx_data1(lane[1].data), .rx_data2(lane[2].data),
    .rx_data3(lane[3].data), .rx_data4(lane[4].data), .rx_data5(lane[5].data),
    .rx_data6(lane[6].data), .rx_data7(lane[7].data), .rx_data8(lane[8].data),
    .rx_data9(lane[9].data), .rx_data10(lane[10].data), .rx_data11(lane[11].data),
    .rx_data12(lane[12].data), .rx_data13(lane[13].data), .rx_data14(lane[14].data),
    .rx_data15(lane[15].data),
    .core_clk(core_oscillator),
    .core_rst_n(core_rst_n),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_data(eg_data),
    .eg_header(eg_header),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // failure
  // $fatal rather than $finish, so that the simulator exits non-zero
  function automatic void fail(string message);
    $display("%0.1f ns cycle %0d: %s", $realtime, cycle, message);
    $display("BENCH FAIL");
    $fatal(1, "bench failed");
  endfunction

  // lane clocks and transmitters
  for (genvar n = 0; n < LANE_COUNT; n++) begin : lane
    logic clock = 0;
    logic transmit_clock;
    logic [65:0] data = '0;

    assign rx_lclk[n] = clock;
    assign transmit_clock = capture ? scan_clk : clock;

    initial begin
      wait (setup_done);
      #(lane_phase[n]);
      forever begin
        #(lane_period[n] / 2.0);
        clock = ~clock;
        if (clock)
          lane_edge[n] = $realtime;
      end
    end

    always @(posedge transmit_clock) begin
      if (slowest[n / LANES] == n) begin
        if (planes[n / LANES].wants_cell())
          feed(n / LANES);
        planes[n / LANES].row_tick($realtime);
        if (planes[n / LANES].lanes[0].measuring)
          planes[n / LANES].collect_skew(lane_period[n]);
      end
      data <= planes[n / LANES].lanes[n % LANES].next_word($realtime,
                                                           capture ? SCAN_NS / 2.0
                                                                   : lane_period[n] / 2.0);
    end
  end

  // core clock
  initial begin
    core_oscillator = 0;
    wait (setup_done);
    forever begin
      #(core_period / 2.0);
      core_oscillator = ~core_oscillator;
    end
  end

  // The scan clock runs only in capture mode and stops low.
  initial begin
    scan_clk = 0;
    forever begin
      #(SCAN_NS / 2.0);
      if (capture || scan_clk)
        scan_clk = ~scan_clk;
    end
  end

  // cell generation
  function automatic bit source_ready(int unsigned source);
    int unsigned plane;
    if (!tx_enabled[source] || $realtime < tx_start[source])
      return 0;
    plane = plans[source].next_plane();
    if (planes[plane].mode != TX_NORMAL)
      return 0;
    if (probe_state[source] == PROBE_WATCH && plane == probe_plane[source])
      return 0;
    if (loss_count[source][plane] > 0 && plans[source].frame == loss_frame[source][plane]) begin
      if (loss_since[source] == 0.0)
        return 0;
      if ($realtime < loss_since[source] + losses_open(source) * (skip_cycles + 120) * core_period)
        return 0;
    end
    return 1;
  endfunction

  function automatic int unsigned losses_open(int unsigned source);
    int unsigned count;
    count = 0;
    for (int p = 0; p < PLANES; p++)
      count += loss_count[source][p];
    return count;
  endfunction

  // A position lost without a hole in mid-frame must be skipped by time-out
  // before the source's next cell on that plane arrives, or that cell would
  // leave one rotation early. The source's next cell there waits for as many
  // time-outs as positions were lost, counted from its next cell elsewhere.
  function automatic void note_loss(int unsigned source, int unsigned plane, int unsigned frame);
    loss_frame[source][plane] = frame;
    loss_count[source][plane]++;
    loss_since[source] = 0.0;
  endfunction

  // When every way on is through a plane with a loss and no cell of the
  // source waits elsewhere, the block can only resolve the loss by a cell of
  // the next frame, so the rest of this frame is never sent.
  function automatic void skip_frame(int unsigned source);
    position_t position;
    position.data = '0;
    position.fate = LOST;
    position.loose = 0;
    do begin
      position.serial = plans[source].serial;
      position.frame = plans[source].frame;
      position.k = plans[source].k;
      position.plane = plans[source].next_plane();
      expected[source].push(position);
      plans[source].advance();
    end while (plans[source].k != 0);
    for (int p = 0; p < PLANES; p++)
      loss_count[source][p] = 0;
  endfunction

  function automatic bit stuck_on_loss(int unsigned source);
    int unsigned plane;
    plane = plans[source].next_plane();
    return tx_enabled[source] && loss_since[source] == 0.0 && loss_count[source][plane] > 0
           && plans[source].frame == loss_frame[source][plane];
  endfunction

  function automatic void push_cell(int unsigned plane, cell_kind_t kind, bit [1023:0] data,
                                    int source, int unsigned serial);
    tx_cell_t entry;
    entry.kind = kind;
    entry.data = data;
    entry.source = source;
    entry.serial = serial;
    planes[plane].cells.push_back(entry);
  endfunction

  function automatic void generate_cell(int unsigned source);
    position_t position;
    bit [1023:0] wire_data;
    int unsigned plane;
    int unsigned flip;
    holder_t holder;

    plane = plans[source].next_plane();
    position.serial = plans[source].serial;
    position.frame = plans[source].frame;
    position.k = plans[source].k;
    position.plane = plane;
    position.data = traffic_cell(source, epoch[source], position.serial, position.frame,
                                 position.k, salt);
    position.fate = SENT;
    position.loose = loose_frame[source] == position.frame + 1;
    wire_data = position.data;

    // The source's next cell on the lost plane waits until the cell after the
    // lost position has left, which is after the skip. Every cell sent until
    // then is watched, since the first to arrive can start the time-out.
    if (probe_state[source] == PROBE_LOST) begin
      probe_serial[source] = position.serial;
      probe_later[source].delete();
      probe_state[source] = PROBE_WATCH;
    end
    if (probe_state[source] == PROBE_WATCH) begin
      planes[plane].watched[{32'(source), 32'(position.serial)}] = 0.0;
      probe_later[source].push_back('{plane: plane, serial: position.serial});
    end

    // Losses are injected only where the outcome is exact. A hole on the
    // plane of a header loss, before the loss is resolved, would be taken for
    // the lost position, so no loss of any kind follows one for eight cells.
    // A flipped header bit fails the CRC-32 too, so every loss counts in the
    // plane's run of CRC-32 failures, which stays below three. Eight in a row
    // would drop the plane's delineation and the cell after them. A probe's
    // time-out can count from the grant of the position before it, so that
    // position must be a cell that leaves.
    if (header_rest[source] > 0)
      header_rest[source]--;
    if (probe_state[source] == PROBE_ARMED && position.k >= frame_cells - 4
        && header_rest[source] == 0 && crc_run[plane] < 3
        && (expected[source].queue.size() == 0 || expected[source].queue[$].fate == SENT)
        && cell_plane(lfsr_next(plans[source].frame_state), 0) != plane) begin
      position.fate = LOST;
      flip = random.below(32);
      wire_data[flip] = ~wire_data[flip];
      count_drop_header++;
      crc_run[plane]++;
      header_rest[source] = 8;
      probe_state[source] = PROBE_LOST;
      probe_plane[source] = plane;
    end
    else if (header_rest[source] == 0 && crc_run[plane] < 3
             && (position.k < 4 || position.k >= frame_cells - 4)
             && random.chance(chance_header)) begin
      position.fate = LOST;
      flip = random.below(32);
      wire_data[flip] = ~wire_data[flip];
      count_drop_header++;
      crc_run[plane]++;
      header_rest[source] = 8;
    end
    else if (header_rest[source] == 0 && crc_run[plane] < 3 && position.k >= 4
             && position.k + 4 < frame_cells && random.chance(chance_midframe)) begin
      position.fate = LOST;
      position.loose = 1;
      loose_frame[source] = position.frame + 1;
      midframe_losses++;
      flip = random.below(32);
      wire_data[flip] = ~wire_data[flip];
      count_drop_header++;
      crc_run[plane]++;
      header_rest[source] = frame_cells - position.k + 8;
    end
    else if (header_rest[source] == 0 && crc_run[plane] < 3 && random.chance(chance_crc)) begin
      position.fate = HOLE;
      flip = 32 + random.below(992);
      wire_data[flip] = ~wire_data[flip];
      count_drop_crc++;
      crc_run[plane]++;
    end
    else begin
      crc_run[plane] = 0;
    end

    if (int'(source) == trace_source)
      $display("%0.1f ns: source %0d sends serial %0d on plane %0d, fate %s", $realtime, source,
               position.serial, plane, position.fate.name());
    for (int p = 0; p < PLANES; p++)
      if (p == int'(plane) || position.frame != loss_frame[source][p])
        loss_count[source][p] = 0;
    if (losses_open(source) > 0 && loss_since[source] == 0.0)
      loss_since[source] = $realtime;

    expected[source].push(position);
    if (tally)
      tally_sent[source]++;
    push_cell(plane, CELL_TRAFFIC, wire_data, source, position.serial);
    if (position.fate == SENT) begin
      holder.source = source;
      holder.serial = position.serial;
      holders[plane].push_back(holder);
    end
    plans[source].advance();
  endfunction

  function automatic void push_dropped(int unsigned plane);
    int unsigned source;
    bit [1023:0] data;
    if (random.chance(0.5)) begin
      source = NUM_SOURCES + random.below(CONFIG_SOURCE - NUM_SOURCES);
    end
    else begin
      source = random.below(NUM_SOURCES);
      if (dut_enabled[source] || tx_enabled[source])
        source = INVALID_SOURCE;
    end
    data = traffic_cell(source, 255, random.next(), 0, 1, salt);
    push_cell(plane, CELL_DROPPED, data, source, 0);
    count_drop_source++;
  endfunction

  function automatic void feed(int unsigned plane);
    int unsigned here [$];
    int unsigned elsewhere [$];
    int unsigned source;
    int unsigned target;

    if (!traffic_on || !random.chance(traffic_rate))
      return;
    if (random.chance(chance_invalid) || random.chance(chance_disabled)) begin
      push_dropped(plane);
      return;
    end

    // whole rounds, each on one plane
    if (lockstep) begin
      for (int round = 0; round < PLANES && planes[plane].cells.size() == 0; round++)
        for (int s = 0; s < NUM_SOURCES; s++)
          if (tx_enabled[s])
            generate_cell(s);
      return;
    end

    for (int s = 0; s < NUM_SOURCES; s++)
      if (stuck_on_loss(s))
        skip_frame(s);

    for (int s = 0; s < NUM_SOURCES; s++) begin
      if (source_ready(s)) begin
        if (plans[s].next_plane() == plane)
          here.push_back(s);
        else
          elsewhere.push_back(s);
      end
    end
    if (here.size() > 0) begin
      generate_cell(here[random.below(here.size())]);
      return;
    end

    // others run ahead on their own planes
    for (int attempt = 0; attempt < 8 && elsewhere.size() > 0; attempt++) begin
      source = elsewhere[random.below(elsewhere.size())];
      if (!source_ready(source))
        continue;
      target = plans[source].next_plane();
      if (target != plane && planes[target].cells.size() >= QUEUE_CAP)
        continue;
      generate_cell(source);
      if (plans[source].next_plane() == plane && source_ready(source)) begin
        generate_cell(source);
        return;
      end
    end
  endfunction

  // egress ready
  always @(posedge core_clk) begin
    case (ready_mode)
      READY_ALWAYS: eg_ready <= 1'b1;
      READY_RANDOM: eg_ready <= random.chance(ready_chance);
      READY_ONE_IN_TEN: eg_ready <= (cycle % 10) != 9;
      READY_GAPS: eg_ready <= (cycle % 300) >= 30;
      default: eg_ready <= 1'b0;
    endcase
  end

  // egress monitor
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (scan_mode === 1'b1 && core_rst_n !== 1'b1 && eg_valid === 1'b1 && eg_ready === 1'b1)
      cells_in_reset++;
    if (core_rst_n !== 1'b1 && scan_mode !== 1'b1) begin
      reset_edges++;
      if (reset_edges >= 2)
        reset_acted = 1;
      if (reset_edges >= 2 && eg_valid !== 1'b0)
        fail($sformatf("eg_valid is %b while core_rst_n is asserted", eg_valid));
      previous_valid = 0;
    end
    else begin
      reset_edges = 0;
      if (reset_acted)
        check_egress();
    end
  end

  function automatic void check_egress();
    string message;
    int unsigned source;
    if ($isunknown(eg_valid))
      fail("eg_valid is unknown");
    if (eg_valid && ($isunknown(eg_header) || $isunknown(eg_data)))
      fail("eg_data or eg_header is unknown while eg_valid is asserted");

    if (previous_valid && !previous_ready) begin
      if (!eg_valid)
        fail("eg_valid dropped before the transfer");
      if (eg_data !== previous_data || eg_header !== previous_header)
        fail("eg_data or eg_header changed while waiting for eg_ready");
    end
    previous_valid = eg_valid;
    previous_ready = eg_ready;
    previous_data = eg_data;
    previous_header = eg_header;

    if (!(eg_valid && eg_ready))
      return;

    source = eg_header[6:0];
    if (source == CONFIG_SOURCE) begin
      check_status();
      return;
    end
    if (source >= NUM_SOURCES)
      fail($sformatf("emitted header %08h names no source", eg_header));
    if (source == drain_source) begin
      if (drain_allowance == 0)
        fail($sformatf("source %0d emitted a cell after its disable", source));
      drain_allowance--;
    end

    if (int'(source) == trace_source)
      $display("%0.1f ns: source %0d emits serial %0d with header %08h", $realtime, source,
               eg_data[63:32], eg_header);
    if (tally)
      count_arrival(source, eg_data[63:32]);
    if (eg_header[22:11] > top_k[source])
      top_k[source] = eg_header[22:11];
    if (watch_frame_ends && eg_header[22:11] == frame_cells - 1)
      frame_end_cells++;
    message = expected[source].match(eg_data, eg_header);
    if (message != "" && tally) begin
      if (mismatches == 0)
        first_mismatch = message;
      mismatches++;
    end
    else if (message != "") begin
      fail(message);
    end
    count_emitted++;
    if (window_open)
      window_cells++;
    if (order_check)
      check_order(source);
    if (probe_state[source] == PROBE_WATCH && eg_data[63:32] == probe_serial[source])
      check_probe(source);
    last_departure[source] = $realtime;
    remove_holder(source, eg_data[63:32], eg_header[8:7]);
  endfunction

  // A cell that arrives after a later one of its source is out of order. Cells that never arrive
  // are lost, counted at the end as sent less received.
  function automatic void count_arrival(int unsigned source, int unsigned serial);
    tally_received[source]++;
    if (serial < tally_next[source])
      tally_out_of_order[source]++;
    else
      tally_next[source] = serial + 1;
  endfunction

  function automatic void remove_holder(int unsigned source, int unsigned serial,
                                        int unsigned plane);
    for (int i = 0; i < holders[plane].size(); i++) begin
      if (holders[plane][i].source == source && holders[plane][i].serial == serial) begin
        holders[plane].delete(i);
        return;
      end
    end
  endfunction

  // With every cell arrived and no row written, a source that lies between two emitted sources
  // in round-robin order must have had nothing to send. A source at the start of a frame may
  // wait for its next start plane, so it is not held to this. The cells that wait in the egress
  // queue were granted while rows still arrived, so the check starts after them. It holds only
  // while eight or more sources wait, so that no queue is still held off by its last grant.
  function automatic void check_order(int unsigned source);
    int unsigned between;
    int unsigned waiting;
    if (order_skip > 0) begin
      order_skip--;
      order_previous = source;
      return;
    end
    waiting = 0;
    for (int s = 0; s < NUM_SOURCES; s++)
      if (expected[s].pending_cells() > 0)
        waiting++;
    if (order_previous >= 0 && waiting >= 8) begin
      for (int step = 1; step < NUM_SOURCES; step++) begin
        between = (order_previous + step) % NUM_SOURCES;
        if (between == source)
          break;
        if (expected[between].queue.size() > 0 && expected[between].queue[0].fate == SENT
            && expected[between].queue[0].k != 0)
          fail($sformatf("source %0d emitted after source %0d while source %0d had a cell waiting",
                         source, order_previous, between));
      end
      order_checked++;
    end
    order_previous = source;
  endfunction

  // Time-out timing. The time-out counts from the later of two instants: the
  // cycle after the grant of the source's cell before the lost position, and
  // the arrival of its first later cell on another plane (Abeokuta-RSEQ
  // interface, Ordering rule). The first is exact, since that cell left
  // GRANT_TO_EGRESS cycles after its grant with eg_ready high. The second is
  // seen only at the pins, so the earliest limit takes the pins and the
  // latest adds RECEIVE_CYCLES. The skip shows when the cell after the lost
  // position leaves, at least its own grant and the pipeline later, and the
  // two grants together may wait two rounds of the sources.
  function automatic void check_probe(int unsigned source);
    real granted;
    real pins;
    real delay;
    real start;
    real earliest;
    real latest;
    longint unsigned key;

    granted = last_departure[source] - (GRANT_TO_EGRESS - 1) * core_period;
    pins = 1.0e12;
    foreach (probe_later[source][i]) begin
      key = {32'(source), 32'(probe_later[source][i].serial)};
      delay = 0.0;
      for (int l = 0; l < LANES; l++)
        if (planes[probe_later[source][i].plane].lanes[l].delay > delay)
          delay = planes[probe_later[source][i].plane].lanes[l].delay;
      if (planes[probe_later[source][i].plane].watched[key] > 0.0
          && planes[probe_later[source][i].plane].watched[key] + delay < pins)
        pins = planes[probe_later[source][i].plane].watched[key] + delay;
      planes[probe_later[source][i].plane].watched.delete(key);
    end
    probe_later[source].delete();

    start = granted > pins ? granted : pins;
    earliest = start + (skip_cycles + 1 + 1 + GRANT_TO_EGRESS) * core_period;
    latest = (granted > pins + RECEIVE_CYCLES * core_period ? granted
                                                            : pins + RECEIVE_CYCLES * core_period)
             + (skip_cycles + skip_cycles / 8 + 8 + 2 * NUM_SOURCES + 1 + GRANT_TO_EGRESS)
               * core_period;
    if ($realtime < earliest - 0.01 || $realtime > latest + 0.01)
      fail($sformatf("time-out of source %0d: next cell at %0.1f cycles, allowed %0.1f to %0.1f",
                     source, ($realtime - start) / core_period,
                     (earliest - start) / core_period, (latest - start) / core_period));
    if (($realtime - earliest) / core_period < probe_early_margin)
      probe_early_margin = ($realtime - earliest) / core_period;
    if ((latest - $realtime) / core_period < probe_late_margin)
      probe_late_margin = (latest - $realtime) / core_period;
    probe_state[source] = PROBE_IDLE;
    probes_done++;
  endfunction

  // status cells
  function automatic void expected_status(bit [7:0] tag, output bit [31:0] low [32],
                                          output bit [31:0] high [32],
                                          output bit [31:0] mask [32]);
    counters_t counters;
    logic [NUM_SOURCES-1:0] enabled;
    logic [31:0] words [32];
    counters.emitted = count_emitted;
    counters.holes = 0;
    counters.skips = 0;
    counters.discards = count_discards;
    counters.drop_source = count_drop_source;
    counters.drop_header = count_drop_header;
    counters.drop_crc = count_drop_crc;
    counters.config_refused = count_config_refused;
    for (int s = 0; s < NUM_SOURCES; s++) begin
      counters.holes += expected[s].holes_skipped;
      counters.skips += expected[s].positions_skipped;
      enabled[s] = dut_enabled[s];
    end
    for (int p = 0; p < PLANES; p++) begin
      counters.drop_source += planes[p].fillers_counted;
      counters.align_losses[p] = count_align_losses[p];
      counters.drop_full[p] = count_drop_full[p];
      for (int s = 0; s < NUM_SOURCES; s++)
        counters.drop_full[p] += expected[s].full_skipped[p];
    end
    status_words(tag, enabled, frame_cells, skip_cycles, counters, words);
    for (int w = 0; w < 32; w++) begin
      low[w] = words[w];
      high[w] = words[w];
      mask[w] = '1;
    end
    high[WORD_DROP_SOURCE] += count_drop_source_uncertain;
    for (int p = 0; p < PLANES; p++) begin
      low[WORD_BLOCK_DROPS + p] = block_drops[p];
      high[WORD_BLOCK_DROPS + p] = block_drops[p];
      mask[WORD_BLOCK_DROPS + p] = block_drop_mask[p];
      for (int s = 0; s < NUM_SOURCES; s++)
        high[WORD_PLANE_DROP_FULL + p] += expected[s].open_full(p);
    end
  endfunction

  // A status cell taken in mid-traffic is held to its fixed words, and its
  // counters only to bounds. A cell the bench has not yet found stored may
  // have met a full buffer, so a plane's full-buffer count may run ahead by
  // the cells that the plane still holds for the bench.
  function automatic void check_status();
    status_request_t request;
    bit [31:0] low [32];
    bit [31:0] high [32];
    bit [31:0] mask [32];
    bit [31:0] word;
    bit [31:0] plane_sum;
    bit [31:0] ceiling;
    bit counter;
    bit plane_word;
    string drops;
    if (status_requests.size() == 0)
      fail("status cell with no request");
    request = status_requests.pop_front();
    if (eg_header != 32'(CONFIG_SOURCE))
      fail($sformatf("status cell header %08h", eg_header));
    expected_status(request.tag, low, high, mask);

    // planes' full-buffer drops against their total
    plane_sum = 0;
    for (int p = 0; p < PLANES; p++)
      plane_sum += eg_data[32*(WORD_PLANE_DROP_FULL + p) +: 32];
    if (plane_sum != eg_data[32*WORD_DROP_FULL +: 32])
      fail($sformatf("status words 28 to 31 sum to %0d, word 13 is %0d", plane_sum,
                     eg_data[32*WORD_DROP_FULL +: 32]));

    for (int w = 0; w < 32; w++) begin
      word = eg_data[32*w +: 32];
      plane_word = w >= WORD_PLANE_DROP_FULL && w < WORD_PLANE_DROP_FULL + PLANES;
      counter = (w >= WORD_EMITTED && w <= WORD_CONFIG_REFUSED) || plane_word;
      if (!request.exact && counter) begin
        if (statuses_seen > 0 && word < last_status[w])
          fail($sformatf("status word %0d went back from %0d to %0d", w, last_status[w], word));
        if (w == WORD_EMITTED && (word > count_emitted || word + 8 < count_emitted))
          fail($sformatf("status word 6 is %0d with %0d cells seen", word, count_emitted));
        ceiling = high[w];
        if (plane_word)
          ceiling += holders[w - WORD_PLANE_DROP_FULL].size();
        if (plane_word && (word < low[w] || word > ceiling))
          fail($sformatf("status word %0d is %08h, expected %08h..%08h", w, word, low[w],
                         ceiling));
      end
      else if (!request.exact && w >= WORD_FREE_SLOTS && w < WORD_FREE_SLOTS + PLANES) begin
        if (word > SLOTS)
          fail($sformatf("status word %0d shows %0d free slots", w, word));
      end
      else if ((word & mask[w]) < (low[w] & mask[w])
               || (word & mask[w]) > (high[w] & mask[w])) begin
        fail($sformatf("status word %0d is %08h, expected %08h..%08h under mask %08h", w, word,
                       low[w], high[w], mask[w]));
      end
      last_status[w] = word;
    end
    statuses_seen++;
    drops = $sformatf("%0d, %0d, %0d and %0d", eg_data[32*WORD_PLANE_DROP_FULL +: 32],
                      eg_data[32*(WORD_PLANE_DROP_FULL + 1) +: 32],
                      eg_data[32*(WORD_PLANE_DROP_FULL + 2) +: 32],
                      eg_data[32*(WORD_PLANE_DROP_FULL + 3) +: 32]);
    $display("%0.1f ns: status cell %02h checked (%0d cells emitted, %s dropped by full planes)",
             $realtime, request.tag, eg_data[32*WORD_EMITTED +: 32], drops);
  endfunction

  // configuration
  task automatic configure(logic [63:0] commands [$], int unsigned plane = 0);
    tx_cell_t entry;
    int unsigned target;
    target = planes[plane].configs_sent + commands.size();
    foreach (commands[i]) begin
      entry.kind = CELL_CONFIG;
      entry.data = config_cell(commands[i], salt + i);
      entry.source = CONFIG_SOURCE;
      entry.serial = 0;
      planes[plane].urgent.push_back(entry);
    end
    while (planes[plane].configs_sent < target)
      @(posedge core_clk);
    #(60.0);
  endtask

  task automatic configure_one(logic [63:0] command, int unsigned plane = 0);
    logic [63:0] commands [$];
    commands.push_back(command);
    configure(commands, plane);
  endtask

  task automatic request_status(bit [7:0] tag, bit exact);
    status_request_t request;
    request.tag = tag;
    request.exact = exact;
    status_requests.push_back(request);
    configure_one(command_status(tag));
  endtask

  task automatic enable_sources(int unsigned sources [$]);
    logic [63:0] commands [$];
    foreach (sources[i])
      commands.push_back(command_enable(sources[i]));
    if (commands.size() > 0)
      configure(commands);
    foreach (sources[i])
      start_source(sources[i]);
    traffic_on = 1;
  endtask

  function automatic void start_source(int unsigned source);
    dut_enabled[source] = 1;
    tx_enabled[source] = 1;
    tx_start[source] = $realtime;
    epoch[source]++;
    loose_frame[source] = 0;
    plans[source].restart(frame_cells);
    expected[source].clear();
  endfunction

  task automatic disable_all();
    logic [63:0] commands [$];
    for (int s = 0; s < NUM_SOURCES; s++) begin
      tx_enabled[s] = 0;
      if (dut_enabled[s])
        commands.push_back(command_disable(s));
      dut_enabled[s] = 0;
    end
    if (commands.size() > 0)
      configure(commands);
  endtask

  task automatic set_frame(int unsigned cells, int unsigned cycles);
    logic [63:0] commands [$];
    commands.push_back(command_frame_cells(cells));
    commands.push_back(command_skip_cycles(cycles));
    configure(commands);
    frame_cells = cells;
    skip_cycles = cycles;
  endtask

  // run phases
  task automatic wait_cycles(int unsigned count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_markers(int unsigned plane, int unsigned count);
    while (planes[plane].markers < count)
      @(posedge core_clk);
  endtask

  task automatic wait_rows_to_marker(int unsigned low, int unsigned high);
    bit ready;
    do begin
      @(posedge core_clk);
      ready = 1;
      for (int p = 0; p < PLANES; p++)
        if (planes[p].rows_to_marker() < low || planes[p].rows_to_marker() > high
            || planes[p].mode != TX_NORMAL)
          ready = 0;
    end while (!ready);
  endtask

  function automatic bit all_sent();
    for (int p = 0; p < PLANES; p++)
      if (planes[p].cells.size() > 0 || planes[p].urgent.size() > 0 || planes[p].busy)
        return 0;
    return 1;
  endfunction

  function automatic bit all_emitted();
    for (int s = 0; s < NUM_SOURCES; s++)
      if (expected[s].pending_cells() > 0)
        return 0;
    for (int p = 0; p < PLANES; p++)
      if (planes[p].cells.size() > 0 || planes[p].urgent.size() > 0 || planes[p].busy)
        return 0;
    return 1;
  endfunction

  task automatic drain_traffic(int unsigned limit);
    int unsigned waited;
    traffic_on = 0;
    waited = 0;
    while (!all_emitted()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        for (int s = 0; s < NUM_SOURCES; s++) begin
          if (expected[s].pending_cells() > 0) begin
            fail($sformatf("source %0d still has %0d cells due after %0d cycles", s,
                           expected[s].pending_cells(), limit));
            return;
          end
        end
      end
    end
  endtask

  // end of run
  task automatic finish_run();
    string message;
    window_open = 0;
    for (int p = 0; p < PLANES; p++)
      planes[p].fill_idle_rows = 0;
    drain_traffic(4000);
    wait_cycles(300);
    for (int s = 0; s < NUM_SOURCES; s++) begin
      message = expected[s].settle();
      if (message != "")
        fail(message);
    end
    disable_all();
    request_status(FINAL_TAG, 1);
    for (int waited = 0; status_requests.size() > 0; waited++) begin
      @(posedge core_clk);
      if (waited > 400)
        fail("no status cell for the final request");
    end
    if (macro_faults > 0)
      fail($sformatf("%0d macro enables while core_rst_n was asserted", macro_faults));
    wait_cycles(20);
    $display("cells emitted %0d, cycles %0d", count_emitted, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // With every cell gone, a status cell must match exactly.
  task automatic settled_status(bit [7:0] tag);
    string message;
    wait_cycles(300);
    for (int s = 0; s < NUM_SOURCES; s++) begin
      message = expected[s].settle();
      if (message != "")
        fail(message);
    end
    request_status(tag, 1);
    for (int waited = 0; status_requests.size() > 0; waited++) begin
      @(posedge core_clk);
      if (waited > 400)
        fail($sformatf("no status cell for request %02h", tag));
    end
  endtask

  function automatic void make_uncertain(tx_cell_t entry, int unsigned plane);
    case (entry.kind)
      CELL_TRAFFIC: begin
        foreach (expected[entry.source].queue[j]) begin
          if (expected[entry.source].queue[j].serial == entry.serial
              && expected[entry.source].queue[j].fate == SENT) begin
            expected[entry.source].queue[j].fate = UNCERTAIN;
            note_loss(entry.source, plane, expected[entry.source].queue[j].frame);
          end
        end
      end
      CELL_FILLER: begin
        planes[plane].fillers_counted--;
        count_drop_source_uncertain++;
      end
      CELL_DROPPED: begin
        count_drop_source--;
        count_drop_source_uncertain++;
      end
      default: fail("configuration cell inside an alignment loss");
    endcase
  endfunction

  // A plane that loses alignment stops taking cells. Cells near the event
  // may be lost but never reordered. Cells still queued are never sent, so
  // their positions are lost without trace.
  function automatic void block_plane(int unsigned plane, real since = 0.0);
    tx_cell_t entry;
    if (since == 0.0)
      since = $realtime - UNCERTAIN_NS;
    if (planes[plane].mode == TX_NORMAL) begin
      planes[plane].mode = TX_BLOCKED;
      while (planes[plane].cells.size() > 0) begin
        entry = planes[plane].cells.pop_back();
        if (entry.kind == CELL_DROPPED) begin
          count_drop_source--;
        end
        else begin
          foreach (expected[entry.source].queue[j]) begin
            if (expected[entry.source].queue[j].serial == entry.serial) begin
              expected[entry.source].queue[j].fate = LOST;
              note_loss(entry.source, plane, expected[entry.source].queue[j].frame);
            end
          end
        end
      end
    end
    foreach (planes[plane].recent[i]) begin
      if (planes[plane].recent[i].finish >= since && !planes[plane].recent[i].uncertain) begin
        planes[plane].recent[i].uncertain = 1;
        make_uncertain(planes[plane].recent[i], plane);
      end
    end
    if (planes[plane].busy && !planes[plane].current.uncertain) begin
      planes[plane].current.uncertain = 1;
      make_uncertain(planes[plane].current, plane);
    end
  endfunction

  task automatic lane_reset(int unsigned lane_index, real phase);
    int unsigned plane;
    plane = lane_index / LANES;
    @(posedge rx_lclk[lane_index]);
    #(phase);
    block_plane(plane);
    rx_rst_n[lane_index] = 0;
    block_drops[plane][8 * (lane_index % LANES) +: 8] = '0;
    #(RESET_NS);
    rx_rst_n[lane_index] = 1;
  endtask

  // marker rows
  function automatic real next_edge(int unsigned lane_index, real after);
    real edge_time;
    edge_time = lane_edge[lane_index];
    while (edge_time <= after)
      edge_time += lane_period[lane_index];
    return edge_time;
  endfunction

  // A plane that has lost alignment gets a marker row as soon as its lanes can have locked again,
  // as a transmitter that restarts would send it. The partition aligns on any marker row.
  task automatic restart_planes(bit [PLANES-1:0] which);
    int unsigned markers [PLANES];
    for (int p = 0; p < PLANES; p++) begin
      markers[p] = planes[p].markers;
      if (which[p])
        planes[p].restart();
    end
    for (int p = 0; p < PLANES; p++)
      if (which[p])
        wait_markers(p, markers[p] + 1);
    #(20.0);
  endtask

  // Every plane stops at its next cell boundary with its marker row due.
  task automatic hold_markers();
    bit ready;
    for (int p = 0; p < PLANES; p++) begin
      planes[p].started = 0;
      planes[p].marker_held = 1;
    end
    do begin
      @(posedge core_clk);
      ready = 1;
      for (int p = 0; p < PLANES; p++)
        if (!planes[p].marker_waiting || !planes[p].lanes_empty())
          ready = 0;
    end while (!ready);
  endtask

  // Each lane's marker leaves at the time given.
  function automatic void place_markers(real due [PLANES][LANES], int unsigned idle_rows = 8);
    real row [LANES];
    for (int p = 0; p < PLANES; p++) begin
      row = due[p];
      planes[p].place_marker(row, idle_rows);
    end
  endfunction

  task automatic check_markers(real due [PLANES][LANES]);
    bit sent;
    do begin
      @(posedge core_clk);
      sent = 1;
      for (int p = 0; p < PLANES; p++)
        if (!planes[p].lanes_empty())
          sent = 0;
    end while (!sent);
    for (int p = 0; p < PLANES; p++)
      for (int l = 0; l < LANES; l++)
        if (planes[p].lanes[l].marker_sent_at < due[p][l] - 0.001
            || planes[p].lanes[l].marker_sent_at > due[p][l] + 0.001)
          fail($sformatf("marker of lane %0d left at %0.3f ns instead of %0.3f ns",
                         LANES * p + l, planes[p].lanes[l].marker_sent_at, due[p][l]));
  endtask

  // The late lane's marker leaves 6.5 core cycles after the early lane's, and the other two lanes'
  // markers between them. The plane must align on that row, because a marker goes stale only
  // after 8 cycles at the front, and the same pipeline on every lane turns the skew into 6 or 7
  // cycles there. A lane sends only on its own clock edges, so this needs the clocks of
  // stale_marker, whose phases step by a quarter period from lane to lane.
  task automatic late_markers(int unsigned early, int unsigned late);
    real due [PLANES][LANES];
    real behind;
    hold_markers();
    for (int p = 0; p < PLANES; p++) begin
      due[p][early] = next_edge(LANES * p + early, $realtime + LANE_NOMINAL_NS);
      for (int l = 0; l < LANES; l++)
        if (l != early && l != late)
          due[p][l] = next_edge(LANES * p + l, due[p][early] - 0.001);
      due[p][late] = next_edge(LANES * p + late,
                               due[p][early] + 5.0 * lane_period[LANES * p + late]);
      behind = (due[p][late] - due[p][early]) / core_period;
      if (behind < 6.05 || behind > 6.95)
        fail($sformatf("the late marker of plane %0d is %0.2f core cycles behind", p, behind));
    end
    place_markers(due);
    check_markers(due);
  endtask

  // core reset
  function automatic void core_cleared();
    for (int s = 0; s < NUM_SOURCES; s++) begin
      expected[s].clear();
      expected[s].holes_skipped = 0;
      expected[s].positions_skipped = 0;
      tx_enabled[s] = 0;
      dut_enabled[s] = 0;
      plans[s].seed = 16'(s + 1);
      loose_frame[s] = 0;
      for (int p = 0; p < PLANES; p++) begin
        loss_count[s][p] = 0;
        expected[s].full_skipped[p] = 0;
      end
    end
    for (int p = 0; p < PLANES; p++) begin
      planes[p].cells.delete();
      planes[p].urgent.delete();
      planes[p].fillers_counted = 0;
      planes[p].mode = TX_FILLER;
      holders[p].delete();
      count_align_losses[p] = 0;
      count_drop_full[p] = 0;
      block_drop_mask[p] = '1;
      block_drops[p] = '0;
    end
    frame_cells = DEFAULT_FRAME_CELLS;
    skip_cycles = DEFAULT_SKIP_CYCLES;
    count_emitted = 0;
    count_discards = 0;
    count_drop_source = 0;
    count_drop_source_uncertain = 0;
    count_drop_header = 0;
    count_drop_crc = 0;
    count_config_refused = 0;
    status_requests.delete();
    statuses_seen = 0;
  endfunction

  task automatic wait_all_markers(int unsigned since [PLANES]);
    for (int p = 0; p < PLANES; p++)
      wait_markers(p, since[p] + 1);
    #(20.0);
  endtask

  // Plane 0 has three lanes behind lane 3, and the other planes lane 0 behind lanes 1 to 3.
  function automatic bit lagging(int unsigned plane, int unsigned lane);
    return plane == 0 ? lane != 3 : lane == 0;
  endfunction

  // setup
  function automatic void setup();
    real slowest_period;
    real clock_period;
    real first_phase;
    bit [63:0] name_hash;
    bit [1023:0] filler;
    test_name = "workload";
    seed = 1;
    core_period = 1.054;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("trace=%d", trace_source));
    name_hash = 64'hCBF2_9CE4_8422_2325;
    for (int i = 0; i < test_name.len(); i++)
      name_hash = (name_hash ^ 64'(test_name.getc(i))) * 64'h0000_0100_0000_01B3;
    random = new(name_hash ^ 64'(seed));
    salt = random.next();
    filler = traffic_cell(INVALID_SOURCE, 254, 0, 0, 1, salt);

    for (int n = 0; n < LANE_COUNT; n++) begin
      lane_ppm[n] = random.uniform() * 200.0 - 100.0;
      lane_period[n] = LANE_NOMINAL_NS / (1.0 + lane_ppm[n] * 1.0e-6);
      lane_phase[n] = random.uniform() * lane_period[n];
    end

    // One plane gets a lane at +100 ppm and one at -100 ppm
    if (test_name == "skew_ppm") begin
      ppm_plane = random.below(PLANES);
      fast_lane = LANES * ppm_plane + random.below(LANES);
      slow_lane = LANES * ppm_plane + (fast_lane + 1 + random.below(LANES - 1)) % LANES;
      lane_ppm[fast_lane] = 100.0;
      lane_ppm[slow_lane] = -100.0;
      for (int n = LANES * ppm_plane; n < LANES * (ppm_plane + 1); n++)
        lane_period[n] = LANE_NOMINAL_NS / (1.0 + lane_ppm[n] * 1.0e-6);
      watchdog_ns = 60000.0;
    end

    // Lane l of every plane shares one clock, a quarter period after lane l - 1.
    if (test_name == "stale_marker") begin
      clock_period = lane_period[0];
      first_phase = lane_phase[0] / LANES;
      for (int n = 0; n < LANE_COUNT; n++) begin
        lane_period[n] = clock_period;
        lane_phase[n] = first_phase + (n % LANES) * clock_period / LANES;
      end
    end
    for (int p = 0; p < PLANES; p++) begin
      slowest[p] = LANES * p;
      for (int l = 1; l < LANES; l++)
        if (lane_period[LANES * p + l] > lane_period[slowest[p]])
          slowest[p] = LANES * p + l;
      slowest_period = lane_period[slowest[p]];
      planes[p] = new(p, PREAMBLE_ROWS, filler);
      for (int l = 0; l < LANES; l++)
        planes[p].lanes[l] = new(random.below(66), random.uniform() * 2.0 * slowest_period,
                                 {random.next(), random.next()});
      crc_run[p] = 0;

      // Lagging lanes are 2.7 blocks behind the others, with one bit offset in the plane, so the
      // skew stays within three blocks. The workload then passes its second AMs with the
      // leading markers waiting several cycles for the lagging ones.
      if (test_name == "workload") begin
        for (int l = 0; l < LANES; l++) begin
          planes[p].lanes[l].offset = planes[p].lanes[0].offset;
          planes[p].lanes[l].delay = lagging(p, l) ? 2.7 * slowest_period : 0.0;
        end
      end

      // The -100 ppm lane clocks the rows of its plane, so its blocks leave exactly three of its
      // periods after each row starts. The +100 ppm lane's leave within half a period of half a
      // period after it, and its edges sweep that window every 5,000 blocks, so the skew between
      // the two reaches three blocks and never passes it. The other two lanes stay between them.
      if (test_name == "skew_ppm") begin
        if (p == int'(ppm_plane)) begin
          for (int l = 0; l < LANES; l++)
            planes[p].lanes[l].delay = (1.0 + 1.5 * random.uniform()) * slowest_period;
          planes[p].lanes[fast_lane % LANES].delay = 0.5 * slowest_period;
          planes[p].lanes[slow_lane % LANES].delay = 3.0 * slowest_period;
        end
        for (int l = 0; l < LANES; l++)
          planes[p].lanes[l].measuring = 1;
      end
    end
    for (int s = 0; s < NUM_SOURCES; s++) begin
      plans[s] = new(s);
      expected[s] = new(s);
      tally_sent[s] = 0;
      tally_received[s] = 0;
      tally_out_of_order[s] = 0;
      tally_next[s] = 0;
      top_k[s] = 0;
      tx_enabled[s] = 0;
      tx_start[s] = 0.0;
      dut_enabled[s] = 0;
      epoch[s] = 0;
      header_rest[s] = 0;
      last_departure[s] = 0.0;
      probe_state[s] = PROBE_IDLE;
      for (int p = 0; p < PLANES; p++) begin
        loss_frame[s][p] = 0;
        loss_count[s][p] = 0;
      end
      loss_since[s] = 0.0;
    end
    for (int w = 0; w < 32; w++)
      last_status[w] = 0;
    for (int n = 0; n < LANE_COUNT; n++) begin
      fill_seen[n] = 0;
      fill_low[n] = 0;
      fill_high[n] = 0;
    end
    core_cleared();
    for (int p = 0; p < PLANES; p++)
      planes[p].mode = TX_NORMAL;
    $display("test %s seed %0d core period %0.4f ns", test_name, seed, core_period);
  endfunction

  // watchdog, well past the longest run
  initial begin
    wait (setup_done);
    #(watchdog_ns);
    fail("watchdog");
  end

  // runs
  initial begin
    core_rst_n = 1;
    rx_rst_n = '1;
    eg_ready = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    setup();

    // Every reset falls 5 ps after time 0 and before the first clock edge, so that the
    // asynchronous clears of a netlist see a real edge whatever state it starts from.
    #(0.005);
    core_rst_n = 0;
    rx_rst_n = '0;
    setup_done = 1;
    #(RESET_NS + 10.0);
    rx_rst_n = '1;
    if (test_name != "stale_marker") begin
      #(random.uniform() * 5.0);
      core_rst_n = 1;
    end

    case (test_name)
      "workload": run_workload(NUM_SOURCES);
      "one_source": run_workload(1);
      "core_reset": run_core_reset();
      "lane_reset": run_lane_reset();
      "resets": run_resets();
      "lock_loss": run_lock_loss();
      "errors": run_errors();
      "config": run_config();
      "frame_ends": run_frame_ends();
      "backpressure": run_backpressure();
      "stale_marker": run_stale_marker();
      "one_plane": run_one_plane();
      "skew_ppm": run_skew_ppm();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  task automatic startup(int unsigned count, int unsigned first = 0);
    int unsigned sources [$];
    for (int p = 0; p < PLANES; p++)
      wait_markers(p, 1);
    #(20.0);
    for (int s = 0; s < int'(count); s++)
      sources.push_back((first + s) % NUM_SOURCES);
    enable_sources(sources);
  endtask

  // Traffic runs on until every plane has passed its second AM while aligned.
  task automatic run_workload(int unsigned count);
    real start;
    startup(count, count == 1 ? random.below(NUM_SOURCES) : 0);
    wait_cycles(300);
    window_cells = 0;
    window_open = 1;
    start = $realtime;
    wait_cycles(WINDOW_CYCLES);
    window_open = 0;
    $display("FIGURE egress_cells_per_cycle %0.4f",
             window_cells / (($realtime - start) / core_period));
    if (window_cells < 0.845 * WINDOW_CYCLES)
      fail($sformatf("%0d cells in %0d cycles", window_cells, WINDOW_CYCLES));
    for (int p = 0; p < PLANES; p++)
      planes[p].marker_pause = 4;
    for (int p = 0; p < PLANES; p++)
      wait_markers(p, 2);
    wait_cycles(100);
  endtask

  // Capture mode: scan_mode high and scan_en low. The domains switch clocks while scan_clk is
  // low, and the bench's transmitters and monitor switch with them.
  task automatic capture_mode();
    for (int p = 0; p < PLANES; p++)
      planes[p].fill_idle_rows = 0;
    drain_traffic(2000);
    @(negedge core_oscillator);
    $display("%0.1f ns: capture mode", $realtime);
    scan_mode = 1;
    capture = 1;
    traffic_rate = 0.6;
    traffic_on = 1;
    wait_cycles(100);

    // The reset synchronizers hold every domain released in scan mode, so no reset pin acts.
    $display("%0.1f ns: every reset asserted in capture mode", $realtime);
    cells_in_reset = 0;
    core_rst_n = 0;
    rx_rst_n = '0;
    wait_cycles(10);
    core_rst_n = 1;
    rx_rst_n = '1;
    if (cells_in_reset == 0)
      fail("no cell left while the resets were asserted in capture mode");
    wait_cycles(50);
    drain_traffic(2000);
    request_status(8'hC5, 1);
    for (int waited = 0; status_requests.size() > 0; waited++) begin
      @(posedge core_clk);
      if (waited > 400)
        fail("no status cell in capture mode");
    end

    @(negedge scan_clk);
    capture = 0;
    scan_mode = 0;
    $display("%0.1f ns: functional mode again", $realtime);
    for (int p = 0; p < PLANES; p++)
      planes[p].fill_idle_rows = 1;
    traffic_rate = 1.0;
    traffic_on = 1;
  endtask

  task automatic run_core_reset();
    int unsigned sources [$];
    int unsigned markers [PLANES];
    for (int p = 0; p < PLANES; p++)
      planes[p].fill_idle_rows = 1;
    startup(16);
    wait_cycles(300);
    capture_mode();

    // The core reset falls while every plane drops cells for a full buffer, so it must clear
    // words 28 to 31 with drops still in flight.
    for (int p = 0; p < PLANES; p++)
      planes[p].fill_idle_rows = 0;
    wait_rows_to_marker(600, 1050);
    ready_mode = READY_LOW;
    wait_cycles(400);
    @(posedge core_clk);
    #(random.uniform() * core_period);
    $display("%0.1f ns: core reset with every plane full", $realtime);
    for (int p = 0; p < PLANES; p++)
      markers[p] = planes[p].markers;
    core_rst_n = 0;
    core_cleared();
    ready_mode = READY_ALWAYS;
    for (int p = 0; p < PLANES; p++)
      planes[p].fill_idle_rows = 1;
    #(RESET_NS);
    core_rst_n = 1;
    wait_all_markers(markers);
    for (int s = 0; s < 16; s++)
      sources.push_back(s);
    enable_sources(sources);
    wait_cycles(RECOVERY_CYCLES);

    reset_at_frame_ends();
  endtask

  // Every source sends in rounds with frames of 16 cells, so that all 32 frames end within one
  // round and the seed engine steps one source after another, one read and one write each. The
  // core reset is asserted once the egress has shown eight of those last cells, with the steps
  // still queued, so that it meets a seed table access in its first cycle.
  task automatic reset_at_frame_ends();
    int unsigned sources [$];
    for (int p = 0; p < PLANES; p++)
      planes[p].fill_idle_rows = 0;
    drain_traffic(2000);
    settled_status(8'h49);
    disable_all();
    set_frame(16, DEFAULT_SKIP_CYCLES);
    for (int s = 0; s < NUM_SOURCES; s++)
      sources.push_back(s);
    lockstep = 1;
    frame_end_cells = 0;
    watch_frame_ends = 1;
    enable_sources(sources);
    for (int waited = 0; frame_end_cells < 8; waited++) begin
      @(posedge core_clk);
      if (waited > 3000)
        fail($sformatf("%0d frame ends seen on the egress", frame_end_cells));
    end
    watch_frame_ends = 0;
    #(random.uniform() * core_period);
    $display("%0.1f ns: core reset at the frame ends of every source", $realtime);
    core_rst_n = 0;
    core_cleared();
    lockstep = 0;
    #(RESET_NS);
    core_rst_n = 1;

    // The top writes its tables for 64 cycles, after which every plane is sent a marker row.
    wait_cycles(100);
    restart_planes('1);
    enable_sources(sources);
    wait_cycles(RECOVERY_CYCLES);
  endtask

  task automatic run_lane_reset();
    int unsigned lane_index;
    int unsigned plane;
    for (int p = 0; p < PLANES; p++)
      planes[p].fill_idle_rows = 1;
    startup(16);
    lane_index = random.below(LANE_COUNT);
    plane = lane_index / LANES;
    wait_cycles(800);
    $display("%0.1f ns: reset of lane %0d", $realtime, lane_index);
    lane_reset(lane_index, random.uniform() * lane_period[lane_index]);
    count_align_losses[plane]++;
    #(RELOCK_BLOCKS * LANE_NOMINAL_NS);
    restart_planes(PLANES'(1) << plane);
    wait_cycles(400);

    overflow_buffers();
    wait_cycles(RECOVERY_CYCLES);
  endtask

  task automatic wait_lanes_empty();
    bit empty;
    do begin
      @(posedge core_clk);
      empty = 1;
      for (int p = 0; p < PLANES; p++)
        if (planes[p].busy || !planes[p].lanes_empty())
          empty = 0;
    end while (!empty);
    wait_cycles(30);
  endtask

  // Lane l of every plane sends blocks back to back, the first ten of them its part of rows 0 to
  // 9 of filler cells.
  function automatic void extra_blocks(int unsigned lane, int unsigned count);
    bit [63:0] payload;
    for (int p = 0; p < PLANES; p++) begin
      for (int i = 0; i < int'(count); i++) begin
        payload = i < 10 ? planes[p].filler[256 * (i % 4) + 64 * lane +: 64]
                         : {random.next(), random.next()};
        planes[p].lanes[lane].push(BLOCK_DATA, payload, $realtime);
      end
    end
  endfunction

  // A buffer that no row pops holds its eight entries and both head registers, and drops every
  // block after those ten. While lane 0 is silent, lanes 1 to 3 of every plane are sent more than
  // ten. Lane 0 then gets its own, of which the first ten pop as rows with the ten held by each
  // partner (two filler cells and half of a third), and of the rest it holds ten and drops the
  // others. Markers on lanes 1 to 3 alone make a mixed row, so the search empties lane 0 and the
  // drop counts stay exact. Lane 3's count wraps.
  task automatic overflow_buffers();
    int unsigned drops [LANES];
    drops = '{165, 90, 195, 284};
    for (int p = 0; p < PLANES; p++)
      planes[p].fill_idle_rows = 0;
    drain_traffic(2000);
    for (int p = 0; p < PLANES; p++)
      planes[p].mode = TX_BLOCKED;
    wait_lanes_empty();
    $display("%0.1f ns: elastic buffers overflow on every plane", $realtime);
    for (int l = 1; l < LANES; l++)
      extra_blocks(l, 10 + drops[l]);
    wait_lanes_empty();
    extra_blocks(0, 20 + drops[0]);
    wait_lanes_empty();
    for (int p = 0; p < PLANES; p++)
      planes[p].push_marker($realtime, 0, 4'b1110);
    wait_lanes_empty();
    for (int p = 0; p < PLANES; p++) begin
      for (int l = 0; l < LANES; l++)
        block_drops[p][8 * l +: 8] += 8'(drops[l]);
      count_align_losses[p]++;
      count_drop_source += 2;
      count_drop_source_uncertain++;
    end
    restart_planes('1);
    for (int p = 0; p < PLANES; p++)
      planes[p].fill_idle_rows = 1;
    traffic_on = 1;
  endtask

  // Invalid sync headers go on data blocks only, which a locked lane keeps as data.
  task automatic run_lock_loss();
    int unsigned lane_index;
    int unsigned plane;
    for (int p = 0; p < PLANES; p++)
      planes[p].fill_idle_rows = 1;
    startup(16);
    wait_cycles(200);

    // 15 in every 64 blocks on all lanes keep lock
    $display("%0.1f ns: 15 invalid sync headers in 64 on every lane", $realtime);
    for (int p = 0; p < PLANES; p++) begin
      planes[p].bad_spacing = 16;
      planes[p].bad_cells = 0;
      planes[p].bad_lanes = '1;
    end
    wait_cycles(500);
    for (int p = 0; p < PLANES; p++)
      planes[p].bad_lanes = '0;

    // markers of other lanes in mid-cell
    $display("%0.1f ns: markers with other lane numbers on every plane", $realtime);
    for (int p = 0; p < PLANES; p++)
      planes[p].foreign_marker = 1;
    wait_cycles(100);

    // 16 in 64 on one lane lose lock in the middle of a cell. The first whole window of the
    // receiver can start 63 blocks in, so the pattern runs for 140 blocks. The plane may lose any
    // cell from here on, and takes none once the lane has certainly dropped.
    lane_index = random.below(LANE_COUNT);
    plane = lane_index / LANES;
    $display("%0.1f ns: 16 invalid sync headers in 64 on lane %0d", $realtime, lane_index);
    lose_lock(PLANES'(1) << plane, lane_index % LANES);
    wait_cycles(300);

    // Then each lane of every plane in turn, with only fillers on the planes, so that the plane
    // drops only if that lane lost lock by itself.
    for (int p = 0; p < PLANES; p++)
      planes[p].fill_idle_rows = 0;
    drain_traffic(3000);
    for (int p = 0; p < PLANES; p++)
      planes[p].fill_idle_rows = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      $display("%0.1f ns: 16 invalid sync headers in 64 on lane %0d of every plane", $realtime,
               lane);
      lose_lock('1, lane);
    end
    traffic_on = 1;
    wait_cycles(RECOVERY_CYCLES);
  endtask

  task automatic lose_lock(bit [PLANES-1:0] which, int unsigned lane);
    real since;
    since = $realtime - UNCERTAIN_NS;
    for (int p = 0; p < PLANES; p++) begin
      if (which[p]) begin
        planes[p].bad_spacing = 0;
        planes[p].bad_cells = 0;
        planes[p].bad_lanes[lane] = 1;
      end
    end
    #(140.0 * LANE_NOMINAL_NS * 1.0001);
    for (int p = 0; p < PLANES; p++) begin
      if (which[p]) begin
        block_plane(p, since);
        planes[p].bad_lanes = '0;
        block_drop_mask[p][8 * lane +: 8] = '0;
        count_align_losses[p]++;
      end
    end
    #(RELOCK_BLOCKS * LANE_NOMINAL_NS);
    restart_planes(which);
  endtask

  // reset sweeps
  task automatic run_resets();
    int unsigned sources [$];
    int unsigned markers [PLANES];
    for (int s = 0; s < 16; s++)
      sources.push_back(s);
    for (int p = 0; p < PLANES; p++)
      planes[p].fill_idle_rows = 1;
    startup(16);

    wait_rows_to_marker(600, 900);
    $display("%0.1f ns: core resets swept, then every reset together", $realtime);
    for (int p = 0; p < PLANES; p++)
      markers[p] = planes[p].markers;
    for (int i = 0; i < 5; i++) begin
      @(posedge rx_lclk[i]);
      #(i * 0.53);
      core_rst_n = 0;
      core_cleared();
      #(RESET_NS);
      core_rst_n = 1;
      #(12.0);
    end
    #(random.uniform() * 5.0);
    core_rst_n = 0;
    rx_rst_n = '0;
    core_cleared();
    #(RESET_NS);
    core_rst_n = 1;
    rx_rst_n = '1;
    wait_all_markers(markers);
    enable_sources(sources);
    wait_cycles(600);

    wait_rows_to_marker(900, 1200);
    $display("%0.1f ns: lane resets swept", $realtime);
    for (int p = 0; p < PLANES; p++) begin
      markers[p] = planes[p].markers;
      block_plane(p);
      count_align_losses[p]++;
    end
    for (int n = 0; n < LANE_COUNT; n++) begin
      lane_reset(n, n * 0.31);
      #(6.0);
    end
    for (int p = 0; p < PLANES; p++)
      planes[p].mode = TX_FILLER;
    wait_all_markers(markers);
    wait_cycles(600);
  endtask

  task automatic run_errors();
    int unsigned sources [$];
    startup(0);
    set_frame(16, 200);
    for (int s = 0; s < NUM_SOURCES; s++)
      sources.push_back(s);
    enable_sources(sources);

    // CRC-32 holes, header losses at frame edges, dropped sources
    chance_crc = 0.02;
    chance_header = 0.05;
    chance_invalid = 0.01;
    chance_disabled = 0.01;
    wait_cycles(1500);

    // header losses in mid-frame
    chance_crc = 0.0;
    chance_header = 0.0;
    chance_midframe = 0.02;
    wait_cycles(800);
    chance_midframe = 0.0;
    $display("%0.1f ns: %0d header losses in mid-frame", $realtime, midframe_losses);

    // a skip by time-out at one frame end of every source
    chance_crc = 0.0;
    chance_header = 0.0;
    foreach (probe_state[s])
      probe_state[s] = PROBE_ARMED;
    for (int waited = 0; probes_done < NUM_SOURCES; waited++) begin
      @(posedge core_clk);
      if (waited > 4000)
        fail($sformatf("%0d of %0d time-out probes done", probes_done, NUM_SOURCES));
    end
    $display("%0.1f ns: every source skipped by time-out in time, margins %0.1f and %0.1f cycles",
             $realtime, probe_early_margin, probe_late_margin);
    chance_invalid = 0.0;
    chance_disabled = 0.0;
    wait_cycles(300);

    // full plane buffers while eg_ready is low
    fill_planes(500, 8'h40);
    traffic_on = 1;
    wait_cycles(600);
  endtask

  // Traffic goes on with eg_ready low for the cycles given and then stops. The cells past each
  // plane's 64 slots and the egress entries are holes.
  task automatic fill_planes(int unsigned cycles, bit [7:0] tag);
    ready_mode = READY_LOW;
    wait_cycles(cycles);
    traffic_on = 0;
    while (!all_sent())
      @(posedge core_clk);
    wait_cycles(80);
    // The cells waiting in the egress entries may or may not hold their
    // slots, so the five arrivals past the 64th may be stored or holes.
    for (int p = 0; p < PLANES; p++) begin
      while (holders[p].size() > SLOTS) begin
        holder_t holder;
        fate_t fate;
        fate = holders[p].size() > SLOTS + EGRESS_ENTRIES ? HOLE : HOLE_OR_SENT;
        holder = holders[p].pop_back();
        foreach (expected[holder.source].queue[j])
          if (expected[holder.source].queue[j].serial == holder.serial)
            expected[holder.source].queue[j].fate = fate;
        if (fate == HOLE)
          count_drop_full[p]++;
      end
    end
    $display("%0.1f ns: %0d, %0d, %0d and %0d cells found a full buffer on planes 0 to 3",
             $realtime, count_drop_full[0], count_drop_full[1], count_drop_full[2],
             count_drop_full[3]);

    // Every queued hole takes a grant of its own, so the egress stays well
    // below line rate while the holes of the full buffers wait, and the
    // planes would fill again. Line-rate traffic resumes once they have gone.
    ready_mode = READY_ALWAYS;
    wait_backlog(tag);
  endtask

  // The bench sees the backlog at the ports alone: every cell it sent has
  // left, and a status cell shows every hole skipped (holes skipped equal to
  // the CRC-32 and full-buffer drops, no drain having run) and every slot
  // free.
  task automatic wait_backlog(bit [7:0] tag);
    longint unsigned limit;
    bit drained;
    limit = cycle + 4000;
    do begin
      while (!all_emitted() || status_requests.size() > 0) begin
        @(posedge core_clk);
        if (cycle > limit)
          fail("the backlog of cells and holes has not drained after 4000 cycles");
      end
      request_status(tag, 0);
      tag++;
      while (status_requests.size() > 0)
        @(posedge core_clk);
      drained = last_status[WORD_HOLES]
                == last_status[WORD_DROP_CRC] + last_status[WORD_DROP_FULL];
      for (int p = 0; p < PLANES; p++)
        if (last_status[WORD_FREE_SLOTS + p] != SLOTS)
          drained = 0;
      if (!drained && cycle > limit)
        fail("the backlog of cells and holes has not drained after 4000 cycles");
    end while (!drained);
    $display("%0.1f ns: backlog drained, %0d holes skipped", $realtime, last_status[WORD_HOLES]);
  endtask

  task automatic run_config();
    int unsigned sources [$];
    logic [63:0] commands [$];
    int unsigned victim;
    int unsigned second;
    startup(0);
    set_frame(64, 1000);
    for (int s = 0; s < 6; s++)
      sources.push_back(s);
    enable_sources(sources);
    wait_cycles(600);

    // refused writes, and an enable that changes nothing
    commands.push_back(command_frame_cells(32));
    commands.push_back(command_skip_cycles(300));
    commands.push_back(command_seed(2, 16'h1234));
    commands.push_back(command_enable(70));
    commands.push_back({56'h0, 8'h07});
    commands.push_back(command_enable(1));
    configure(commands);
    count_config_refused += 5;
    configure_one(command_disable(3), 2);
    count_config_refused++;
    request_status(8'h51, 0);
    wait_cycles(400);

    // disable with cells queued on every plane, drain, reseed, enable
    victim = random.below(6);
    traffic_rate = 0.5;
    ready_mode = READY_LOW;
    wait_cycles(100);
    tx_enabled[victim] = 0;
    wait_cycles(60);
    drain_source = victim;
    drain_allowance = 8;
    $display("%0.1f ns: disable source %0d with %0d cells queued", $realtime, victim,
             expected[victim].pending_cells());
    configure_one(command_disable(victim));
    dut_enabled[victim] = 0;
    wait_cycles(40);
    ready_mode = READY_ALWAYS;
    traffic_rate = 1.0;
    wait_cycles(300);
    count_discards += expected[victim].pending_cells();
    expected[victim].clear();
    drain_source = NUM_SOURCES;
    plans[victim].seed = 16'hACE1;
    configure_one(command_seed(victim, 16'hACE1));
    sources.delete();
    sources.push_back(victim);
    enable_sources(sources);
    wait_cycles(500);

    // an enable that meets the drain takes effect when the drain ends
    second = (victim + 1) % 6;
    tx_enabled[second] = 0;
    wait_cycles(60);
    drain_source = second;
    drain_allowance = 8;
    commands.delete();
    commands.push_back(command_disable(second));
    commands.push_back(command_enable(second));
    configure(commands);
    wait_cycles(300);
    drain_source = NUM_SOURCES;
    count_discards += expected[second].pending_cells();
    start_source(second);
    wait_cycles(500);

    // frame and time-out writes once every source is disabled
    drain_traffic(2000);
    disable_all();
    wait_cycles(100);
    set_frame(32, 500);
    sources.delete();
    for (int s = 8; s < 12; s++)
      sources.push_back(s);
    enable_sources(sources);
    traffic_on = 1;
    wait_cycles(800);
  endtask

  // frame ends on the plane just used
  task automatic run_frame_ends();
    int unsigned source;
    logic [15:0] state;
    logic [15:0] candidate;
    int unsigned same_plane;
    int unsigned previous_plane;
    int unsigned sources [$];
    startup(0);
    source = random.below(NUM_SOURCES);
    candidate = 16'(random.next()) | 16'h1;
    do begin
      candidate = lfsr_next(candidate);
      state = candidate;
      same_plane = 0;
      previous_plane = 0;
      for (int f = 0; f < 6; f++) begin
        if (cell_plane(lfsr_next(state), 0) == cell_plane(state, 15))
          same_plane++;
        if (cell_plane(lfsr_next(state), 0) == cell_plane(state, 14))
          previous_plane++;
        state = lfsr_next(state);
      end
    end while (same_plane < 2 || previous_plane < 2);
    $display("source %0d seed %04h", source, candidate);
    set_frame(16, DEFAULT_SKIP_CYCLES);
    configure_one(command_seed(source, candidate));
    plans[source].seed = candidate;
    sources.push_back(source);
    enable_sources(sources);
    wait_cycles(1000);
    request_status(8'h33, 0);
    wait_cycles(500);

    // the longest frame, so that k reaches bit 11
    drain_traffic(2000);
    disable_all();
    set_frame(4096, DEFAULT_SKIP_CYCLES);
    sources.delete();
    sources.push_back(0);
    enable_sources(sources);
    wait_cycles(2600);

    // Every other source joins and runs past k = 256, so that every source's k has bit 8 set.
    sources.delete();
    for (int s = 1; s < NUM_SOURCES; s++)
      sources.push_back(s);
    enable_sources(sources);
    for (int waited = 0; lowest_k() < 260; waited++) begin
      @(posedge core_clk);
      if (waited > 14000)
        fail($sformatf("k reached only %0d on every source after %0d cycles", lowest_k(), waited));
    end
    $display("%0.1f ns: every source past k = %0d", $realtime, lowest_k());
  endtask

  function automatic int unsigned lowest_k();
    int unsigned lowest;
    lowest = top_k[0];
    for (int s = 1; s < NUM_SOURCES; s++)
      if (top_k[s] < lowest)
        lowest = top_k[s];
    return lowest;
  endfunction

  task automatic run_backpressure();
    real start;
    real rate;
    startup(NUM_SOURCES);
    traffic_rate = 0.55;
    ready_mode = READY_RANDOM;
    ready_chance = 0.6;
    wait_cycles(1500);

    // line rate with eg_ready low one cycle in ten
    traffic_rate = 1.0;
    ready_mode = READY_ONE_IN_TEN;
    wait_cycles(300);
    window_cells = 0;
    window_open = 1;
    start = $realtime;
    wait_cycles(2500);
    window_open = 0;
    rate = window_cells / (($realtime - start) / core_period);
    $display("egress cells per cycle with eg_ready low one cycle in ten: %0.4f", rate);
    if (rate < 0.845)
      fail($sformatf("%0.4f cells a cycle with eg_ready low one cycle in ten", rate));

    // round-robin order after a spell of eg_ready low
    ready_mode = READY_LOW;
    wait_cycles(150);
    traffic_on = 0;
    while (!all_sent())
      @(posedge core_clk);
    wait_cycles(40);
    order_previous = -1;
    order_checked = 0;
    order_skip = EGRESS_ENTRIES;
    order_check = 1;
    ready_mode = READY_ALWAYS;
    drain_traffic(1000);
    order_check = 0;
    $display("%0.1f ns: %0d cells left in round-robin order", $realtime, order_checked);
    if (order_checked < 64)
      fail($sformatf("only %0d cells checked for round-robin order", order_checked));

    // eg_ready low until every plane drops cells. Plane 3 takes no traffic in the last 150
    // cycles, so the sources run ahead to it on planes 0 to 2, and the four planes drop
    // different numbers of cells.
    ready_mode = READY_LOW;
    traffic_on = 1;
    wait_cycles(350);
    planes[3].mode = TX_BLOCKED;
    wait_cycles(150);
    traffic_on = 0;
    planes[3].mode = TX_NORMAL;
    fill_planes(0, 8'h48);
  endtask

  // One round holds the core reset while lane `early` of every plane sends its marker. The marker
  // starts on the wire at lane edge k, is complete in the word of edge k + 1, is registered at
  // k + 2 and is written into the buffer at k + 5. The release at k + 3.5 lets the write side out
  // of reset only after edge k + 5, two edges later, so the marker is lost with half a lane period
  // to spare either way. The other lanes' markers follow 2.5 periods or more later and go stale.
  // The idle rows after them outlast the top's table writing after reset, and the fillers that
  // come next must not be delivered. Last comes a marker row with one lane late, on which the
  // plane must align.
  task automatic stale_round(int unsigned early);
    real due [PLANES][LANES];
    real release_time;
    for (int p = 0; p < PLANES; p++)
      planes[p].mode = TX_FILLER;
    hold_markers();
    for (int p = 0; p < PLANES; p++) begin
      due[p][early] = next_edge(LANES * p + early, $realtime + LANE_NOMINAL_NS);
      if (due[p][early] > due[0][early] + 0.001 || due[p][early] < due[0][early] - 0.001)
        fail("the leading lanes of the planes do not share a clock");
      for (int l = 0; l < LANES; l++)
        if (l != early)
          due[p][l] = next_edge(LANES * p + l, due[p][early] + 2.5 * lane_period[LANES * p + l]);
    end
    place_markers(due, 80);
    for (int p = 0; p < PLANES; p++)
      planes[p].mode = TX_FILLER;
    release_time = due[0][early] + STALE_RELEASE_PERIODS * lane_period[early];
    #(release_time - $realtime);
    core_rst_n = 1;
    $display("%0.1f ns: core reset released, lane %0d of every plane sent its marker at %0.3f ns",
             $realtime, early, due[0][early]);
    check_markers(due);
    wait_cycles(140);

    late_markers(early, (early + 2) % LANES);
    wait_cycles(40);
    request_status(8'h60 + 8'(early), 1);
    for (int waited = 0; status_requests.size() > 0; waited++) begin
      @(posedge core_clk);
      if (waited > 400)
        fail($sformatf("no status cell after the stale markers of lane %0d", early));
    end
  endtask

  // The core reset is held from the start. Each round moves the lost marker to the next lane.
  task automatic run_stale_marker();
    int unsigned sources [$];
    for (int early = 0; early < LANES; early++) begin
      if (early > 0) begin
        core_rst_n = 0;
        core_cleared();
        #(RESET_NS);
      end
      stale_round(early);
    end
    for (int s = 0; s < 16; s++)
      sources.push_back(s);
    enable_sources(sources);
    wait_cycles(RECOVERY_CYCLES);
  endtask

  // Every source at line rate for SKEW_PPM_CYCLES. Each lane runs at its own rate within
  // +/-100 ppm with up to three blocks of skew, and one plane has a lane at each end of the range
  // and the full three blocks. The run counts every source's cells and fails only at the end, so
  // that a loss or a reordering is reported with the rest.
  task automatic run_skew_ppm();
    real start;
    real rate;
    int unsigned lost;
    int unsigned missing;
    int unsigned reordered;
    int slips;
    int base;
    int unsigned waited;
    plane_transmitter plane;

    $display("plane %0d: lane %0d at +100 ppm leads, lane %0d at -100 ppm lags by up to three blocks",
             ppm_plane, fast_lane, slow_lane);
    tally = 1;
    startup(NUM_SOURCES);
    wait_cycles(300);
    for (int p = 0; p < PLANES; p++)
      for (int l = 0; l < LANES; l++)
        planes[p].lanes[l].counting = 1;
    fill_watch = 1;
    window_cells = 0;
    window_open = 1;
    start = $realtime;
    wait_cycles(SKEW_PPM_CYCLES);
    window_open = 0;
    fill_watch = 0;
    for (int p = 0; p < PLANES; p++)
      for (int l = 0; l < LANES; l++)
        planes[p].lanes[l].counting = 0;
    rate = window_cells / (($realtime - start) / core_period);

    // wait for every cell, without stopping at the first one missing
    traffic_on = 0;
    waited = 0;
    while (!all_emitted() && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end

    // lanes
    $display("lane  plane  ppm      delay  slips  fill low  fill high (delay in lane periods)");
    for (int n = 0; n < LANE_COUNT; n++) begin
      plane = planes[n / LANES];
      base = int'(plane.lanes[slowest[n / LANES] % LANES].words);
      if (fill_seen[n])
        $display("%4d  %5d  %7.2f  %5.2f  %5d  %8d  %9d", n, n / LANES, lane_ppm[n],
                 plane.lanes[n % LANES].delay / LANE_NOMINAL_NS,
                 int'(plane.lanes[n % LANES].words) - base, fill_low[n], fill_high[n]);
      else
        $display("%4d  %5d  %7.2f  %5.2f  %5d  not read  not read", n, n / LANES, lane_ppm[n],
                 plane.lanes[n % LANES].delay / LANE_NOMINAL_NS,
                 int'(plane.lanes[n % LANES].words) - base);
    end

    // planes
    $display("plane  rows   skew low  skew high (periods of the slowest lane, at the pins)");
    for (int p = 0; p < PLANES; p++)
      $display("%5d  %5d  %8.4f  %9.4f", p, planes[p].skew_rows, planes[p].skew_low,
               planes[p].skew_high);

    // sources
    $display("source  sent  received  lost  out of order");
    lost = 0;
    reordered = 0;
    for (int s = 0; s < NUM_SOURCES; s++) begin
      missing = tally_sent[s] > tally_received[s] ? tally_sent[s] - tally_received[s] : 0;
      $display("%6d  %4d  %8d  %4d  %12d", s, tally_sent[s], tally_received[s], missing,
               tally_out_of_order[s]);
      lost += missing;
      reordered += tally_out_of_order[s];
    end

    plane = planes[ppm_plane];
    slips = int'(plane.lanes[fast_lane % LANES].words) - int'(plane.lanes[slow_lane % LANES].words);
    $display("slips of lane %0d against lane %0d: %0d blocks in %0d lane periods", fast_lane,
             slow_lane, slips, plane.lanes[slow_lane % LANES].words);
    $display("throughput %0.4f cells per cycle over %0d cycles", rate, SKEW_PPM_CYCLES);
    $display("cells sent %0d, lost %0d, out of order %0d, other mismatches %0d", count_sent(),
             lost, reordered, mismatches);

    if (lost > 0 || reordered > 0)
      fail($sformatf("%0d cells lost and %0d out of order", lost, reordered));
    if (mismatches > 0)
      fail($sformatf("%0d cells not as expected, the first: %s", mismatches, first_mismatch));
    if (slips < SKEW_PPM_SLIPS)
      fail($sformatf("only %0d slips between the lanes at +100 and -100 ppm", slips));
    if (rate < 0.845)
      fail($sformatf("%0.4f cells a cycle at line rate", rate));
    if (planes[ppm_plane].skew_high < 2.99)
      fail($sformatf("plane %0d reached only %0.4f lane periods of skew", ppm_plane,
                     planes[ppm_plane].skew_high));
    // A pin time is a lane edge plus that lane's own period, so lanes 200 ppm apart can show
    // 0.0002 periods more than their edges.
    for (int p = 0; p < PLANES; p++)
      if (planes[p].skew_high > 3.001)
        fail($sformatf("plane %0d reached %0.4f lane periods of skew", p, planes[p].skew_high));
    tally = 0;
  endtask

  function automatic int unsigned count_sent();
    int unsigned total;
    total = 0;
    for (int s = 0; s < NUM_SOURCES; s++)
      total += tally_sent[s];
    return total;
  endfunction

  // Every source has the same seed, so each round of cells lands on one plane, and after each
  // gap in eg_ready the arbiter reads mostly that plane while its rows keep arriving.
  task automatic run_one_plane();
    int unsigned sources [$];
    logic [63:0] commands [$];
    startup(0);
    for (int s = 0; s < NUM_SOURCES; s++) begin
      commands.push_back(command_seed(s, 16'h5A5B));
      plans[s].seed = 16'h5A5B;
      sources.push_back(s);
    end
    configure(commands);
    lockstep = 1;
    enable_sources(sources);
    ready_mode = READY_GAPS;
    wait_cycles(2400);
    ready_mode = READY_ALWAYS;
  endtask

endmodule
