// Seed table and link macro wrapper, one access a cycle
module rseq_ram_64x28 (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             read_enable,
  input  logic [5:0]       read_address,
  input  logic             write_enable,
  input  logic [5:0]       write_address,
  input  logic [27:0]      write_data,
  output logic [27:0]      read_data
);

  logic chip_enable;
  logic [5:0] address;

  // The macro is never enabled in reset, also in the first cycle of an asynchronous assertion.
  assign chip_enable = (read_enable | write_enable) & rst_n;
  assign address = write_enable ? write_address : read_address;

  fakeram7_64x28 u_macro (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

  // port checks
  single_access: assert property (@(posedge clk) disable iff (!rst_n) !(read_enable && write_enable))
    else $error("fakeram7_64x28 asked twice in one cycle");
  quiet_in_reset: assert property (@(posedge clk) !rst_n && $past(!rst_n) |-> !(read_enable || write_enable))
    else $error("fakeram7_64x28 asked in reset");

endmodule
