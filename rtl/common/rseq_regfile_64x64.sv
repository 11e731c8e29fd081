// Queue-table macro wrapper: one read and one write port
module rseq_regfile_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_port_enable;
  logic write_port_enable;

  assign read_port_enable = read_enable & rst_n;
  assign write_port_enable = write_enable & rst_n;

  // Every write carries the whole entry, so the mask stays open.
  fakeregfile_64x64 u_macro (
    .wclk(clk),
    .rclk(clk),
    .wen_in(write_port_enable),
    .ren_in(read_port_enable),
    .waddr_in(write_address),
    .raddr_in(read_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rdata_out(read_data)
  );

  // port checks
  quiet_in_reset: assert property (@(posedge clk) !rst_n && $past(!rst_n) |-> !(read_enable || write_enable))
    else $error("fakeregfile_64x64 asked in reset");

endmodule
