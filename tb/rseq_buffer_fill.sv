// Elastic buffer fill as the write side sees it, bound into every buffer of the RTL
module rseq_buffer_fill (
  input  logic       lane_clk,
  input  logic       write_rst_n,
  input  logic [3:0] write_binary,
  input  logic [3:0] read_gray_lane
);

  // lane 4p + l from the instance path, which runs through u_plane<p> and g_lane[<l>]
  function automatic int lane_of(string path);
    int plane;
    int lane;
    plane = -1;
    lane = -1;
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_plane")
        plane = path.getc(i + 7) - "0";
      if (path.substr(i, i + 6) == "g_lane[")
        lane = path.getc(i + 7) - "0";
    end
    if (plane < 0 || plane > 3 || lane < 0 || lane > 3)
      return -1;
    return 4 * plane + lane;
  endfunction

  int index;
  logic [3:0] read_binary;
  int fill;

  initial begin
    index = lane_of($sformatf("%m"));
    if (index < 0)
      $error("%m: no plane and lane in the instance path");
  end

  always_comb begin
    for (int i = 0; i < 4; i++)
      read_binary[i] = ^(read_gray_lane >> i);
  end

  // The writer drops a block when this count is 8, so it is read before each write edge.
  always @(posedge lane_clk) begin
    if (rseq_tb.fill_watch && write_rst_n === 1'b1 && index >= 0) begin
      fill = int'(4'(write_binary - read_binary));
      if (!rseq_tb.fill_seen[index] || fill < rseq_tb.fill_low[index])
        rseq_tb.fill_low[index] = fill;
      if (!rseq_tb.fill_seen[index] || fill > rseq_tb.fill_high[index])
        rseq_tb.fill_high[index] = fill;
      rseq_tb.fill_seen[index] = 1;
    end
  end

endmodule

bind rseq_plane_buffer rseq_buffer_fill u_fill (
  .lane_clk(lane_clk),
  .write_rst_n(write_rst_n),
  .write_binary(write_binary),
  .read_gray_lane(read_gray_lane)
);
