// Simulation model of the kit macro fakeram7_64x256
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  // Read data lasts one cycle; any other cycle drives X, so that no user can rely on it holding.
  always_ff @(posedge clk) begin
    rd_out <= 'x;
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
