// Integrated clock gate
module rseq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_gate (
    .ENA(enable),
    .SE(test_enable),
    .CLK(clk),
    .GCLK(gated_clk)
  );

endmodule
