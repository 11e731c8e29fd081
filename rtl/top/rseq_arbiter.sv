// Source arbiter: replays every source's plane rotation and picks one source a cycle, round robin,
// to emit, discard or skip a position. Each source compares the frame number and first flag of its
// queue head on the expected plane with its own frame and position. The state of a granted source
// is written one cycle late: in the next cycle the eligibility uses the advanced values straight
// from its registers, so a source can win back to back, and the stage-1 outputs read the grant's
// state. A lone head hole is skipped by the first round robin, and while no other source asks it,
// so is a longer hole or a later-frame position whose run could not reach round the four planes. A
// second round robin takes the other sources whose head is a run of holes or a cell of a later
// frame, so their positions are passed beside the first one's grants, up to 60 positions in one
// grant, a grant every three cycles, and every two cycles while each run crosses a frame end.
module rseq_arbiter
  import rseq_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [NUM_SOURCES-1:0]           enabled,
  input  logic [NUM_SOURCES-1:0]           backlog_far,
  input  logic [NUM_SOURCES-1:0]           late,
  input  logic [3:0]                       aligned,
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
  input  logic [3:0][LEVEL_BITS-1:0]       set_holes,
  input  logic [3:0]                       set_first,
  input  logic [3:0][FRAME_BITS-1:0]       set_frame,
  input  logic [3:0]                       update_valid,
  input  logic [3:0][SOURCE_BITS-1:0]      update_source,
  input  logic [3:0]                       update_cells_valid,
  input  logic [3:0]                       update_cells,
  input  logic [3:0][LEVEL_BITS-1:0]       update_holes,
  input  logic [3:0]                       update_head_valid,
  input  logic [3:0]                       update_first,
  input  logic [3:0][FRAME_BITS-1:0]       update_frame,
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
  output logic [3:0][SOURCE_BITS-1:0]      engine_source,
  output logic [3:0][LEVEL_BITS-1:0]       engine_holes,
  output logic [NUM_SOURCES-1:0]           frame_done,
  output logic                             timeout_valid,
  output logic [SOURCE_BITS-1:0]           timeout_source,
  output logic [SOURCE_BITS-1:0]           event_source,
  output logic                             grant_cell,
  output logic                             grant_status,
  output logic [1:0]                       grant_plane,
  output logic [22:0]                      grant_header,
  output logic [5:0]                       event_skip_hole,
  output logic [6:0]                       event_skip,
  output logic                             event_discard
);

  localparam int N = NUM_SOURCES;

  // per-source state
  logic [N-1:0][1:0] plane;
  logic [N-1:0][11:0] position;
  logic [N-1:0] frame_end;
  logic [N-1:0] frame_end_next;
  logic [N-1:0][FRAME_BITS-1:0] frame;
  logic [N-1:0][1:0] next_start;
  logic [N-1:0] next_known;
  logic [N-1:0] loss;
  logic [N-1:0] back_half;
  logic [N-1:0][3:0] age;
  logic [3:0] down_settled;

  // per-queue flags
  // A queue's hole level is its head holes, coarse from 14 on (hole_level_code in rseq_pkg).
  logic [3:0][N-1:0] head_first;
  logic [3:0][N-1:0][FRAME_BITS-1:0] head_frame;
  logic [3:0][N-1:0][LEVEL_BITS-1:0] hole_level;

  // Each queue's head frame less its source's frame, modulo 64, as three flags, worked out for
  // every queue from registers alone, so that the eligibility and the hole run select flags by
  // plane and source instead of frame numbers: head_near for an offset of 0 or 1, head_behind for
  // 62 or 63, and head_odd for its lowest bit. head_later is a later frame, 1 to 61.
  logic [3:0][N-1:0] head_near;
  logic [3:0][N-1:0] head_behind;
  logic [3:0][N-1:0] head_odd;
  logic [3:0][N-1:0] head_later;

  for (genvar p = 0; p < 4; p++) begin : g_head_offset
    for (genvar s = 0; s < N; s++) begin : g_queue
      logic [FRAME_BITS-1:0] offset;

      assign offset = head_frame[p][s] - frame[s];
      assign head_near[p][s] = offset[FRAME_BITS-1:1] == '0;
      assign head_behind[p][s] = &offset[FRAME_BITS-1:1];
      assign head_odd[p][s] = offset[0];
      assign head_later[p][s] = !(head_near[p][s] & !offset[0]) & !head_behind[p][s];
    end
  end

  // grants of the last three cycles
  logic [N-1:0] granted_emit;
  logic [N-1:0] granted_discard;
  logic [N-1:0] granted_skip;
  logic [N-1:0] granted_hole;
  logic granted_status;
  logic granted_timeout;
  logic granted_realign;
  logic [N-1:0] granted_engine;
  logic [N-1:0] granted_any;
  logic [N-1:0] granted_advance;
  logic [N-1:0] stage2_engine;
  logic [N-1:0] stage3_engine;
  logic [1:0] stage2_plane;
  logic [1:0] stage3_plane;
  logic stage2_single;
  logic stage3_single;
  logic stage2_cell;
  logic stage3_cell;

  // hole grants of the last three cycles and the planes whose engines they take
  logic [N-1:0] hole_granted;
  logic [N-1:0] hole_stage2;
  logic [N-1:0] hole_stage3;
  logic [N-1:0] hole_stage4;
  logic [3:0] hole_stage2_planes;
  logic [3:0] hole_stage3_planes;
  logic [3:0] hole_stage4_planes;

  assign granted_engine = granted_emit | granted_discard | granted_hole;
  assign granted_any = granted_engine | granted_skip;
  assign granted_advance = granted_emit | granted_hole | granted_skip;

  // previous cycle's grant (stage 1)
  logic [SOURCE_BITS-1:0] grant_source;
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

  // back half of the frame
  // A position from FRAME_CELLS / 2 on. The advance compares the old position against one less, to
  // keep the adder out of the compare.
  logic [11:0] half_position;
  logic [11:0] half_position_less_one;
  logic advanced_back_half;

  assign half_position = frame_cells[12:1];
  assign half_position_less_one = half_position - 12'd1;
  assign advanced_back_half = !stage1_frame_end & (stage1_position >= half_position_less_one);

  // hole run, stage 1
  // The run starts at the granted source's position on its own plane and goes on over the planes in
  // turn while each has a head hole left, or holds a cell of a later frame, whose plane has lost
  // the rest of this frame. So it is the least of 4 x level + offset over the planes with holes. It
  // goes up to the frame's last position and takes it too, crossing the frame end, when the next
  // frame's start plane is known: a step of the seed engine written in this cycle counts, so a run
  // granted as soon as the source's earlier run crossed finds the start it asked for. Otherwise it
  // stops before the last position. It never goes into the next frame. A plane with an EMT or DSC
  // of the source in flight, a record kept out of Q1 or a drain claim takes no part. A lone hole
  // of the source in flight is taken off its plane's level like the holes of earlier runs.
  logic [N-1:0] step_here;
  logic [SOURCE_BITS-1:0] hole_source;
  logic [1:0] hole_plane;
  logic [11:0] hole_position;
  logic hole_known;
  logic [3:0][LEVEL_BITS-1:0] hole_levels;
  logic [3:0] hole_cells;
  logic [3:0] hole_head_later;
  logic [3:0] hole_later;
  logic [3:0] hole_in_flight;
  logic [3:0] hole_single_flight;
  logic [3:0][5:0] hole_reach;
  logic [5:0] hole_run;
  logic [11:0] hole_room;
  logic hole_crossing;
  logic [5:0] hole_length;
  logic [3:0] hole_planes;
  logic [3:0] hole_spent;

  logic [3:0] hole_blocked;

  for (genvar s = 0; s < N; s++) begin : g_step_here
    assign step_here[s] = step_valid & (step_source == SOURCE_BITS'(s));
  end

  always_comb begin
    hole_source = '0;
    hole_plane = '0;
    hole_position = '0;
    hole_known = 1'b0;
    hole_levels = '0;
    hole_cells = '0;
    hole_head_later = '0;
    hole_in_flight = '0;
    hole_single_flight = '0;
    for (int s = 0; s < N; s++) begin
      if (hole_granted[s]) begin
        hole_source = hole_source | SOURCE_BITS'(s);
        hole_plane = hole_plane | plane[s];
        hole_position = hole_position | position[s];
        hole_known = hole_known | next_known[s] | step_here[s];
        for (int p = 0; p < 4; p++) begin
          hole_levels[p] = hole_levels[p] | hole_level[p][s];
          hole_cells[p] = hole_cells[p] | nonempty[p][s];
          hole_head_later[p] = hole_head_later[p] | head_later[p][s];
        end
        hole_in_flight = hole_in_flight | ({4{stage2_engine[s] & !stage2_single}} & (4'd1 << stage2_plane))
          | ({4{stage3_engine[s] & !stage3_single}} & (4'd1 << stage3_plane));
        hole_single_flight = hole_single_flight | ({4{stage2_engine[s] & stage2_single}} & (4'd1 << stage2_plane));
      end
    end
  end

  // The source's earlier run may still be in its engines, and the levels take its holes only once
  // its SKH has written the level from Q2 in the run's G+4, so they are taken off here. A level of
  // 15 stands for at least 30 holes, and one run or lone hole of the source with at most 15 holes
  // a plane is in flight, so it leaves 15 whatever is in flight. A level of 14 less the holes in
  // flight is a lower bound.
  logic [3:0][LEVEL_BITS-1:0] hole_pending;
  logic [3:0][LEVEL_BITS-1:0] hole_left;
  logic [3:0][LEVEL_BITS-1:0] hole_stage4_counts;

  for (genvar p = 0; p < 4; p++) begin : g_hole_left
    assign hole_pending[p] = ((|(hole_granted & hole_stage3)) ? hole_stage3_counts[p] : '0) + ((|(hole_granted & hole_stage4)) ? hole_stage4_counts[p] : '0)
      + LEVEL_BITS'(hole_single_flight[p]);
    assign hole_left[p] = (&hole_levels[p]) ? '1 : ((hole_levels[p] > hole_pending[p]) ? hole_levels[p] - hole_pending[p] : '0);
  end

  for (genvar p = 0; p < 4; p++) begin : g_hole_later
    assign hole_later[p] = hole_cells[p] & (hole_levels[p] == '0) & hole_head_later[p];
  end

  always_comb begin
    hole_run = 6'd63;
    for (int offset = 0; offset < 4; offset++) begin
      logic [1:0] target;
      logic [LEVEL_BITS-1:0] level;
      logic free;
      target = hole_plane + 2'(offset);
      level = hole_left[target];
      free = offset == 0 || !(hole_in_flight[target] || hole_blocked[target]);
      if (!free) begin
        level = '0;
      end
      if (free && hole_later[target]) begin
        hole_reach[offset] = 6'd63;
      end else begin
        hole_reach[offset] = 6'({level, 2'(offset)});
      end
      if (hole_reach[offset] < hole_run) begin
        hole_run = hole_reach[offset];
      end
    end
  end

  // hole_room counts the positions after the source's own up to the frame's last.
  assign hole_room = 12'(frame_cells - 13'd1) - hole_position;
  assign hole_crossing = hole_known & (12'(hole_run) > hole_room);
  assign hole_length = (12'(hole_run) > hole_room) ? 6'(hole_room) + 6'(hole_known) : hole_run;
  // A plane is spent when the run takes its head holes to the last one, that is when the plane's
  // first position after its holes, 4 x left + offset, lies within three positions after the run.
  // The source may come back for a new run while the SKH of this one is in flight, on every other
  // plane of the run, since stage 1 takes the holes in flight off the levels.
  for (genvar p = 0; p < 4; p++) begin : g_hole_planes
    logic [1:0] offset;

    assign offset = 2'(p) - hole_plane;
    assign hole_planes[p] = (hole_left[p] != '0) & (hole_length > 6'(offset));
    assign hole_spent[p] = hole_planes[p] & (7'({hole_left[p], offset}) <= 7'(hole_length) + 7'd3);
  end

  // hole run, stage 2: the source's new state, and the yield of the run's planes
  // The run's length and planes are registered first, and its arithmetic follows here.
  logic [SOURCE_BITS-1:0] hole_stage2_source;
  logic [1:0] hole_stage2_old_plane;
  logic [11:0] hole_stage2_old_position;
  logic hole_stage2_crossing;
  logic [1:0] hole_stage2_next_start;
  logic [5:0] hole_stage2_length;
  logic [1:0] hole_stage2_plane;
  logic [11:0] hole_stage2_position;
  logic hole_stage2_frame_end;
  logic hole_stage2_frame_end_next;
  logic hole_stage2_back_half;
  logic [5:0] hole_stage2_holes;
  logic [5:0] hole_stage2_skips;
  logic [3:0][LEVEL_BITS-1:0] hole_stage2_counts;
  logic [3:0] hole_stage2_spent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hole_stage2_source <= '0;
      hole_stage2_old_plane <= '0;
      hole_stage2_old_position <= '0;
      hole_stage2_crossing <= 1'b0;
      hole_stage2_length <= '0;
      hole_stage2_spent <= '0;
    end else begin
      hole_stage2_source <= hole_source;
      hole_stage2_old_plane <= hole_plane;
      hole_stage2_old_position <= hole_position;
      hole_stage2_crossing <= hole_crossing;
      hole_stage2_length <= (|hole_granted) ? hole_length : 6'd0;
      hole_stage2_spent <= hole_spent & {4{|hole_granted}};
    end
  end

  // A crossing run's start plane is the source's own register by now, since a step that stage 1
  // counted has been written.
  always_comb begin
    hole_stage2_next_start = '0;
    for (int s = 0; s < N; s++) begin
      if (hole_stage2[s]) begin
        hole_stage2_next_start = hole_stage2_next_start | next_start[s];
      end
    end
  end

  assign hole_stage2_plane = hole_stage2_crossing ? hole_stage2_next_start : hole_stage2_old_plane + 2'(hole_stage2_length);
  assign hole_stage2_position = hole_stage2_crossing ? 12'd0 : hole_stage2_old_position + 12'(hole_stage2_length);
  assign hole_stage2_frame_end = !hole_stage2_crossing & (hole_stage2_position == 12'(frame_cells - 13'd1));
  assign hole_stage2_frame_end_next = !hole_stage2_crossing & (hole_stage2_position == 12'(frame_cells - 13'd2));
  assign hole_stage2_back_half = !hole_stage2_crossing & (hole_stage2_position >= half_position);

  always_comb begin
    hole_stage2_counts = '0;
    hole_stage2_holes = '0;
    for (int p = 0; p < 4; p++) begin
      logic [1:0] offset;
      offset = 2'(p) - hole_stage2_old_plane;
      if (hole_stage2_planes[p]) begin
        hole_stage2_counts[p] = LEVEL_BITS'(((hole_stage2_length - 6'(offset) - 6'd1) >> 2) + 6'd1);
      end
      hole_stage2_holes = hole_stage2_holes + 6'(hole_stage2_counts[p]);
    end
  end

  assign hole_stage2_skips = hole_stage2_length - hole_stage2_holes;

  // hole run, stage 3: the run's SKH operations
  // The main grant yields the run's planes in its stage 2, so they never meet an EMT or DSC in an
  // engine.
  logic [SOURCE_BITS-1:0] hole_stage3_source;
  logic [3:0][LEVEL_BITS-1:0] hole_stage3_counts;
  logic [3:0] hole_stage3_spent;
  logic [3:0] hole_stage4_spent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hole_stage3_source <= '0;
      hole_stage3_counts <= '0;
      hole_stage4_counts <= '0;
      hole_stage3_spent <= '0;
      hole_stage4_spent <= '0;
    end else begin
      hole_stage3_source <= hole_stage2_source;
      hole_stage3_counts <= hole_stage2_counts;
      hole_stage4_counts <= hole_stage3_counts;
      hole_stage3_spent <= hole_stage2_spent;
      hole_stage4_spent <= hole_stage3_spent;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_engine_op
    logic hole_here;

    assign hole_here = hole_stage3_planes[p];
    assign engine_op[p] = hole_here ? OP_SKIP_HOLE : ((stage1_plane == 2'(p)) ? stage1_op : OP_NONE);
    assign engine_source[p] = hole_here ? hole_stage3_source : grant_source;
    assign engine_holes[p] = hole_here ? hole_stage3_counts[p] : LEVEL_BITS'(granted_realign ? 2 : 1);
  end

  assign frame_done = (granted_advance & frame_end) | (hole_stage2 & {N{hole_stage2_crossing}});

  // a position skipped with its expected queue empty
  assign timeout_valid = granted_timeout;
  assign timeout_source = grant_source;
  assign event_source = grant_source;

  assign grant_cell = |granted_emit;
  assign grant_status = granted_status;
  assign grant_plane = stage1_plane;
  assign grant_header = {stage1_position, stage1_loss, stage1_position == 12'd0, stage1_plane, 7'(grant_source)};
  assign event_skip_hole = hole_stage2_holes + 6'(|granted_hole);
  assign event_skip = 7'(|granted_skip) + 7'(hole_stage2_skips);
  assign event_discard = |granted_discard;

  // plane resources
  logic [3:0] engine_yield;
  logic [3:0] emit_blocked;

  assign engine_yield = completion_blocked | drain_claim | hole_stage2_planes;
  assign emit_blocked = engine_yield | write_yield;

  // A run's SKH can keep a waiting record out of Q1 once, and the record then makes the run yield.
  assign hole_blocked = completion_blocked | drain_claim;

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

  // first round robin's requests in the previous cycle
  // A sole requester was granted, so its grant names it.
  logic requests_none;
  logic requests_solo;

  // eligibility
  logic [N-1:0] request;
  logic [N-1:0] hole_request;
  logic [N-1:0] wants_emit;
  logic [N-1:0] wants_discard;
  logic [N-1:0] wants_hole;
  logic [N-1:0] wants_single;
  logic [N-1:0] wants_later;
  logic [N-1:0] wants_onward;
  logic [N-1:0] wants_skip;
  logic [N-1:0] head_early;
  logic [N-1:0] waiting;
  logic [N-1:0] nonempty_expected;
  logic [N-1:0][1:0] advanced_plane;


  for (genvar s = 0; s < N; s++) begin : g_source
    logic advance;
    logic [1:0] expected;
    logic first_four;
    logic last;
    logic crossing;
    logic near;
    logic behind;
    logic odd;
    logic known;
    logic head_cell;
    logic hole_head;
    logic flag_first;
    logic offset_odd;
    logic same_frame;
    logic earlier_frame;
    logic later_frame;
    logic leading;
    logic early;
    logic taken_same;
    logic taken_later;
    logic stale_head;
    logic busy;
    logic ready;
    logic busy_run;
    logic ready_run;
    logic advance_ok;
    logic others_hold;
    logic [3:0] settling;
    logic [3:0] held;
    logic outage_due;
    logic [1:0] following;
    logic short_run;
    logic alone;
    logic single;
    logic act_emit;
    logic act_discard;
    logic act_skip;

    assign advance = granted_advance[s];
    assign advanced_plane[s] = frame_end[s] ? next_start[s] : plane[s] + 2'd1;
    assign expected = advance ? advanced_plane[s] : plane[s];
    assign first_four = advance ? (frame_end[s] | (position[s] < 12'd3)) : (position[s] < 12'd4);
    assign last = advance ? frame_end_next[s] : frame_end[s];
    assign crossing = advance & frame_end[s];
    assign known = next_known[s] & !(advance & frame_end[s]);

    assign head_cell = nonempty[expected][s];
    assign nonempty_expected[s] = head_cell;
    assign hole_head = hole_level[expected][s] != '0;
    assign flag_first = head_first[expected][s];

    // The head's frame less the expected one, modulo 64: 0 is this frame, 62 and 63 are the two
    // before it and 1 to 61 are later frames. The expected frame is the source's, or the next one
    // where the advance crosses the frame end, which takes one off the queue's offset: 1 is then
    // this frame, and 63 and 0 the two before it.
    assign near = head_near[expected][s];
    assign behind = head_behind[expected][s];
    assign odd = head_odd[expected][s];
    assign same_frame = near & (odd == crossing);
    assign earlier_frame = crossing ? ((behind & odd) | (near & !odd)) : behind;
    assign later_frame = !same_frame & !earlier_frame;
    assign offset_odd = odd ^ crossing;

    // A head numbered one or two frames before the expected one is a queue that lost its plane's
    // share of a whole frame and the next first cell without trace, since no cell within the skew
    // bound can be that early. It is taken two frames on (62 as this frame, 63 as the next), and the
    // EMT or DSC that takes it tells the engine to move the queue on. After a position of the source
    // was skipped empty, the next such head may be the late cell of that position instead, and it
    // is discarded as before. A head taken as the next frame skips singly and starts no run.
    //
    // A late cell lags its position by less than half a frame, so it is numbered one frame before
    // the expected one, and only while the source is in the front half of its frame. A head
    // numbered two frames before, or one frame before from the back half on, is the cell of a
    // realigned plane that leads the others across a frame end, which a stale queue numbers from
    // the frame before. It is taken two frames on even after an empty skip.
    assign leading = back_half[s] & !crossing;
    assign early = earlier_frame & (!offset_odd | !late[s] | leading);
    assign taken_same = same_frame | (earlier_frame & !offset_odd);
    assign taken_later = earlier_frame & offset_odd & (!late[s] | leading);
    assign stale_head = earlier_frame & offset_odd & late[s] & !leading;

    // A source in a hole run's first two stages waits, since its state is written at the end of
    // the second. A grant of the first round robin waits for the flags of a plane of the run, but
    // a new run only where the run takes the plane's last head hole, since the run's stage 1 takes
    // the holes in flight off the levels. So a source can pass a run every three cycles, and an
    // onward run two cycles after a crossing one.
    assign busy_run = (granted_engine[s] & (plane[s] == expected)) | (stage2_engine[s] & (stage2_plane == expected)) | (stage3_engine[s] & (stage3_plane == expected))
      | hole_granted[s] | hole_stage2[s];
    assign busy = busy_run | (hole_stage3[s] & hole_stage3_planes[expected]) | (hole_stage4[s] & hole_stage4_planes[expected]);
    assign ready = enabled[s] & !busy;
    assign ready_run = enabled[s] & !(busy_run | (hole_stage3[s] & hole_stage3_spent[expected]) | (hole_stage4[s] & hole_stage4_spent[expected]));
    assign advance_ok = !last | known;
    assign others_hold = ((nonempty[0][s] | hole[0][s]) & (expected != 2'd0)) | ((nonempty[1][s] | hole[1][s]) & (expected != 2'd1))
      | ((nonempty[2][s] | hole[2][s]) & (expected != 2'd2)) | ((nonempty[3][s] | hole[3][s]) & (expected != 2'd3));

    // The flags of a plane with a dequeue of the source in flight still show its last item, so the
    // skip after an alignment loss counts only the other planes that settled.
    assign settling = ({4{granted_engine[s]}} & (4'd1 << stage1_plane)) | ({4{stage2_engine[s]}} & (4'd1 << stage2_plane))
      | ({4{stage3_engine[s]}} & (4'd1 << stage3_plane)) | ({4{hole_stage3[s]}} & hole_stage3_planes) | ({4{hole_stage4[s]}} & hole_stage4_planes);
    assign held = {nonempty[3][s] | hole[3][s], nonempty[2][s] | hole[2][s], nonempty[1][s] | hole[1][s], nonempty[0][s] | hole[0][s]}
      & ~settling & ~(4'd1 << expected);
    assign outage_due = down_settled[expected] & (|held);

    assign act_emit = !hole_head & head_cell & taken_same & (flag_first == first_four);
    assign act_discard = !hole_head & head_cell & ((taken_same & flag_first & !first_four) | stale_head);
    // A source whose arrivals run more than 30 frames ahead has lost the cell of an empty expected
    // queue, since no plane lags that far, and so has a source whose expected plane is out of
    // alignment, so its position goes at once instead of at the time-out.
    assign act_skip = !hole_head & ((head_cell & taken_same & !flag_first & first_four) | (head_cell & taken_later)
      | (!head_cell & waiting[s] & ((age[s] == 4'd9) | backlog_far[s] | outage_due)));

    // A lone hole goes back to back with the source's cells, so a source whose holes and cells
    // alternate keeps one position a cycle. A run holds its source for three cycles, and for five
    // before it may come back to one of the run's planes, so a longer hole or a later-frame position
    // also goes singly where not all three next planes hold head holes. It does so only while no
    // other source asked the first round robin, since singles of many sources would take its
    // emission slots. A frame end is no reason for a single, because a single's plane stays in
    // flight while the next frame's run is sized, and the run stops short there.
    assign following = expected + 2'd1;
    assign short_run = !(hole[following][s] & hole[following + 2'd1][s] & hole[following + 2'd2][s]);
    assign alone = requests_none | (requests_solo & granted_any[s]);
    assign single = (hole_level[expected][s] == LEVEL_BITS'(1)) | (hole_head & short_run & alone);
    assign wants_single[s] = ready & single & !engine_yield[expected] & advance_ok;
    assign wants_hole[s] = ready_run & hole_head & !single & !hole_blocked[expected] & advance_ok;
    assign wants_later[s] = ready_run & !hole_head & head_cell & later_frame & !(short_run & alone) & advance_ok;
    assign wants_emit[s] = ready & act_emit & !emit_blocked[expected] & entry_free & advance_ok;
    assign wants_discard[s] = ready & act_discard & !engine_yield[expected];
    assign wants_skip[s] = ready & (act_skip | (!hole_head & head_cell & later_frame & short_run & alone)) & advance_ok;
    assign request[s] = (wants_emit[s] | wants_discard[s] | wants_single[s] | wants_skip[s]) & !status_go;
    assign hole_request[s] = wants_hole[s] | wants_later[s] | wants_onward[s];
    assign waiting[s] = ready & !head_cell & !hole_head & others_hold;
    assign head_early[s] = early & head_cell & !hole_head;
  end

  // onward runs
  // The run in G+2 takes Q1 of every plane of the run in the next cycle, so a record kept out of
  // Q1 blocks the next run's first plane unless it takes Q1 in this cycle. Any engine grant of the
  // first round robin counts, whatever its plane, to keep this off the grant's plane mux.
  logic [3:0] onward_blocked;

  for (genvar p = 0; p < 4; p++) begin : g_onward_blocked
    assign onward_blocked[p] = (completion_blocked[p] & (hole_stage3_planes[p] | (|granted_engine))) | drain_claim[p];
  end

  // A run that crossed its frame end with holes left on the next frame's start plane lets its
  // source ask for the next run in its G+2, from registered flags alone. The new state is written
  // at the end of G+2, so the next run's stage 1 reads it, and the step that the crossing asked
  // for in G+1 is written in that stage. A lone source then passes a frame of holes every two
  // cycles, which is as often as the seed engine steps.
  for (genvar s = 0; s < N; s++) begin : g_onward
    logic [1:0] landing;

    assign landing = next_start[s];
    assign wants_onward[s] = hole_stage2[s] & enabled[s] & hole_stage2_crossing & hole_stage2_planes[landing]
      & !hole_stage2_spent[landing] & !onward_blocked[landing];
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

  // round robin of hole runs and later-frame skips
  logic [N-1:0] hole_pointer;
  logic [N-1:0] hole_grant;

  rseq_round_robin #(
    .WIDTH(N)
  ) u_hole_round_robin (
    .request(hole_request),
    .pointer(hole_pointer),
    .grant(hole_grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= N'(1);
      hole_pointer <= N'(1);
      requests_none <= 1'b1;
      requests_solo <= 1'b1;
      granted_emit <= '0;
      granted_discard <= '0;
      granted_skip <= '0;
      granted_hole <= '0;
      hole_granted <= '0;
      hole_stage2 <= '0;
      hole_stage3 <= '0;
      hole_stage4 <= '0;
      hole_stage2_planes <= '0;
      hole_stage3_planes <= '0;
      hole_stage4_planes <= '0;
      granted_status <= 1'b0;
      granted_timeout <= 1'b0;
      granted_realign <= 1'b0;
      stage2_engine <= '0;
      stage3_engine <= '0;
      stage2_plane <= '0;
      stage3_plane <= '0;
      stage2_single <= 1'b0;
      stage3_single <= 1'b0;
      stage2_cell <= 1'b0;
      stage3_cell <= 1'b0;
    end else begin
      if (|request) begin
        pointer <= {grant[N-2:0], grant[N-1]};
      end
      requests_none <= request == '0;
      requests_solo <= (request & (request - N'(1))) == '0;
      if (|hole_request) begin
        hole_pointer <= {hole_grant[N-2:0], hole_grant[N-1]};
      end
      granted_emit <= grant & wants_emit;
      granted_discard <= grant & wants_discard;
      granted_skip <= grant & wants_skip;
      granted_hole <= grant & wants_single;
      hole_granted <= hole_grant;
      hole_stage2 <= hole_granted;
      hole_stage3 <= hole_stage2;
      hole_stage4 <= hole_stage3;
      hole_stage2_planes <= hole_planes & {4{|hole_granted}};
      hole_stage3_planes <= hole_stage2_planes;
      hole_stage4_planes <= hole_stage3_planes;
      granted_status <= status_go;
      granted_timeout <= |(grant & wants_skip & ~nonempty_expected);
      granted_realign <= |(grant & head_early);
      stage2_engine <= granted_engine;
      stage3_engine <= stage2_engine;
      stage2_plane <= stage1_plane;
      stage3_plane <= stage2_plane;
      stage2_single <= |granted_hole;
      stage3_single <= stage2_single;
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
      frame <= '0;
      next_start <= '0;
      next_known <= '0;
      loss <= '0;
      back_half <= '0;
      age <= '0;
      step_request <= '0;
    end else begin
      for (int s = 0; s < N; s++) begin
        if (granted_advance[s]) begin
          plane[s] <= advanced_plane[s];
          position[s] <= advanced_position;
          frame_end[s] <= frame_end_next[s];
          frame_end_next[s] <= advanced_frame_end_next;
          back_half[s] <= advanced_back_half;
          frame[s] <= frame[s] + FRAME_BITS'(frame_end[s]);
          next_known[s] <= next_known[s] & !frame_end[s];
          step_request[s] <= step_request[s] | frame_end[s];
        end
        if (hole_stage2[s]) begin
          plane[s] <= hole_stage2_plane;
          position[s] <= hole_stage2_position;
          frame_end[s] <= hole_stage2_frame_end;
          frame_end_next[s] <= hole_stage2_frame_end_next;
          back_half[s] <= hole_stage2_back_half;
          frame[s] <= frame[s] + FRAME_BITS'(hole_stage2_crossing);
          next_known[s] <= next_known[s] & !hole_stage2_crossing;
        end
        if (granted_emit[s]) begin
          loss[s] <= 1'b0;
        end
        if (hole_stage2[s] | granted_hole[s] | granted_skip[s]) begin
          loss[s] <= 1'b1;
        end
        if (step_valid && step_source == SOURCE_BITS'(s)) begin
          next_start[s] <= step_next;
          next_known[s] <= 1'b1;
          step_request[s] <= 1'b0;
        end
        // A crossing run asks for its step from stage 1, a cycle before its state is written. The
        // step that this stage counted as known may be written in the same cycle, so this comes
        // after it.
        if (hole_granted[s] & hole_crossing) begin
          step_request[s] <= 1'b1;
        end
        if (restart_valid && restart_source == SOURCE_BITS'(s)) begin
          plane[s] <= restart_plane;
          position[s] <= '0;
          frame_end[s] <= 1'b0;
          frame_end_next[s] <= 1'b0;
          back_half[s] <= 1'b0;
          frame[s] <= '0;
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

  // planes settled out of alignment
  // The rows that left a plane before its alignment loss still reach their queues through the
  // top's pipeline, so a plane counts as down for the skip only after 14 cycles. Once it is aligned
  // again its late cells may come, and its empty queues wait for the time-out.
  logic [3:0][3:0] down_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      down_cycles <= '0;
      down_settled <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (aligned[p]) begin
          down_cycles[p] <= '0;
          down_settled[p] <= 1'b0;
        end else if (!down_settled[p]) begin
          down_cycles[p] <= down_cycles[p] + 4'd1;
          down_settled[p] <= down_cycles[p] == 4'd14;
        end
      end
    end
  end

  // queue flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonempty <= '0;
      hole_level <= '0;
      head_first <= '0;
      head_frame <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < N; s++) begin
          if (update_valid[p] && update_source[p] == SOURCE_BITS'(s)) begin
            if (update_cells_valid[p]) begin
              nonempty[p][s] <= update_cells[p];
            end
            hole_level[p][s] <= update_holes[p];
            if (update_head_valid[p]) begin
              head_first[p][s] <= update_first[p];
              head_frame[p][s] <= update_frame[p];
            end
          end
          // The engine's Q2 set comes from the later operation, so it wins at a shared edge.
          if (set_valid[p] && set_source[p] == SOURCE_BITS'(s)) begin
            if (set_hole[p]) begin
              hole_level[p][s] <= set_holes[p];
            end else begin
              nonempty[p][s] <= 1'b1;
              head_first[p][s] <= set_first[p];
              head_frame[p][s] <= set_frame[p];
            end
          end
        end
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_hole_flag
    for (genvar s = 0; s < N; s++) begin : g_source
      assign hole[p][s] = hole_level[p][s] != '0;
    end
  end

  // arbiter checks
  one_grant: assert property (@(posedge clk) disable iff (!rst_n) $onehot0({granted_any, granted_status}))
    else $error("more than one grant in a cycle");
  one_hole_run: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(hole_granted) && (hole_granted & granted_any) == '0)
    else $error("a hole run met another grant of its source");
  hole_engines_free: assert property (@(posedge clk) disable iff (!rst_n) stage1_op != OP_NONE |-> !hole_stage3_planes[stage1_plane])
    else $error("a hole run met a grant in the engine of plane %0d", stage1_plane);
  hole_run_length: assert property (@(posedge clk) disable iff (!rst_n) (|hole_granted) |-> hole_length != '0)
    else $error("a hole run of no position");
  realign_on_head: assert property (@(posedge clk) disable iff (!rst_n) granted_realign |-> (|(granted_emit | granted_discard | granted_skip)))
    else $error("a grant for a head taken two frames on was an SKH or none");
  egress_bounded: assert property (@(posedge clk) disable iff (!rst_n) cells_held <= 4'(EGRESS_CELLS))
    else $error("egress holds more than %0d cells", EGRESS_CELLS);
  frame_end_known: assert property (@(posedge clk) disable iff (!rst_n) (((granted_advance | hole_granted) & frame_end & ~next_known) == '0))
    else $error("a frame ended before its next start plane was known");
  run_step_once: assert property (@(posedge clk) disable iff (!rst_n) hole_crossing |-> (hole_granted & step_request & ~step_here) == '0)
    else $error("a hole run crossed a frame end while its source's step was still asked for");
  onward_single: assert property (@(posedge clk) disable iff (!rst_n) (wants_onward & ~hole_stage2) == '0 && $onehot0(wants_onward))
    else $error("an onward run was asked for by a source not in a crossing run's G+2");
  run_crossing_known: assert property (@(posedge clk) disable iff (!rst_n) hole_stage2_crossing |-> (hole_stage2 & next_known) != '0)
    else $error("a hole run crossed a frame end before its next start plane was known");

endmodule
