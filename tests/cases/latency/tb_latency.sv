// Cell latency of the resequencer core, from the last row in its write register to the egress register
`timescale 1ns/1ps
module tb_latency;
  import rseq_pkg::*;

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

  // edge count and the two events
  int edges = 0;
  int last_row_edge = -1;
  int egress_edge = -1;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (row_valid[1] && row_last[1]) begin
      last_row_edge <= edges;
    end
    // Seen high at this edge, so the register took the cell at the edge before.
    if (eg_valid && egress_edge < 0) begin
      egress_edge <= edges - 1;
    end
  end

  // Rows change on the falling edge, so the core's gated write registers never race the bench.
  task automatic send_cell(input int plane, input logic [1023:0] payload);
    for (int r = 0; r < 4; r++) begin
      @(negedge clk);
      row_valid[plane] <= 1'b1;
      row_first[plane] <= (r == 0);
      row_last[plane] <= (r == 3);
      row_crc_ok[plane] <= (r == 0) || (r == 3);
      row_data[plane] <= payload[256*r +: 256];
    end
    @(negedge clk);
    row_valid[plane] <= 1'b0;
    row_first[plane] <= 1'b0;
    row_last[plane] <= 1'b0;
    row_crc_ok[plane] <= 1'b0;
  endtask

  initial begin
    int limit;
    int latency;
    logic [1023:0] command;
    logic [1023:0] payload;

    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 10;
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (70) @(posedge clk);

    // Enable source 0. Its seed after reset is 1, so frame 0 starts on plane 1.
    command = '0;
    command[6:0] = CONFIG_SOURCE;
    command[63:32] = {16'd0, 8'd0, CMD_ENABLE};
    send_cell(0, command);
    repeat (20) @(posedge clk);

    // Cell 0 of frame 0 of source 0, with F = 1 and P = 0
    for (int w = 0; w < 32; w++) begin
      payload[32*w +: 32] = 32'hC0DE_0000 | 32'(w);
    end
    payload[31:0] = {8'h00, 8'h00, 8'h00, 8'h80};
    send_cell(1, payload);
    repeat (30) @(posedge clk);

    if (egress_edge < 0) begin
      $fatal(1, "LATENCY FAIL: the cell never reached the egress register");
    end
    if (eg_data != payload || eg_header != 32'h0000_0280) begin
      $fatal(1, "LATENCY FAIL: egress cell or header %h differs", eg_header);
    end
    latency = egress_edge - last_row_edge;
    $display("LATENCY %0d cycles", latency);
    if (latency > limit) begin
      $fatal(1, "LATENCY FAIL: %0d cycles is over the limit of %0d", latency, limit);
    end
    $display("LATENCY PASS");
    $finish;
  end

endmodule
