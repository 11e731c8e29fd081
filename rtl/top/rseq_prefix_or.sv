// Prefix OR in log depth: prefix[i] is the OR of value[i:0]
module rseq_prefix_or #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] prefix
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] level;

  assign level[0] = value;

  for (genvar j = 0; j < LEVELS; j++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << j)) begin : g_join
        assign level[j+1][i] = level[j][i] | level[j][i-(1<<j)];
      end else begin : g_pass
        assign level[j+1][i] = level[j][i];
      end
    end
  end

  assign prefix = level[LEVELS];

endmodule
