// Reset synchronizer: asynchronous assertion, release after two clock edges
module rseq_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic released;

  rseq_sync2 #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_n_in),
    .d(1'b1),
    .q(released)
  );

  // Held released in scan mode so that the chains shift.
  assign rst_n_out = released | scan_mode;

endmodule
