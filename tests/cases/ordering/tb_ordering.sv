// Ordering and hole rules of the resequencer core, seen from its row interface and its egress
`timescale 1ns/1ps
module tb_ordering;

  localparam int CONFIG_SOURCE = 127;
  localparam int SOURCES = 32;
  localparam int PLANE_SLOTS = 64;

  localparam logic [7:0] WRITE_FRAME_CELLS = 8'h01;
  localparam logic [7:0] WRITE_SKIP_CYCLES = 8'h02;
  localparam logic [7:0] WRITE_SEED = 8'h03;
  localparam logic [7:0] ENABLE = 8'h04;
  localparam logic [7:0] REQUEST_STATUS = 8'h06;

  // A lane delivers 56 blocks in 66 core cycles, so a plane at line rate gives a row in 28 of
  // every 33 cycles.
  localparam int ROW_CREDIT = 28;
  localparam int ROW_PERIOD = 33;

  // Cells waiting in the fabric for each plane. Two keep every plane busy and the planes within
  // about ten cycles of each other.
  localparam int FABRIC_DEPTH = 2;

  // cell fates set by the test
  localparam int DELIVERED = 0;
  localparam int HEADER_BAD = 1;
  localparam int CUT_OFF = 2;
  localparam int UNALIGNED = 3;
  localparam int CRC_BAD = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] row_valid = '0;
  logic [3:0] row_first = '0;
  logic [3:0] row_last = '0;
  logic [3:0] row_crc_ok = '0;
  logic [3:0][255:0] row_data = '0;
  logic [3:0][3:0] lane_up = '1;
  logic [3:0] aligned = '1;
  logic [3:0] align_loss = '0;
  logic eg_valid;
  logic eg_ready = 1'b1;
  logic [1023:0] eg_data;
  logic [31:0] eg_header;

  always #0.527 clk = ~clk;

  rseq_core dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .row_valid(row_valid),
    .row_first(row_first),
    .row_last(row_last),
    .row_crc_ok(row_crc_ok),
    .row_data(row_data),
    .stat_lane_up(lane_up),
    .stat_aligned(aligned),
    .stat_align_loss(align_loss),
    .stat_block_drops('0),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_data(eg_data),
    .eg_header(eg_header)
  );

  // cycle count
  // Cycle n runs from core edge n to edge n + 1. The test changes eg_ready 0.1 ns after an edge and
  // drives rows and samples the egress at the falling edge, so neither races the design.
  int cycle = 0;
  int cycle_limit = 100000;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // eg_ready high in ready_percent of the cycles at random, from a generator of its own
  int ready_percent = 100;
  logic [31:0] ready_state = 32'h1;

  always @(posedge clk) begin
    if (ready_percent < 100) begin
      #0.1;
      ready_state ^= ready_state << 13;
      ready_state ^= ready_state >> 17;
      ready_state ^= ready_state << 5;
      eg_ready = ready_state % 100 < 32'(ready_percent);
    end
  end

  string test;
  string variant = "";
  bit trace = 1'b0;

  function automatic void fail(string message);
    $display("ORDERING FAIL: %s%s: cycle %0d: %s", test, variant, cycle, message);
    $fatal(1, "ORDERING FAIL");
  endfunction

  // A miss of a listed limit is printed as a failure and the test goes on, so that every variant
  // gives its figures. The test fails at its end.
  int misses = 0;

  function automatic void miss(string message);
    $display("ORDERING FAIL: %s%s: cycle %0d: %s", test, variant, cycle, message);
    misses++;
  endfunction

  task automatic step(int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  // random numbers of the test's own, so that a run repeats with its seed
  logic [31:0] random_state = 32'h1;

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // cells sent, in serial order
  typedef struct {
    int source;
    int frame;
    int k;
    int plane;
    int fate;
    bit header_bad;
    int created;
    int arrival;
    bit emitted;
    int emit_cycle;
    int header_k;
    bit header_loss;
    bit crc_bad;
  } cell_t;

  cell_t cells [$];
  int sent_order [SOURCES][$];
  int emit_order [SOURCES][$];
  int last_frame_out [SOURCES];
  int emitted_total = 0;
  int arrived_total = 0;

  // sources
  typedef struct {
    bit active;
    logic [15:0] seed;
    logic [15:0] lfsr;
    int frame;
    int k;
    int last_frame;
  } source_t;

  source_t sources [SOURCES];
  int source_list [$];
  int frame_cells = 256;
  int skip_cycles = 256;
  bit traffic = 1'b0;

  // header faults to inject, as source, frame and k
  int header_faults [$][3];

  // plane model: fabric queue, row driver, skew line and the partition's alignment
  typedef struct {
    bit configuration;
    int serial;
    logic [63:0] command;
  } entry_t;

  typedef struct {
    bit valid;
    entry_t entry;
    int r;
  } row_t;

  entry_t fabric [4][$];
  entry_t commands [$];
  entry_t current [4];
  bit busy [4];
  int row_index [4];
  int row_credit [4];
  row_t skew_line [4][$];
  int skew [4] = '{0, 0, 0, 0};
  bit dark [4];
  bit resume [4];
  int align_losses [4];
  int bus_row [4];
  int bus_serial [4];

  // Idle gaps between a plane's cells: the share of cells in percent that have one, and the row
  // slots left in each plane's current gap
  int gap_percent = 0;
  int gap_rows [4];

  // The next cells that each plane starts fail their CRC-32.
  int crc_run [4];

  // Rate of each plane against line rate in ppm, that of its slowest lane
  int plane_ppm [4] = '{0, 0, 0, 0};

  function automatic logic [7:0] crc8(logic [23:0] header);
    logic [7:0] crc;

    crc = '0;
    for (int i = 0; i < 3; i++) begin
      crc ^= header[8*i +: 8];
      for (int b = 0; b < 8; b++) begin
        crc = crc[7] ? {crc[6:0], 1'b0} ^ 8'h07 : {crc[6:0], 1'b0};
      end
    end
    return crc;
  endfunction

  // Bytes 4 to 15 carry the serial, the frame and {source, plane, k}, and the rest a pattern of the
  // serial, so that the checker finds the cell from eg_data alone.
  function automatic logic [1023:0] cell_bits(int serial);
    logic [1023:0] bits;
    cell_t c;

    c = cells[serial];
    bits = '0;
    bits[7:0] = {c.k < 4, 7'(c.source)};
    bits[15:8] = {7'(serial), 1'(c.frame)};
    bits[23:16] = 8'(serial >> 7);
    bits[31:24] = crc8(bits[23:0]);
    bits[63:32] = 32'(serial);
    bits[95:64] = 32'(c.frame);
    bits[127:96] = {8'(c.source), 8'(c.plane), 16'(c.k)};
    for (int w = 4; w < 32; w++) begin
      bits[32*w +: 32] = (32'(serial) * 32'h9E37_79B1) ^ (32'(w) * 32'h85EB_CA6B);
    end
    return bits;
  endfunction

  function automatic logic [255:0] row_bits(row_t row);
    logic [1023:0] bits;

    if (!row.valid) begin
      return '0;
    end
    if (row.entry.configuration) begin
      bits = '0;
      bits[6:0] = 7'(CONFIG_SOURCE);
      bits[31:24] = crc8({16'd0, 8'(CONFIG_SOURCE)});
      bits[95:32] = row.entry.command;
    end else begin
      bits = cell_bits(row.entry.serial);
    end
    return bits[256*row.r +: 256];
  endfunction

  // traffic generation
  function automatic int next_plane(int s);
    return (int'(sources[s].lfsr[1:0]) + sources[s].k) % 4;
  endfunction

  // A cell goes to the back of its plane's fabric queue, to its front, or is held back by the test
  // until release_cell.
  localparam int TO_BACK = 0;
  localparam int TO_FRONT = 1;
  localparam int HELD = 2;

  function automatic int send_cell(int s, int route = TO_BACK);
    cell_t c;
    int serial;

    c = '{source: s, frame: sources[s].frame, k: sources[s].k, plane: next_plane(s), fate: DELIVERED,
          header_bad: 1'b0, created: cycle, arrival: -1, emitted: 1'b0, emit_cycle: -1, header_k: -1,
          header_loss: 1'b0, crc_bad: 1'b0};
    foreach (header_faults[i]) begin
      if (header_faults[i][0] == s && header_faults[i][1] == c.frame && header_faults[i][2] == c.k) begin
        c.header_bad = 1'b1;
      end
    end
    serial = cells.size();
    cells.push_back(c);
    sent_order[s].push_back(serial);
    if (route == TO_FRONT) begin
      fabric[c.plane].push_front('{configuration: 1'b0, serial: serial, command: '0});
    end else if (route == TO_BACK) begin
      fabric[c.plane].push_back('{configuration: 1'b0, serial: serial, command: '0});
    end

    sources[s].k++;
    if (sources[s].k == frame_cells) begin
      sources[s].k = 0;
      sources[s].frame++;
      sources[s].lfsr = lfsr_step(sources[s].lfsr);
      if (sources[s].frame > sources[s].last_frame) begin
        sources[s].active = 1'b0;
      end
    end
    return serial;
  endfunction

  function automatic void release_cell(int serial);
    fabric[cells[serial].plane].push_front('{configuration: 1'b0, serial: serial, command: '0});
  endfunction

  // Each new cell goes to the emptiest plane that some active source sends to next, from a source
  // picked in a random rotation, until every plane holds FABRIC_DEPTH cells.
  function automatic void generate_cells();
    for (int pushed = 0; pushed < 4; pushed++) begin
      int best;
      int first;

      best = -1;
      first = random_below(source_list.size());
      for (int i = 0; i < source_list.size(); i++) begin
        int s;
        int p;

        s = source_list[(first + i) % source_list.size()];
        p = next_plane(s);
        if (sources[s].active && fabric[p].size() < FABRIC_DEPTH
            && (best < 0 || fabric[p].size() < fabric[next_plane(best)].size())) begin
          best = s;
        end
      end
      if (best < 0) begin
        break;
      end
      void'(send_cell(best));
    end
  endfunction

  // Plane p's row for this cycle at line rate, through its skew line and the partition's alignment.
  function automatic row_t plane_row(int p);
    row_t row;
    row_t out;

    row = '{valid: 1'b0, entry: '{configuration: 1'b0, serial: 0, command: '0}, r: 0};
    row_credit[p] += ROW_CREDIT * (1000000 + plane_ppm[p]);
    if (row_credit[p] >= ROW_PERIOD * 1000000) begin
      row_credit[p] -= ROW_PERIOD * 1000000;
      if (!busy[p] && gap_rows[p] > 0) begin
        gap_rows[p]--;
      end else if (!busy[p]) begin
        if (p == 0 && commands.size() > 0) begin
          current[p] = commands.pop_front();
          busy[p] = 1'b1;
        end else if (fabric[p].size() > 0) begin
          current[p] = fabric[p].pop_front();
          busy[p] = 1'b1;
          if (crc_run[p] > 0) begin
            cells[current[p].serial].crc_bad = 1'b1;
            crc_run[p]--;
          end
          if (gap_percent > 0 && random_below(100) < gap_percent) begin
            gap_rows[p] = 1 + random_below(4);
          end
        end
        row_index[p] = 0;
      end
      if (busy[p]) begin
        row = '{valid: 1'b1, entry: current[p], r: row_index[p]};
        row_index[p]++;
        if (row_index[p] == 4) begin
          busy[p] = 1'b0;
        end
      end
    end

    skew_line[p].push_back(row);
    out = '{valid: 1'b0, entry: '{configuration: 1'b0, serial: 0, command: '0}, r: 0};
    if (skew_line[p].size() > skew[p]) begin
      out = skew_line[p].pop_front();
    end

    // A plane without alignment delivers nothing. After it realigns it starts at a cell boundary.
    if (out.valid && !out.entry.configuration) begin
      if (!dark[p] && resume[p] && out.r == 0) begin
        resume[p] = 1'b0;
      end
      if (dark[p] || resume[p]) begin
        if (out.r == 0) begin
          cells[out.entry.serial].fate = UNALIGNED;
        end else if (cells[out.entry.serial].fate != UNALIGNED) begin
          cells[out.entry.serial].fate = CUT_OFF;
        end
        out.valid = 1'b0;
      end else if (out.r == 0) begin
        cells[out.entry.serial].arrival = cycle;
        if (cells[out.entry.serial].header_bad) begin
          cells[out.entry.serial].fate = HEADER_BAD;
        end else if (cells[out.entry.serial].crc_bad) begin
          cells[out.entry.serial].fate = CRC_BAD;
        end
        arrived_total++;
      end
    end
    return out;
  endfunction

  // egress monitor
  logic [31:0] status [32];
  int status_cells = 0;
  logic [7:0] tags [$];
  logic [7:0] next_tag = 8'd0;
  bit held = 1'b0;
  logic [1023:0] held_data;
  logic [31:0] held_header;
  int last_traffic_out = 0;

  // A test that reports its misordered cells counts a cell that leaves after a cell of a later
  // frame of its source instead of stopping there.
  bit count_misorder = 1'b0;
  int misordered = 0;
  int first_misordered = -1;

  function automatic string position(int serial);
    return $sformatf("(%0d,%0d)", cells[serial].frame, cells[serial].k);
  endfunction

  function automatic void take_status();
    if (eg_header != 32'(CONFIG_SOURCE)) begin
      fail($sformatf("status cell with header %08h", eg_header));
    end
    if (tags.size() == 0) begin
      fail("a status cell left that was never requested");
    end
    if (eg_data[15:0] != {tags[0], 8'(CONFIG_SOURCE)} || eg_data[31:20] != '0) begin
      fail($sformatf("status cell with word 0 %08h, expected tag %0d", eg_data[31:0], tags[0]));
    end
    void'(tags.pop_front());
    for (int w = 0; w < 32; w++) begin
      status[w] = eg_data[32*w +: 32];
    end
    status_cells++;
  endfunction

  function automatic void take_cell();
    int serial;
    int s;
    int header_k;

    serial = int'(eg_data[63:32]);
    if (serial < 0 || serial >= cells.size() || eg_data != cell_bits(serial)) begin
      fail($sformatf("a cell left that was never sent (header %08h, serial %0d)", eg_header, serial));
    end
    s = cells[serial].source;
    header_k = int'(eg_header[22:11]);
    if (cells[serial].emitted) begin
      fail($sformatf("source %0d %0s left twice", s, position(serial)));
    end
    if (cells[serial].fate != DELIVERED) begin
      fail($sformatf("source %0d %0s on plane %0d left, though its cell never reached the core whole",
                     s, position(serial), cells[serial].plane));
    end
    if (int'(eg_header[6:0]) != s || int'(eg_header[8:7]) != cells[serial].plane || eg_header[31:23] != '0) begin
      fail($sformatf("source %0d %0s of plane %0d left with header %08h", s, position(serial),
                     cells[serial].plane, eg_header));
    end
    if (eg_header[9] != (header_k == 0)) begin
      fail($sformatf("source %0d %0s left with k %0d and first flag %0d", s, position(serial), header_k,
                     eg_header[9]));
    end
    if (cells[serial].frame < last_frame_out[s]) begin
      if (!count_misorder) begin
        fail($sformatf("source %0d %0s of plane %0d left after a cell of its frame %0d", s, position(serial),
                       cells[serial].plane, last_frame_out[s]));
      end
      if (first_misordered < 0) begin
        first_misordered = serial;
      end
      misordered++;
    end else begin
      last_frame_out[s] = cells[serial].frame;
    end
    cells[serial].emitted = 1'b1;
    cells[serial].emit_cycle = cycle;
    cells[serial].header_k = header_k;
    cells[serial].header_loss = eg_header[10];
    emit_order[s].push_back(serial);
    emitted_total++;
    if (trace) begin
      $display("out %0d source %0d plane %0d %0s k %0d loss %0d arrived %0d", cycle, s, cells[serial].plane,
               position(serial), header_k, eg_header[10], cells[serial].arrival);
    end
    last_traffic_out = cycle;
  endfunction

  always @(negedge clk) begin
    row_t row;

    if (cycle > cycle_limit) begin
      fail("time-out");
    end

    // Once eg_valid is high it holds its cell until the transfer.
    if (rst_n && held && (eg_valid !== 1'b1 || eg_data !== held_data || eg_header !== held_header)) begin
      fail("the egress changed its cell before the transfer");
    end
    held = rst_n && eg_valid === 1'b1 && !eg_ready;
    held_data = eg_data;
    held_header = eg_header;
    if (rst_n && eg_valid === 1'b1 && eg_ready) begin
      if (eg_header[6:0] == 7'(CONFIG_SOURCE)) begin
        take_status();
      end else begin
        take_cell();
      end
    end

    if (rst_n && traffic) begin
      generate_cells();
    end
    for (int p = 0; p < 4; p++) begin
      row = rst_n ? plane_row(p) : '{valid: 1'b0, entry: '{configuration: 1'b0, serial: 0, command: '0}, r: 0};
      row_valid[p] <= row.valid;
      row_first[p] <= row.valid && row.r == 0;
      row_last[p] <= row.valid && row.r == 3;
      row_crc_ok[p] <= row.valid && ((row.r == 0 && (row.entry.configuration || !cells[row.entry.serial].header_bad))
                                     || (row.r == 3 && (row.entry.configuration || !cells[row.entry.serial].crc_bad)));
      row_data[p] <= row_bits(row);
      bus_row[p] = row.valid ? row.r : -1;
      bus_serial[p] = row.valid && !row.entry.configuration ? row.entry.serial : -1;
    end
  end

  // plane outages
  task automatic lose_alignment(int p);
    dark[p] = 1'b1;
    aligned[p] = 1'b0;
    align_loss[p] = 1'b1;
    align_losses[p]++;
  endtask

  task automatic realign(int p);
    dark[p] = 1'b0;
    resume[p] = 1'b1;
    aligned[p] = 1'b1;
  endtask

  // configuration
  task automatic command(logic [7:0] code, int target, int value);
    commands.push_back('{configuration: 1'b1, serial: 0, command: {32'd0, 16'(value), 8'(target), code}});
  endtask

  function automatic bit planes_idle();
    for (int p = 0; p < 4; p++) begin
      if (fabric[p].size() > 0 || busy[p]) begin
        return 1'b0;
      end
      foreach (skew_line[p][i]) begin
        if (skew_line[p][i].valid) begin
          return 1'b0;
        end
      end
    end
    return commands.size() == 0;
  endfunction

  task automatic wait_planes_idle();
    while (!planes_idle()) begin
      step();
    end
    step(16);
  endtask

  task automatic request_status();
    int earlier;

    earlier = status_cells;
    tags.push_back(next_tag);
    command(REQUEST_STATUS, 0, int'(next_tag));
    next_tag++;
    for (int waited = 0; status_cells == earlier; waited++) begin
      if (waited > 3000) begin
        fail("a status cell never left");
      end
      step();
    end
  endtask

  // Resets the core and the test's planes, and enables the sources with their seeds.
  task automatic start(int cells_per_frame, int skip, int source_ids [$], logic [15:0] seeds [$], bit ready);
    rst_n = 1'b0;
    ready_percent = 100;
    eg_ready = ready;
    traffic = 1'b0;
    step(30);
    cells.delete();
    for (int s = 0; s < SOURCES; s++) begin
      sent_order[s].delete();
      emit_order[s].delete();
      last_frame_out[s] = 0;
      sources[s] = '{active: 1'b0, seed: 16'(s + 1), lfsr: 16'(s + 1), frame: 0, k: 0, last_frame: 1 << 30};
    end
    for (int p = 0; p < 4; p++) begin
      fabric[p].delete();
      skew_line[p].delete();
      busy[p] = 1'b0;
      row_credit[p] = 0;
      plane_ppm[p] = 0;
      dark[p] = 1'b0;
      resume[p] = 1'b0;
      align_losses[p] = 0;
      gap_rows[p] = 0;
      crc_run[p] = 0;
    end
    gap_percent = 0;
    commands.delete();
    tags.delete();
    header_faults.delete();
    source_list = source_ids;
    frame_cells = cells_per_frame;
    skip_cycles = skip;
    emitted_total = 0;
    arrived_total = 0;
    status_cells = 0;
    misordered = 0;
    first_misordered = -1;
    lane_up = '1;
    aligned = '1;
    rst_n = 1'b1;

    // The core writes its tables in its first 64 cycles and drops rows meanwhile.
    step(70);
    command(WRITE_FRAME_CELLS, 0, cells_per_frame);
    command(WRITE_SKIP_CYCLES, 0, skip);
    foreach (source_ids[i]) begin
      command(WRITE_SEED, source_ids[i], int'(seeds[i]));
      command(ENABLE, source_ids[i], 0);
      sources[source_ids[i]].seed = seeds[i];
      sources[source_ids[i]].lfsr = seeds[i];
    end
    wait_planes_idle();
    step(20);
    foreach (source_ids[i]) begin
      sources[source_ids[i]].active = 1'b1;
    end
  endtask

  function automatic void pick_sources(int count, output int source_ids [$], output logic [15:0] seeds [$]);
    int pool [$];

    source_ids.delete();
    seeds.delete();
    for (int s = 0; s < SOURCES; s++) begin
      pool.push_back(s);
    end
    for (int i = 0; i < count; i++) begin
      int pick;

      pick = random_below(pool.size());
      source_ids.push_back(pool[pick]);
      pool.delete(pick);
      seeds.push_back(16'(1 + random_below(65535)));
    end
  endfunction

  // Sources finish their current frame and stop.
  task automatic finish_frames();
    foreach (source_list[i]) begin
      int s;

      s = source_list[i];
      if (sources[s].active) begin
        sources[s].last_frame = sources[s].k == 0 ? sources[s].frame - 1 : sources[s].frame;
        if (sources[s].k == 0) begin
          sources[s].active = 1'b0;
        end
      end
    end
    while (sources_active()) begin
      step();
    end
  endtask

  function automatic bit sources_active();
    foreach (source_list[i]) begin
      if (sources[source_list[i]].active) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit same_counts(logic [31:0] earlier [32]);
    for (int w = 6; w < 32; w++) begin
      if ((w <= 13 || w >= 24) && status[w] != earlier[w]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The block is quiet when no traffic cell has left for 1,000 cycles and two status cells 500
  // cycles apart read the same counts.
  task automatic wait_quiet(int limit);
    bit quiet;

    settle(limit, quiet);
    if (!quiet) begin
      fail($sformatf("the block was not quiet %0d cycles after the traffic stopped", limit));
    end
  endtask

  // The same wait, which returns at the limit with quiet low.
  task automatic settle(int limit, output bit quiet);
    logic [31:0] earlier [32];
    int start_cycle;

    quiet = 1'b0;
    start_cycle = cycle;
    wait_planes_idle();
    forever begin
      if (cycle - start_cycle > limit) begin
        return;
      end
      if (cycle - last_traffic_out < 1000) begin
        step(100);
        continue;
      end
      request_status();
      earlier = status;
      step(500);
      request_status();
      if (same_counts(earlier) && cycle - last_traffic_out >= 1000) begin
        quiet = 1'b1;
        return;
      end
    end
  endtask

  // counts of a quiet block
  task automatic check_counts();
    int undocumented;
    int header_lost;
    int crc_lost;
    logic [31:0] sum;
    logic [31:0] enabled;

    header_lost = 0;
    crc_lost = 0;
    undocumented = 0;
    foreach (cells[i]) begin
      if (cells[i].fate == HEADER_BAD) begin
        header_lost++;
      end
      if (cells[i].fate == CRC_BAD) begin
        crc_lost++;
      end
      if (cells[i].fate == DELIVERED && !cells[i].emitted) begin
        undocumented++;
      end
    end
    enabled = '0;
    foreach (source_list[i]) begin
      enabled[source_list[i]] = 1'b1;
    end

    $display("%0s%0s: %0d cells sent, %0d emitted, words 7 %0d, 8 %0d, 9 %0d, 11 %0d, 13 %0d, 28 to 31 %0d %0d %0d %0d",
             test, variant, cells.size(), emitted_total, status[7], status[8], status[9], status[11], status[13],
             status[28], status[29], status[30], status[31]);

    if (status[6] != 32'(emitted_total)) begin
      fail($sformatf("word 6 counts %0d cells emitted, %0d left", status[6], emitted_total));
    end
    if (status[11] != 32'(header_lost)) begin
      fail($sformatf("word 11 counts %0d header failures, %0d were sent", status[11], header_lost));
    end
    if (status[12] != 32'(crc_lost)) begin
      fail($sformatf("word 12 counts %0d CRC-32 failures, %0d were sent", status[12], crc_lost));
    end
    if (status[10] != 0 || status[14] != 0) begin
      fail($sformatf("words 10 and 14 read %0d and %0d, expected none", status[10], status[14]));
    end
    if (32'(undocumented) != status[9] + status[13]) begin
      fail($sformatf("%0d cells that reached the core whole never left, against %0d discards (word 9) and %0d full drops (word 13)",
                     undocumented, status[9], status[13]));
    end
    if (status[7] != status[13] + 32'(crc_lost)) begin
      fail($sformatf("word 7 counts %0d holes skipped, word 13 %0d cells that found their plane full and word 12 %0d CRC-32 failures",
                     status[7], status[13], crc_lost));
    end
    sum = status[28] + status[29] + status[30] + status[31];
    if (sum != status[13]) begin
      fail($sformatf("words 28 to 31 sum to %0d, word 13 is %0d", sum, status[13]));
    end
    for (int p = 0; p < 4; p++) begin
      if (status[24+p] != PLANE_SLOTS) begin
        fail($sformatf("plane %0d has %0d free slots once quiet", p, status[24+p]));
      end
      if (status[20+p] != 32'(align_losses[p])) begin
        fail($sformatf("word %0d counts %0d alignment losses of plane %0d, %0d were driven", 20 + p,
                       status[20+p], p, align_losses[p]));
      end
    end
    if (status[1] != enabled || status[5] != {16'(skip_cycles), 16'(frame_cells)}) begin
      fail($sformatf("word 1 reads %08h and word 5 %08h, sources %08h were enabled with FRAME_CELLS %0d and SKIP_CYCLES %0d",
                     status[1], status[5], enabled, frame_cells, skip_cycles));
    end
    if (status[15] != 32'hF_FFFF) begin
      fail($sformatf("word 15 reads %08h once every plane is aligned", status[15]));
    end
  endtask

  // Cells of source s from frame first on left in (f, k) order with their own k, and none is missing.
  function automatic void check_exact(int s, int first, string rule);
    int expected [$];
    int got [$];

    foreach (sent_order[s][i]) begin
      if (cells[sent_order[s][i]].frame >= first) begin
        expected.push_back(sent_order[s][i]);
      end
    end
    foreach (emit_order[s][i]) begin
      if (cells[emit_order[s][i]].frame >= first) begin
        got.push_back(emit_order[s][i]);
      end
    end
    foreach (expected[i]) begin
      int serial;

      serial = expected[i];
      if (!cells[serial].emitted) begin
        fail($sformatf("%0s: source %0d %0s on plane %0d, arrived in cycle %0d, never left", rule, s,
                       position(serial), cells[serial].plane, cells[serial].arrival));
      end
      if (got[i] != serial) begin
        fail($sformatf("%0s: source %0d %0s of plane %0d left in cycle %0d where %0s of plane %0d was due",
                       rule, s, position(got[i]), cells[got[i]].plane, cells[got[i]].emit_cycle,
                       position(serial), cells[serial].plane));
      end
      if (cells[serial].header_k != cells[serial].k) begin
        fail($sformatf("%0s: source %0d %0s of plane %0d left in cycle %0d with k %0d", rule, s,
                       position(serial), cells[serial].plane, cells[serial].emit_cycle,
                       cells[serial].header_k));
      end
    end
  endfunction

  // Rule of order: every frame after the next complete one following the last loss is exact.
  // The order of frames at each emission is checked as the cells leave.
  function automatic void check_order();
    int other_k;

    other_k = 0;
    foreach (source_list[i]) begin
      int s;
      int last_loss;

      s = source_list[i];
      last_loss = -2;
      foreach (sent_order[s][j]) begin
        if (!cells[sent_order[s][j]].emitted && cells[sent_order[s][j]].frame > last_loss) begin
          last_loss = cells[sent_order[s][j]].frame;
        end
      end
      check_exact(s, last_loss + 2, "order after the last loss");
      foreach (emit_order[s][j]) begin
        if (cells[emit_order[s][j]].header_k != cells[emit_order[s][j]].k) begin
          other_k++;
        end
      end
    end
    $display("%0s%0s: %0d cells left with another k in eg_header", test, variant, other_k);
  endfunction

  // Cells lost and arrived in each window of 1,000 cycles from cycle first on
  function automatic string loss_windows(int first, int windows);
    int arrived [$];
    int lost [$];
    string counts;

    for (int w = 0; w < windows; w++) begin
      arrived.push_back(0);
      lost.push_back(0);
    end
    foreach (cells[i]) begin
      int window;

      if (cells[i].arrival < first) begin
        continue;
      end
      window = (cells[i].arrival - first) / 1000;
      if (window >= windows) begin
        window = windows - 1;
      end
      arrived[window]++;
      lost[window] += !cells[i].emitted;
    end
    counts = "";
    foreach (lost[w]) begin
      counts = {counts, $sformatf(" %0d/%0d", lost[w], arrived[w])};
    end
    return counts;
  endfunction

  // Cells of plane p that arrived before cycle t and left after it. This is at least what the plane
  // stores in cycle t, since a slot is freed before its cell leaves.
  function automatic int stored_at(int p, int t);
    int stored;

    stored = 0;
    foreach (cells[i]) begin
      if (cells[i].plane == p && cells[i].arrival >= 0 && cells[i].arrival < t && cells[i].emitted
          && cells[i].emit_cycle > t) begin
        stored++;
      end
    end
    return stored;
  endfunction

  // Cells lost although their plane stored at most 60 cells when they arrived. The margin covers the
  // slots of cells still being written.
  function automatic int lost_with_room(int plane, int after);
    int lost;

    lost = 0;
    foreach (cells[i]) begin
      if (cells[i].plane == plane && cells[i].arrival > after && !cells[i].emitted && cells[i].fate == DELIVERED) begin
        lost += stored_at(plane, cells[i].arrival) <= PLANE_SLOTS - 4;
      end
    end
    return lost;
  endfunction

  // test 1: header failures of (0,5) and (1,3), both on plane 2
  task automatic run_header_losses();
    int source_ids [$] = '{0};
    logic [15:0] seeds [$] = '{16'hACE1};
    int expected [$][4];
    int got [$];

    start(16, 256, source_ids, seeds, 1'b1);
    header_faults.push_back('{0, 0, 5});
    header_faults.push_back('{0, 1, 3});
    sources[0].last_frame = 5;
    traffic = 1'b1;
    while (sources_active()) begin
      step();
    end
    wait_quiet(20000);

    foreach (cells[i]) begin
      if (cells[i].header_bad && cells[i].plane != 2) begin
        fail($sformatf("the rotation puts %0s on plane %0d, not plane 2", position(i), cells[i].plane));
      end
    end

    // Plane 2's cells after a loss leave one rotation early within frame 0. Position (0,13) finds
    // (1,7) at the head and is skipped, and position (1,3) is skipped as a lost first cell.
    // Each row: frame, true k, k in eg_header, loss flag
    for (int k = 0; k < 16; k++) begin
      case (k)
        5: expected.push_back('{0, 9, 5, 0});
        9: expected.push_back('{0, 13, 9, 0});
        13: ;
        14: expected.push_back('{0, 14, 14, 1});
        default: expected.push_back('{0, k, k, 0});
      endcase
    end
    for (int f = 1; f <= 5; f++) begin
      for (int k = 0; k < 16; k++) begin
        if (f == 1 && k == 3) begin
          continue;
        end
        expected.push_back('{f, k, k, f == 1 && k == 4});
      end
    end

    got = emit_order[0];
    foreach (expected[i]) begin
      if (i >= got.size()) begin
        fail($sformatf("only %0d cells left, expected %0d; (%0d,%0d) is missing", got.size(), expected.size(),
                       expected[i][0], expected[i][1]));
      end
      if (cells[got[i]].frame != expected[i][0] || cells[got[i]].k != expected[i][1]
          || cells[got[i]].header_k != expected[i][2] || cells[got[i]].header_loss != 1'(expected[i][3])) begin
        fail($sformatf("cell %0d out was %0s as k %0d, loss %0d (cycle %0d); expected (%0d,%0d) as k %0d, loss %0d",
                       i, position(got[i]), cells[got[i]].header_k, cells[got[i]].header_loss,
                       cells[got[i]].emit_cycle, expected[i][0], expected[i][1], expected[i][2], expected[i][3]));
      end
    end
    if (got.size() != expected.size()) begin
      fail($sformatf("%0d cells left, expected %0d", got.size(), expected.size()));
    end
    check_order();
    check_counts();
    if (status[8] != 2 || status[9] != 0) begin
      fail($sformatf("words 8 and 9 count %0d skips and %0d discards, expected 2 and 0", status[8], status[9]));
    end
  endtask

  // test 2: a plane loses its alignment for about 1,000 of its cells and realigns
  localparam int OUTAGE_CYCLES = 1000 * 4 * ROW_PERIOD / ROW_CREDIT;
  localparam int RECOVERY_CYCLES = 2 * 256 * 16;

  task automatic plane_outage(int count, int cells_per_frame, int plane, bit lane_reset, int plane_skew);
    int source_ids [$];
    logic [15:0] seeds [$];
    int outage_start;
    int realigned;
    int cells_before;
    int frames_ends [SOURCES];
    int recovery_frame [SOURCES];
    int recovery_cells;
    int recovery_lost;
    int first_lost;
    int cut;
    int stopped;
    string counts;

    variant = $sformatf(" (%0d sources, FRAME_CELLS %0d, plane %0d", count, cells_per_frame, plane);
    variant = {variant, lane_reset ? ", lane reset)" : ")"};
    pick_sources(count, source_ids, seeds);
    start(cells_per_frame, 256, source_ids, seeds, 1'b1);
    for (int p = 0; p < 4; p++) begin
      skew[p] = p == 0 ? 0 : int'(random_below(plane_skew + 1));
    end
    traffic = 1'b1;
    step(3000);

    // The plane drops alignment after row 1 of a cell, which is cut off.
    cells_before = arrived_total;
    while (bus_row[plane] != 1) begin
      step();
    end
    outage_start = cycle;
    lose_alignment(plane);
    if (lane_reset) begin
      lane_up[plane][1] = 1'b0;
    end
    step(1);
    align_loss[plane] = 1'b0;
    step(400);
    lane_up[plane] = '1;
    step(OUTAGE_CYCLES - 401);
    realign(plane);
    realigned = cycle;
    $display("%0s%0s: line rate %.3f cells a cycle, plane %0d unaligned from cycle %0d to %0d", test, variant,
             real'(cells_before) / 3000.0, plane, outage_start, realigned);

    // Each source must start at least two frames while the plane is unaligned.
    foreach (source_ids[i]) begin
      frames_ends[source_ids[i]] = 0;
    end
    foreach (cells[i]) begin
      if (cells[i].k == 0 && cells[i].created > outage_start && cells[i].created < realigned) begin
        frames_ends[cells[i].source]++;
      end
    end
    foreach (source_ids[i]) begin
      if (frames_ends[source_ids[i]] < 2) begin
        fail($sformatf("source %0d ended only %0d frames during the outage", source_ids[i],
                       frames_ends[source_ids[i]]));
      end
    end

    // Traffic runs on until every source has started at least two frames after the recovery time.
    step(RECOVERY_CYCLES + 3 * cells_per_frame * count * ROW_PERIOD / ROW_CREDIT);
    finish_frames();
    stopped = cycle;
    wait_quiet(20000);
    counts = loss_windows(realigned, (stopped - realigned) / 1000 + 1);
    cut = 0;
    foreach (cells[i]) begin
      cut += cells[i].fate == CUT_OFF;
    end
    if (cut != 1) begin
      fail($sformatf("the outage cut off %0d cells, expected 1", cut));
    end
    $display("%0s%0s: lost/arrived per 1,000 cycles after the realignment:%0s", test, variant, counts);
    check_order();

    // Every frame that starts RECOVERY_CYCLES after the realignment leaves whole and in order.
    recovery_cells = 0;
    recovery_lost = 0;
    first_lost = -1;
    foreach (source_ids[i]) begin
      int s;

      s = source_ids[i];
      recovery_frame[s] = -1;
      foreach (sent_order[s][j]) begin
        int serial;

        serial = sent_order[s][j];
        if (recovery_frame[s] < 0 && cells[serial].k == 0 && cells[serial].created >= realigned + RECOVERY_CYCLES) begin
          recovery_frame[s] = cells[serial].frame;
        end
        if (recovery_frame[s] >= 0) begin
          recovery_cells++;
          if (!cells[serial].emitted) begin
            recovery_lost++;
            if (first_lost < 0 || cells[serial].arrival < cells[first_lost].arrival) begin
              first_lost = serial;
            end
          end
        end
      end
      if (recovery_frame[s] < 0 || recovery_frame[s] >= sources[s].frame - 1) begin
        fail($sformatf("source %0d sent fewer than two frames after the recovery time", s));
      end
    end
    if (recovery_lost > 0) begin
      fail($sformatf("%0d of the %0d cells of the frames that started %0d cycles after the realignment in cycle %0d never left (lost/arrived per 1,000 cycles after it:%0s); the first to arrive is source %0d %0s on plane %0d, arrived in cycle %0d",
                     recovery_lost, recovery_cells, RECOVERY_CYCLES, realigned, counts, cells[first_lost].source,
                     position(first_lost), cells[first_lost].plane, cells[first_lost].arrival));
    end
    foreach (source_ids[i]) begin
      check_exact(source_ids[i], recovery_frame[source_ids[i]],
                  $sformatf("recovery from frame %0d", recovery_frame[source_ids[i]]));
    end
    check_counts();
    variant = "";
  endtask

  // +only=N runs variant N alone, with the random numbers that it has in the whole test.
  int only = 0;

  task automatic run_plane_outage();
    random_state = 32'h5EED_0002;
    cycle_limit = cycle + 80000;
    if (only == 0 || only == 1) begin
      plane_outage(12, 16, 2, 1'b0, 0);
    end
    random_state = 32'h5EED_0012;
    cycle_limit = cycle + 80000;
    if (only == 0 || only == 2) begin
      plane_outage(15, 44, 1, 1'b1, 24);
    end
    random_state = 32'h5EED_0022;
    cycle_limit = cycle + 80000;
    if (only == 0 || only == 3) begin
      plane_outage(8, 27, 3, 1'b0, 12);
    end

    // Few sources with short frames run far ahead of a plane that waits out its time-outs.
    random_state = 32'h5EED_0032;
    cycle_limit = cycle + 80000;
    if (only == 0 || only == 4) begin
      plane_outage(4, 16, 1, 1'b1, 0);
    end
    random_state = 32'h5EED_0042;
    cycle_limit = cycle + 80000;
    if (only == 0 || only == 5) begin
      plane_outage(1, 16, 2, 1'b0, 0);
    end
  endtask

  // test 3: eg_ready low after 1,500 cells, then high for good
  // A plane frees its first slot after the rise once a position on it is granted, within two rounds of the sources.
  localparam int ARRIVAL_GRACE = 2 * SOURCES;
  localparam int STALL_TRAFFIC = 8000;

  // Holes pass without taking the egress, so after the rise only the stored cells (256 at most) stand before new arrivals, and at 0.152 a cycle they drain within 1,700 cycles.
  localparam int DRAIN_FLOOR = 1700;

  // A cell is stored only while its source's backlog is at most 59 frames and at most 32,767 holes
  // stand behind its queue's last cell.
  localparam int BACKLOG_FRAMES = 59;
  localparam int LINK_HOLES = 32767;

  // Cells of source s left in the order sent, each with its own k. Every lost cell keeps its place
  // as a hole, so this holds across the losses.
  function automatic void check_sent_order(int s);
    int previous;

    previous = -1;
    foreach (emit_order[s][i]) begin
      int serial;

      serial = emit_order[s][i];
      if (serial < previous) begin
        fail($sformatf("source %0d %0s of plane %0d left in cycle %0d after %0s of plane %0d", s, position(serial),
                       cells[serial].plane, cells[serial].emit_cycle, position(previous), cells[previous].plane));
      end
      if (cells[serial].header_k != cells[serial].k) begin
        fail($sformatf("source %0d %0s of plane %0d left in cycle %0d with k %0d", s, position(serial),
                       cells[serial].plane, cells[serial].emit_cycle, cells[serial].header_k));
      end
      previous = serial;
    end
  endfunction

  // Latest frame of source s to arrive by cycle t. Frames rise with the serial, so the last cell
  // sent that has arrived carries it.
  function automatic int arrived_frame(int s, int t);
    for (int i = sent_order[s].size() - 1; i >= 0; i--) begin
      if (cells[sent_order[s][i]].arrival >= 0 && cells[sent_order[s][i]].arrival <= t) begin
        return cells[sent_order[s][i]].frame;
      end
    end
    return 0;
  endfunction

  // Frame of the position after the last cell of source s to leave by cycle t
  function automatic int passed_frame(int s, int t);
    int last;

    last = -1;
    foreach (emit_order[s][i]) begin
      if (cells[emit_order[s][i]].emit_cycle > t) begin
        break;
      end
      last = emit_order[s][i];
    end
    if (last < 0) begin
      return 0;
    end
    return cells[last].k == frame_cells - 1 ? cells[last].frame + 1 : cells[last].frame;
  endfunction

  // The backlog is counted high, never below the design's own: an arrival up to 16 cycles later may be numbered first, and a lost position is passed only once a later cell of its source has left.
  function automatic int backlog_at(int serial);
    int s;

    s = cells[serial].source;
    return arrived_frame(s, cells[serial].arrival + 16) - passed_frame(s, cells[serial].arrival);
  endfunction

  // Holes behind the last cell stored in the queue of the cell's source and plane when it arrived,
  // or -1 when that queue held no cell. A stored cell counts until it leaves the egress.
  function automatic int tail_holes(int serial);
    int holes;

    holes = 0;
    for (int i = serial - 1; i >= 0; i--) begin
      if (cells[i].source != cells[serial].source || cells[i].plane != cells[serial].plane || cells[i].arrival < 0) begin
        continue;
      end
      if (cells[i].emitted) begin
        return cells[i].emit_cycle > cells[serial].arrival ? holes : -1;
      end
      holes++;
    end
    return -1;
  endfunction

  function automatic string latest(int cycles);
    return cycles < 0 ? "" : $sformatf("the latest %0d cycles after the rise, ", cycles);
  endfunction

  // A cell lost after the rise that found every slot of its plane taken, as stored_at counts them,
  // must have arrived within DRAIN_FLOOR cycles of the rise. One that found room must have been
  // kept as a hole for its source's backlog or for the holes behind its queue's last cell.
  function automatic void check_stall_losses(int fall, int rise, int traffic_end, string counts);
    int stall_lost;
    int full_lost;
    int kept_lost;
    int full_latest;
    int kept_latest;
    int late;
    int unkept;
    int first_late;
    int first_unkept;
    int last_lost;
    int holes;

    stall_lost = 0;
    full_lost = 0;
    kept_lost = 0;
    full_latest = -1;
    kept_latest = -1;
    late = 0;
    unkept = 0;
    first_late = -1;
    first_unkept = -1;
    last_lost = -1;
    foreach (cells[i]) begin
      if (cells[i].emitted || cells[i].arrival < 0) begin
        continue;
      end
      if (last_lost < 0 || cells[i].arrival > cells[last_lost].arrival) begin
        last_lost = i;
      end
      if (cells[i].arrival < rise) begin
        stall_lost++;
      end else if (stored_at(cells[i].plane, cells[i].arrival) >= PLANE_SLOTS) begin
        full_lost++;
        if (cells[i].arrival - rise > full_latest) begin
          full_latest = cells[i].arrival - rise;
        end
        if (cells[i].arrival > rise + DRAIN_FLOOR) begin
          late++;
          if (first_late < 0) begin
            first_late = i;
          end
        end
      end else begin
        kept_lost++;
        if (cells[i].arrival - rise > kept_latest) begin
          kept_latest = cells[i].arrival - rise;
        end
        if (backlog_at(i) <= BACKLOG_FRAMES && tail_holes(i) <= LINK_HOLES) begin
          unkept++;
          if (first_unkept < 0) begin
            first_unkept = i;
          end
        end
      end
    end

    $display("%0s%0s: eg_ready low from cycle %0d to %0d, lost %0d before the rise, %0d with the plane full (%0sbound %0d cycles after the rise), %0d kept as holes with free slots (%0sbound a backlog over %0d frames or over %0d holes behind the queue's last cell), lost/arrived per 1,000 cycles after the rise:%0s",
             test, variant, fall, rise, stall_lost, full_lost, latest(full_latest), DRAIN_FLOOR, kept_lost,
             latest(kept_latest), BACKLOG_FRAMES, LINK_HOLES, counts);
    if (stall_lost == 0) begin
      fail("no cell was lost during the stall");
    end
    if (late > 0) begin
      miss($sformatf("%0d cells that found their plane full more than %0d cycles after eg_ready rose in cycle %0d never left (lost/arrived per 1,000 cycles:%0s); the first is source %0d %0s on plane %0d, arrived in cycle %0d, when the plane stored at most %0d cells",
                     late, DRAIN_FLOOR, rise, counts, cells[first_late].source, position(first_late),
                     cells[first_late].plane, cells[first_late].arrival,
                     stored_at(cells[first_late].plane, cells[first_late].arrival)));
    end
    if (unkept > 0) begin
      holes = tail_holes(first_unkept);
      miss($sformatf("%0d cells that arrived after eg_ready rose in cycle %0d found room in their plane and never left, though their source's backlog was at most %0d frames and at most %0d holes stood behind their queue's last cell; the first is source %0d %0s on plane %0d, arrived in cycle %0d, when the plane stored at most %0d cells, with a backlog of at most %0d frames and %0s",
                     unkept, rise, BACKLOG_FRAMES, LINK_HOLES, cells[first_unkept].source, position(first_unkept),
                     cells[first_unkept].plane, cells[first_unkept].arrival,
                     stored_at(cells[first_unkept].plane, cells[first_unkept].arrival), backlog_at(first_unkept),
                     holes < 0 ? "no cell in its queue" : $sformatf("%0d holes behind the queue's last cell", holes)));
    end

    // The traffic must outlast the losses, or the rules above never see the recovery.
    if (last_lost >= 0 && cells[last_lost].arrival > traffic_end - 1000) begin
      miss($sformatf("source %0d %0s on plane %0d, arrived in cycle %0d, was lost within 1,000 cycles of the traffic's end in cycle %0d, so no recovery was seen",
                     cells[last_lost].source, position(last_lost), cells[last_lost].plane, cells[last_lost].arrival,
                     traffic_end));
    end
  endfunction

  task automatic egress_stall(int count, int cells_per_frame, int stall, bit strict);
    int source_ids [$];
    logic [15:0] seeds [$];
    int traffic_start;
    int fall;
    int rise;
    int emitted_at_rise;
    int backlog;
    int bound;
    int traffic_cycles;
    int traffic_end;
    int stall_lost;
    int grace_lost;
    int bound_lost;
    int late_lost;
    int first_missed;
    int first_late;
    string counts;

    variant = $sformatf(" (%0d %0s, FRAME_CELLS %0d, eg_ready low %0d cycles)", count, count == 1 ? "source" : "sources",
                        cells_per_frame, stall);
    pick_sources(count, source_ids, seeds);
    start(cells_per_frame, 256, source_ids, seeds, 1'b1);
    traffic = 1'b1;
    traffic_start = cycle;
    while (arrived_total < 1500) begin
      step();
    end
    fall = cycle;
    eg_ready = 1'b0;
    $display("%0s%0s: line rate %.3f cells a cycle", test, variant, real'(arrived_total) / real'(fall - traffic_start));
    step(stall);
    eg_ready = 1'b1;
    rise = cycle;
    emitted_at_rise = emitted_total;

    // backlog of every source at the rise, stored cells and holes
    // If every hole took the egress a cycle, n positions of backlog would drain within n / 0.152
    // cycles. The strict test reports against this bound, and the traffic runs past it.
    backlog = 0;
    foreach (cells[i]) begin
      backlog += cells[i].arrival >= 0 && !cells[i].emitted;
    end
    bound = backlog * ROW_PERIOD / (ROW_PERIOD - ROW_CREDIT);
    if (bound < DRAIN_FLOOR) begin
      bound = DRAIN_FLOOR;
    end

    // Traffic goes on for at least 1,000 cycles past the bound.
    traffic_cycles = 1000 * ((bound + 1999) / 1000);
    if (traffic_cycles < STALL_TRAFFIC) begin
      traffic_cycles = STALL_TRAFFIC;
    end
    step(1000);
    $display("%0s%0s: %0d cells left in the first 1,000 cycles after eg_ready rose", test, variant,
             emitted_total - emitted_at_rise);
    step(traffic_cycles - 1000);
    traffic = 1'b0;
    traffic_end = cycle;
    wait_quiet(40000);
    counts = loss_windows(rise, traffic_cycles / 1000);
    if (strict) begin
      // losses by arrival against the rise
      stall_lost = 0;
      grace_lost = 0;
      bound_lost = 0;
      late_lost = 0;
      first_missed = -1;
      first_late = -1;
      foreach (cells[i]) begin
        if (cells[i].emitted || cells[i].arrival < 0) begin
          continue;
        end
        if (cells[i].arrival < rise) begin
          stall_lost++;
        end else if (cells[i].arrival <= rise + ARRIVAL_GRACE) begin
          grace_lost++;
        end else begin
          if (first_missed < 0) begin
            first_missed = i;
          end
          if (cells[i].arrival <= rise + bound) begin
            bound_lost++;
          end else begin
            late_lost++;
            if (first_late < 0) begin
              first_late = i;
            end
          end
        end
      end
      $display("%0s%0s: eg_ready low from cycle %0d to %0d, backlog %0d, bound %0d cycles, lost %0d before the rise, %0d in the %0d cycles after it, %0d from then to the bound, %0d after the bound, lost/arrived per 1,000 cycles after the rise:%0s",
               test, variant, fall, rise, backlog, bound, stall_lost, grace_lost, ARRIVAL_GRACE, bound_lost, late_lost,
               counts);
      if (stall_lost == 0) begin
        fail("no cell was lost during the stall");
      end
      if (first_missed >= 0) begin
        miss($sformatf("%0d cells that arrived more than %0d cycles after eg_ready rose in cycle %0d never left (lost/arrived per 1,000 cycles:%0s); the first is source %0d %0s on plane %0d, arrived in cycle %0d, when the plane stored at most %0d cells",
                       bound_lost + late_lost, ARRIVAL_GRACE, rise, counts, cells[first_missed].source,
                       position(first_missed), cells[first_missed].plane, cells[first_missed].arrival,
                       stored_at(cells[first_missed].plane, cells[first_missed].arrival)));
      end
      if (late_lost > 0) begin
        fail($sformatf("%0d cells that arrived more than %0d cycles after eg_ready rose in cycle %0d, past the drain of a backlog of %0d, never left (lost/arrived per 1,000 cycles:%0s); the first is source %0d %0s on plane %0d, arrived in cycle %0d, when the plane stored at most %0d cells",
                       late_lost, bound, rise, backlog, counts, cells[first_late].source, position(first_late),
                       cells[first_late].plane, cells[first_late].arrival,
                       stored_at(cells[first_late].plane, cells[first_late].arrival)));
      end
    end else begin
      check_stall_losses(fall, rise, traffic_end, counts);
    end
    foreach (source_ids[i]) begin
      check_sent_order(source_ids[i]);
    end
    check_order();
    check_counts();
    variant = "";
  endtask

  // The strict test holds every variant to the grace alone. A lone source with FRAME_CELLS 16 after
  // 1,500 or 4,500 cycles low misses the drain bound, since each of its hole runs stops at a frame
  // end: those two variants are a listed miss of their own, and the CI test leaves them out.
  task automatic run_egress_stall(bit strict, bit short_frames);
    int variant_frames [6] = '{16, 16, 16, 256, 256, 256};
    int variant_stalls [6] = '{300, 1500, 4500, 300, 1500, 4500};

    random_state = 32'h5EED_0003;
    cycle_limit = cycle + 80000;
    if (!short_frames && (only == 0 || only == 1)) begin
      egress_stall(9, 256, 931, strict);
    end
    random_state = 32'h5EED_0013;
    cycle_limit = cycle + 80000;
    if (!short_frames && (only == 0 || only == 2)) begin
      egress_stall(26, 256, 1350, strict);
    end

    // one source at line rate
    foreach (variant_frames[i]) begin
      bit listed;
      listed = variant_frames[i] == 16 && variant_stalls[i] > 300;
      random_state = 32'h5EED_0023 + 32'(i << 4);
      cycle_limit = cycle + 80000;
      if ((only == 0 || only == 3 + i) && (strict || listed == short_frames)) begin
        egress_stall(1, variant_frames[i], variant_stalls[i], strict);
      end
    end
  endtask

  // test 4: eg_ready low from core reset while about 34,000 cells of one source arrive
  task automatic run_long_stall();
    int source_ids [$] = '{0};
    logic [15:0] seeds [$] = '{16'h1D2F};
    int last_stalled;
    int quiet_at;

    random_state = 32'h5EED_0004;
    cycle_limit = 400000;
    start(256, 256, source_ids, seeds, 1'b0);
    sources[0].last_frame = 132;
    traffic = 1'b1;
    while (sources_active()) begin
      step();
    end
    wait_planes_idle();
    last_stalled = cells.size();
    $display("%0s: %0d cells arrived with eg_ready low by cycle %0d", test, arrived_total, cycle);
    eg_ready = 1'b1;
    wait_quiet(200000);
    quiet_at = cycle;
    check_counts();
    for (int p = 0; p < 4; p++) begin
      if (status[28+p] <= 8191) begin
        fail($sformatf("plane %0d made only %0d holes", p, status[28+p]));
      end
    end

    // three more frames, every cell in order with its own k
    sources[0].last_frame = 135;
    sources[0].active = 1'b1;
    while (sources_active()) begin
      step();
    end
    wait_quiet(20000);
    for (int i = last_stalled; i < cells.size(); i++) begin
      if (!cells[i].emitted) begin
        fail($sformatf("source 0 %0s on plane %0d, sent after the block was quiet, never left", position(i),
                       cells[i].plane));
      end
    end
    check_exact(0, 133, "the frames after the stall");
    check_counts();
    check_order();
    $display("%0s: quiet in cycle %0d, the 768 cells after it left in order", test, quiet_at);
  endtask

  // test 5: one plane's rows late against the other three's by a fixed number of cycles
  localparam int SKEWED_PLANE = 2;

  task automatic plane_skew(int count, int delay, int skip, int cycles);
    int source_ids [$];
    logic [15:0] seeds [$];
    int traffic_start;

    variant = $sformatf(" (%0d %0s, plane %0d %0d cycles late, SKIP_CYCLES %0d)", count, count == 1 ? "source" : "sources",
                        SKEWED_PLANE, delay, skip);
    if (count == 1) begin
      source_ids = '{0};
      seeds = '{16'hACE1};
    end else begin
      pick_sources(count, source_ids, seeds);
    end
    start(16, skip, source_ids, seeds, 1'b1);
    for (int p = 0; p < 4; p++) begin
      skew[p] = p == SKEWED_PLANE ? delay : 0;
    end
    traffic = 1'b1;
    traffic_start = cycle;
    step(cycles);
    $display("%0s%0s: line rate %.3f cells a cycle", test, variant, real'(arrived_total) / real'(cycle - traffic_start));
    finish_frames();
    wait_quiet(20000);

    // No cell may be lost, and every source leaves whole in (f, k) order with its own k.
    foreach (source_ids[i]) begin
      if (sources[source_ids[i]].frame < 64) begin
        fail($sformatf("source %0d sent only %0d frames, fewer than the 64 frame numbers", source_ids[i],
                       sources[source_ids[i]].frame));
      end
      check_exact(source_ids[i], 0, "every frame");
    end
    check_order();
    check_counts();
    for (int p = 0; p < 4; p++) begin
      skew[p] = 0;
    end
    variant = "";
  endtask

  // SKIP_CYCLES must exceed the skew, or the late plane's positions are skipped by the time-out.
  task automatic run_plane_skew();
    random_state = 32'h5EED_0005;
    cycle_limit = cycle + 80000;
    if (only == 0 || only == 1) begin
      plane_skew(1, 25, 256, 5000);
    end
    cycle_limit = cycle + 80000;
    if (only == 0 || only == 2) begin
      plane_skew(1, 200, 512, 5000);
    end
    random_state = 32'h5EED_0015;
    cycle_limit = cycle + 80000;
    if (only == 0 || only == 3) begin
      plane_skew(12, 25, 256, 20000);
    end
    random_state = 32'h5EED_0025;
    cycle_limit = cycle + 80000;
    if (only == 0 || only == 4) begin
      plane_skew(12, 200, 512, 20000);
    end
  endtask

  // test 6: a backlog past 59 frames and hundreds of holes behind a queue's last cell, neither of
  // which keeps a cell that finds room in an anchored queue
  // Traffic runs on KEPT_TRAFFIC cycles after eg_ready rises, and no cell that arrives in their second
  // half may be lost.
  localparam int KEPT_TRAFFIC = 12000;

  task automatic kept_holes(int cells_per_frame, int stall_cells, string rule);
    int source_ids [$];
    logic [15:0] seeds [$];
    int rise;
    int last_lost;
    int lost [4];
    int kept [4];
    int kept_total;
    int stalled_frames;
    int recovery_frame;
    string counts;

    variant = $sformatf(" (FRAME_CELLS %0d, %0d cells with eg_ready low)", cells_per_frame, stall_cells);
    pick_sources(1, source_ids, seeds);
    start(cells_per_frame, 256, source_ids, seeds, 1'b0);
    traffic = 1'b1;
    while (arrived_total < stall_cells) begin
      step();
    end
    eg_ready = 1'b1;
    rise = cycle;
    step(KEPT_TRAFFIC);
    finish_frames();
    wait_quiet(40000);
    counts = loss_windows(rise, KEPT_TRAFFIC / 1000);
    stalled_frames = 0;
    foreach (cells[i]) begin
      if (cells[i].arrival >= 0 && cells[i].arrival < rise && cells[i].frame >= stalled_frames) begin
        stalled_frames = cells[i].frame + 1;
      end
    end
    $display("%0s%0s: %0d frames arrived with eg_ready low, which rose in cycle %0d, lost/arrived per 1,000 cycles after it:%0s",
             test, variant, stalled_frames, rise, counts);
    check_counts();

    // Every cell that never left is counted on its plane.
    last_lost = -1;
    kept_total = 0;
    for (int p = 0; p < 4; p++) begin
      lost[p] = 0;
    end
    foreach (cells[i]) begin
      if (!cells[i].emitted) begin
        lost[cells[i].plane]++;
        if (last_lost < 0 || cells[i].arrival > cells[last_lost].arrival) begin
          last_lost = i;
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (status[28+p] != 32'(lost[p])) begin
        fail($sformatf("word %0d counts %0d cells of plane %0d that found it full, %0d never left", 28 + p,
                       status[28+p], p, lost[p]));
      end
    end
    if (last_lost < 0) begin
      fail("no cell was lost");
    end
    $display("%0s%0s: the last cell lost is %0s on plane %0d, arrived in cycle %0d", test, variant,
             position(last_lost), cells[last_lost].plane, cells[last_lost].arrival);
    if (cells[last_lost].arrival > rise + KEPT_TRAFFIC / 2) begin
      fail($sformatf("source %0d %0s on plane %0d, arrived in cycle %0d, more than %0d cycles after eg_ready rose in cycle %0d, never left, when the plane stored at most %0d cells (lost/arrived per 1,000 cycles:%0s)",
                     cells[last_lost].source, position(last_lost), cells[last_lost].plane, cells[last_lost].arrival,
                     KEPT_TRAFFIC / 2, rise, stored_at(cells[last_lost].plane, cells[last_lost].arrival), counts));
    end
    check_order();

    // Every frame that starts after the last loss leaves whole and in order.
    recovery_frame = cells[last_lost].frame + 1;
    check_exact(source_ids[0], recovery_frame, $sformatf("recovery from frame %0d", recovery_frame));

    // Neither rule may keep a cell while its plane has room.
    for (int p = 0; p < 4; p++) begin
      kept[p] = lost_with_room(p, rise);
      kept_total += kept[p];
    end
    $display("%0s%0s: cells lost on a plane with free slots, planes 0 to 3: %0d %0d %0d %0d", test, variant,
             kept[0], kept[1], kept[2], kept[3]);
    if (kept_total != 0) begin
      fail($sformatf("%0d cells were kept as holes while their plane had free slots, though %0s allows none",
                     kept_total, rule));
    end
    variant = "";
  endtask

  task automatic run_kept_holes();
    random_state = 32'h5EED_0006;
    cycle_limit = cycle + 80000;
    if (only == 0 || only == 1) begin
      kept_holes(16, 80 * 16, "a backlog over 59 frames behind an anchored queue");
    end
    // about 300 holes a plane behind the 64 cells that each plane stores, well within the 32,767 that
    // a link word counts
    random_state = 32'h5EED_0016;
    cycle_limit = cycle + 80000;
    if (only == 0 || only == 2) begin
      kept_holes(256, 4 * (PLANE_SLOTS + 300), "its queue's tail holes");
    end
  endtask

  // test 7: a source loses all its cells of one frame on one plane and the first cell of the next
  // frame there, each by a header failure
  // Positions k of frame f that fall on plane p for a source with this seed
  function automatic void plane_positions(logic [15:0] seed, int f, int p, output int positions [$]);
    logic [15:0] state;

    state = seed;
    positions.delete();
    for (int i = 0; i < f; i++) begin
      state = lfsr_step(state);
    end
    for (int k = 0; k < frame_cells; k++) begin
      if ((int'(state[1:0]) + k) % 4 == p) begin
        positions.push_back(k);
      end
    end
  endfunction

  localparam int REALIGN_LAST_FRAME = 9;

  task automatic realign_after_loss(int plane, int frame, bit ready_low, int whole_from, int second_frame = -1,
                                    logic [15:0] seed = 16'hACE1);
    int source_ids [$] = '{0};
    logic [15:0] seeds [$];
    int positions [$];
    int expected [$];
    int got [$];
    int other_k;
    int first_other_k;
    int broken;
    int first_broken;
    int earlier_misses;
    string lost;

    seeds.push_back(seed);
    variant = $sformatf(" (plane %0d loses frame %0d and the first cell of frame %0d%0s, eg_ready %0s%0s)", plane, frame,
                        frame + 1, second_frame < 0 ? "" : $sformatf(", then frame %0d and the first cell of frame %0d",
                        second_frame, second_frame + 1), ready_low ? "low while the frames arrive" : "high",
                        seed == 16'hACE1 ? "" : $sformatf(", seed 0x%04h", seed));
    start(16, 256, source_ids, seeds, !ready_low);
    count_misorder = 1'b1;
    plane_positions(seeds[0], frame, plane, positions);
    foreach (positions[i]) begin
      header_faults.push_back('{0, frame, positions[i]});
    end
    plane_positions(seeds[0], frame + 1, plane, positions);
    header_faults.push_back('{0, frame + 1, positions[0]});
    if (second_frame >= 0) begin
      plane_positions(seeds[0], second_frame, plane, positions);
      foreach (positions[i]) begin
        header_faults.push_back('{0, second_frame, positions[i]});
      end
      plane_positions(seeds[0], second_frame + 1, plane, positions);
      header_faults.push_back('{0, second_frame + 1, positions[0]});
    end
    lost = "";
    foreach (header_faults[i]) begin
      lost = {lost, $sformatf(" (%0d,%0d)", header_faults[i][1], header_faults[i][2])};
    end
    sources[0].last_frame = REALIGN_LAST_FRAME;
    traffic = 1'b1;
    while (sources_active()) begin
      step();
    end
    if (ready_low) begin
      wait_planes_idle();
      eg_ready = 1'b1;
    end
    wait_quiet(20000);
    foreach (cells[i]) begin
      if (cells[i].header_bad && cells[i].plane != plane) begin
        fail($sformatf("the rotation puts %0s on plane %0d, not plane %0d", position(i), cells[i].plane, plane));
      end
    end

    // cells with another k, and the frames that must leave whole
    other_k = 0;
    first_other_k = -1;
    foreach (emit_order[0][i]) begin
      if (cells[emit_order[0][i]].header_k != cells[emit_order[0][i]].k) begin
        other_k++;
        if (first_other_k < 0) begin
          first_other_k = emit_order[0][i];
        end
      end
    end
    foreach (sent_order[0][i]) begin
      if (cells[sent_order[0][i]].frame >= whole_from) begin
        expected.push_back(sent_order[0][i]);
      end
    end
    foreach (emit_order[0][i]) begin
      if (cells[emit_order[0][i]].frame >= whole_from) begin
        got.push_back(emit_order[0][i]);
      end
    end
    broken = 0;
    first_broken = -1;
    foreach (expected[i]) begin
      if (i >= got.size() || got[i] != expected[i] || cells[expected[i]].header_k != cells[expected[i]].k) begin
        broken++;
        if (first_broken < 0) begin
          first_broken = expected[i];
        end
      end
    end
    $display("%0s%0s: headers failed at%0s; %0d cells emitted, %0d after a cell of a later frame, %0d with another k, %0d of the %0d cells of frames %0d to %0d missing, out of place or with another k",
             test, variant, lost, emitted_total, misordered, other_k, broken, expected.size(), whole_from,
             REALIGN_LAST_FRAME);

    earlier_misses = misses;
    if (misordered > 0) begin
      miss($sformatf("%0d cells left after a cell of a later frame of their source; the first is %0s of plane %0d as k %0d in cycle %0d",
                     misordered, position(first_misordered), cells[first_misordered].plane,
                     cells[first_misordered].header_k, cells[first_misordered].emit_cycle));
    end
    if (other_k > 0) begin
      miss($sformatf("%0d cells left with another k in eg_header; the first is %0s of plane %0d as k %0d in cycle %0d",
                     other_k, position(first_other_k), cells[first_other_k].plane, cells[first_other_k].header_k,
                     cells[first_other_k].emit_cycle));
    end
    if (broken > 0) begin
      miss($sformatf("frames %0d to %0d did not leave whole and in order: %0d of their %0d cells are missing, out of place or with another k, the first %0s of plane %0d",
                     whole_from, REALIGN_LAST_FRAME, broken, expected.size(), position(first_broken),
                     cells[first_broken].plane));
    end

    // The exact checks would only stop at the fault that the figures above already show.
    if (misses == earlier_misses) begin
      check_exact(0, whole_from, $sformatf("frames %0d to %0d", whole_from, REALIGN_LAST_FRAME));
      check_order();
    end
    check_counts();
    count_misorder = 1'b0;
    variant = "";
  endtask

  // The given losses need frame 3 whole. The variants need every frame from two after the last
  // loss on.
  // realign: the given losses and the shifted ones, eg_ready high
  task automatic run_realign();
    random_state = 32'h5EED_0007;
    cycle_limit = cycle + 80000;
    if (only == 0 || only == 1) begin
      realign_after_loss(2, 1, 1'b0, 3);
    end
    random_state = 32'h5EED_0017;
    cycle_limit = cycle + 80000;
    if (only == 0 || only == 2) begin
      realign_after_loss(1, 4, 1'b0, 7);
    end
  endtask

  // realign_stalled: the given losses with eg_ready low while the frames arrive, and the same plane
  // losing frame 5 and the first cell of frame 6 as well, so that its queue is numbered four frames
  // behind by the time it is served. The same loss then falls on each other plane, in other frames
  // and with other seeds.
  task automatic run_realign_stalled();
    int variant_planes [6] = '{0, 1, 3, 2, 0, 3};
    int variant_frames [6] = '{1, 2, 3, 4, 2, 1};
    logic [15:0] variant_seeds [6] = '{16'h1D2B, 16'hBEEF, 16'h5A5A, 16'h0F0F, 16'hC35A, 16'h8001};

    random_state = 32'h5EED_0027;
    cycle_limit = cycle + 80000;
    if (only == 0 || only == 1) begin
      realign_after_loss(2, 1, 1'b1, 3);
    end
    random_state = 32'h5EED_0037;
    cycle_limit = cycle + 80000;
    if (only == 0 || only == 2) begin
      realign_after_loss(2, 1, 1'b1, 7, 5);
    end
    foreach (variant_planes[i]) begin
      random_state = 32'h5EED_0047 + 32'(i << 4);
      cycle_limit = cycle + 80000;
      if (only == 0 || only == 3 + i) begin
        realign_after_loss(variant_planes[i], variant_frames[i], 1'b1, variant_frames[i] + 2, -1, variant_seeds[i]);
      end
    end
  endtask

  // Every cell that reached the core whole and never left is counted on its plane as one that
  // found it full.
  function automatic void check_full_drops();
    int lost [4];

    for (int p = 0; p < 4; p++) begin
      lost[p] = 0;
    end
    foreach (cells[i]) begin
      if (cells[i].fate == DELIVERED && !cells[i].emitted) begin
        lost[cells[i].plane]++;
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (status[28+p] != 32'(lost[p])) begin
        fail($sformatf("word %0d counts %0d cells of plane %0d that found it full, %0d never left", 28 + p,
                       status[28+p], p, lost[p]));
      end
    end
  endfunction

  // Cells lost within the bound and after it, from cycle from on
  typedef struct {
    int prior;
    int draining;
    int late;
    int late_arrived;
    int first_late;
    int last_lost;
  } losses_t;

  function automatic losses_t count_losses(int from, int bound);
    losses_t losses;

    losses = '{prior: 0, draining: 0, late: 0, late_arrived: 0, first_late: -1, last_lost: -1};
    foreach (cells[i]) begin
      if (cells[i].arrival < 0 || cells[i].fate != DELIVERED) begin
        continue;
      end
      if (cells[i].arrival > from + bound) begin
        losses.late_arrived++;
      end
      if (cells[i].emitted) begin
        continue;
      end
      if (losses.last_lost < 0 || cells[i].arrival > cells[losses.last_lost].arrival) begin
        losses.last_lost = i;
      end
      if (cells[i].arrival < from) begin
        losses.prior++;
      end else if (cells[i].arrival <= from + bound) begin
        losses.draining++;
      end else begin
        losses.late++;
        if (losses.first_late < 0 || cells[i].arrival < cells[losses.first_late].arrival) begin
          losses.first_late = i;
        end
      end
    end
    return losses;
  endfunction

  // The traffic must outlast the losses, or the bound is never seen to hold.
  function automatic void check_recovery_seen(losses_t losses, int traffic_end);
    if (losses.last_lost >= 0 && cells[losses.last_lost].arrival > traffic_end - 1000) begin
      miss($sformatf("source %0d %0s on plane %0d, arrived in cycle %0d, was lost within 1,000 cycles of the traffic's end in cycle %0d, so no recovery was seen",
                     cells[losses.last_lost].source, position(losses.last_lost), cells[losses.last_lost].plane,
                     cells[losses.last_lost].arrival, traffic_end));
    end
  endfunction

  // test 8: a lone source after a long eg_ready stall, with its backlog past 59 frames
  // Traffic goes on for DRAIN_TRAFFIC cells after eg_ready rises, and no cell that arrives more
  // than DRAIN_FLOOR cycles after the rise may be lost.
  localparam int DRAIN_TRAFFIC = 14000;

  task automatic stall_drain(int cells_per_frame, int stall, int bound = DRAIN_FLOOR, string draw = "");
    int source_ids [$];
    logic [15:0] seeds [$];
    int fall;
    int rise;
    int arrived_at_rise;
    int traffic_end;
    losses_t losses;
    string counts;

    variant = $sformatf(" (1 source, FRAME_CELLS %0d, eg_ready low %0d cycles%0s)", cells_per_frame, stall, draw);
    pick_sources(1, source_ids, seeds);
    start(cells_per_frame, 256, source_ids, seeds, 1'b1);
    traffic = 1'b1;
    while (arrived_total < 1500) begin
      step();
    end
    fall = cycle;
    eg_ready = 1'b0;
    step(stall);
    eg_ready = 1'b1;
    rise = cycle;
    arrived_at_rise = arrived_total;
    while (arrived_total < arrived_at_rise + DRAIN_TRAFFIC) begin
      step();
    end
    finish_frames();
    traffic_end = cycle;
    wait_quiet(40000);

    losses = count_losses(rise, bound);
    counts = loss_windows(rise, (traffic_end - rise) / 1000 + 1);
    $display("%0s%0s: eg_ready low from cycle %0d to %0d, %0d frames behind at the rise, lost %0d before the rise, %0d within %0d cycles after it, %0d of the %0d arrivals after that (%0sword 13 %0d), lost/arrived per 1,000 cycles after the rise:%0s",
             test, variant, fall, rise, arrived_frame(source_ids[0], rise) - passed_frame(source_ids[0], rise),
             losses.prior, losses.draining, bound, losses.late, losses.late_arrived,
             losses.last_lost < 0 ? "" : latest(cells[losses.last_lost].arrival - rise), status[13], counts);
    if (losses.prior == 0) begin
      fail("no cell was lost during the stall");
    end
    if (losses.late > 0) begin
      miss($sformatf("%0d of the %0d cells that arrived more than %0d cycles after eg_ready rose in cycle %0d never left, the last %0d cycles after the rise; the first is %0s on plane %0d, arrived in cycle %0d",
                     losses.late, losses.late_arrived, bound, rise, cells[losses.last_lost].arrival - rise,
                     position(losses.first_late), cells[losses.first_late].plane, cells[losses.first_late].arrival));
    end
    check_recovery_seen(losses, traffic_end);
    check_full_drops();
    check_sent_order(source_ids[0]);
    check_order();
    check_counts();
    variant = "";
  endtask

  // FRAME_CELLS 24 and more keep within 59 frames while the planes fill, and the stalls run the
  // backlog to 100 frames and more.
  task automatic run_stall_drain();
    int variant_frames [5] = '{24, 28, 32, 36, 24};
    int variant_stalls [5] = '{3375, 3998, 3686, 4310, 4310};

    foreach (variant_frames[i]) begin
      random_state = 32'h5EED_0008;
      cycle_limit = cycle + 80000;
      if (only == 0 || only == 1 + i) begin
        stall_drain(variant_frames[i], variant_stalls[i]);
      end
    end
  endtask

  // test 9: one lane of a plane in reset for 25 to 35 ns in mid-traffic
  // The plane drops its alignment and its cells until its next marker row, about 3,000 cycles
  // later. Traffic goes on for OUTAGE_TRAFFIC cells after the bound.
  localparam int OUTAGE_TRAFFIC = 10560;

  // With after_cells set, the traffic stops once that many cells have arrived after the
  // realignment, which the test reads in word 15, and each lane runs up to ppm off line rate.
  task automatic outage_drain(int count, int cells_per_frame, int plane, int lane, int reset_ns, int dark_cycles,
                              int ppm = 0, int after_cells = 0);
    int source_ids [$];
    logic [15:0] seeds [$];
    int reset_cycles;
    int outage_start;
    int realigned;
    int realigned_arrivals;
    int asked;
    int bound_arrivals;
    int stopped;
    int cut;
    losses_t losses;
    string counts;

    reset_cycles = (reset_ns * 1000 + 1053) / 1054;
    variant = $sformatf(" (%0d %0s, FRAME_CELLS %0d, plane %0d lane %0d in reset %0d ns, realigned %0d cycles later%0s)",
                        count, count == 1 ? "source" : "sources", cells_per_frame, plane, lane, reset_ns, dark_cycles,
                        ppm == 0 ? "" : $sformatf(", lanes within +/-%0d ppm", ppm));
    pick_sources(count, source_ids, seeds);
    start(cells_per_frame, 256, source_ids, seeds, 1'b1);

    // A plane pops a row only when all four lanes hold a block, so it runs at its slowest lane's rate.
    if (ppm > 0) begin
      for (int p = 0; p < 4; p++) begin
        plane_ppm[p] = ppm;
        for (int l = 0; l < 4; l++) begin
          int offset;

          offset = int'(random_below(2 * ppm + 1)) - ppm;
          if (offset < plane_ppm[p]) begin
            plane_ppm[p] = offset;
          end
        end
      end
      $display("%0s%0s: planes 0 to 3 at %0d %0d %0d %0d ppm", test, variant, plane_ppm[0], plane_ppm[1], plane_ppm[2],
               plane_ppm[3]);
    end
    traffic = 1'b1;
    while (arrived_total < 2000) begin
      step();
    end

    // The reset takes the plane's alignment after row 1 of a cell, which is cut off.
    while (bus_row[plane] != 1) begin
      step();
    end
    outage_start = cycle;
    lose_alignment(plane);
    lane_up[plane][lane] = 1'b0;
    step(1);
    align_loss[plane] = 1'b0;
    step(reset_cycles - 1);
    lane_up[plane] = '1;
    if (after_cells > 0) begin
      asked = cycle;
      request_status();
      if (status[15][5*plane+4] || status[20+plane] != 1) begin
        fail($sformatf("word 15 reads %05h and word %0d %0d while plane %0d is unaligned", status[15], 20 + plane,
                       status[20+plane], plane));
      end
      step(dark_cycles - reset_cycles - (cycle - asked));
    end else begin
      step(dark_cycles - reset_cycles);
    end
    realign(plane);
    realigned = cycle;
    realigned_arrivals = arrived_total;
    if (after_cells > 0) begin
      request_status();
      if (status[15] != 32'hF_FFFF) begin
        fail($sformatf("word 15 reads %05h after plane %0d realigned in cycle %0d", status[15], plane, realigned));
      end
      $display("%0s%0s: word 15 reads %05h in cycle %0d", test, variant, status[15], cycle);
      while (arrived_total < realigned_arrivals + after_cells) begin
        step();
      end
      traffic = 1'b0;
    end else begin
      step(DRAIN_FLOOR);
      bound_arrivals = arrived_total;
      while (arrived_total < bound_arrivals + OUTAGE_TRAFFIC) begin
        step();
      end
      finish_frames();
    end
    stopped = cycle;
    wait_quiet(40000);

    cut = 0;
    foreach (cells[i]) begin
      cut += cells[i].fate == CUT_OFF;
    end
    if (cut != 1) begin
      fail($sformatf("the outage cut off %0d cells, expected 1", cut));
    end
    losses = count_losses(realigned, DRAIN_FLOOR);
    counts = loss_windows(realigned, (stopped - realigned) / 1000 + 1);
    $display("%0s%0s: plane %0d unaligned from cycle %0d to %0d, lost %0d before the realignment, %0d within %0d cycles after it, %0d of the %0d arrivals after that (%0sword 13 %0d), lost/arrived per 1,000 cycles after the realignment:%0s",
             test, variant, plane, outage_start, realigned, losses.prior, losses.draining, DRAIN_FLOOR, losses.late,
             losses.late_arrived, losses.last_lost < 0 ? "" : $sformatf("the latest %0d cycles after the realignment, ",
             cells[losses.last_lost].arrival - realigned), status[13], counts);
    if (losses.late > 0) begin
      miss($sformatf("%0d of the %0d cells that arrived more than %0d cycles after plane %0d realigned in cycle %0d never left, the last %0d cycles after the realignment; the first is source %0d %0s on plane %0d, arrived in cycle %0d",
                     losses.late, losses.late_arrived, DRAIN_FLOOR, plane, realigned,
                     cells[losses.last_lost].arrival - realigned, cells[losses.first_late].source,
                     position(losses.first_late), cells[losses.first_late].plane, cells[losses.first_late].arrival));
    end
    check_recovery_seen(losses, stopped);
    check_order();
    check_counts();
    variant = "";
  endtask

  task automatic run_outage_drain();
    random_state = 32'h5EED_0009;
    cycle_limit = cycle + 80000;
    if (only == 0 || only == 1) begin
      outage_drain(1, 20, 1, 0, 25, 2900);
    end
    random_state = 32'h5EED_0019;
    cycle_limit = cycle + 80000;
    if (only == 0 || only == 2) begin
      outage_drain(1, 28, 2, 1, 30, 3000);
    end
    random_state = 32'h5EED_0029;
    cycle_limit = cycle + 80000;
    if (only == 0 || only == 3) begin
      outage_drain(1, 36, 3, 3, 35, 3100);
    end
    random_state = 32'h5EED_0039;
    cycle_limit = cycle + 80000;
    if (only == 0 || only == 4) begin
      outage_drain(14, 256, 2, 2, 30, 3000);
    end
  endtask

  // test 10: cells that arrive after an eg_ready stall while their plane has room
  // stored_at counts every cell of the plane that arrived before and left after, which is at
  // least what the plane holds. The margin of lost_with_room covers the cells still being written.
  task automatic stall_room(int stall, int cells_per_frame = 256);
    int source_ids [$];
    logic [15:0] seeds [$];
    int fall;
    int rise;
    int traffic_end;
    int lost;
    int room [4];
    int room_total;
    int room_after_rise;
    int first_room;
    int latest_room;
    int most_stored;
    string counts;

    variant = $sformatf(" (1 source, FRAME_CELLS %0d, eg_ready low %0d cycles)", cells_per_frame, stall);
    pick_sources(1, source_ids, seeds);
    start(cells_per_frame, 256, source_ids, seeds, 1'b1);
    traffic = 1'b1;
    while (arrived_total < 1500) begin
      step();
    end
    fall = cycle;
    eg_ready = 1'b0;
    step(stall);
    eg_ready = 1'b1;
    rise = cycle;
    step(STALL_TRAFFIC);
    finish_frames();
    traffic_end = cycle;
    wait_quiet(40000);

    // every lost cell against its plane's occupancy at its arrival
    lost = 0;
    room_total = 0;
    room_after_rise = 0;
    first_room = -1;
    latest_room = -1;
    most_stored = 0;
    for (int p = 0; p < 4; p++) begin
      room[p] = lost_with_room(p, -1);
      room_total += room[p];
    end
    foreach (cells[i]) begin
      int stored;

      if (cells[i].arrival < 0 || cells[i].fate != DELIVERED || cells[i].emitted) begin
        continue;
      end
      lost++;
      stored = stored_at(cells[i].plane, cells[i].arrival);
      if (stored > PLANE_SLOTS - 4) begin
        continue;
      end
      if (first_room < 0) begin
        first_room = i;
      end
      if (stored > most_stored) begin
        most_stored = stored;
      end
      if (cells[i].arrival >= rise) begin
        room_after_rise++;
        if (cells[i].arrival - rise > latest_room) begin
          latest_room = cells[i].arrival - rise;
        end
      end
    end
    counts = loss_windows(rise, (traffic_end - rise) / 1000 + 1);
    $display("%0s%0s: eg_ready low from cycle %0d to %0d, %0d cells lost (word 13 %0d), %0d of them while their plane stored at most %0d cells (planes 0 to 3: %0d %0d %0d %0d), %0d after the rise (%0sat most %0d stored), lost/arrived per 1,000 cycles after the rise:%0s",
             test, variant, fall, rise, lost, status[13], room_total, PLANE_SLOTS - 4, room[0], room[1], room[2], room[3],
             room_after_rise, latest(latest_room), most_stored, counts);
    if (lost == 0) begin
      fail("no cell was lost during the stall");
    end
    if (room_total > 0) begin
      miss($sformatf("%0d cells never left, though their plane stored at most %0d cells when they arrived (planes 0 to 3: %0d %0d %0d %0d), %0d of them after eg_ready rose in cycle %0d; the first is %0s on plane %0d, arrived in cycle %0d, when the plane stored at most %0d cells",
                     room_total, PLANE_SLOTS - 4, room[0], room[1], room[2], room[3], room_after_rise, rise,
                     position(first_room), cells[first_room].plane, cells[first_room].arrival,
                     stored_at(cells[first_room].plane, cells[first_room].arrival)));
    end
    check_full_drops();
    check_sent_order(source_ids[0]);
    check_order();
    check_counts();
    variant = "";
  endtask

  task automatic run_stall_room();
    int variant_stalls [3] = '{2099, 2750, 3424};

    foreach (variant_stalls[i]) begin
      random_state = 32'h5EED_000A + 32'(i << 4);
      cycle_limit = cycle + 80000;
      if (only == 0 || only == 1 + i) begin
        stall_room(variant_stalls[i]);
      end
    end
  endtask

  // test 11: a lone source after stalls of up to 12,000 cycles at FRAME_CELLS 16 to 36
  // The first three stalls are the shortest seen to outlast the drain at FRAME_CELLS 20 and 16 and
  // the one seen to lose most, and the rest spread over the frame sizes and stall lengths.
  task automatic run_stall_drain_long();
    int variant_frames [12] = '{20, 16, 16, 16, 18, 20, 22, 24, 26, 28, 32, 36};
    int variant_stalls [12] = '{4085, 3432, 9233, 12000, 10800, 8608, 11668, 12000, 9500, 8600, 10200, 12000};

    foreach (variant_frames[i]) begin
      random_state = 32'h5EED_000B + 32'(i << 4);
      cycle_limit = cycle + 100000;
      if (only == 0 || only == 1 + i) begin
        stall_drain(variant_frames[i], variant_stalls[i]);
      end
    end
  endtask

  // test 12: one lane of plane 1 or 3 in reset for 25 to 35 ns with one source at FRAME_CELLS 20
  // Each variant draws its own source and seed.
  task automatic run_outage_seeds();
    for (int i = 0; i < 12; i++) begin
      random_state = 32'h5EED_000C + 32'(i << 4);
      cycle_limit = cycle + 80000;
      if (only == 0 || only == 1 + i) begin
        outage_drain(1, 20, i % 2 == 0 ? 1 : 3, (i / 2) % 4, 25 + (i * 7) % 11, 2900 + 20 * (i % 11));
      end
    end
  endtask

  // test 13: a lone source after stalls longer than 12,000 cycles, held to the drain time that the
  // interface gives for a stall of L cycles, L / 8 + 200 cycles
  task automatic run_stall_drain_longer();
    int variant_frames [10] = '{16, 16, 20, 24, 36, 64, 64, 256, 256, 1024};
    int variant_stalls [10] = '{16000, 24000, 20000, 30000, 24000, 12000, 30000, 12000, 30000, 30000};

    foreach (variant_frames[i]) begin
      random_state = 32'h5EED_000D + 32'(i << 4);
      cycle_limit = cycle + 160000;
      if (only == 0 || only == 1 + i) begin
        stall_drain(variant_frames[i], variant_stalls[i], variant_stalls[i] / 8 + 200);
      end
    end
  endtask

  // test 14: the stall_room case at short frames, where the backlog passes 59 frames during the stall and
  // stays past it for hundreds of cycles after the rise
  task automatic run_stall_room_short_frames();
    int variant_frames [6] = '{16, 20, 16, 20, 16, 20};
    int variant_stalls [6] = '{2165, 2400, 2760, 3222, 3300, 6000};

    foreach (variant_stalls[i]) begin
      random_state = 32'h5EED_000B + 32'(i << 4);
      cycle_limit = cycle + 80000;
      if (only == 0 || only == 1 + i) begin
        stall_room(variant_stalls[i], variant_frames[i]);
      end
    end
  endtask

  // test 15: one plane loses a source's cells of frame 1 without trace, and the first cell of frame
  // 2, then the same in frames 3 and 4, and so on, while eg_ready is low
  // The frames run to 13 at least, and to 15 at most, since the other planes store all their cells.
  localparam int REPEATED_QUIET = 60000;

  task automatic realign_repeated(int plane, int losses, logic [15:0] seed);
    int source_ids [$] = '{0};
    logic [15:0] seeds [$];
    int positions [$];
    int whole_from;
    int last_frame;
    int expected [$];
    int got [$];
    int other_k;
    int first_other_k;
    int broken;
    int first_broken;
    int left;
    int stuck;
    bit quiet;
    int rise;
    logic [31:0] skips;
    int earlier_misses;

    seeds.push_back(seed);
    whole_from = 2 * losses + 1;
    last_frame = whole_from + 1 < 13 ? 13 : whole_from + 1;
    if (last_frame > 15) begin
      last_frame = 15;
    end
    variant = $sformatf(" (plane %0d loses %0d odd frames from frame 1 on, each with the next frame's first cell, seed 0x%04h)",
                        plane, losses, seed);
    start(16, 256, source_ids, seeds, 1'b0);
    count_misorder = 1'b1;
    for (int i = 0; i < losses; i++) begin
      plane_positions(seed, 2 * i + 1, plane, positions);
      foreach (positions[j]) begin
        header_faults.push_back('{0, 2 * i + 1, positions[j]});
      end
      plane_positions(seed, 2 * i + 2, plane, positions);
      header_faults.push_back('{0, 2 * i + 2, positions[0]});
    end
    sources[0].last_frame = last_frame;
    traffic = 1'b1;
    while (sources_active()) begin
      step();
    end
    wait_planes_idle();
    eg_ready = 1'b1;
    rise = cycle;

    // A stranded queue can keep its source skipping positions by time-out long after the traffic.
    settle(REPEATED_QUIET, quiet);

    // A block that never settles is seen again 5,000 cycles later, for its skips.
    skips = status[8];
    if (!quiet) begin
      step(5000);
      request_status();
    end

    // cells with another k, and the frames that must leave whole
    other_k = 0;
    first_other_k = -1;
    foreach (emit_order[0][i]) begin
      if (cells[emit_order[0][i]].header_k != cells[emit_order[0][i]].k) begin
        other_k++;
        if (first_other_k < 0) begin
          first_other_k = emit_order[0][i];
        end
      end
    end
    foreach (sent_order[0][i]) begin
      if (cells[sent_order[0][i]].frame >= whole_from) begin
        expected.push_back(sent_order[0][i]);
      end
    end
    foreach (emit_order[0][i]) begin
      if (cells[emit_order[0][i]].frame >= whole_from) begin
        got.push_back(emit_order[0][i]);
      end
    end
    broken = 0;
    first_broken = -1;
    left = 0;
    foreach (expected[i]) begin
      left += cells[expected[i]].emitted;
      if (i >= got.size() || got[i] != expected[i] || cells[expected[i]].header_k != cells[expected[i]].k) begin
        broken++;
        if (first_broken < 0) begin
          first_broken = expected[i];
        end
      end
    end
    stuck = 0;
    foreach (cells[i]) begin
      stuck += cells[i].plane == plane && cells[i].fate == DELIVERED && !cells[i].emitted;
    end
    $display("%0s%0s: %0d cells sent, %0d emitted, %0d after a cell of a later frame, %0d with another k, %0d of the %0d cells of frames %0d to %0d left, %0d of them in place, %0d good cells of plane %0d never left, %0s in cycle %0d words 7 %0d, 8 %0d, 9 %0d, %0d %0d",
             test, variant, cells.size(), emitted_total, misordered, other_k, left, expected.size(), whole_from,
             last_frame, expected.size() - broken, stuck, plane, quiet ? "quiet" : "not quiet", cycle, status[7],
             status[8], status[9], 24 + plane, status[24+plane]);

    earlier_misses = misses;
    if (!quiet) begin
      miss($sformatf("the block was not quiet %0d cycles after eg_ready rose in cycle %0d, and word 8 went from %0d to %0d skipped positions in the 5,000 cycles after",
                     REPEATED_QUIET, rise, skips, status[8]));
    end
    if (misordered > 0) begin
      miss($sformatf("%0d cells left after a cell of a later frame of their source; the first is %0s of plane %0d as k %0d in cycle %0d",
                     misordered, position(first_misordered), cells[first_misordered].plane,
                     cells[first_misordered].header_k, cells[first_misordered].emit_cycle));
    end
    if (other_k > 0) begin
      miss($sformatf("%0d cells left with another k in eg_header; the first is %0s of plane %0d as k %0d in cycle %0d",
                     other_k, position(first_other_k), cells[first_other_k].plane, cells[first_other_k].header_k,
                     cells[first_other_k].emit_cycle));
    end
    if (broken > 0) begin
      miss($sformatf("frames %0d to %0d did not leave whole and in order: %0d of their %0d cells left, and the first missing, out of place or with another k is %0s of plane %0d",
                     whole_from, last_frame, left, expected.size(), position(first_broken), cells[first_broken].plane));
    end
    if (status[24+plane] != PLANE_SLOTS) begin
      miss($sformatf("word %0d reads %0d free slots of plane %0d %0s, where %0d of its good cells never left",
                     24 + plane, status[24+plane], plane, quiet ? "once quiet" : "in a block that is not quiet", stuck));
    end

    // The exact checks would only stop at the fault that the figures above already show.
    if (misses == earlier_misses) begin
      check_exact(0, whole_from, $sformatf("frames %0d to %0d", whole_from, last_frame));
      check_order();
      check_counts();
    end
    count_misorder = 1'b0;
    variant = "";
  endtask

  // Five losses on each plane, then other seeds, then three, four, six and seven losses.
  task automatic run_realign_repeated();
    int variant_planes [12] = '{0, 1, 2, 3, 1, 3, 0, 2, 2, 1, 3, 0};
    int variant_losses [12] = '{5, 5, 5, 5, 5, 5, 5, 3, 4, 4, 6, 7};
    logic [15:0] variant_seeds [12] = '{16'hACE1, 16'hACE1, 16'hACE1, 16'hACE1, 16'h1D2B, 16'hBEEF, 16'h5A5A,
                                        16'hACE1, 16'h0F0F, 16'hC35A, 16'h8001, 16'h1D2B};

    foreach (variant_planes[i]) begin
      random_state = 32'h5EED_000F + 32'(i << 4);
      cycle_limit = cycle + REPEATED_QUIET + 20000;
      if (only == 0 || only == 1 + i) begin
        realign_repeated(variant_planes[i], variant_losses[i], variant_seeds[i]);
      end
    end
  endtask

  // test 16: a lone source after stalls of 8,960 to 24,000 cycles at FRAME_CELLS 16 to 40, held to the
  // interface's bound, 1,700 cycles after the rise or L / 8 + 200 after a longer stall of L cycles
  // The 9,000-cycle stall at FRAME_CELLS 16 loses cells past the bound with some sources and seeds
  // alone, so it gets three more draws.
  task automatic run_stall_drain_bounds();
    int variant_frames [13] = '{16, 16, 16, 16, 16, 32, 32, 36, 40, 40, 16, 16, 16};
    int variant_stalls [13] = '{9000, 12000, 13742, 18000, 24000, 8960, 12000, 21168, 14702, 18156, 9000, 9000, 9000};

    foreach (variant_frames[i]) begin
      random_state = 32'h5EED_0010 + 32'(i << 4);
      cycle_limit = cycle + variant_stalls[i] + 80000;
      if (only == 0 || only == 1 + i) begin
        stall_drain(variant_frames[i], variant_stalls[i],
                    variant_stalls[i] <= 12000 ? DRAIN_FLOOR : variant_stalls[i] / 8 + 200,
                    i < 10 ? "" : $sformatf(", draw %0d", i - 8));
      end
    end
  endtask

  // test 17: one lane of plane 1, 2 or 3 in reset for 25 to 35 ns with 13 or 14 sources at
  // FRAME_CELLS 256, and 6,000 cells after the realignment
  task automatic run_outage_sources();
    for (int i = 0; i < 6; i++) begin
      random_state = 32'h5EED_0011 + 32'(i << 4);
      cycle_limit = cycle + 80000;
      if (only == 0 || only == 1 + i) begin
        outage_drain(13 + i / 3, 256, 1 + i % 3, (i + 1) % 4, 25 + 5 * (i % 3), 2900 + 40 * i, 100, 6000);
      end
    end
  endtask

  // test 18: cells and holes still on their way when a plane loses its alignment, and cells sent
  // just after it realigns
  // Each lane of a plane is up to max_blocks blocks late and up to ppm off line rate. The plane's
  // rows follow its latest lane, at its slowest lane's rate.
  function automatic void lane_skews(int max_blocks, int ppm);
    for (int p = 0; p < 4; p++) begin
      int latest;

      latest = 0;
      plane_ppm[p] = ppm;
      for (int l = 0; l < 4; l++) begin
        int hundredths;
        int offset;

        hundredths = int'(random_below(100 * max_blocks + 1));
        latest = hundredths > latest ? hundredths : latest;
        offset = int'(random_below(2 * ppm + 1)) - ppm;
        plane_ppm[p] = offset < plane_ppm[p] ? offset : plane_ppm[p];
      end

      // A block is 1.2422 ns and a core cycle 1.054 ns.
      skew[p] = (latest * 12422 + 1054000 - 1) / 1054000;
    end
  endfunction

  // A cell that reached the core whole must leave, unless its plane was full when it arrived or its
  // source's backlog was past 59 frames.
  function automatic void check_late_losses(int plane, int loss, int realigned);
    int whole;
    int lost;
    int first;

    whole = 0;
    lost = 0;
    first = -1;
    foreach (cells[i]) begin
      if (cells[i].fate != DELIVERED) begin
        continue;
      end
      whole++;
      if (cells[i].emitted || stored_at(cells[i].plane, cells[i].arrival) > PLANE_SLOTS - 4
          || backlog_at(i) > BACKLOG_FRAMES) begin
        continue;
      end
      lost++;
      if (first < 0 || cells[i].arrival < cells[first].arrival) begin
        first = i;
      end
    end
    if (lost > 0) begin
      miss($sformatf("%0d of the %0d cells that reached the core whole never left, though their plane had room; the first to arrive is source %0d %0s on plane %0d, arrived in cycle %0d (plane %0d unaligned from cycle %0d to %0d)",
                     lost, whole, cells[first].source, position(first), cells[first].plane, cells[first].arrival, plane,
                     loss, realigned));
    end
  endfunction

  // Each source's cells leave in the order sent with their own k. The one exception is a frame in
  // which the source lost a cell of a plane without trace: its later cells of that plane may take
  // earlier positions of the plane within the frame.
  function automatic void check_late_order();
    int misplaced;
    int first;

    misplaced = 0;
    first = -1;
    foreach (source_list[i]) begin
      int s;
      int highest;
      bit lost_there [int];
      bit early [int];

      s = source_list[i];
      lost_there.delete();
      early.delete();
      foreach (sent_order[s][j]) begin
        int serial;
        int key;

        serial = sent_order[s][j];
        key = 4 * cells[serial].frame + cells[serial].plane;
        early[serial] = lost_there.exists(key);
        if (cells[serial].fate == UNALIGNED || cells[serial].fate == CUT_OFF) begin
          lost_there[key] = 1'b1;
        end
      end
      highest = -1;
      foreach (emit_order[s][j]) begin
        int serial;
        bit wrong;

        serial = emit_order[s][j];
        wrong = cells[serial].header_k != cells[serial].k && !early[serial];
        if (serial < highest) begin
          for (int m = 0; m < j; m++) begin
            int other;

            other = emit_order[s][m];
            if (other > serial && !(early[other] && cells[other].frame == cells[serial].frame)) begin
              wrong = 1'b1;
            end
          end
        end
        highest = serial > highest ? serial : highest;
        if (wrong) begin
          misplaced++;
          if (first < 0) begin
            first = serial;
          end
        end
      end
    end
    if (misplaced > 0) begin
      miss($sformatf("%0d cells left out of their place in a frame without a loss of their plane; the first is source %0d %0s on plane %0d, left in cycle %0d with k %0d",
                     misplaced, cells[first].source, position(first), cells[first].plane, cells[first].emit_cycle,
                     cells[first].header_k));
    end
  endfunction

  // Index of a cell in its source's emission order, or -1
  function automatic int emitted_index(int serial);
    int s;

    s = cells[serial].source;
    foreach (emit_order[s][i]) begin
      if (emit_order[s][i] == serial) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic string fate_of(int serial);
    if (cells[serial].emitted) begin
      return $sformatf("left in cycle %0d with k %0d and the loss bit %0d", cells[serial].emit_cycle,
                       cells[serial].header_k, cells[serial].header_loss);
    end
    return cells[serial].arrival < 0 ? "never arrived" : "never left";
  endfunction

  // Sends source s's cells up to position k of its current frame, one every 6 to 9 cycles.
  task automatic send_until(int s, int k);
    while (sources[s].k < k) begin
      void'(send_cell(s));
      step(6 + int'(random_below(4)));
    end
  endtask

  task automatic wait_emitted(int serial);
    for (int waited = 0; !cells[serial].emitted; waited++) begin
      if (waited > 20000) begin
        fail($sformatf("source %0d %0s never left", cells[serial].source, position(serial)));
      end
      step();
    end
  endtask

  task automatic wait_arrived(int serial);
    for (int waited = 0; cells[serial].arrival < 0; waited++) begin
      if (waited > 2000) begin
        fail($sformatf("source %0d %0s never arrived", cells[serial].source, position(serial)));
      end
      step();
    end
  endtask

  // The traffic runs on for more cells, then every source ends its frame and the block goes quiet.
  task automatic late_finish(int more_cells);
    int arrived;

    arrived = arrived_total;
    while (arrived_total < arrived + more_cells) begin
      step();
    end
    finish_frames();
    wait_quiet(40000);
    ready_percent = 100;
    eg_ready = 1'b1;
  endtask

  // The marker cases: six sources, among them source 5 with seed 2 (frame 0 starts on plane 2,
  // frame 1 on plane 0), lanes skewed up to three blocks, idle gaps and eg_ready high 9 cycles in
  // 10. Source 5 sends frame 0 up to (0,17), which leaves, and plane 3 then takes a marker row in
  // which one lane carries another lane's number and drops its alignment after a cell's last row.
  // The cases then send source 5's (0,18) to (0,20), and the plane takes a second such row after
  // 20 more cells of every other source and realigns on a good marker row 60 cycles after that.
  task automatic marker_loss(int source_ids [$], output int loss);
    logic [15:0] seeds [$];

    foreach (source_ids[i]) begin
      seeds.push_back(source_ids[i] == 5 ? 16'h0002 : 16'(1 + random_below(65535)));
    end
    start(22, 1500, source_ids, seeds, 1'b1);
    lane_skews(3, 100);
    gap_percent = 30;
    ready_state = random_state | 32'h1;
    ready_percent = 90;
    sources[5].active = 1'b0;
    traffic = 1'b1;
    step(300);

    send_until(5, 18);
    wait_emitted(sent_order[5][17]);
    while (bus_row[3] != 3) begin
      step();
    end
    loss = cycle;
    lose_alignment(3);
    step(1);
    align_loss[3] = 1'b0;
  endtask

  // Waits until every source but 5 has sent more cells than its count.
  task automatic wait_others(int source_ids [$], int counts [SOURCES], int more);
    bit others_sent;

    others_sent = 1'b0;
    while (!others_sent) begin
      others_sent = 1'b1;
      foreach (source_ids[i]) begin
        if (source_ids[i] != 5 && sent_order[source_ids[i]].size() < counts[source_ids[i]] + more) begin
          others_sent = 1'b0;
        end
      end
      step();
    end
  endtask

  // (0,21) in its place, then (1,0) without the loss bit
  function automatic void check_marker_cells(int cell_21, int cell_10, int realigned);
    int index;

    index = emitted_index(cell_21);
    if (index < 1 || emit_order[5][index - 1] != sent_order[5][20] || cells[cell_21].header_k != 21
        || index + 1 >= emit_order[5].size() || emit_order[5][index + 1] != cell_10 || cells[cell_10].header_loss) begin
      miss($sformatf("source 5's (0,21) on plane 3, arrived in cycle %0d, %0d cycles after the realignment, %0s, and its (1,0), arrived in cycle %0d, %0s; (0,21) must leave after (0,20) with its own k, and (1,0) after it without the loss bit",
                     cells[cell_21].arrival, cells[cell_21].arrival - realigned, fate_of(cell_21), cells[cell_10].arrival,
                     fate_of(cell_10)));
    end
  endfunction

  // a) The marker case with source 5's (0,21) and its (1,0) to (1,2) all sent after plane 3 has
  // realigned, delay cycles after it. Source 5 sends (0,18) and (0,20) while the plane is
  // down, and its (0,19) lags on plane 1, so the source holds (0,20) in its queue across the
  // realignment until its later cells come. (1,0) and (1,2) reach their queues first, then (0,19)
  // with (1,1) behind it, and (0,21) a few cycles after (0,19); with late_first set, (1,0) comes a
  // few cycles after (0,21) instead. Every cell must leave in its place.
  task automatic late_marker_realigned(int delay, bit late_first, int draw);
    int source_ids [$] = '{2, 5, 11, 19, 21, 23};
    int sent_at_loss [SOURCES];
    int loss;
    int second;
    int realigned;
    int cell_19;
    int cell_21;
    int cell_10;
    int cell_11;
    int cell_12;

    variant = $sformatf(" (misnumbered marker on plane 3, 6 sources, FRAME_CELLS 22, SKIP_CYCLES 1500, source 5's (0,21) and (1,0) to (1,2) sent %0d cycles after the realignment, (1,0) %0s (0,21), draw %0d)",
                        delay, late_first ? "after" : "before", draw);
    marker_loss(source_ids, loss);
    foreach (source_ids[i]) begin
      sent_at_loss[source_ids[i]] = sent_order[source_ids[i]].size();
    end

    // (0,18) on plane 0 and (0,20) on plane 2, with (0,19) held back, then 20 more cells of every
    // other source
    void'(send_cell(5));
    step(6 + int'(random_below(4)));
    cell_19 = send_cell(5, HELD);
    step(6 + int'(random_below(4)));
    void'(send_cell(5));
    wait_others(source_ids, sent_at_loss, 20);
    second = cycle;
    while (cycle < second + 60) begin
      step();
    end
    realigned = cycle;
    realign(3);

    step(delay);
    cell_21 = send_cell(5, HELD);
    cell_10 = send_cell(5, HELD);
    cell_11 = send_cell(5, HELD);
    cell_12 = send_cell(5, HELD);
    release_cell(cell_12);
    if (!late_first) begin
      release_cell(cell_10);
      wait_arrived(cell_10);
    end
    wait_arrived(cell_12);
    release_cell(cell_19);
    wait_arrived(cell_19);
    release_cell(cell_11);
    step(4 + int'(random_below(3)));
    release_cell(cell_21);
    if (late_first) begin
      wait_arrived(cell_21);
      step(int'(random_below(3)));
      release_cell(cell_10);
      wait_arrived(cell_10);
    end
    sources[5].active = 1'b1;
    wait_arrived(cell_21);
    wait_arrived(cell_11);
    $display("%0s%0s: planes %0d %0d %0d %0d cycles late at %0d %0d %0d %0d ppm; plane 3 unaligned from cycle %0d to %0d, the second row in cycle %0d; source 5's (0,19) arrived in cycle %0d, (0,21) %0d, (1,0) %0d, (1,1) %0d, (1,2) %0d",
             test, variant, skew[0], skew[1], skew[2], skew[3], plane_ppm[0], plane_ppm[1], plane_ppm[2], plane_ppm[3],
             loss, realigned, second, cells[cell_19].arrival, cells[cell_21].arrival, cells[cell_10].arrival,
             cells[cell_11].arrival, cells[cell_12].arrival);
    late_finish(3000);

    check_marker_cells(cell_21, cell_10, realigned);
    check_late_losses(3, loss, realigned);
    check_late_order();
    check_counts();
    variant = "";
  endtask

  // The marker case with source 5's (1,0), and unless late also (1,1) and (1,2), in its queues
  // before plane 3 realigns, and (0,21) sent on plane 3 just after it; with late set, (1,1) and
  // (1,2) come a few cycles after (0,21). (0,21) must leave in its place and (1,0) after it
  // without the loss bit. The arbiter skips (0,21) at once while the plane is down, since it
  // cannot know that the plane will realign before the cell comes, so this case is a listed miss.
  task automatic late_marker(bit late, int draw);
    int source_ids [$] = '{2, 5, 11, 19, 21, 23};
    int sent_at_loss [SOURCES];
    int loss;
    int second;
    int realigned;
    int cell_21;
    int cell_10;
    int cell_11;
    int cell_12;

    variant = $sformatf(" (misnumbered marker on plane 3, 6 sources, FRAME_CELLS 22, SKIP_CYCLES 1500, source 5's (1,1) and (1,2) %0s its (0,21), draw %0d)",
                        late ? "after" : "before", draw);
    marker_loss(source_ids, loss);
    foreach (source_ids[i]) begin
      sent_at_loss[source_ids[i]] = sent_order[source_ids[i]].size();
    end

    // (0,18) to (0,20) on planes 0 to 2, then 20 more cells of every other source
    send_until(5, 21);
    wait_others(source_ids, sent_at_loss, 20);
    second = cycle;

    // Source 5's frame 1 cells reach their queues before the good marker row, and (0,21) is sent
    // on plane 3 as the plane realigns.
    step(60 - 24);
    cell_21 = send_cell(5, HELD);
    cell_10 = send_cell(5, TO_FRONT);
    cell_11 = send_cell(5, late ? HELD : TO_FRONT);
    cell_12 = send_cell(5, late ? HELD : TO_FRONT);
    wait_arrived(cell_10);
    while (cycle < second + 60 || cycle < cells[cell_10].arrival + 12) begin
      step();
    end
    realigned = cycle;
    realign(3);
    release_cell(cell_21);
    if (late) begin
      wait_arrived(cell_21);
      step(int'(random_below(3)));
      release_cell(cell_11);
      release_cell(cell_12);
    end
    sources[5].active = 1'b1;
    wait_arrived(cell_21);
    $display("%0s%0s: planes %0d %0d %0d %0d cycles late at %0d %0d %0d %0d ppm; plane 3 unaligned from cycle %0d to %0d, the second row in cycle %0d; source 5's (0,21) arrived in cycle %0d, (1,0) %0d, (1,1) %0d, (1,2) %0d",
             test, variant, skew[0], skew[1], skew[2], skew[3], plane_ppm[0], plane_ppm[1], plane_ppm[2], plane_ppm[3],
             loss, realigned, second, cells[cell_21].arrival, cells[cell_10].arrival, cells[cell_11].arrival,
             cells[cell_12].arrival);
    late_finish(3000);

    check_marker_cells(cell_21, cell_10, realigned);
    check_late_losses(3, loss, realigned);
    check_late_order();
    check_counts();
    variant = "";
  endtask

  // b) Eight cells in a row on plane 3 fail their CRC-32, the eighth being source 28's (0,24) (seed
  // 3: frame 0 starts on plane 3). Its (0,25) to (0,27) reach planes 0 to 2 about a cell ahead of
  // it. The plane drops its alignment a cycle after that cell's last row, while its hole is on its
  // way to the queue, and realigns on a marker row realign_cycles later; source 28 then sends
  // (0,28) on plane 3. The hole must be taken for (0,24), and (0,28) must leave in its place.
  task automatic late_crc(int realign_cycles, int draw);
    int source_ids [$];
    logic [15:0] seeds [$];
    int loss;
    int realigned;
    int cell_24;
    int cell_25;
    int cell_28;
    int index;

    variant = $sformatf(" (eight CRC-32 failures on plane 3, 10 sources, FRAME_CELLS 30, SKIP_CYCLES 1500, realigned %0d cycles later, draw %0d)",
                        realign_cycles, draw);
    source_ids.push_back(28);
    seeds.push_back(16'h0003);
    while (source_ids.size() < 10) begin
      int s;

      s = int'(random_below(SOURCES));
      if (!(s inside {source_ids})) begin
        source_ids.push_back(s);
        seeds.push_back(16'(1 + random_below(65535)));
      end
    end
    start(30, 1500, source_ids, seeds, 1'b1);
    for (int p = 0; p < 4; p++) begin
      skew[p] = 0;
    end
    sources[28].active = 1'b0;
    traffic = 1'b1;
    step(300);

    // Source 28 sends frame 0 up to (0,23). Then seven cells of plane 3 in a row fail. (0,25) to
    // (0,27) go out with the seventh, and (0,24) follows it on plane 3.
    send_until(28, 24);
    wait_emitted(sent_order[28][23]);
    crc_run[3] = 7;
    while (crc_run[3] > 1) begin
      step();
    end
    cell_24 = send_cell(28, HELD);
    cells[cell_24].crc_bad = 1'b1;
    cell_25 = send_cell(28, TO_FRONT);
    void'(send_cell(28, TO_FRONT));
    void'(send_cell(28, TO_FRONT));
    while (crc_run[3] > 0) begin
      step();
    end
    release_cell(cell_24);

    // The eighth failure clears delineation in the cycle after its last row.
    while (bus_serial[3] != cell_24 || bus_row[3] != 3) begin
      step();
    end
    loss = cycle;
    lose_alignment(3);
    step(1);
    align_loss[3] = 1'b0;
    step(realign_cycles - 1);
    realigned = cycle;
    realign(3);
    cell_28 = send_cell(28, TO_FRONT);
    sources[28].active = 1'b1;
    wait_arrived(cell_28);
    $display("%0s%0s: plane 3 unaligned from cycle %0d to %0d; source 28's (0,24) arrived in cycle %0d, (0,25) %0d, (0,28) %0d",
             test, variant, loss, realigned, cells[cell_24].arrival, cells[cell_25].arrival, cells[cell_28].arrival);
    late_finish(3000);

    // The hole is taken for (0,24), so (0,25) leaves after (0,23) with its own k, and (0,28) leaves with its own k.
    index = emitted_index(cell_25);
    if (index < 1 || emit_order[28][index - 1] != sent_order[28][23] || cells[cell_25].header_k != 25
        || !cells[cell_28].emitted || cells[cell_28].header_k != 28) begin
      miss($sformatf("source 28's (0,25) %0s and its (0,28), arrived in cycle %0d, %0d cycles after the realignment, %0s; the hole of (0,24) must take its own place and (0,28) must leave with its own k",
                     fate_of(cell_25), cells[cell_28].arrival, cells[cell_28].arrival - realigned, fate_of(cell_28)));
    end
    check_late_losses(3, loss, realigned);
    check_late_order();
    check_counts();
    variant = "";
  endtask

  // c) One lane of plane 1 in reset for reset_ns with 14 sources at line rate, FRAME_CELLS 256 and
  // SKIP_CYCLES 256, after 2,000 cells, with lanes up to skew_blocks blocks apart. The plane
  // realigns on its next marker row, dark_cycles after the loss, and 6,000 more cells follow. No
  // cell that reached the core whole may be lost with room in its plane, and none that arrived more
  // than 1,700 cycles after the realignment.
  task automatic late_lane_reset(int lane, int reset_ns, int dark_cycles, int skew_blocks, int draw);
    int source_ids [$];
    logic [15:0] seeds [$];
    int reset_cycles;
    int loss;
    int realigned;
    int realigned_arrivals;
    int stopped;
    losses_t losses;

    reset_cycles = (reset_ns * 1000 + 1053) / 1054;
    variant = $sformatf(" (14 sources, FRAME_CELLS 256, SKIP_CYCLES 256, plane 1 lane %0d in reset %0d ns, realigned %0d cycles later, lanes within +/-100 ppm%0s, draw %0d)",
                        lane, reset_ns, dark_cycles, skew_blocks == 0 ? "" : $sformatf(" and %0d blocks", skew_blocks),
                        draw);
    pick_sources(14, source_ids, seeds);
    start(256, 256, source_ids, seeds, 1'b1);
    lane_skews(skew_blocks, 100);
    traffic = 1'b1;
    while (arrived_total < 2000) begin
      step();
    end

    // The reset takes the plane's alignment after row 1 of a cell, which is cut off.
    while (bus_row[1] != 1) begin
      step();
    end
    loss = cycle;
    lose_alignment(1);
    lane_up[1][lane] = 1'b0;
    step(1);
    align_loss[1] = 1'b0;
    step(reset_cycles - 1);
    lane_up[1] = '1;
    step(dark_cycles - reset_cycles);
    realign(1);
    realigned = cycle;
    realigned_arrivals = arrived_total;
    while (arrived_total < realigned_arrivals + 6000) begin
      step();
    end
    traffic = 1'b0;
    stopped = cycle;
    wait_quiet(40000);

    losses = count_losses(realigned, DRAIN_FLOOR);
    $display("%0s%0s: planes 0 to 3 at %0d %0d %0d %0d ppm and %0d %0d %0d %0d cycles late; plane 1 unaligned from cycle %0d to %0d, lost %0d before the realignment, %0d within %0d cycles after it and %0d of the %0d arrivals after that (word 13 %0d), lost/arrived per 1,000 cycles after the realignment:%0s",
             test, variant, plane_ppm[0], plane_ppm[1], plane_ppm[2], plane_ppm[3], skew[0], skew[1], skew[2], skew[3],
             loss, realigned, losses.prior,
             losses.draining, DRAIN_FLOOR, losses.late, losses.late_arrived, status[13],
             loss_windows(realigned, (stopped - realigned) / 1000 + 1));
    if (losses.late > 0) begin
      miss($sformatf("%0d of the %0d cells that arrived more than %0d cycles after plane 1 realigned in cycle %0d never left; the first is source %0d %0s on plane %0d, arrived in cycle %0d",
                     losses.late, losses.late_arrived, DRAIN_FLOOR, realigned, cells[losses.first_late].source,
                     position(losses.first_late), cells[losses.first_late].plane, cells[losses.first_late].arrival));
    end
    check_recovery_seen(losses, stopped);
    check_late_losses(1, loss, realigned);
    check_late_order();
    check_counts();
    variant = "";
  endtask

  // Eight draws of the marker case, at four delays after the realignment with (1,0) before and
  // after (0,21), six of the CRC-32 case at three realignment times, and ten of the lane reset,
  // the last four with lane skew.
  task automatic run_outage_late();
    for (int i = 0; i < 8; i++) begin
      random_state = 32'h5EED_0318 + 32'(i << 4);
      cycle_limit = cycle + 80000;
      if (only == 0 || only == 1 + i) begin
        late_marker_realigned(i / 2 % 2 == 0 ? 112 + 15 * (i / 4) : 22 + 15 * (i / 4), i % 2, 1 + i / 4);
      end
    end
    for (int i = 0; i < 6; i++) begin
      random_state = 32'h5EED_0118 + 32'(i << 4);
      cycle_limit = cycle + 80000;
      if (only == 0 || only == 9 + i) begin
        late_crc(20 + 40 * (i % 3), 1 + i / 3);
      end
    end
    for (int i = 0; i < 10; i++) begin
      random_state = 32'h5EED_0218 + 32'(i << 4);
      cycle_limit = cycle + 80000;
      if (only == 0 || only == 15 + i) begin
        late_lane_reset(2, 25 + i % 2, 2900 + 50 * (i % 5), i < 6 ? 0 : 3, 1 + i);
      end
    end
  endtask

  // Three draws of the marker case with source 5's (1,0) in its queue before the realignment and
  // (1,1) and (1,2) before and after (0,21)
  task automatic run_outage_late_lag();
    for (int i = 0; i < 6; i++) begin
      random_state = 32'h5EED_0018 + 32'(i << 4);
      cycle_limit = cycle + 80000;
      if (only == 0 || only == 1 + i) begin
        late_marker(i % 2, 1 + i / 2);
      end
    end
  endtask

  // test 19: cells sent on plane 1 after the marker row that realigns it, while their source's
  // next cells already wait on the other planes
  // Every cell that crossed the pins whole from cycle from on must leave in its source's order
  // with its own k. As the interface allows, a cell may leave early, with a lower k and ahead of
  // others of its frame, where its source lost a cell of the same plane and frame with a lower k
  // without trace, except in the strict source's strict frame. Returns the number of cells that
  // broke the rule, with the first of them to arrive, and counts those that left early. The exempt
  // cell is left out.
  function automatic int misplaced_after(int from, int exempt, int strict_source, int strict_frame,
                                         output int considered, output int early, output int first);
    int broken;

    broken = 0;
    considered = 0;
    early = 0;
    first = -1;
    foreach (source_list[i]) begin
      int s;
      int highest;
      int lowest;
      int lowest_after [];
      bit may_be_early [];
      int lost_k [int];

      s = source_list[i];
      foreach (sent_order[s][j]) begin
        int serial;
        int key;

        serial = sent_order[s][j];
        key = 4 * cells[serial].frame + cells[serial].plane;
        if (cells[serial].fate inside {UNALIGNED, CUT_OFF, HEADER_BAD} && !lost_k.exists(key)) begin
          lost_k[key] = cells[serial].k;
        end
      end
      may_be_early = new[emit_order[s].size()];
      foreach (emit_order[s][j]) begin
        int serial;
        int key;

        serial = emit_order[s][j];
        key = 4 * cells[serial].frame + cells[serial].plane;
        may_be_early[j] = lost_k.exists(key) && lost_k[key] < cells[serial].k
                          && !(s == strict_source && cells[serial].frame == strict_frame);
      end

      // An inversion counts against the cell that left later, or against the newer cell where the
      // one that left later crossed before the realignment.
      lowest_after = new[emit_order[s].size()];
      lowest = cells.size();
      for (int j = emit_order[s].size() - 1; j >= 0; j--) begin
        lowest_after[j] = lowest;
        if (!may_be_early[j] && cells[emit_order[s][j]].arrival < from && emit_order[s][j] < lowest) begin
          lowest = emit_order[s][j];
        end
      end
      highest = -1;
      foreach (emit_order[s][j]) begin
        int serial;
        bit wrong;

        serial = emit_order[s][j];
        if (cells[serial].arrival >= from && serial != exempt) begin
          if (may_be_early[j]) begin
            wrong = cells[serial].header_k > cells[serial].k;
            early += cells[serial].header_k < cells[serial].k;
          end else begin
            wrong = serial < highest || serial > lowest_after[j] || cells[serial].header_k != cells[serial].k;
          end
          if (wrong) begin
            broken++;
            if (first < 0 || cells[serial].arrival < cells[first].arrival) begin
              first = serial;
            end
          end
        end
        if (!may_be_early[j] && serial > highest) begin
          highest = serial;
        end
      end
    end
    foreach (cells[i]) begin
      if (cells[i].fate != DELIVERED || cells[i].arrival < from || i == exempt) begin
        continue;
      end
      considered++;
      if (!cells[i].emitted) begin
        broken++;
        if (first < 0 || cells[i].arrival < cells[first].arrival) begin
          first = i;
        end
      end
    end
    return broken;
  endfunction

  function automatic void check_after_realignment(int plane, int realigned, int exempt = -1, int strict_source = -1,
                                                  int strict_frame = -1);
    int broken;
    int considered;
    int early;
    int first;

    broken = misplaced_after(realigned, exempt, strict_source, strict_frame, considered, early, first);
    if (broken > 0) begin
      variant_miss($sformatf("%0d of the %0d cells that crossed the pins whole after plane %0d realigned in cycle %0d left out of their source's order, with another k, or never; the first to arrive is source %0d %0s on plane %0d, arrived in cycle %0d, which %0s",
                             broken, considered, plane, realigned, cells[first].source, position(first), cells[first].plane,
                             cells[first].arrival, fate_of(first)));
    end
  endfunction

  // The first failure of a variant counts as its miss, and later ones are printed alone.
  int variant_misses = 0;

  function automatic void variant_miss(string message);
    if (variant_misses == 0) begin
      miss(message);
    end else begin
      $display("ORDERING FAIL: %s%s: cycle %0d: %s", test, variant, cycle, message);
    end
    variant_misses++;
  endfunction

  // The largest lag of a cell of the plane behind its source's next cell, among the plane's cells
  // that crossed the pins from cycle from on
  function automatic int largest_lag(int plane, int from, output int worst);
    int lag;

    lag = -1000000;
    worst = -1;
    foreach (source_list[i]) begin
      int s;

      s = source_list[i];
      for (int j = 0; j + 1 < sent_order[s].size(); j++) begin
        int serial;
        int next;

        serial = sent_order[s][j];
        next = sent_order[s][j + 1];
        if (cells[serial].plane == plane && cells[serial].fate == DELIVERED && cells[serial].arrival >= from
            && cells[next].arrival >= 0 && cells[serial].arrival - cells[next].arrival > lag) begin
          lag = cells[serial].arrival - cells[next].arrival;
          worst = serial;
        end
      end
    end
    return lag;
  endfunction

  // start() keeps the previous test's skew lines, whose length sets how long the configuration
  // takes and so the core's phase at the first traffic cell. We clear them first, so that a variant
  // run alone with +only behaves as it does after the others.
  task automatic start_clean(int cells_per_frame, int skip, int source_ids [$], logic [15:0] seeds [$]);
    for (int p = 0; p < 4; p++) begin
      skew[p] = 0;
    end
    start(cells_per_frame, skip, source_ids, seeds, 1'b1);
  endtask

  // Lane 2 of plane 1 goes into reset for reset_ns after row 1 of a cell, which is cut off. The
  // plane stays down until the caller realigns it.
  task automatic reset_lane_6(int reset_ns, output int loss);
    int reset_cycles;

    reset_cycles = (reset_ns * 1000 + 1053) / 1054;
    while (bus_row[1] != 1) begin
      step();
    end
    loss = cycle;
    lose_alignment(1);
    lane_up[1][2] = 1'b0;
    step(1);
    align_loss[1] = 1'b0;
    step(reset_cycles - 1);
    lane_up[1] = '1;
  endtask

  // a) 14 sources at line rate with FRAME_CELLS 256 and SKIP_CYCLES 256, lanes up to three blocks
  // apart and within +/-100 ppm, and lane 6 in reset after 2,000 cells. Plane 1 realigns
  // dark_cycles after the loss, and 6,000 more cells follow. With plane_lag set, plane 1's rows
  // reach the core that many cycles after the other planes' throughout.
  task automatic lag_spread_reset(int reset_ns, int dark_cycles, int plane_lag, int draw);
    int source_ids [$];
    logic [15:0] seeds [$];
    int loss;
    int realigned;
    int realigned_arrivals;
    int lag;
    int worst;
    int considered;
    int early;
    int first;
    int broken;

    variant_misses = 0;
    variant = $sformatf(" (14 sources, FRAME_CELLS 256, SKIP_CYCLES 256, lane 6 in reset %0d ns, realigned %0d cycles later, lanes within +/-100 ppm and 3 blocks%0s, draw %0d)",
                        reset_ns, dark_cycles, plane_lag == 0 ? "" : $sformatf(", plane 1 %0d cycles behind", plane_lag),
                        draw);
    pick_sources(14, source_ids, seeds);
    start_clean(256, 256, source_ids, seeds);
    lane_skews(3, 100);
    skew[1] += plane_lag;
    traffic = 1'b1;
    while (arrived_total < 2000) begin
      step();
    end
    reset_lane_6(reset_ns, loss);
    while (cycle < loss + dark_cycles) begin
      step();
    end
    realign(1);
    realigned = cycle;
    realigned_arrivals = arrived_total;
    while (arrived_total < realigned_arrivals + 6000) begin
      step();
    end
    traffic = 1'b0;
    wait_quiet(40000);

    lag = largest_lag(1, realigned, worst);
    broken = misplaced_after(realigned, -1, -1, -1, considered, early, first);
    $display("%0s%0s: planes 0 to 3 at %0d %0d %0d %0d ppm and %0d %0d %0d %0d cycles late; plane 1 unaligned from cycle %0d to %0d; %0d cells crossed after it, %0d of them out of place, with another k or never left, and %0d early after a loss of their plane without trace; %0s; word 9 %0d",
             test, variant, plane_ppm[0], plane_ppm[1], plane_ppm[2], plane_ppm[3], skew[0], skew[1], skew[2], skew[3],
             loss, realigned, considered, broken, early,
             lag <= 0 ? "no plane 1 cell lagged its source's next cell"
             : $sformatf("plane 1 cells lagged their source's next cell by up to %0d cycles (source %0d %0s)", lag,
                         cells[worst].source, position(worst)),
             status[9]);
    check_after_realignment(1, realigned);
    check_counts();
    variant = "";
  endtask

  // b) The same traffic and lane reset, with one source's cells (f,k-1) to (f,k+2) on planes 0 to
  // 3 placed by the test. (f,k) is sent on plane 1 as the plane realigns and crosses the pins
  // about lag cycles after (f,k+1) crossed plane 2's, with (f,k+2) beside (f,k+1) on plane 3.
  // (f,k-1) leaves about 20 cycles before the marker row, or with up_after set about 8 cycles after
  // it, so that the position (f,k) comes up while the plane is down or just after it realigned.
  // (f,k) must leave after (f,k-1) with its own k, and the plane's later cells keep their k.
  // cycles from row 0 at the pins to the egress for a cell that its source waits for
  localparam int EMIT_LATENCY = 12;

  task automatic lag_spread_directed(int lag, bit up_after, int draw);
    int source_ids [$];
    logic [15:0] seeds [$];
    int source;
    int loss;
    int realigned;
    int previous;
    int late;
    int next;
    int after_next;
    int planned;
    int release_next;
    int release_previous;
    int index;
    string setup;

    variant_misses = 0;
    variant = $sformatf(" (14 sources, FRAME_CELLS 256, SKIP_CYCLES 256, lane 6 in reset 25 ns, a cell sent on plane 1 at the realignment about %0d cycles after its source's next cell, the position up %0s the marker row, draw %0d)",
                        lag, up_after ? "after" : "before", draw);
    pick_sources(14, source_ids, seeds);
    source = source_ids[0];
    start_clean(256, 256, source_ids, seeds);
    lane_skews(3, 100);
    traffic = 1'b1;
    while (arrived_total < 600) begin
      step();
    end
    reset_lane_6(25, loss);

    // The source's cells of plane 1 are lost while the plane is down. It stops before a cell of
    // plane 0 well inside its frame, once the last cell sent has left.
    sources[source].active = 1'b0;
    do begin
      void'(send_cell(source));
      step(6 + int'(random_below(4)));
    end while (next_plane(source) != 0 || sources[source].k < 8 || sources[source].k > frame_cells - 8);
    wait_emitted(sent_order[source][sent_order[source].size() - 1]);

    // Release times are planned against the marker row, which then comes lag cycles after
    // (f,k+1) crossed the pins, less plane 1's skew line.
    planned = cycle + 300 + 50 * draw;
    previous = send_cell(source, HELD);
    late = send_cell(source, HELD);
    next = send_cell(source, HELD);
    after_next = send_cell(source, HELD);
    release_next = planned - lag - skew[2] - 1;
    release_previous = planned + (up_after ? 8 : -20) - EMIT_LATENCY - skew[0] - 2;
    realigned = -1;
    while (realigned < 0 || cycle < realigned || cycle <= release_previous) begin
      if (cycle == release_next) begin
        release_cell(next);
        release_cell(after_next);
      end
      if (cycle == release_previous) begin
        release_cell(previous);
      end
      if (realigned < 0 && cells[next].arrival >= 0) begin
        realigned = cells[next].arrival + lag - skew[1];
      end
      step();
    end
    realign(1);
    realigned = cycle;
    release_cell(late);
    wait_arrived(late);
    wait_arrived(next);
    wait_arrived(previous);
    sources[source].active = 1'b1;
    late_finish(3000);

    $display("%0s%0s: planes 0 to 3 at %0d %0d %0d %0d ppm and %0d %0d %0d %0d cycles late; plane 1 unaligned from cycle %0d to %0d; source %0d's %0s left in cycle %0d, its %0s crossed plane 2's pins in cycle %0d, and its %0s crossed plane 1's in cycle %0d, %0d cycles after the marker row and %0d after %0s, and %0s; word 9 %0d",
             test, variant, plane_ppm[0], plane_ppm[1], plane_ppm[2], plane_ppm[3], skew[0], skew[1], skew[2], skew[3],
             loss, realigned, source, position(previous), cells[previous].emit_cycle, position(next),
             cells[next].arrival, position(late), cells[late].arrival, cells[late].arrival - realigned,
             cells[late].arrival - cells[next].arrival, position(next), fate_of(late), status[9]);

    // The case holds only if the cells came as planned.
    setup = "";
    if (cells[late].fate != DELIVERED || cells[next].arrival >= cells[late].arrival) begin
      setup = $sformatf("%0s did not cross the pins whole after %0s", position(late), position(next));
    end else if (!cells[previous].emitted || (cells[previous].emit_cycle >= realigned) != up_after) begin
      setup = $sformatf("%0s did not leave %0s the marker row", position(previous), up_after ? "after" : "before");
    end
    if (setup != "") begin
      variant_miss($sformatf("the case was not set up: %0s", setup));
    end

    index = emitted_index(late);
    if (index < 1 || emit_order[source][index - 1] != previous || cells[late].header_k != cells[late].k
        || index + 1 >= emit_order[source].size() || emit_order[source][index + 1] != next) begin
      variant_miss($sformatf("source %0d's %0s, sent on plane 1 after the marker row, %0s; it must leave after %0s with its own k and before %0s",
                     source, position(late), fate_of(late), position(previous), position(next)));
    end
    check_after_realignment(1, realigned, -1, source, cells[late].frame);
    check_counts();
    variant = "";
  endtask

  // Six draws of the lane reset, the last two with plane 1's rows 31 cycles behind the other
  // planes', and the placed cell at five lags, with its position up before and after the marker row
  task automatic run_outage_lag_spread();
    int dark [6] = '{2663, 2663, 2500, 2850, 2663, 2663};
    int lags [5] = '{10, 31, 60, 120, 200};

    for (int i = 0; i < 6; i++) begin
      random_state = 32'h5EED_0019 + 32'(i << 4);
      cycle_limit = cycle + 80000;
      if (only == 0 || only == 1 + i) begin
        lag_spread_reset(25 + i % 2, dark[i], i < 4 ? 0 : 31, 1 + i);
      end
    end
    for (int i = 0; i < 10; i++) begin
      random_state = 32'h5EED_0119 + 32'(i << 4);
      cycle_limit = cycle + 80000;
      if (only == 0 || only == 7 + i) begin
        lag_spread_directed(lags[i / 2], i % 2, 1 + i / 2);
      end
    end
  endtask

  // test 20: the first cell of a source on plane 3 after the plane realigns, when it comes from a
  // later frame than the source's cells on the other planes, or from an earlier one
  // A seed whose frames 1 and 2 both start on plane 3
  function automatic logic [15:0] plane_3_seed();
    logic [15:0] seed;
    logic [15:0] first;
    logic [15:0] second;

    do begin
      seed = 16'(1 + random_below(65535));
      first = lfsr_step(seed);
      second = lfsr_step(first);
    end while (first[1:0] != 2'd3 || second[1:0] != 2'd3);
    return seed;
  endfunction

  // Leaves source s to the traffic until it is a few cells short of (frame, k), then sends the
  // rest one every 6 to 9 cycles.
  task automatic send_to(int s, int frame, int k);
    int target;

    target = frame * frame_cells + k;
    sources[s].active = 1'b1;
    while (sources[s].frame * frame_cells + sources[s].k < target - 8) begin
      step();
    end
    sources[s].active = 1'b0;
    if (sources[s].frame * frame_cells + sources[s].k > target) begin
      fail($sformatf("source %0d passed (%0d,%0d)", s, frame, k));
    end
    while (sources[s].frame * frame_cells + sources[s].k < target) begin
      void'(send_cell(s));
      step(6 + int'(random_below(4)));
    end
  endtask

  // Eight cells of plane 3 in a row fail their CRC-32, the last one the held cell if given, and
  // the plane drops its alignment in the cycle after that cell's last row.
  task automatic crc_loss(int held, output int loss);
    int eighth;

    crc_run[3] = held < 0 ? 8 : 7;
    while (crc_run[3] > (held < 0 ? 0 : 1)) begin
      step();
    end
    if (held < 0) begin
      eighth = current[3].serial;
    end else begin
      eighth = held;
      cells[held].crc_bad = 1'b1;
      while (crc_run[3] > 0) begin
        step();
      end
      release_cell(held);
    end
    while (bus_serial[3] != eighth || bus_row[3] != 3) begin
      step();
    end
    loss = cycle;
    lose_alignment(3);
    step(1);
    align_loss[3] = 1'b0;
  endtask

  // Sources 2, 8, 9, 12, 14 and 16 at FRAME_CELLS cells_per_frame and SKIP_CYCLES 1500, lanes up to
  // three blocks apart and within +/-100 ppm, eg_ready high. Source 9's frames 1 and 2 start on
  // plane 3, so its last cell of frame 1 on plane 3 is (1,last) with last a multiple of 4. It sends
  // up to there with the traffic and then stops while plane 3 loses its alignment.
  task automatic lead_start(int cells_per_frame, bit two_runs, output int last);
    int source_ids [$] = '{2, 8, 9, 12, 14, 16};
    logic [15:0] seeds [$];

    foreach (source_ids[i]) begin
      seeds.push_back(source_ids[i] == 9 || (two_runs && source_ids[i] == 16) ? plane_3_seed()
                      : 16'(1 + random_below(65535)));
    end
    start_clean(cells_per_frame, 1500, source_ids, seeds);
    lane_skews(3, 100);
    sources[9].active = 1'b0;
    sources[16].active = !two_runs;
    traffic = 1'b1;
    step(300);
    last = (cells_per_frame - 1) / 4 * 4;
    send_to(9, 1, last);
    wait_emitted(sent_order[9][sent_order[9].size() - 1]);
  endtask

  // Plane 3 loses its alignment. With two runs, seven cells of plane 3 in a row fail their CRC-32
  // first and are kept as holes, and the eighth failure of the second run is source 16's (2,0).
  task automatic lead_loss(bit two_runs, output int loss);
    if (two_runs) begin
      crc_run[3] = 7;
      while (crc_run[3] > 0) begin
        step();
      end
      step(150);
      send_to(16, 2, 0);
      crc_loss(send_cell(16, HELD), loss);
    end else begin
      crc_loss(-1, loss);
    end
  endtask

  // a) Source 9 sends (1,last) and (2,0) on plane 3 while it is down and its cells between them on
  // the other planes, and the traffic pauses. Plane 3 realigns 80 cycles after the loss, and 120
  // cycles later source 9's (2,4) crosses plane 3's pins lead cycles before its (2,1) to (2,3)
  // cross planes 0 to 2. With pending set, its last cell of frame 1 is held back and crosses with
  // (2,1) to (2,3), so the source is still expected in frame 1 when (2,4) comes. Position (2,0)
  // must be skipped, (2,1) leave with the loss bit and (2,2) to (2,4) follow with their own k, and
  // nothing may be discarded.
  task automatic lead_realigned(int cells_per_frame, int lead, bit pending, bit two_runs, int draw);
    int last;
    int loss;
    int realigned;
    int lost_last;
    int lost_first;
    int held;
    int frame_2 [5];
    int offset [3];
    int measured;
    int index;
    string setup;
    string held_text;

    variant_misses = 0;
    if (two_runs) begin
      variant = $sformatf(" (6 sources, FRAME_CELLS 19, SKIP_CYCLES 1500, two CRC-32 runs on plane 3, source 9's (2,4) %0d cycles ahead of its (2,1) to (2,3), draw %0d)",
                          lead, draw);
    end else begin
      variant = $sformatf(" (6 sources, FRAME_CELLS %0d, SKIP_CYCLES 1500, eight CRC-32 failures on plane 3, source 9's (2,4) %0d cycles ahead of its (2,1) to (2,3), its (1,%0d) %0s, draw %0d)",
                          cells_per_frame, lead, cells_per_frame - 1, pending ? "with them" : "gone before", draw);
    end
    lead_start(cells_per_frame, two_runs, last);
    lead_loss(two_runs, loss);

    // source 9 while plane 3 is down
    held = -1;
    lost_last = send_cell(9);
    step(6 + int'(random_below(4)));
    while (sources[9].frame == 1) begin
      if (pending && sources[9].k == cells_per_frame - 1) begin
        held = send_cell(9, HELD);
      end else begin
        void'(send_cell(9));
      end
      step(6 + int'(random_below(4)));
    end
    lost_first = send_cell(9);
    for (int waited = 0; cells[lost_first].fate != UNALIGNED; waited++) begin
      if (waited > 2000) begin
        fail("source 9's (2,0) did not reach plane 3 while it was down");
      end
      step();
    end
    traffic = 1'b0;
    while (cycle < loss + 80) begin
      step();
    end
    realign(3);
    realigned = cycle;

    // (2,4) on plane 3 first, then (2,1) to (2,3) on planes 0 to 2, timed against each plane's
    // skew line while every plane is idle
    wait_planes_idle();
    while (cycle < realigned + 120) begin
      step();
    end
    for (int k = 1; k <= 4; k++) begin
      frame_2[k] = send_cell(9, HELD);
    end
    release_cell(frame_2[4]);
    for (int p = 0; p < 3; p++) begin
      offset[p] = lead + skew[3] - skew[p];
      offset[p] = offset[p] < 0 ? 0 : offset[p];
    end
    for (int t = 0; t <= lead + 8; t++) begin
      for (int p = 0; p < 3; p++) begin
        if (t == offset[p]) begin
          release_cell(frame_2[p + 1]);
          if (held >= 0 && cells[held].plane == p) begin
            release_cell(held);
          end
        end
      end
      step();
    end
    for (int k = 1; k <= 4; k++) begin
      wait_arrived(frame_2[k]);
    end
    if (held >= 0) begin
      wait_arrived(held);
    end
    traffic = 1'b1;
    sources[9].active = 1'b1;
    sources[16].active = 1'b1;
    late_finish(3000);

    measured = cells[frame_2[1]].arrival - cells[frame_2[4]].arrival;
    for (int k = 2; k <= 3; k++) begin
      if (cells[frame_2[k]].arrival - cells[frame_2[4]].arrival < measured) begin
        measured = cells[frame_2[k]].arrival - cells[frame_2[4]].arrival;
      end
    end
    held_text = held < 0 ? "" : $sformatf(", (1,%0d) in %0d", cells_per_frame - 1, cells[held].arrival);
    $display("%0s%0s: planes 0 to 3 at %0d %0d %0d %0d ppm and %0d %0d %0d %0d cycles late; plane 3 unaligned from cycle %0d to %0d; source 9's (2,4) crossed in cycle %0d, %0d cycles ahead of (2,1) to (2,3) in %0d %0d %0d%0s; (2,1) %0s, (2,4) %0s; word 9 %0d",
             test, variant, plane_ppm[0], plane_ppm[1], plane_ppm[2], plane_ppm[3], skew[0], skew[1], skew[2], skew[3],
             loss, realigned, cells[frame_2[4]].arrival, measured, cells[frame_2[1]].arrival, cells[frame_2[2]].arrival,
             cells[frame_2[3]].arrival, held_text, fate_of(frame_2[1]), fate_of(frame_2[4]), status[9]);

    setup = "";
    if (cells[lost_last].fate != UNALIGNED || cells[lost_first].fate != UNALIGNED) begin
      setup = $sformatf("source 9's %0s and %0s did not both reach plane 3 while it was down", position(lost_last),
                        position(lost_first));
    end else if (cells[frame_2[4]].fate != DELIVERED || measured < 1) begin
      setup = "(2,4) did not cross the pins whole ahead of (2,1) to (2,3)";
    end else if (held >= 0 && cells[held].arrival <= cells[frame_2[4]].arrival) begin
      setup = $sformatf("(1,%0d) crossed the pins before (2,4)", cells_per_frame - 1);
    end
    if (setup != "") begin
      variant_miss($sformatf("the case was not set up: %0s", setup));
    end

    index = emitted_index(frame_2[1]);
    if (index < 0 || !cells[frame_2[1]].header_loss || index + 3 >= emit_order[9].size()
        || (held >= 0 && (index < 1 || emit_order[9][index - 1] != held))) begin
      variant_miss($sformatf("source 9's (2,1) %0s and its (2,4) %0s; position (2,0) must be skipped, (2,1) leave with the loss bit%0s, and (2,2) to (2,4) follow",
                     fate_of(frame_2[1]), fate_of(frame_2[4]),
                     held < 0 ? "" : $sformatf(" after (1,%0d)", cells_per_frame - 1)));
    end else begin
      for (int k = 1; k <= 4; k++) begin
        if (emit_order[9][index + k - 1] != frame_2[k] || cells[frame_2[k]].header_k != k) begin
          variant_miss($sformatf("source 9's (2,%0d) %0s; (2,1) to (2,4) must leave in order with their own k", k,
                         fate_of(frame_2[k])));
          break;
        end
      end
    end
    if (status[9] != 0) begin
      variant_miss($sformatf("word 9 counts %0d discarded cells, where none may be", status[9]));
    end
    check_after_realignment(3, realigned, -1, 9, 2);
    check_counts();
    variant = "";
  endtask

  // b) The plane lags instead: source 9 sends (1,last) on plane 3 as the plane goes down, but the
  // cell is held back, and the source's cells up to (2,3) follow, with (2,0) lost on plane 3.
  // Plane 3 realigns 80 cycles after the loss, and (1,last) is its first cell of source 9 after
  // that, crossing the pins 1,900 cycles after (1,last+1) crossed its own, longer than the longest
  // skip time-out of 9 x ceil(1500 / 8) = 1,692 cycles. Its position has passed, so it is discarded
  // as a stale cell, and the plane's later cells of the source keep their k.
  task automatic lag_realigned(int cells_per_frame, int draw);
    int last;
    int loss;
    int realigned;
    int stale;
    int next;
    int lost_first;
    int following;
    string setup;

    variant_misses = 0;
    variant = $sformatf(" (6 sources, FRAME_CELLS %0d, SKIP_CYCLES 1500, eight CRC-32 failures on plane 3, source 9's (1,%0d) held back 1,900 cycles behind its (1,%0d), draw %0d)",
                        cells_per_frame, (cells_per_frame - 1) / 4 * 4, (cells_per_frame - 1) / 4 * 4 + 1, draw);
    lead_start(cells_per_frame, 1'b0, last);
    lead_loss(1'b0, loss);
    stale = send_cell(9, HELD);
    step(6 + int'(random_below(4)));
    next = sent_order[9].size();
    while (sources[9].frame == 1 || sources[9].k < 4) begin
      if (sources[9].frame == 2 && sources[9].k == 0) begin
        lost_first = send_cell(9);
      end else begin
        void'(send_cell(9));
      end
      step(6 + int'(random_below(4)));
    end
    next = sent_order[9][next];
    for (int waited = 0; cells[lost_first].fate != UNALIGNED; waited++) begin
      if (waited > 2000) begin
        fail("source 9's (2,0) did not reach plane 3 while it was down");
      end
      step();
    end
    while (cycle < loss + 80) begin
      step();
    end
    realign(3);
    realigned = cycle;
    wait_arrived(next);
    while (cycle < cells[next].arrival + 1900) begin
      step();
    end
    release_cell(stale);
    wait_arrived(stale);
    sources[9].active = 1'b1;
    late_finish(3000);

    following = -1;
    foreach (sent_order[9][i]) begin
      if (following < 0 && sent_order[9][i] > stale && cells[sent_order[9][i]].plane == 3
          && cells[sent_order[9][i]].fate == DELIVERED) begin
        following = sent_order[9][i];
      end
    end
    $display("%0s%0s: planes 0 to 3 at %0d %0d %0d %0d ppm and %0d %0d %0d %0d cycles late; plane 3 unaligned from cycle %0d to %0d; source 9's %0s crossed plane 3's pins in cycle %0d, %0d cycles after %0s, and %0s; its next cell there, %0s, %0s; word 9 %0d",
             test, variant, plane_ppm[0], plane_ppm[1], plane_ppm[2], plane_ppm[3], skew[0], skew[1], skew[2], skew[3],
             loss, realigned, position(stale), cells[stale].arrival, cells[stale].arrival - cells[next].arrival,
             position(next), fate_of(stale), following < 0 ? "none" : position(following),
             following < 0 ? "was never sent" : fate_of(following), status[9]);

    setup = "";
    if (cells[lost_first].fate != UNALIGNED || cells[stale].fate != DELIVERED || cells[stale].arrival < realigned) begin
      setup = "source 9's (2,0) did not reach plane 3 while it was down, or its stale cell did not cross whole after the realignment";
    end else if (following < 0) begin
      setup = "source 9 sent no later cell on plane 3";
    end
    if (setup != "") begin
      variant_miss($sformatf("the case was not set up: %0s", setup));
    end
    if (cells[stale].emitted || status[9] != 1) begin
      variant_miss($sformatf("source 9's %0s, whose position passed, %0s, and word 9 counts %0d discarded cells; it must be discarded as the only stale cell",
                     position(stale), fate_of(stale), status[9]));
    end
    check_after_realignment(3, realigned, stale, 9, 2);
    check_counts();
    variant = "";
  endtask

  // c) The source is still expected at its last position of frame 1 on plane 3, in the back half
  // of the frame, when the realigned plane's (2,4) comes. Source 9 sends (1,last-4) and (1,last) on
  // plane 3 while it is down, and (1,last-4) is skipped at once, which sets the late flag. Its cells
  // after (1,last) on the other planes are held, so the position (1,last) waits with nothing else
  // held. (2,0) is lost on plane 3 too. After the realignment (2,4) crosses plane 3's pins lead
  // cycles before the held cells and (2,1) to (2,3). Its head is one frame before the expected
  // frame with the late flag set, and must be taken as the next frame: (1,last) is skipped, the
  // held cells and (2,1) to (2,4) leave in order with their own k, and nothing is discarded.
  task automatic lead_back_half(int cells_per_frame, int lead, int draw);
    int source_ids [$] = '{2, 8, 9, 12, 14, 16};
    logic [15:0] seeds [$];
    int last;
    int loss;
    int realigned;
    int lost [3];
    int rest [$];
    int frame_2 [5];
    int offset [3];
    int index;
    string setup;

    variant_misses = 0;
    last = (cells_per_frame - 1) / 4 * 4;
    variant = $sformatf(" (6 sources, FRAME_CELLS %0d, SKIP_CYCLES 1500, eight CRC-32 failures on plane 3, source 9 expected at (1,%0d) in the back half, its (2,4) %0d cycles ahead of its (1,%0d) on and (2,1) to (2,3), draw %0d)",
                        cells_per_frame, last, lead, last + 1, draw);
    foreach (source_ids[i]) begin
      seeds.push_back(source_ids[i] == 9 ? plane_3_seed() : 16'(1 + random_below(65535)));
    end
    start_clean(cells_per_frame, 1500, source_ids, seeds);
    lane_skews(3, 100);
    sources[9].active = 1'b0;
    traffic = 1'b1;
    step(300);
    send_to(9, 1, last - 4);
    wait_emitted(sent_order[9][sent_order[9].size() - 1]);
    crc_loss(-1, loss);

    // source 9 while plane 3 is down
    lost[0] = send_cell(9);
    for (int k = last - 3; k < last; k++) begin
      step(6 + int'(random_below(4)));
      void'(send_cell(9));
    end
    step(6 + int'(random_below(4)));
    lost[1] = send_cell(9);
    while (sources[9].frame == 1) begin
      rest.push_back(send_cell(9, HELD));
    end
    lost[2] = send_cell(9);
    for (int waited = 0; cells[lost[2]].fate != UNALIGNED; waited++) begin
      if (waited > 2000) begin
        fail("source 9's (2,0) did not reach plane 3 while it was down");
      end
      step();
    end
    traffic = 1'b0;
    while (cycle < loss + 80) begin
      step();
    end
    realign(3);
    realigned = cycle;

    // (2,4) first, then the held cells of frame 1 and (2,1) to (2,3)
    wait_planes_idle();
    while (cycle < realigned + 120) begin
      step();
    end
    for (int k = 1; k <= 4; k++) begin
      frame_2[k] = send_cell(9, HELD);
    end
    release_cell(frame_2[4]);
    for (int p = 0; p < 3; p++) begin
      offset[p] = lead + skew[3] - skew[p];
      offset[p] = offset[p] < 0 ? 0 : offset[p];
    end
    for (int t = 0; t <= lead + 8; t++) begin
      for (int p = 0; p < 3; p++) begin
        if (t == offset[p]) begin
          // A released cell goes to the front of its plane, so (1,last+1) on goes last.
          release_cell(frame_2[p + 1]);
          foreach (rest[i]) begin
            if (cells[rest[i]].plane == p) begin
              release_cell(rest[i]);
            end
          end
        end
      end
      step();
    end
    for (int k = 1; k <= 4; k++) begin
      wait_arrived(frame_2[k]);
    end
    traffic = 1'b1;
    sources[9].active = 1'b1;
    late_finish(3000);

    $display("%0s%0s: planes 0 to 3 at %0d %0d %0d %0d ppm and %0d %0d %0d %0d cycles late; plane 3 unaligned from cycle %0d to %0d; source 9's (2,4) crossed in cycle %0d, (1,%0d) in %0d, (2,1) in %0d; (1,%0d) %0s, (2,1) %0s, (2,4) %0s; word 9 %0d",
             test, variant, plane_ppm[0], plane_ppm[1], plane_ppm[2], plane_ppm[3], skew[0], skew[1], skew[2], skew[3],
             loss, realigned, cells[frame_2[4]].arrival, last + 1, cells[rest[0]].arrival, cells[frame_2[1]].arrival,
             last + 1, fate_of(rest[0]), fate_of(frame_2[1]), fate_of(frame_2[4]), status[9]);

    setup = "";
    foreach (lost[i]) begin
      if (cells[lost[i]].fate != UNALIGNED) begin
        setup = $sformatf("source 9's %0s did not reach plane 3 while it was down", position(lost[i]));
      end
    end
    if (cells[frame_2[4]].fate != DELIVERED || cells[frame_2[4]].arrival >= cells[rest[0]].arrival
        || cells[frame_2[4]].arrival >= cells[frame_2[1]].arrival) begin
      setup = $sformatf("(2,4) did not cross the pins whole ahead of (1,%0d) and (2,1)", last + 1);
    end
    if (setup != "") begin
      variant_miss($sformatf("the case was not set up: %0s", setup));
    end

    index = emitted_index(rest[0]);
    if (index < 0 || index + rest.size() + 3 >= emit_order[9].size()) begin
      variant_miss($sformatf("source 9's (1,%0d) %0s and its (2,4) %0s; its cells from (1,%0d) to (2,4) must leave in order",
                     last + 1, fate_of(rest[0]), fate_of(frame_2[4]), last + 1));
    end else begin
      foreach (rest[i]) begin
        if (emit_order[9][index + i] != rest[i] || cells[rest[i]].header_k != last + 1 + i) begin
          variant_miss($sformatf("source 9's %0s %0s; its cells from (1,%0d) to (2,4) must leave in order with their own k",
                         position(rest[i]), fate_of(rest[i]), last + 1));
          break;
        end
      end
      for (int k = 1; k <= 4; k++) begin
        if (emit_order[9][index + rest.size() + k - 1] != frame_2[k] || cells[frame_2[k]].header_k != k
            || (k == 1 && !cells[frame_2[1]].header_loss)) begin
          variant_miss($sformatf("source 9's (2,%0d) %0s; (2,1) must leave with the loss bit and (2,1) to (2,4) in order with their own k",
                         k, fate_of(frame_2[k])));
          break;
        end
      end
    end
    if (status[9] != 0) begin
      variant_miss($sformatf("word 9 counts %0d discarded cells, where none may be", status[9]));
    end
    check_after_realignment(3, realigned, -1, 9, 2);
    check_counts();
    variant = "";
  endtask

  // The two CRC-32 runs at two leads, each frame size with the source still expected in frame 1
  // and past it at leads of 2 to 10 cycles, the lagging plane at each frame size, and each frame
  // size with the source expected in the back half of frame 1 on the leading plane
  task automatic run_outage_lead();
    int frames [3] = '{19, 32, 256};
    int leads [6] = '{2, 7, 4, 10, 7, 2};

    for (int i = 0; i < 2; i++) begin
      random_state = 32'h5EED_0020 + 32'(i << 4);
      cycle_limit = cycle + 80000;
      if (only == 0 || only == 1 + i) begin
        lead_realigned(19, i == 0 ? 4 : 10, 1'b0, 1'b1, 1 + i);
      end
    end
    for (int i = 0; i < 6; i++) begin
      random_state = 32'h5EED_0120 + 32'(i << 4);
      cycle_limit = cycle + 80000;
      if (only == 0 || only == 3 + i) begin
        lead_realigned(frames[i / 2], leads[i], i % 2 == 0, 1'b0, 1 + i);
      end
    end
    for (int i = 0; i < 3; i++) begin
      random_state = 32'h5EED_0220 + 32'(i << 4);
      cycle_limit = cycle + 80000;
      if (only == 0 || only == 9 + i) begin
        lag_realigned(frames[i], 1 + i);
      end
    end
    for (int i = 0; i < 3; i++) begin
      random_state = 32'h5EED_0320 + 32'(i << 4);
      cycle_limit = cycle + 80000;
      if (only == 0 || only == 12 + i) begin
        lead_back_half(frames[i], leads[i], 1 + i);
      end
    end
  endtask

  initial begin
    trace = $test$plusargs("trace");
    void'($value$plusargs("only=%d", only));
    if (!$value$plusargs("test=%s", test)) begin
      test = "header_losses";
    end
    case (test)
      "header_losses": run_header_losses();
      "plane_outage": run_plane_outage();
      "egress_stall": run_egress_stall(1'b0, 1'b0);
      "egress_stall_strict": run_egress_stall(1'b1, 1'b0);
      "egress_stall_short_frames": run_egress_stall(1'b0, 1'b1);
      "long_stall": run_long_stall();
      "plane_skew": run_plane_skew();
      "kept_holes": run_kept_holes();
      "realign": run_realign();
      "realign_stalled": run_realign_stalled();
      "stall_room_short_frames": run_stall_room_short_frames();
      "stall_drain": run_stall_drain();
      "outage_drain": run_outage_drain();
      "stall_room": run_stall_room();
      "stall_drain_long": run_stall_drain_long();
      "outage_seeds": run_outage_seeds();
      "stall_drain_longer": run_stall_drain_longer();
      "realign_repeated": run_realign_repeated();
      "stall_drain_bounds": run_stall_drain_bounds();
      "outage_sources": run_outage_sources();
      "outage_late": run_outage_late();
      "outage_late_lag": run_outage_late_lag();
      "outage_lag_spread": run_outage_lag_spread();
      "outage_lead": run_outage_lead();
      default: fail("unknown test");
    endcase
    if (misses > 0) begin
      fail($sformatf("%0d of the variants failed", misses));
    end
    $display("%0s: %0d cycles", test, cycle);
    $display("ORDERING %0s PASS", test);
    $finish;
  end

endmodule
