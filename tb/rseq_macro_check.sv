// Macro enables while the core reset is asserted, bound into every memory model
module rseq_macro_check (
  input  logic clk,
  input  logic enable
);

  // The pin reaches the synchronized reset at once, so every core edge while core_rst_n is low
  // must find the macro disabled, the first one after the assertion included. In scan mode the
  // synchronizers hold their domains released and the pin does nothing.
  disabled_in_reset: assert property (@(posedge clk)
    rseq_tb.scan_mode === 1'b0 && rseq_tb.core_rst_n === 1'b0 |-> enable === 1'b0)
    else begin
      rseq_tb.macro_faults++;
      $error("%m: macro enabled while core_rst_n is asserted");
    end

endmodule

bind fakeram7_64x256 rseq_macro_check u_reset_check (.clk(clk), .enable(ce_in));
bind fakeram7_64x21 rseq_macro_check u_reset_check (.clk(clk), .enable(ce_in));
bind fakeram7_64x28 rseq_macro_check u_reset_check (.clk(clk), .enable(ce_in));
bind fakeregfile_64x64 rseq_macro_check u_write_check (.clk(wclk), .enable(wen_in));
bind fakeregfile_64x64 rseq_macro_check u_read_check (.clk(rclk), .enable(ren_in));
