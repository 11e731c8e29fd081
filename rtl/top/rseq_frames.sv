// Arrival frames: the latest frame that has arrived from each source, modulo 64, and the source's
// backlog in frames, which is that frame less the frame that the arbiter expects. The queue
// engines number every arriving cell and hole from its queue's last arrival, or from the arrival
// frame when that arrival is stale, and anchor a queue's chain of arrivals only while the backlog
// is short enough for its number to be compared with the expected frame unambiguously.
module rseq_frames
  import rseq_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  restart_valid,
  input  logic [SOURCE_BITS-1:0]                restart_source,
  input  logic [3:0]                            stat_aligned,
  input  logic [3:0]                            numbered,
  input  logic [3:0][SOURCE_BITS-1:0]           numbered_source,
  input  logic [3:0][1:0]                       numbered_ahead,
  input  logic [NUM_SOURCES-1:0]                frame_done,
  input  logic                                  timeout_valid,
  input  logic [SOURCE_BITS-1:0]                timeout_source,
  input  logic                                  discard_valid,
  input  logic [SOURCE_BITS-1:0]                discard_source,

  output logic [NUM_SOURCES-1:0][FRAME_BITS-1:0] arrival_frame,
  output logic [NUM_SOURCES-1:0]                backlog_short,
  output logic [NUM_SOURCES-1:0]                backlog_far,
  output logic [NUM_SOURCES-1:0]                late,
  output logic [3:0][NUM_SOURCES-1:0]           stale,
  output logic [3:0][NUM_SOURCES-1:0]           fresh
);

  localparam int N = NUM_SOURCES;

  logic [N-1:0][1:0] step;
  logic [N-1:0][BACKLOG_BITS-1:0] backlog;

  // The arrival frame moves to the latest frame that any engine numbered in the cycle.
  always_comb begin
    step = '0;
    for (int s = 0; s < N; s++) begin
      for (int p = 0; p < 4; p++) begin
        if (numbered[p] && numbered_source[p] == SOURCE_BITS'(s) && numbered_ahead[p] > step[s]) begin
          step[s] = numbered_ahead[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_frame <= '0;
      backlog <= '0;
    end else begin
      for (int s = 0; s < N; s++) begin
        if (restart_valid && restart_source == SOURCE_BITS'(s)) begin
          arrival_frame[s] <= '0;
          backlog[s] <= '0;
        end else begin
          arrival_frame[s] <= arrival_frame[s] + FRAME_BITS'(step[s]);
          backlog[s] <= backlog[s] + BACKLOG_BITS'(step[s]) - BACKLOG_BITS'(frame_done[s]);
        end
      end
    end
  end

  // stale and fresh queues
  // A queue's last arrival no longer numbers the next one once its plane has lost its alignment,
  // and that arrival takes its frame from the arrival frame instead. After a restart the next
  // arrival is numbered as if the last one had been of frame -1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale <= '1;
      fresh <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < N; s++) begin
          if (!stat_aligned[p]) begin
            stale[p][s] <= 1'b1;
          end else if ((restart_valid && restart_source == SOURCE_BITS'(s)) || (numbered[p] && numbered_source[p] == SOURCE_BITS'(s))) begin
            stale[p][s] <= 1'b0;
          end
          if (restart_valid && restart_source == SOURCE_BITS'(s)) begin
            fresh[p][s] <= 1'b1;
          end else if (numbered[p] && numbered_source[p] == SOURCE_BITS'(s)) begin
            fresh[p][s] <= 1'b0;
          end
        end
      end
    end
  end

  // late cells
  // After a source's expected position was skipped empty, by the time-out or at once, the late cell
  // of that position may still arrive, numbered before the expected frame as a misnumbered queue
  // is. So until the source's next discard, a head numbered so is discarded rather than taken two
  // frames on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late <= '0;
    end else begin
      for (int s = 0; s < N; s++) begin
        if (timeout_valid && timeout_source == SOURCE_BITS'(s)) begin
          late[s] <= 1'b1;
        end else if ((restart_valid && restart_source == SOURCE_BITS'(s))
                     || (discard_valid && discard_source == SOURCE_BITS'(s))) begin
          late[s] <= 1'b0;
        end
      end
    end
  end

  for (genvar s = 0; s < N; s++) begin : g_short
    assign backlog_short[s] = $signed(backlog[s]) <= $signed(BACKLOG_BITS'(BACKLOG_FRAMES));
    assign backlog_far[s] = $signed(backlog[s]) > $signed(BACKLOG_BITS'(BACKLOG_FAR));

    // frame check
    backlog_fits: assert property (@(posedge clk) disable iff (!rst_n) backlog[s] != {1'b0, {(BACKLOG_BITS-1){1'b1}}})
      else $error("backlog of source %0d reached its limit", s);
  end

endmodule
