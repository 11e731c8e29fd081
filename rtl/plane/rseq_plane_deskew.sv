// Lane deskew of the plane partition.
// While any lane is down we discard every block. Then the search discards each lane's blocks until
// the oldest block of all four lanes is an alignment marker, and from there whole rows are popped,
// only when all four lanes hold a block. A marker that waits longer than the allowed skew is stale
// and is discarded, and a row in which some lanes show a marker and others data restarts the search.
module rseq_plane_deskew (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] lane_up,
  input  logic [3:0] available,
  input  logic [3:0] marker,
  output logic [3:0] consume,
  output logic       row_pop,
  output logic       row_marker,
  output logic       aligned
);

  // A marker is stale after 8 cycles at the front. Markers of one row arrive within three blocks
  // of skew and two cycles of synchronizer spread, about 6 cycles, and 8 still covers the largest
  // skew that the buffers absorb.
  localparam logic [2:0] STALE_WAIT = 3'd7;

  typedef enum logic [1:0] {
    DRAIN,
    SEARCH,
    ALIGNED
  } state_t;

  state_t state;
  state_t state_next;

  // oldest blocks
  logic all_up;
  logic all_valid;
  logic [3:0] markers;
  logic all_markers;
  logic mixed;

  assign all_up = &lane_up;
  assign all_valid = &available;
  assign markers = available & marker;
  assign all_markers = &markers;
  assign mixed = all_valid && |markers && !all_markers;

  // stale markers
  logic [2:0] wait_count [4];
  logic [3:0] stale;

  for (genvar l = 0; l < 4; l++) begin : g_wait
    logic holding;

    assign holding = state == SEARCH && markers[l] && !all_markers;
    assign stale[l] = wait_count[l] == STALE_WAIT;

    always_ff @(posedge clk) begin
      if (!rst_n || !holding || stale[l]) begin
        wait_count[l] <= 3'd0;
      end else begin
        wait_count[l] <= wait_count[l] + 3'd1;
      end
    end
  end

  // search and row pops
  always_comb begin
    state_next = state;
    consume = 4'b0000;
    row_pop = 1'b0;
    row_marker = 1'b0;
    case (state)
      DRAIN: begin
        consume = available;
        if (all_up) begin
          state_next = SEARCH;
        end
      end
      SEARCH: begin
        if (!all_up) begin
          consume = available;
          state_next = DRAIN;
        end else if (all_markers) begin
          consume = 4'b1111;
          row_pop = 1'b1;
          row_marker = 1'b1;
          state_next = ALIGNED;
        end else begin
          consume = available & (~marker | stale);
        end
      end
      default: begin
        // aligned
        if (!all_up) begin
          state_next = DRAIN;
        end else if (mixed) begin
          state_next = SEARCH;
        end else if (all_valid) begin
          consume = 4'b1111;
          row_pop = 1'b1;
          row_marker = all_markers;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DRAIN;
    end else begin
      state <= state_next;
    end
  end

  assign aligned = state == ALIGNED;

endmodule
