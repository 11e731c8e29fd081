// Scan shift through every chain of a netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int EXTRA_BITS = 256;

  logic scan_clk;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  `include "dut.svh"

  // A different bit stream for each chain, so that crossed or shorted chains show.
  function automatic bit pattern(int chain, int index);
    bit [31:0] mix;
    mix = 32'(index) * 32'h9E37_79B1 ^ 32'(chain) * 32'h85EB_CA77;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    return mix[16];
  endfunction

  int longest;
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int failing;
  string result_file;
  string inverted;
  string verdict;
  int result;

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = LENGTH[c] > longest ? LENGTH[c] : longest;
      compared[c] = 0;
      wrong[c] = 0;
      first_wrong[c] = -1;
    end

    scan_clk = 0;
    for (int c = 0; c < CHAINS; c++)
      scan_in[c] = pattern(c, 0);

    // Bit k enters on edge k and shows at scan_out after edge k + LENGTH - 1.
    for (int k = 0; k < longest + EXTRA_BITS; k++) begin
      #(PERIOD_NS / 2) scan_clk = 1;
      #(PERIOD_NS / 2) scan_clk = 0;
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= LENGTH[c] - 1) begin
          compared[c]++;
          if (scan_out[c] !== (pattern(c, k - LENGTH[c] + 1) ^ INVERTS[c])) begin
            wrong[c]++;
            if (first_wrong[c] < 0)
              first_wrong[c] = k;
          end
        end
        scan_in[c] = pattern(c, k + 1);
      end
    end

    // rows for the summary
    failing = 0;
    if (!$value$plusargs("result=%s", result_file))
      $fatal(1, "scan: no +result= file");
    result = $fopen(result_file, "w");
    $fdisplay(result, "chain\tflops\tinverts\tcompared\twrong\tresult");
    for (int c = 0; c < CHAINS; c++) begin
      inverted = "no";
      if (INVERTS[c])
        inverted = "yes";
      verdict = "FAIL";
      if (wrong[c] == 0 && compared[c] > 0)
        verdict = "pass";
      $fdisplay(result, "%0d\t%0d\t%s\t%0d\t%0d\t%s", c, LENGTH[c], inverted, compared[c], wrong[c], verdict);
      if (wrong[c] != 0 || compared[c] == 0) begin
        failing++;
        $display("scan: chain %0d first differs after edge %0d", c, first_wrong[c]);
      end
    end
    $fclose(result);
    if (failing != 0)
      $error("scan: %0d of %0d chains fail", failing, CHAINS);
    $finish;
  end

endmodule
