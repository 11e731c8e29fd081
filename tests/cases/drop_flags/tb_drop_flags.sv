// Buffer-full flags of the resequencer core's status word 0, bits 19:16
`timescale 1ns/1ps
module tb_drop_flags;
  import rseq_pkg::*;

  // Source 0 starts on plane 1 and source 2 on plane 3 (seeds 1 and 3 after reset). We send no cell
  // on either start plane, so no cell is ever due, the planes fill and every later cell is dropped.
  localparam int FILL_SOURCE = 0;
  localparam int PLANE1_SOURCE = 2;
  localparam int FLAG_BIT = 16;

  localparam int TIME_OUT_CYCLES = 20000;
  localparam real TIME_OUT_NS = 40000.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ready = 1'b1;
  logic [3:0] row_valid = '0;
  logic [3:0] row_first = '0;
  logic [3:0] row_last = '0;
  logic [3:0] row_crc_ok = '0;
  logic [3:0][255:0] row_data = '0;
  logic eg_valid;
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
    .stat_lane_up('1),
    .stat_aligned('1),
    .stat_align_loss('0),
    .stat_block_drops('0),
    .eg_valid(eg_valid),
    .eg_ready(ready),
    .eg_data(eg_data),
    .eg_header(eg_header)
  );

  // cycle count
  // Cycle n runs from core edge n to edge n + 1. The test changes its own signals 0.1 ns after a
  // rising edge and samples the design's at the falling edge, so neither races the other.
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  string test;

  function automatic void fail(string message);
    $display("DROP_FLAGS FAIL: %s: cycle %0d: %s", test, cycle, message);
    $fatal(1, "DROP_FLAGS FAIL");
  endfunction

  task automatic step(int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  // row streams, one per plane
  typedef struct {
    bit valid;
    bit traffic;
    int length;
    int serial;
    logic [31:0] command;
  } row_t;

  row_t rows [4][$];
  int row_index [4];
  int last_row_cycle [4];

  // expected counts
  // A count takes a drop of cycle n at edge n + 2, so a status cell captured at the end of cycle S
  // holds the drops of cycles S - 2 and earlier.
  logic [3:0][31:0] model_count = '0;
  logic [3:0] model_held = '0;
  logic [3:0][31:0] captured [$];

  // status requests, each with the flags that its cell must show
  typedef struct {
    logic [7:0] tag;
    logic [3:0] flags;
  } request_t;

  request_t requests [$];
  logic [7:0] next_tag = 8'd0;

  // drops and captures seen, for the timing check of each plan
  int drop_cycles [4][$];
  int capture_cycles [$];

  // previous status cell, or zero after a core reset
  logic [3:0][31:0] previous_count = '0;
  int status_cells = 0;

  function automatic void check_status_cell();
    logic [31:0] words [32];
    logic [3:0][31:0] expected;
    logic [3:0] flags;
    logic [3:0] moved;
    logic [31:0] sum;
    request_t request;

    for (int w = 0; w < 32; w++) begin
      words[w] = eg_data[32*w +: 32];
    end
    if (eg_header[6:0] != CONFIG_SOURCE) begin
      fail($sformatf("a traffic cell of source %0d left, though none is due", eg_header[6:0]));
    end
    if (captured.size() == 0 || requests.size() == 0) begin
      fail("a status cell left that was never requested");
    end
    expected = captured.pop_front();
    request = requests.pop_front();
    flags = words[0][FLAG_BIT +: 4];

    if (words[0][15:8] != request.tag) begin
      fail($sformatf("status cell with tag %0d, expected tag %0d", words[0][15:8], request.tag));
    end
    if (words[0][31:20] != 12'd0 || words[0][7:0] != {1'b0, CONFIG_SOURCE}) begin
      fail($sformatf("status cell %0d: word 0 is %08h", request.tag, words[0]));
    end
    $display("%0s: status cell %0d leaves in cycle %0d: flags %b, words 28 to 31 %0d %0d %0d %0d", test,
             request.tag, cycle, flags, words[28], words[29], words[30], words[31]);

    // counts, then flags against the counts' movement and against the plan
    for (int p = 0; p < 4; p++) begin
      if (words[28+p] != expected[p]) begin
        fail($sformatf("status cell %0d: word %0d is %0d, expected %0d", request.tag, 28 + p,
                       words[28+p], expected[p]));
      end
      moved[p] = words[28+p] != previous_count[p];
    end
    if (flags != moved) begin
      fail($sformatf("status cell %0d: flags %b, while the counts of planes 3 to 0 moved %b",
                     request.tag, flags, moved));
    end
    if (flags != request.flags) begin
      fail($sformatf("status cell %0d: flags %b, expected %b", request.tag, flags, request.flags));
    end
    sum = words[28] + words[29] + words[30] + words[31];
    if (sum != words[13]) begin
      fail($sformatf("status cell %0d: words 28 to 31 sum to %0d, word 13 is %0d", request.tag, sum,
                     words[13]));
    end

    for (int p = 0; p < 4; p++) begin
      previous_count[p] = words[28+p];
    end
    status_cells++;
  endfunction

  // A traffic cell of the plane's source with F and P zero, or a configuration cell
  function automatic logic [255:0] row_payload(int plane, row_t row, int r);
    logic [255:0] data;

    data = '0;
    if (row.valid && row.traffic) begin
      for (int w = 0; w < 8; w++) begin
        data[32*w +: 32] = {8'(plane), 8'(8 * r + w), 16'(row.serial)};
      end
      if (r == 0) begin
        data[31:0] = {16'(row.serial), 8'h00, 1'b0, 7'(plane == 1 ? PLANE1_SOURCE : FILL_SOURCE)};
      end
    end else if (row.valid && r == 0) begin
      data[6:0] = CONFIG_SOURCE;
      data[63:32] = row.command;
    end
    return data;
  endfunction

  // sampling and row drive at the falling edge
  always @(negedge clk) begin
    logic [3:0] drops;
    row_t row;

    drops = dut.full_hole;

    if (dut.stage3_status) begin
      captured.push_back(model_count);
      capture_cycles.push_back(cycle);
    end

    if (eg_valid && ready) begin
      check_status_cell();
    end

    for (int p = 0; p < 4; p++) begin
      if (drops[p]) begin
        drop_cycles[p].push_back(cycle);
      end
    end

    if (!rst_n) begin
      model_count = '0;
      model_held = '0;
      previous_count = '0;
      captured.delete();
      requests.delete();
    end else begin
      for (int p = 0; p < 4; p++) begin
        model_count[p] = model_count[p] + 32'(model_held[p]);
      end
      model_held = drops;
    end

    for (int p = 0; p < 4; p++) begin
      int r;

      row = '{valid: 1'b0, traffic: 1'b0, length: 1, serial: 0, command: '0};
      r = row_index[p];
      if (rows[p].size() > 0) begin
        row = rows[p][0];
        row_index[p]++;
        if (row_index[p] == row.length) begin
          void'(rows[p].pop_front());
          row_index[p] = 0;
        end
      end
      row_valid[p] <= row.valid;
      row_first[p] <= row.valid && r == 0;
      row_last[p] <= row.valid && r == 3;
      row_crc_ok[p] <= row.valid && (r == 0 || r == 3);
      row_data[p] <= row_payload(p, row, r);
      if (row.valid && r == 3) begin
        last_row_cycle[p] = cycle;
      end
    end
  end

  // cells
  int sent [4];

  task automatic push_cell(int plane, bit traffic, logic [31:0] command);
    rows[plane].push_back('{valid: 1'b1, traffic: traffic, length: 4, serial: sent[plane], command: command});
    if (traffic) begin
      sent[plane]++;
    end
  endtask

  task automatic push_idle(int plane, int cycles);
    if (cycles > 0) begin
      rows[plane].push_back('{valid: 1'b0, traffic: 1'b0, length: cycles, serial: 0, command: '0});
    end
  endtask

  task automatic command(logic [7:0] code, logic [7:0] target, logic [15:0] value);
    push_cell(0, 1'b0, {value, target, code});
  endtask

  task automatic request_status(logic [3:0] flags);
    command(CMD_STATUS, 8'd0, {8'd0, next_tag});
    requests.push_back('{tag: next_tag, flags: flags});
    next_tag++;
  endtask

  task automatic wait_rows_sent(int extra_cycles);
    for (int waited = 0; rows[0].size() + rows[1].size() + rows[2].size() + rows[3].size() > 0; waited++) begin
      if (waited > TIME_OUT_CYCLES) begin
        fail("rows still waiting to be sent");
      end
      step();
    end
    step(extra_cycles);
  endtask

  task automatic wait_status_cells();
    for (int waited = 0; requests.size() > 0; waited++) begin
      if (waited > 200) begin
        fail($sformatf("%0d status cells never left", requests.size()));
      end
      step();
    end
  endtask

  // reset and start
  task automatic reset_core(int cycles);
    rst_n = 1'b0;
    step(cycles);
    rst_n = 1'b1;
    for (int p = 0; p < 4; p++) begin
      sent[p] = 0;
    end
  endtask

  // The skip time-out is set to its longest, so that no source's first position is skipped while the
  // test runs, and the two sources are enabled.
  task automatic start();
    step(70);
    command(CMD_SKIP_CYCLES, 8'd0, 16'hFFFF);
    push_idle(0, 4);
    command(CMD_ENABLE, 8'(FILL_SOURCE), 16'd0);
    push_idle(0, 4);
    command(CMD_ENABLE, 8'(PLANE1_SOURCE), 16'd0);
    push_idle(0, 4);
    wait_rows_sent(8);
  endtask

  // Every plane takes SLOTS cells, and a status cell shows no drop.
  task automatic fill();
    for (int n = 0; n < SLOTS; n++) begin
      for (int p = 0; p < 4; p++) begin
        push_cell(p, 1'b1, '0);
      end
    end
    wait_rows_sent(16);
    for (int p = 0; p < 4; p++) begin
      if (dut.free_count[p] != 0) begin
        fail($sformatf("plane %0d has %0d free slots after the fill", p, dut.free_count[p]));
      end
    end
    request_status(4'b0000);
    wait_rows_sent(16);
    wait_status_cells();
  endtask

  // held status request
  // A status request and a cell of plane 0 share its rows, so a plane 0 drop cannot come one or two
  // cycles before a capture that its own request sets. We stop the egress instead and fill it with
  // EGRESS_CELLS status cells, and the next request waits for room. Its capture then follows the
  // rise of eg_ready by a fixed number of cycles.
  task automatic hold_status(logic [3:0] first_flags, logic [3:0] flags);
    ready = 1'b0;
    capture_cycles.delete();
    for (int n = 0; n < EGRESS_CELLS; n++) begin
      request_status(n == 0 ? first_flags : 4'b0000);
    end
    request_status(flags);
    wait_rows_sent(16);
    if (capture_cycles.size() != EGRESS_CELLS || !dut.u_config.status_request) begin
      fail($sformatf("%0d status cells captured with the egress stopped, expected %0d and one waiting",
                     capture_cycles.size(), EGRESS_CELLS));
    end
  endtask

  // latencies
  // Measured once the planes are full: from a status request's last row to its capture, from a
  // dropped cell's last row to the drop, and from the rise of eg_ready to a held capture.
  int status_latency;
  int drop_latency [4];
  int ready_latency;

  task automatic measure_latencies();
    int rise;

    capture_cycles.delete();
    request_status(4'b0000);
    wait_rows_sent(16);
    wait_status_cells();
    if (capture_cycles.size() != 1) begin
      fail($sformatf("%0d captures for one status request", capture_cycles.size()));
    end
    status_latency = capture_cycles[0] - last_row_cycle[0];

    for (int p = 0; p < 4; p++) begin
      drop_cycles[p].delete();
      push_cell(p, 1'b1, '0);
    end
    wait_rows_sent(16);
    for (int p = 0; p < 4; p++) begin
      if (drop_cycles[p].size() != 1) begin
        fail($sformatf("plane %0d shows %0d drops for one cell sent to its full buffer", p,
                       drop_cycles[p].size()));
      end
      drop_latency[p] = drop_cycles[p][0] - last_row_cycle[p];
    end

    hold_status(4'b1111, 4'b0000);
    step(8);
    capture_cycles.delete();
    rise = cycle;
    ready = 1'b1;
    wait_status_cells();
    if (capture_cycles.size() != 1) begin
      fail($sformatf("%0d captures of the held status request", capture_cycles.size()));
    end
    ready_latency = capture_cycles[0] - rise;
    $display("%0s: latencies: status request to capture %0d, cell to drop %0d %0d %0d %0d on planes 0 to 3, eg_ready to held capture %0d",
             test, status_latency, drop_latency[0], drop_latency[1], drop_latency[2], drop_latency[3],
             ready_latency);
  endtask

  // plans
  // A plan puts status captures, drops and a core reset at chosen cycles relative to one another.
  // Each becomes a cell at the right row on its plane, and once the plan has run the cycles seen
  // must be those planned.
  typedef struct {
    int start;
    bit status;
  } planned_cell_t;

  planned_cell_t plan_cells [4][$];
  int plan_captures [$];
  int plan_drops [4][$];
  logic [3:0] plan_flags [$];
  bit plan_has_ready = 0;
  int plan_ready;
  bit plan_has_reset = 0;
  int plan_reset;

  function automatic void add_cell(int plane, int start, bit status);
    int i;

    i = 0;
    while (i < plan_cells[plane].size() && plan_cells[plane][i].start < start) begin
      i++;
    end
    plan_cells[plane].insert(i, '{start: start, status: status});
  endfunction

  // A status cell captured at the end of cycle AT, whose flags must read FLAGS
  function automatic void plan_status(int at, logic [3:0] flags);
    add_cell(0, at - status_latency - 3, 1'b1);
    plan_captures.push_back(at);
    plan_flags.push_back(flags);
  endfunction

  // The held status request, captured at the end of cycle AT
  function automatic void plan_held_status(int at);
    plan_captures.push_back(at);
    plan_has_ready = 1;
    plan_ready = at - ready_latency;
  endfunction

  // A core reset asserted from cycle AT on
  function automatic void plan_core_reset(int at);
    plan_has_reset = 1;
    plan_reset = at;
  endfunction

  // A cell dropped by the plane's full buffer in cycle AT
  function automatic void plan_drop(int plane, int at);
    add_cell(plane, at - drop_latency[plane] - 3, 1'b0);
    plan_drops[plane].push_back(at);
  endfunction

  function automatic string cycles_text(int values [$], int origin);
    string text;

    text = "";
    foreach (values[i]) begin
      if (i > 0) begin
        text = {text, " "};
      end
      text = {text, $sformatf("%0d", values[i] - origin)};
    end
    if (text == "") begin
      text = "none";
    end
    return text;
  endfunction

  task automatic wait_until(int target, string what);
    while (cycle < target) begin
      step();
    end
    if (cycle != target) begin
      fail($sformatf("%s came %0d cycles late", what, cycle - target));
    end
  endtask

  task automatic run_plan(string name);
    int first;
    int origin;
    int next;
    int captures [$];
    int drops [$];

    first = 0;
    if (plan_has_ready && plan_ready < first) begin
      first = plan_ready;
    end
    if (plan_has_reset && plan_reset < first) begin
      first = plan_reset;
    end
    for (int p = 0; p < 4; p++) begin
      foreach (plan_cells[p][i]) begin
        if (plan_cells[p][i].start < first) begin
          first = plan_cells[p][i].start;
        end
      end
    end

    // rows from the next falling edge on, which is in the current cycle
    origin = cycle - first;
    for (int p = 0; p < 4; p++) begin
      next = first;
      foreach (plan_cells[p][i]) begin
        if (plan_cells[p][i].start < next) begin
          fail($sformatf("%s: two cells overlap on plane %0d at %0d", name, p, plan_cells[p][i].start));
        end
        push_idle(p, plan_cells[p][i].start - next);
        if (plan_cells[p][i].status) begin
          command(CMD_STATUS, 8'd0, {8'd0, next_tag});
          requests.push_back('{tag: next_tag, flags: plan_flags.pop_front()});
          next_tag++;
        end else begin
          push_cell(p, 1'b1, '0);
        end
        next = plan_cells[p][i].start + 4;
      end
    end
    capture_cycles.delete();
    for (int p = 0; p < 4; p++) begin
      drop_cycles[p].delete();
    end

    if (plan_has_ready) begin
      wait_until(origin + plan_ready, $sformatf("%s: eg_ready's rise", name));
      ready = 1'b1;
    end
    if (plan_has_reset) begin
      wait_until(origin + plan_reset, $sformatf("%s: the core reset", name));
      reset_core(8);
    end
    wait_rows_sent(16);
    wait_status_cells();

    // The plan holds only if every drop and capture came in its cycle.
    captures = capture_cycles;
    if (cycles_text(captures, origin) != cycles_text(plan_captures, 0)) begin
      fail($sformatf("%s: status cells captured at %s, planned at %s", name, cycles_text(captures, origin),
                     cycles_text(plan_captures, 0)));
    end
    for (int p = 0; p < 4; p++) begin
      drops = drop_cycles[p];
      if (cycles_text(drops, origin) != cycles_text(plan_drops[p], 0)) begin
        fail($sformatf("%s: plane %0d dropped at %s, planned at %s", name, p, cycles_text(drops, origin),
                       cycles_text(plan_drops[p], 0)));
      end
    end
    $display("%0s: %0s: captures at %0s, drops on planes 0 to 3 at %0s, %0s, %0s, %0s", test, name,
             cycles_text(captures, origin), cycles_text(plan_drops[0], 0), cycles_text(plan_drops[1], 0),
             cycles_text(plan_drops[2], 0), cycles_text(plan_drops[3], 0));

    for (int p = 0; p < 4; p++) begin
      plan_cells[p].delete();
      plan_drops[p].delete();
    end
    plan_captures.delete();
    plan_flags.delete();
    plan_has_ready = 0;
    plan_has_reset = 0;
  endtask

  task automatic prepare();
    reset_core(8);
    start();
    fill();
    measure_latencies();
  endtask

  function automatic string edge_name(int offset);
    if (offset == 0) begin
      return "S";
    end
    return $sformatf("S - %0d", offset);
  endfunction

  // tests
  // One plane at a time drops a cell two cycles, one cycle and zero cycles before the edge that
  // captures a status cell (S - 2, S - 1 and S). The count takes the drop of S - 2 at edge S and
  // shows it in that cell, and the drops of S - 1 and S in the next one. The drop of S - 1 is held
  // at the capturing edge, where a flag's set and clear meet. The capture is a held one, so that
  // plane 0 can drop before it as well.
  task automatic run_capture_edge();
    prepare();
    for (int p = 0; p < 4; p++) begin
      for (int offset = 2; offset >= 0; offset--) begin
        hold_status(4'b0000, offset == 2 ? 4'(1 << p) : 4'b0000);
        plan_held_status(0);
        plan_drop(p, -offset);
        plan_status(12, offset == 2 ? 4'b0000 : 4'(1 << p));
        run_plan($sformatf("plane %0d drops at %0s", p, edge_name(offset)));
      end
    end
  endtask

  // Two status requests in consecutive cells of plane 0, captured four cycles apart at S and
  // S + 4, the closest that one configuration plane allows. Plane 1 drops at S - 2 and S + 2,
  // plane 2 at S - 1, plane 3 at S + 3 and plane 0 at S + 4, so the two cells and the next one
  // show 0010, 0110 and 1001.
  task automatic run_back_to_back();
    prepare();
    plan_status(0, 4'b0010);
    plan_status(4, 4'b0110);
    plan_status(16, 4'b1001);
    plan_drop(1, -2);
    plan_drop(1, 2);
    plan_drop(2, -1);
    plan_drop(3, 3);
    plan_drop(0, 4);
    run_plan("consecutive captures");

    plan_status(0, 4'b0000);
    plan_status(4, 4'b0000);
    run_plan("consecutive captures without drops");
  endtask

  // A status cell, then drops before a core reset asserted in cycle R: plane 1 long before it,
  // plane 2 in R - 2, which its count takes at the last edge before the reset, plane 3 in R - 1,
  // which is still held for its count when the reset comes, and plane 0 in R itself. The first
  // status cell after the reset must show neither flags nor counts. The planes are then filled
  // again and drop once more.
  task automatic run_reset_between();
    prepare();
    plan_status(0, 4'b0000);
    plan_drop(1, 10);
    plan_drop(2, 38);
    plan_drop(3, 39);
    plan_drop(0, 40);
    plan_core_reset(40);
    run_plan("drops before a core reset");

    start();
    request_status(4'b0000);
    wait_rows_sent(16);
    wait_status_cells();
    fill();
    measure_latencies();

    plan_status(0, 4'b0000);
    plan_drop(2, -1);
    plan_status(12, 4'b0100);
    run_plan("drops after the core reset");
  endtask

  // Every plane drops a cell in one cycle, at S - 2, S - 1 and S of a held capture.
  task automatic run_all_planes();
    prepare();
    for (int offset = 2; offset >= 0; offset--) begin
      hold_status(4'b0000, offset == 2 ? 4'b1111 : 4'b0000);
      plan_held_status(0);
      for (int p = 0; p < 4; p++) begin
        plan_drop(p, -offset);
      end
      plan_status(12, offset == 2 ? 4'b0000 : 4'b1111);
      run_plan($sformatf("every plane drops at %0s", edge_name(offset)));
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "capture_edge";
    end
    case (test)
      "capture_edge": run_capture_edge();
      "back_to_back": run_back_to_back();
      "reset_between": run_reset_between();
      "all_planes": run_all_planes();
      default: fail("unknown test");
    endcase
    $display("%0s: %0d status cells checked in %0d cycles", test, status_cells, cycle);
    $display("DROP_FLAGS %0s PASS", test);
    $finish;
  end

  initial begin
    #(TIME_OUT_NS);
    fail("time-out");
  end

endmodule
