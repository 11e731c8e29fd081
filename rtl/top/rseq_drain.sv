// Drain of disabled sources: removes their queued cells and holes, one source at a time.
// After a settling wait the drain visits the planes in turn, one a cycle. On a plane where the
// source held a cell or a hole in the previous cycle it claims the plane's engine, so the arbiter
// grants nothing there, and the engine runs one drain operation in the next cycle.
module rseq_drain
  import rseq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [NUM_SOURCES-1:0]      draining,
  input  logic [3:0][NUM_SOURCES-1:0] nonempty,
  input  logic [3:0][NUM_SOURCES-1:0] hole,
  input  logic [3:0]                  drain_issued,
  output logic [3:0]                  drain_claim,
  output logic [3:0]                  drain_request,
  output logic [SOURCE_BITS-1:0]      drain_source,
  output logic                        drain_done
);

  logic active;
  logic [2:0] settle;
  logic [1:0] visit;
  logic [1:0] issued_history;
  logic [3:0] holds;
  logic sweeping;
  logic sweeping_next;
  logic [SOURCE_BITS-1:0] first_draining;

  always_comb begin
    first_draining = '0;
    for (int s = NUM_SOURCES - 1; s >= 0; s--) begin
      if (draining[s]) begin
        first_draining = SOURCE_BITS'(s);
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_plane
    assign holds[p] = nonempty[p][drain_source] | hole[p][drain_source];
  end

  // Operations issued in the last two cycles have not yet written their flags, and a claim or a
  // request may still issue, so the drain ends only when all of them have settled.
  assign sweeping = active & (settle == 3'd0);
  assign drain_done = sweeping & !(|holds) & !(|drain_claim) & !(|drain_request) & !(|issued_history);
  assign sweeping_next = active & ((settle == 3'd1) | (sweeping & !drain_done));

  // The claim is a register made from this cycle's flags, which keeps the drain off the arbiter's
  // one-cycle loop. A claim on a queue that was emptied just then runs one drain operation that
  // changes nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      settle <= '0;
      visit <= '0;
      issued_history <= '0;
      drain_claim <= '0;
      drain_request <= '0;
      drain_source <= '0;
    end else begin
      if (!active && |draining) begin
        active <= 1'b1;
        settle <= 3'd4;
        drain_source <= first_draining;
      end else if (drain_done) begin
        active <= 1'b0;
      end
      if (active && settle != 3'd0) begin
        settle <= settle - 3'd1;
      end
      visit <= visit + 2'd1;
      issued_history <= {issued_history[0], |drain_issued};
      for (int p = 0; p < 4; p++) begin
        drain_claim[p] <= sweeping_next & (visit + 2'd1 == 2'(p)) & holds[p];
      end
      drain_request <= drain_claim;
    end
  end

  // drain checks
  drains_disabled: assert property (@(posedge clk) disable iff (!rst_n) active |-> draining[drain_source])
    else $error("drain runs for source %0d, which is not draining", drain_source);

endmodule
