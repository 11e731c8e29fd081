// Simulation model of the kit macro fakeregfile_64x64
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [5:0]  waddr_in,
  input  logic [5:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  // A mask bit of 1 writes that bit.
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the word being written in the same cycle returns X.
  always_ff @(posedge rclk) begin
    rdata_out <= 'x;
    if (ren_in && !(wen_in && waddr_in == raddr_in)) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
