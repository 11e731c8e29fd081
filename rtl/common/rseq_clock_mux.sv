// Root clock mux of a clock domain
module rseq_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select_scan,
  output logic clk_out
);

  logic select_func;

  // The clock passes one AO22 cell, u_mux (A1 functional, B1 scan). Its select is static in
  // each mode, so the plain AND-OR form cannot glitch.
  INVx1_ASAP7_75t_L u_select_inverter (
    .A(select_scan),
    .Y(select_func)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1(clk_func),
    .A2(select_func),
    .B1(clk_scan),
    .B2(select_scan),
    .Y(clk_out)
  );

endmodule
