// Status words 28 to 31 of the resequencer core: during drops, across their wrap and over a core reset
`timescale 1ns/1ps
module tb_drop_counts;
  import rseq_pkg::*;

  // Source 0 starts on plane 1 and source 2 on plane 3 (seeds 1 and 3 after reset). We send no cell
  // on either start plane, so no cell is ever due, every cell stays queued and the planes fill.
  localparam int FILL_SOURCE = 0;
  localparam int PLANE1_SOURCE = 2;

  localparam int TIME_OUT_CYCLES = 20000;
  localparam real TIME_OUT_NS = 50000.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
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
    .eg_ready(1'b1),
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
    $display("DROP_COUNTS FAIL: %s: cycle %0d: %s", test, cycle, message);
    $fatal(1, "DROP_COUNTS FAIL");
  endfunction

  task automatic step(int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  // row streams, one per plane
  // An entry is a cell or a gap of idle cycles, and the driver makes each row's data, since the
  // simulator copies the test's own tasks into every call.
  typedef struct {
    bit valid;
    bit traffic;
    bit drop;
    int length;
    int serial;
    logic [31:0] command;
  } row_t;

  row_t rows [4][$];
  int row_index [4];

  // expectation of the counters
  // Each count takes a drop of cycle n at edge n + 2, so a status cell captured at edge n + 1 shows
  // the drops of cycles n - 2 and earlier.
  logic [3:0][31:0] model_count = '0;
  logic [31:0] model_total = '0;
  logic [3:0] model_held = '0;
  int model_free [4] = '{SLOTS, SLOTS, SLOTS, SLOTS};

  typedef struct {
    logic [3:0][31:0] count;
    logic [31:0] total;
    int free [4];
    int cycle;
  } capture_t;

  capture_t captured [$];
  logic [7:0] tags [$];

  // drops that the test caused and the design has yet to show
  int drop_due [4][$];
  int drop_latency_max = 0;

  // status cells
  logic [31:0] last_words [32];
  int status_cells = 0;
  int held_at_capture = 0;
  int drop_at_capture = 0;
  bit trace = 0;

  function automatic void check_status_cell();
    logic [31:0] words [32];
    logic [31:0] sum;
    logic [7:0] tag;
    capture_t expected;

    for (int w = 0; w < 32; w++) begin
      words[w] = eg_data[32*w +: 32];
    end
    if (eg_header[6:0] != CONFIG_SOURCE) begin
      fail($sformatf("a traffic cell of source %0d left, though none is due", eg_header[6:0]));
    end
    if (captured.size() == 0 || tags.size() == 0) begin
      fail("a status cell left that was never requested");
    end
    expected = captured.pop_front();
    tag = tags.pop_front();
    if (words[0][15:8] != tag) begin
      fail($sformatf("status cell with tag %0d, expected tag %0d", words[0][15:8], tag));
    end
    if (trace) begin
      $display("%0s: status cell %0d captured in cycle %0d: words 28 to 31 %08h %08h %08h %08h, word 13 %08h",
               test, tag, expected.cycle, words[28], words[29], words[30], words[31], words[13]);
    end

    // counts
    if (words[13] != expected.total) begin
      fail($sformatf("status cell %0d: word 13 is %08h, expected %08h", tag, words[13], expected.total));
    end
    for (int p = 0; p < 4; p++) begin
      if (words[28+p] != expected.count[p]) begin
        fail($sformatf("status cell %0d: word %0d is %08h, expected %08h", tag, 28 + p, words[28+p],
                       expected.count[p]));
      end
    end
    sum = words[28] + words[29] + words[30] + words[31];
    if (sum != words[13]) begin
      fail($sformatf("status cell %0d: words 28 to 31 sum to %08h, word 13 is %08h", tag, sum, words[13]));
    end

    // The planes only fill and drop: nothing is emitted, skipped or refused.
    for (int p = 0; p < 4; p++) begin
      if (words[24+p] != 32'(expected.free[p])) begin
        fail($sformatf("status cell %0d: plane %0d has %0d free slots, expected %0d", tag, p, words[24+p],
                       expected.free[p]));
      end
    end
    for (int w = 6; w <= 14; w++) begin
      if (w != 13 && words[w] != 32'd0) begin
        fail($sformatf("status cell %0d: word %0d is %08h, expected 0", tag, w, words[w]));
      end
    end
    last_words = words;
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
    capture_t entry;
    row_t row;

    drops = dut.full_hole;

    if (dut.stage3_status) begin
      entry.count = model_count;
      entry.total = model_total;
      entry.free = model_free;
      entry.cycle = cycle;
      captured.push_back(entry);
      if (model_held != '0) begin
        held_at_capture++;
      end
      if (drops != '0) begin
        drop_at_capture++;
      end
    end

    if (eg_valid) begin
      check_status_cell();
    end

    for (int p = 0; p < 4; p++) begin
      if (drops[p]) begin
        if (drop_due[p].size() == 0) begin
          fail($sformatf("plane %0d drops a cell that found its buffer with a free slot", p));
        end
        if (cycle - drop_due[p][0] > drop_latency_max) begin
          drop_latency_max = cycle - drop_due[p][0];
        end
        if (cycle - drop_due[p][0] > 8) begin
          fail($sformatf("plane %0d shows a drop %0d cycles after the cell's last row", p, cycle - drop_due[p][0]));
        end
        void'(drop_due[p].pop_front());
      end
    end

    if (!rst_n) begin
      model_count = '0;
      model_total = '0;
      model_held = '0;
      model_free = '{SLOTS, SLOTS, SLOTS, SLOTS};
      for (int p = 0; p < 4; p++) begin
        drop_due[p].delete();
      end
      captured.delete();
      tags.delete();
    end else begin
      for (int p = 0; p < 4; p++) begin
        model_count[p] = model_count[p] + 32'(model_held[p]);
      end
      model_total = model_total + 32'($countones(model_held));
      model_held = drops;
    end

    for (int p = 0; p < 4; p++) begin
      int r;

      row = '{valid: 1'b0, traffic: 1'b0, drop: 1'b0, length: 1, serial: 0, command: '0};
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
      if (row.valid && r == 0 && row.traffic && model_free[p] > 0) begin
        model_free[p]--;
      end
      if (row.valid && r == 3 && row.drop) begin
        drop_due[p].push_back(cycle);
      end
    end
  end

  // cells
  int sent [4];
  int drops_sent [4];
  logic [3:0][31:0] base_count;
  logic [31:0] base_total;
  logic [7:0] next_tag = 8'd0;

  task automatic push_cell(int plane, bit traffic, bit drop, int serial, logic [31:0] command);
    rows[plane].push_back('{valid: 1'b1, traffic: traffic, drop: drop, length: 4, serial: serial, command: command});
  endtask

  task automatic push_idle(int plane, int cycles);
    if (cycles > 0) begin
      rows[plane].push_back('{valid: 1'b0, traffic: 1'b0, drop: 1'b0, length: cycles, serial: 0, command: '0});
    end
  endtask

  // A traffic cell that is never due. Once the plane holds SLOTS cells the rest find it full.
  task automatic send(int plane);
    bit drop;

    drop = sent[plane] >= SLOTS;
    push_cell(plane, 1'b1, drop, sent[plane], '0);
    sent[plane]++;
    if (drop) begin
      drops_sent[plane]++;
    end
  endtask

  task automatic command(logic [7:0] code, logic [7:0] target, logic [15:0] value);
    push_cell(0, 1'b0, 1'b0, 0, {value, target, code});
  endtask

  task automatic request_status();
    command(CMD_STATUS, 8'd0, {8'd0, next_tag});
    tags.push_back(next_tag);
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

  // Waits until every row is sent and every status cell has left, then checks that each drop the
  // test caused is shown.
  task automatic settle();
    wait_rows_sent(16);
    for (int waited = 0; tags.size() > 0; waited++) begin
      if (waited > 200) begin
        fail($sformatf("%0d status cells never left", tags.size()));
      end
      step();
    end
    for (int p = 0; p < 4; p++) begin
      if (drop_due[p].size() > 0) begin
        fail($sformatf("plane %0d never showed %0d drops that the test caused", p, drop_due[p].size()));
      end
    end
  endtask

  // A status cell once all is quiet, held to the drops that the test sent since the last preset
  task automatic check_settled(string where);
    logic [31:0] total;

    settle();
    request_status();
    settle();
    total = base_total;
    for (int p = 0; p < 4; p++) begin
      total += 32'(drops_sent[p]);
      if (last_words[28+p] != base_count[p] + 32'(drops_sent[p])) begin
        fail($sformatf("%s: word %0d is %08h, expected %08h (%0d drops on plane %0d)", where, 28 + p,
                       last_words[28+p], base_count[p] + 32'(drops_sent[p]), drops_sent[p], p));
      end
    end
    if (last_words[13] != total) begin
      fail($sformatf("%s: word 13 is %08h, expected %08h", where, last_words[13], total));
    end
    $display("%0s: %0s: words 28 to 31 %08h %08h %08h %08h, word 13 %08h", test, where, last_words[28],
             last_words[29], last_words[30], last_words[31], last_words[13]);
  endtask

  // reset and start
  task automatic reset_core(int cycles);
    rst_n = 1'b0;
    step(cycles);
    rst_n = 1'b1;
    for (int p = 0; p < 4; p++) begin
      sent[p] = 0;
      drops_sent[p] = 0;
    end
    base_count = '0;
    base_total = '0;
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

  task automatic fill();
    for (int n = 0; n < SLOTS; n++) begin
      for (int p = 0; p < 4; p++) begin
        send(p);
      end
    end
    settle();
  endtask

  // Sets every count, and word 13's counter to their sum, through the hierarchy.
  task automatic preset(logic [3:0][31:0] value);
    logic [31:0] total;

    total = '0;
    for (int p = 0; p < 4; p++) begin
      dut.u_status.full_drop_count[p] = value[p];
      total += value[p];
    end
    dut.u_status.count[7] = total;
    model_count = value;
    model_total = total;
    base_count = value;
    base_total = total;
    for (int p = 0; p < 4; p++) begin
      drops_sent[p] = 0;
    end
  endtask

  // Drops on every plane, each with its own spacing, and status requests between plane 0's drops
  task automatic drops_with_status(int requests, int plane_drops [4]);
    for (int n = 0; n < requests; n++) begin
      request_status();
      if (n < plane_drops[0]) begin
        send(0);
      end
      push_idle(0, n % 4);
    end
    for (int p = 1; p < 4; p++) begin
      for (int n = 0; n < plane_drops[p]; n++) begin
        send(p);
        push_idle(p, p);
      end
    end
  endtask

  // tests
  task automatic run_during_drops();
    int plane_drops [4] = '{24, 40, 33, 30};

    reset_core(8);
    start();
    fill();
    check_settled("planes full");

    // Plane 0's last requests come after the other planes' last drops.
    held_at_capture = 0;
    drop_at_capture = 0;
    status_cells = 0;
    drops_with_status(28, plane_drops);
    settle();
    $display("%0s: %0d status cells taken during the drops, %0d with a drop held for its count and %0d in the cycle of a drop",
             test, status_cells, held_at_capture, drop_at_capture);
    if (held_at_capture == 0 || drop_at_capture == 0) begin
      fail("no status cell was captured beside a drop");
    end
    check_settled("after the drops");
  endtask

  task automatic run_wrap();
    int plane_drops [4] = '{5, 6, 7, 8};
    int wrap_drops [4] = '{16, 16, 16, 16};
    logic [3:0][31:0] pattern;
    logic [3:0][31:0] near_wrap;

    reset_core(8);
    start();
    fill();
    check_settled("planes full");

    // Every bit from 6 to 31 of each count is set in one of these and clear in the other.
    pattern = {32'h3C3C_3C00, 32'hC3C3_C3C0, 32'h5555_5540, 32'hAAAA_AA80};
    preset(pattern);
    check_settled("preset");
    drops_with_status(plane_drops[0], plane_drops);
    check_settled("preset and drops");
    for (int p = 0; p < 4; p++) begin
      pattern[p] = ~pattern[p] & 32'hFFFF_FFC0;
    end
    preset(pattern);
    drops_with_status(plane_drops[0], plane_drops);
    check_settled("inverse preset and drops");

    // Plane p is 3 + 3p drops short of the wrap, and takes 16.
    near_wrap = {32'hFFFF_FFF4, 32'hFFFF_FFF7, 32'hFFFF_FFFA, 32'hFFFF_FFFD};
    preset(near_wrap);
    check_settled("near the wrap");
    trace = 1;
    drops_with_status(16, wrap_drops);
    settle();
    trace = 0;
    check_settled("across the wrap");
  endtask

  // A drop on every plane in one cycle, and the core reset asserted OFFSET cycles later. At an offset
  // of 1 the drop is held for its count when the reset comes.
  task automatic reset_after_drop(int offset);
    logic [3:0] drops;

    reset_core(8);
    start();
    fill();
    for (int p = 0; p < 4; p++) begin
      send(p);
    end
    for (int waited = 0; dut.full_hole == '0; waited++) begin
      if (waited > 40) begin
        fail("the drops never came");
      end
      step();
    end
    drops = dut.full_hole;
    if (drops != '1) begin
      fail($sformatf("the four drops did not meet in one cycle (%b)", drops));
    end
    step(offset);
    if (offset == 1 && dut.u_status.full_drop_held != '1) begin
      fail($sformatf("held drop flags are %b in the cycle before the reset", dut.u_status.full_drop_held));
    end
    reset_core(30);
    start();
    check_settled($sformatf("reset at drop + %0d", offset));
  endtask

  task automatic run_reset_drop();
    int plane_drops [4] = '{1, 2, 3, 4};

    for (int offset = 0; offset < 3; offset++) begin
      reset_after_drop(offset);
    end
    fill();
    drops_with_status(4, plane_drops);
    check_settled("drops after the last reset");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "during_drops";
    end
    case (test)
      "during_drops": run_during_drops();
      "wrap": run_wrap();
      "reset_drop": run_reset_drop();
      default: fail("unknown test");
    endcase
    $display("%0s: %0d cycles, drops shown up to %0d cycles after their last row", test, cycle, drop_latency_max);
    $display("DROP_COUNTS %0s PASS", test);
    $finish;
  end

  initial begin
    #(TIME_OUT_NS);
    fail("time-out");
  end

endmodule
