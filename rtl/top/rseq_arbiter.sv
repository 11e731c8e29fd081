// Source arbiter: replays every source's plane rotation and picks one source a cycle, round robin.
// Each source compares the head of its queue on the expected plane with its position in the frame
// and asks to emit, discard, skip a hole or skip the position. The state of a granted source is
// written one cycle late: in the next cycle the eligibility uses the advanced values straight from
// its registers, so a source can win back to back, and the stage-1 outputs read the grant's state.
module rseq_arbiter
  import rseq_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [NUM_SOURCES-1:0]           enabled,
  input  logic [12:0]                      frame_cells,
  input  logic [15:0]                      skip_cycles,

  input  logic                             restart_valid,
  input  logic [SOURCE_BITS-1:0]           restart_source,
  input  logic [1:0]                       restart_plane,
  input  logic [1:0]                       restart_next,
  input  logic                             step_valid,
  input  logic [SOURCE_BITS-1:0]           step_source,
  input  logic [1:0]                       step_next,
  output logic [NUM_SOURCES-1:0]           step_request,

  input  logic [3:0]                       set_valid,
  input  logic [3:0][SOURCE_BITS-1:0]      set_source,
  input  logic [3:0]                       set_hole,
  input  logic [3:0]                       set_first,
  input  logic [3:0]                       set_parity,
  input  logic [3:0]                       update_valid,
  input  logic [3:0][SOURCE_BITS-1:0]      update_source,
  input  logic [3:0]                       update_cells_valid,
  input  logic [3:0]                       update_cells,
  input  logic [3:0]                       update_hole,
  input  logic [3:0]                       update_head_valid,
  input  logic [3:0]                       update_first,
  input  logic [3:0]                       update_parity,
  output logic [3:0][NUM_SOURCES-1:0]      nonempty,
  output logic [3:0][NUM_SOURCES-1:0]      hole,

  input  logic [3:0]                       write_yield,
  input  logic [3:0]                       completion_blocked,
  input  logic [3:0]                       drain_claim,
  input  logic                             output_valid,
  input  logic [2:0]                       backing_count,
  input  logic                             status_request,
  output logic                             status_taken,

  output logic [3:0][2:0]                  engine_op,
  output logic [SOURCE_BITS-1:0]           grant_source,
  output logic                             grant_cell,
  output logic                             grant_status,
  output logic [1:0]                       grant_plane,
  output logic [22:0]                      grant_header,
  output logic                             event_skip_hole,
  output logic                             event_skip,
  output logic                             event_discard
);

  localparam int N = NUM_SOURCES;

  // per-source state
  logic [N-1:0][1:0] plane;
  logic [N-1:0][11:0] position;
  logic [N-1:0] frame_end;
  logic [N-1:0] frame_end_next;
  logic [N-1:0] parity;
  logic [N-1:0][1:0] next_start;
  logic [N-1:0] next_known;
  logic [N-1:0] loss;
  logic [N-1:0][3:0] age;

  // per-queue flags
  logic [3:0][N-1:0] head_first;
  logic [3:0][N-1:0] head_parity;

  // grants of the last three cycles
  logic [N-1:0] granted_emit;
  logic [N-1:0] granted_discard;
  logic [N-1:0] granted_hole;
  logic [N-1:0] granted_skip;
  logic granted_status;
  logic [N-1:0] granted_engine;
  logic [N-1:0] granted_any;
  logic [N-1:0] granted_advance;
  logic [N-1:0] stage2_engine;
  logic [N-1:0] stage3_engine;
  logic [1:0] stage2_plane;
  logic [1:0] stage3_plane;
  logic stage2_cell;
  logic stage3_cell;

  assign granted_engine = granted_emit | granted_discard | granted_hole;
  assign granted_any = granted_engine | granted_skip;
  assign granted_advance = granted_emit | granted_hole | granted_skip;

  // previous cycle's grant (stage 1)
  logic [1:0] stage1_plane;
  logic [11:0] stage1_position;
  logic stage1_frame_end;
  logic stage1_frame_end_next;
  logic stage1_loss;
  logic [2:0] stage1_op;

  always_comb begin
    grant_source = '0;
    stage1_plane = '0;
    stage1_position = '0;
    stage1_frame_end = 1'b0;
    stage1_frame_end_next = 1'b0;
    stage1_loss = 1'b0;
    for (int s = 0; s < N; s++) begin
      if (granted_any[s]) begin
        grant_source = grant_source | SOURCE_BITS'(s);
        stage1_plane = stage1_plane | plane[s];
        stage1_position = stage1_position | position[s];
        stage1_frame_end = stage1_frame_end | frame_end[s];
        stage1_frame_end_next = stage1_frame_end_next | frame_end_next[s];
        stage1_loss = stage1_loss | loss[s];
      end
    end
  end

  always_comb begin
    stage1_op = OP_NONE;
    if (|granted_emit) begin
      stage1_op = OP_EMIT;
    end else if (|granted_discard) begin
      stage1_op = OP_DISCARD;
    end else if (|granted_hole) begin
      stage1_op = OP_SKIP_HOLE;
    end
  end

  // The granted source's next position and its frame-end flag two positions on are worked out here
  // once, from the stage-1 values. FRAME_CELLS of at least 16 keeps 0 away from the compared values.
  logic [11:0] frame_last_but_two;
  logic [11:0] advanced_position;
  logic advanced_frame_end_next;

  assign frame_last_but_two = 12'(frame_cells - 13'd3);
  assign advanced_position = stage1_frame_end ? 12'd0 : stage1_position + 12'd1;
  assign advanced_frame_end_next = !stage1_frame_end & !stage1_frame_end_next & (stage1_position == frame_last_but_two);

  for (genvar p = 0; p < 4; p++) begin : g_engine_op
    assign engine_op[p] = (stage1_plane == 2'(p)) ? stage1_op : OP_NONE;
  end

  assign grant_cell = |granted_emit;
  assign grant_status = granted_status;
  assign grant_plane = stage1_plane;
  assign grant_header = {stage1_position, stage1_loss, stage1_position == 12'd0, stage1_plane, 7'(grant_source)};
  assign event_skip_hole = |granted_hole;
  assign event_skip = |granted_skip;
  assign event_discard = |granted_discard;

  // plane resources
  logic [3:0] engine_yield;
  logic [3:0] emit_blocked;

  assign engine_yield = completion_blocked | drain_claim;
  assign emit_blocked = engine_yield | write_yield;

  // egress room
  logic [3:0] cells_held;
  logic entry_free;
  logic status_go;

  assign cells_held = 4'(output_valid) + 4'(backing_count) + 4'(grant_cell | granted_status) + 4'(stage2_cell) + 4'(stage3_cell);
  assign entry_free = cells_held < 4'(EGRESS_CELLS);
  assign status_go = status_request & entry_free;
  assign status_taken = status_go;

  // skip time-out tick
  // The tick comes every SKIP_CYCLES / 8 cycles, rounded up, and a skip is due at the ninth tick.
  logic [12:0] tick_period;
  logic [12:0] tick_count;
  logic tick;

  assign tick_period = 13'((17'(skip_cycles) + 17'd7) >> 3);
  assign tick = tick_count >= tick_period - 13'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
    end else begin
      tick_count <= tick ? 13'd0 : tick_count + 13'd1;
    end
  end

  // eligibility
  logic [N-1:0] request;
  logic [N-1:0] wants_emit;
  logic [N-1:0] wants_discard;
  logic [N-1:0] wants_hole;
  logic [N-1:0] wants_skip;
  logic [N-1:0] waiting;
  logic [N-1:0][1:0] advanced_plane;


  for (genvar s = 0; s < N; s++) begin : g_source
    logic advance;
    logic [1:0] expected;
    logic first_four;
    logic last;
    logic frame_parity;
    logic known;
    logic head_cell;
    logic hole_head;
    logic flag_first;
    logic flag_parity;
    logic parity_match;
    logic busy;
    logic ready;
    logic advance_ok;
    logic others_hold;
    logic act_emit;
    logic act_discard;
    logic act_skip;

    assign advance = granted_advance[s];
    assign advanced_plane[s] = frame_end[s] ? next_start[s] : plane[s] + 2'd1;
    assign expected = advance ? advanced_plane[s] : plane[s];
    assign first_four = advance ? (frame_end[s] | (position[s] < 12'd3)) : (position[s] < 12'd4);
    assign last = advance ? frame_end_next[s] : frame_end[s];
    assign frame_parity = parity[s] ^ (advance & frame_end[s]);
    assign known = next_known[s] & !(advance & frame_end[s]);

    assign head_cell = nonempty[expected][s];
    assign hole_head = hole[expected][s];
    assign flag_first = head_first[expected][s];
    assign flag_parity = head_parity[expected][s];
    assign parity_match = flag_parity == frame_parity;

    assign busy = (granted_engine[s] & (plane[s] == expected)) | (stage2_engine[s] & (stage2_plane == expected)) | (stage3_engine[s] & (stage3_plane == expected));
    assign ready = enabled[s] & !busy;
    assign advance_ok = !last | known;
    assign others_hold = (nonempty[0][s] & (expected != 2'd0)) | (nonempty[1][s] & (expected != 2'd1)) | (nonempty[2][s] & (expected != 2'd2)) | (nonempty[3][s] & (expected != 2'd3));

    assign act_emit = !hole_head & head_cell & parity_match & (flag_first == first_four);
    assign act_discard = !hole_head & head_cell & ((parity_match & flag_first & !first_four) | (!parity_match & !flag_first));
    assign act_skip = !hole_head & ((head_cell & ((parity_match & !flag_first & first_four) | (!parity_match & flag_first))) | (!head_cell & waiting[s] & (age[s] == 4'd9)));

    assign wants_hole[s] = ready & hole_head & !engine_yield[expected] & advance_ok;
    assign wants_emit[s] = ready & act_emit & !emit_blocked[expected] & entry_free & advance_ok;
    assign wants_discard[s] = ready & act_discard & !engine_yield[expected];
    assign wants_skip[s] = ready & act_skip & advance_ok;
    assign request[s] = (wants_hole[s] | wants_emit[s] | wants_discard[s] | wants_skip[s]) & !status_go;
    assign waiting[s] = ready & !head_cell & !hole_head & others_hold;
  end

  // round robin
  logic [N-1:0] pointer;
  logic [N-1:0] grant;

  rseq_round_robin #(
    .WIDTH(N)
  ) u_round_robin (
    .request(request),
    .pointer(pointer),
    .grant(grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= N'(1);
      granted_emit <= '0;
      granted_discard <= '0;
      granted_hole <= '0;
      granted_skip <= '0;
      granted_status <= 1'b0;
      stage2_engine <= '0;
      stage3_engine <= '0;
      stage2_plane <= '0;
      stage3_plane <= '0;
      stage2_cell <= 1'b0;
      stage3_cell <= 1'b0;
    end else begin
      if (|request) begin
        pointer <= {grant[N-2:0], grant[N-1]};
      end
      granted_emit <= grant & wants_emit;
      granted_discard <= grant & wants_discard;
      granted_hole <= grant & wants_hole;
      granted_skip <= grant & wants_skip;
      granted_status <= status_go;
      stage2_engine <= granted_engine;
      stage3_engine <= stage2_engine;
      stage2_plane <= stage1_plane;
      stage3_plane <= stage2_plane;
      stage2_cell <= grant_cell | granted_status;
      stage3_cell <= stage2_cell;
    end
  end

  // source state, one cycle behind the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane <= '0;
      position <= '0;
      frame_end <= '0;
      frame_end_next <= '0;
      parity <= '0;
      next_start <= '0;
      next_known <= '0;
      loss <= '0;
      age <= '0;
      step_request <= '0;
    end else begin
      for (int s = 0; s < N; s++) begin
        if (granted_advance[s]) begin
          plane[s] <= advanced_plane[s];
          position[s] <= advanced_position;
          frame_end[s] <= frame_end_next[s];
          frame_end_next[s] <= advanced_frame_end_next;
          parity[s] <= parity[s] ^ frame_end[s];
          next_known[s] <= next_known[s] & !frame_end[s];
          step_request[s] <= step_request[s] | frame_end[s];
        end
        if (granted_emit[s]) begin
          loss[s] <= 1'b0;
        end
        if (granted_hole[s] | granted_skip[s]) begin
          loss[s] <= 1'b1;
        end
        if (step_valid && step_source == SOURCE_BITS'(s)) begin
          next_start[s] <= step_next;
          next_known[s] <= 1'b1;
          step_request[s] <= 1'b0;
        end
        if (restart_valid && restart_source == SOURCE_BITS'(s)) begin
          plane[s] <= restart_plane;
          position[s] <= '0;
          frame_end[s] <= 1'b0;
          frame_end_next[s] <= 1'b0;
          parity[s] <= 1'b0;
          next_start[s] <= restart_next;
          next_known[s] <= 1'b1;
          loss[s] <= 1'b0;
          step_request[s] <= 1'b0;
        end
        if (waiting[s] & !grant[s]) begin
          age[s] <= (tick && age[s] != 4'd9) ? age[s] + 4'd1 : age[s];
        end else begin
          age[s] <= 4'd0;
        end
      end
    end
  end

  // queue flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonempty <= '0;
      hole <= '0;
      head_first <= '0;
      head_parity <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < N; s++) begin
          if (update_valid[p] && update_source[p] == SOURCE_BITS'(s)) begin
            if (update_cells_valid[p]) begin
              nonempty[p][s] <= update_cells[p];
            end
            hole[p][s] <= update_hole[p];
            if (update_head_valid[p]) begin
              head_first[p][s] <= update_first[p];
              head_parity[p][s] <= update_parity[p];
            end
          end
          // The engine's Q2 set comes from the later operation, so it wins at a shared edge.
          if (set_valid[p] && set_source[p] == SOURCE_BITS'(s)) begin
            if (set_hole[p]) begin
              hole[p][s] <= 1'b1;
            end else begin
              nonempty[p][s] <= 1'b1;
              head_first[p][s] <= set_first[p];
              head_parity[p][s] <= set_parity[p];
            end
          end
        end
      end
    end
  end

  // arbiter checks
  one_grant: assert property (@(posedge clk) disable iff (!rst_n) $onehot0({granted_any, granted_status}))
    else $error("more than one grant in a cycle");
  egress_bounded: assert property (@(posedge clk) disable iff (!rst_n) cells_held <= 4'(EGRESS_CELLS))
    else $error("egress holds more than %0d cells", EGRESS_CELLS);
  frame_end_known: assert property (@(posedge clk) disable iff (!rst_n) (granted_advance & frame_end & ~next_known) == '0)
    else $error("a frame ended before its next start plane was known");

endmodule
