// Queue engine of one plane: the plane's queue table, its link macro and a three-stage pipeline.
// Each operation reads its source's queue entry in Q1, uses the link macro (and, to emit, the cell
// buffers) in Q2 and writes the whole entry back in Q3. The Q2 operation takes its entry from the
// Q3 write of this cycle or of the previous one when they hit the same source, so back-to-back
// operations on one queue see each other without stalls. Every arriving cell and hole is numbered
// with its frame in Q2, and a cell that could not be compared with its source's expected frame, or
// whose holes would not fit its link word, is kept as a hole. A queue that the arbiter finds
// numbered two frames early is moved on by a shift that the engine adds to each head it reads.
module rseq_queue_engine
  import rseq_pkg::*;
#(
  parameter int PLANE = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   init_write,
  input  logic [5:0]             init_index,

  input  logic                   done_valid,
  input  logic [SOURCE_BITS-1:0] done_source,
  input  logic [SLOT_BITS-1:0]   done_slot,
  input  logic                   done_first,
  input  logic                   done_parity,
  input  logic [1:0]             done_kind,
  output logic                   completion_blocked,

  input  logic [2:0]             grant_op,
  input  logic [SOURCE_BITS-1:0] grant_source,
  input  logic [LEVEL_BITS-1:0]  grant_holes,
  input  logic                   drain_request,
  input  logic [SOURCE_BITS-1:0] drain_source,
  output logic                   drain_issued,

  input  logic [NUM_SOURCES-1:0] enabled,
  input  logic [NUM_SOURCES-1:0] nonempty,
  input  logic [NUM_SOURCES-1:0][FRAME_BITS-1:0] arrival_frame,
  input  logic [NUM_SOURCES-1:0] backlog_short,
  input  logic [NUM_SOURCES-1:0] stale,
  input  logic [NUM_SOURCES-1:0] fresh,
  output logic                   numbered,
  output logic [SOURCE_BITS-1:0] numbered_source,
  output logic [1:0]             numbered_ahead,

  output logic                   set_valid,
  output logic [SOURCE_BITS-1:0] set_source,
  output logic                   set_hole,
  output logic [LEVEL_BITS-1:0]  set_holes,
  output logic                   set_first,
  output logic [FRAME_BITS-1:0]  set_frame,
  output logic                   update_valid,
  output logic [SOURCE_BITS-1:0] update_source,
  output logic                   update_cells_valid,
  output logic                   update_cells,
  output logic [LEVEL_BITS-1:0]  update_holes,
  output logic                   update_head_valid,
  output logic                   update_first,
  output logic [FRAME_BITS-1:0]  update_frame,

  output logic                   read_enable,
  output logic [SLOT_BITS-1:0]   read_slot,

  output logic                   engine_free,
  output logic [SLOT_BITS-1:0]   engine_free_slot,
  output logic                   drop_free,
  output logic [SLOT_BITS-1:0]   drop_free_slot,
  output logic                   drop_disabled,
  output logic                   crc_hole,
  output logic                   full_hole,
  output logic                   kept_hole,
  output logic                   drained_cell
);

  // shift and anchored sit in the table's spare bits (see Q2 and Q3)
  typedef struct packed {
    logic [SHIFT_BITS-1:0] shift;
    logic                  anchored;
    logic [FRAME_BITS-1:0] tail_frame;
    logic [HOLE_BITS-1:0]  tail_holes;
    logic [HOLE_BITS-1:0]  head_holes;
    logic [SLOT_BITS-1:0]  tail;
    logic [SLOT_BITS-1:0]  head;
  } entry_t;

  typedef struct packed {
    logic [LINK_HOLE_BITS-1:0] holes;
    logic [FRAME_BITS-1:0]     frame;
    logic                      first;
    logic [SLOT_BITS-1:0]      next;
  } link_t;

  localparam int ENTRY_BITS = $bits(entry_t);

  // completion queue
  typedef struct packed {
    logic [SOURCE_BITS-1:0] source;
    logic [SLOT_BITS-1:0]   slot;
    logic                   first;
    logic                   parity;
    logic [1:0]             kind;
  } record_t;

  record_t record [2];
  record_t arriving;
  logic [1:0] record_count;
  logic completion_waiting;
  logic take_record;

  assign arriving = '{source: done_source, slot: done_slot, first: done_first, parity: done_parity, kind: done_kind};
  assign completion_waiting = record_count != 2'd0;

  // A head record that a grant kept out of Q1 makes the arbiter yield this plane in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_blocked <= 1'b0;
    end else begin
      completion_blocked <= completion_waiting & !take_record;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_count <= 2'd0;
      record[0] <= '0;
      record[1] <= '0;
    end else begin
      record_count <= record_count + 2'(done_valid) - 2'(take_record);
      if (take_record) begin
        record[0] <= (record_count == 2'd2) ? record[1] : arriving;
      end else if (done_valid && record_count == 2'd0) begin
        record[0] <= arriving;
      end
      if (done_valid && (record_count - 2'(take_record)) == 2'd1) begin
        record[1] <= arriving;
      end
    end
  end

  // Q1 issue
  logic grant_active;
  logic record_enabled;
  logic record_has_slot;
  logic [2:0] q1_op;
  logic [SOURCE_BITS-1:0] q1_source;

  assign grant_active = grant_op != OP_NONE;
  assign take_record = completion_waiting & !grant_active;
  assign record_enabled = enabled[record[0].source];
  assign record_has_slot = record[0].kind != DONE_FULL_HOLE;
  assign drain_issued = drain_request & !grant_active & !completion_waiting;

  always_comb begin
    q1_op = OP_NONE;
    q1_source = grant_source;
    if (grant_active) begin
      q1_op = grant_op;
    end else if (take_record) begin
      q1_source = record[0].source;
      if (record_enabled) begin
        q1_op = (record[0].kind == DONE_CELL) ? OP_ENQUEUE : OP_HOLE;
      end
    end else if (drain_issued) begin
      q1_op = OP_DRAIN;
      q1_source = drain_source;
    end
  end

  assign drop_free = take_record & record_has_slot & (!record_enabled | (record[0].kind == DONE_CRC_HOLE));
  assign drop_free_slot = record[0].slot;
  assign drop_disabled = take_record & !record_enabled;
  assign crc_hole = take_record & record_enabled & (record[0].kind == DONE_CRC_HOLE);
  assign full_hole = take_record & record_enabled & (record[0].kind == DONE_FULL_HOLE);

  // queue table
  logic table_write;
  logic [5:0] table_write_address;
  logic [63:0] table_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] table_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  rseq_regfile_64x64 u_queue_table (
    .clk(clk),
    .rst_n(rst_n),
    .read_enable(q1_op != OP_NONE),
    .read_address(6'(q1_source)),
    .read_data(table_read_data),
    .write_enable(table_write),
    .write_address(table_write_address),
    .write_data(table_write_data)
  );

  // Q2 stage
  logic [2:0] q2_op;
  logic [SOURCE_BITS-1:0] q2_source;
  logic [LEVEL_BITS-1:0] q2_holes;
  logic [SLOT_BITS-1:0] q2_slot;
  logic q2_first;
  logic q2_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q2_op <= OP_NONE;
      q2_source <= '0;
      q2_holes <= '0;
      q2_slot <= '0;
      q2_first <= 1'b0;
      q2_parity <= 1'b0;
    end else begin
      q2_op <= q1_op;
      q2_source <= q1_source;
      q2_holes <= grant_holes;
      q2_slot <= record[0].slot;
      q2_first <= record[0].first;
      q2_parity <= record[0].parity;
    end
  end

  // Q3 and Q4 stage registers
  logic [2:0] q3_op;
  logic [SOURCE_BITS-1:0] q3_source;
  logic [LEVEL_BITS-1:0] q3_holes;
  logic [SLOT_BITS-1:0] q3_slot;
  logic q3_cells;
  logic q3_last;
  entry_t q3_entry;
  entry_t q3_written;
  logic q3_empties;
  logic q3_kept;
  logic q4_valid;
  logic [SOURCE_BITS-1:0] q4_source;
  entry_t q4_entry;

  // Q2 entry with forwarding
  entry_t read_entry;
  entry_t entry;
  logic q3_hit;
  logic q4_hit;
  logic q2_dequeue;
  logic q3_dequeue;
  logic [SLOT_BITS-1:0] head_address;
  logic cells;
  logic last;

  assign read_entry = entry_t'(table_read_data[ENTRY_BITS-1:0]);
  assign q3_hit = (q3_op != OP_NONE) & (q3_source == q2_source);
  assign q4_hit = q4_valid & (q4_source == q2_source);
  assign entry = q3_hit ? q3_written : (q4_hit ? q4_entry : read_entry);

  assign q2_dequeue = (q2_op == OP_EMIT) | (q2_op == OP_DISCARD) | (q2_op == OP_SKIP_HOLE) | (q2_op == OP_DRAIN);
  assign q3_dequeue = (q3_op == OP_EMIT) | (q3_op == OP_DISCARD) | (q3_op == OP_SKIP_HOLE) | (q3_op == OP_DRAIN);

  // A queue is never dequeued twice within four cycles, so the head that addresses the macros skips
  // the Q3 dequeue's new head, which comes from the link macro late in the cycle. For a dequeue it
  // is therefore the entry's own head, which Q3 frees from q3_entry.
  assign head_address = (q3_hit & !q3_dequeue) ? q3_written.head : (q4_hit ? q4_entry.head : read_entry.head);

  assign cells = nonempty[q2_source] & !(q3_hit & q3_empties);
  assign last = head_address == entry.tail;

  // Q2 frame of an arriving cell or hole
  // A plane delivers in order, so an arrival of the other parity is in the frame after the queue's
  // last arrival, and a first cell of the same parity two frames after it. After a restart the
  // last arrival counts as frame -1. After an alignment loss it is stale, and the arrival takes its
  // frame from the source's arrival frame, which the other planes carry on: the planes' skew is far
  // below a frame there, so a first cell of the other parity opens the next frame and a later cell
  // is late from the one before. A queue that lost its plane's share of a whole frame and the next
  // first cell without trace numbers its arrivals two frames early, and the arbiter finds them so
  // at its head (see the Q3 stage).
  logic arriving_op;
  logic [FRAME_BITS-1:0] current_frame;
  logic [FRAME_BITS-1:0] last_frame;
  logic [FRAME_BITS-1:0] local_frame;
  logic [FRAME_BITS-1:0] seat_frame;
  logic [FRAME_BITS-1:0] q2_frame;
  logic [FRAME_BITS-1:0] frame_ahead;
  logic keep;
  logic [2:0] q2_done_op;

  assign arriving_op = (q2_op == OP_ENQUEUE) | (q2_op == OP_HOLE);
  assign current_frame = arrival_frame[q2_source];
  assign last_frame = fresh[q2_source] ? '1 : entry.tail_frame;

  always_comb begin
    if (q2_parity != last_frame[0]) begin
      local_frame = last_frame + FRAME_BITS'(1);
    end else if (q2_first) begin
      local_frame = last_frame + FRAME_BITS'(2);
    end else begin
      local_frame = last_frame;
    end
    if (q2_parity == current_frame[0]) begin
      seat_frame = current_frame;
    end else if (q2_first) begin
      seat_frame = current_frame + FRAME_BITS'(1);
    end else begin
      seat_frame = current_frame - FRAME_BITS'(1);
    end
  end

  assign q2_frame = stale[q2_source] ? seat_frame : local_frame;
  assign frame_ahead = q2_frame - current_frame;
  assign numbered = arriving_op;
  assign numbered_source = q2_source;
  assign numbered_ahead = frame_ahead[FRAME_BITS-1] ? 2'd0 : 2'(frame_ahead);

  // A queue is anchored while its items follow in one chain from an arrival that came within 59
  // frames of the expected frame. The arbiter reaches each item of such a chain within 61 frames of
  // its number, so a cell that joins it is stored at any backlog. An arrival into a stale or empty
  // queue breaks the chain, since the positions before it may have passed without trace, and is
  // anchored only within 59 frames. A cell that cannot be anchored, or whose holes would not fit
  // the link word, is kept as a hole.
  logic queue_holds;
  logic anchored;

  assign queue_holds = cells | (entry.head_holes != '0);
  assign anchored = backlog_short[q2_source] | (entry.anchored & queue_holds & !stale[q2_source]);
  assign keep = anchored & (!cells | (entry.tail_holes < HOLE_BITS'(1 << LINK_HOLE_BITS)));
  assign q2_done_op = ((q2_op == OP_ENQUEUE) & !keep) ? OP_HOLE : q2_op;

  // Q2 link macro and buffers
  logic link_read;
  logic link_write;
  link_t link_write_word;
  link_t link_read_word;

  assign link_read = (q2_op == OP_EMIT) | (q2_op == OP_DISCARD) | ((q2_op == OP_DRAIN) & cells);
  assign link_write = (q2_done_op == OP_ENQUEUE) & cells;
  // A link word holds its cell's number less twice the queue's shift, which is added back as the
  // word is read.
  assign link_write_word = '{holes: LINK_HOLE_BITS'(entry.tail_holes), frame: q2_frame - {entry.shift, 1'b0}, first: q2_first,
                             next: q2_slot};

  rseq_ram_64x28 u_link (
    .clk(clk),
    .rst_n(rst_n),
    .read_enable(link_read),
    .read_address(head_address),
    .write_enable(link_write),
    .write_address(entry.tail),
    .write_data(link_write_word),
    .read_data(link_read_word)
  );

  assign read_enable = q2_op == OP_EMIT;
  assign read_slot = head_address;

  // Q2 flags of an empty queue, and the hole level that an SKH leaves
  // An SKH writes its queue's new hole level from Q2, a cycle ahead of its Q3 update, which writes
  // the same level. The arbiter's next hole run then counts the holes a cycle sooner.
  // The count is at most 15, so the level left needs only the low six bits of the head holes.
  logic skip_level;
  logic [6:0] skip_low_left;
  logic skip_many;

  assign skip_level = q2_op == OP_SKIP_HOLE;
  assign skip_low_left = {1'b0, entry.head_holes[5:0]} - 7'(q2_holes);
  assign skip_many = entry.head_holes[HOLE_BITS-1:6] != '0;
  assign set_valid = (arriving_op & !cells) | skip_level;
  assign set_source = q2_source;
  assign set_hole = (q2_done_op == OP_HOLE) | skip_level;
  always_comb begin
    if (skip_level) begin
      set_holes = skip_many ? '1 : hole_level_code(HOLE_BITS'(skip_low_left[5:0]));
    end else if (entry.head_holes >= HOLE_BITS'(LEVEL_FULL_HOLES - 1)) begin
      set_holes = '1;
    end else if (entry.head_holes >= HOLE_BITS'(LEVEL_COARSE - 1)) begin
      set_holes = LEVEL_BITS'(LEVEL_COARSE);
    end else begin
      set_holes = LEVEL_BITS'(entry.head_holes) + LEVEL_BITS'(1);
    end
  end
  assign set_first = q2_first;
  assign set_frame = q2_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q3_op <= OP_NONE;
      q3_source <= '0;
      q3_holes <= '0;
      q3_slot <= '0;
      q3_cells <= 1'b0;
      q3_last <= 1'b0;
      q3_entry <= '0;
      q3_empties <= 1'b0;
      q3_kept <= 1'b0;
    end else begin
      q3_op <= q2_done_op;
      q3_source <= q2_source;
      q3_holes <= q2_holes;
      q3_slot <= q2_slot;
      q3_cells <= cells;
      q3_last <= last;
      q3_entry <= entry;
      if (arriving_op) begin
        q3_entry.tail_frame <= q2_frame;
        q3_entry.anchored <= anchored;
      end
      q3_empties <= ((q2_op == OP_EMIT) | (q2_op == OP_DISCARD) | (q2_op == OP_DRAIN)) & cells & last;
      q3_kept <= (q2_op == OP_ENQUEUE) & !keep;
    end
  end

  // Q3 new entry
  // An EMT or DSC with two in its hole count takes a head that the arbiter found numbered one or two
  // frames before the expected frame, and so two frames on. Every later cell of the queue and its
  // last arrival were numbered in the same chain, so the shift and the last arrival move two frames
  // on. The dequeue that empties the queue of cells clears the shift. Twice the shift is a frame
  // number, so the shift wraps at 32 as the frame numbers wrap at 64.
  logic [HOLE_BITS-1:0] holes_plus;
  logic [HOLE_BITS-1:0] holes_minus;
  logic q3_takes_link;
  logic q3_realign;
  logic [SHIFT_BITS-1:0] q3_shift;

  assign q3_realign = ((q3_op == OP_EMIT) | (q3_op == OP_DISCARD)) & (q3_holes == LEVEL_BITS'(2));
  assign q3_shift = q3_empties ? '0 : q3_entry.shift + SHIFT_BITS'(q3_realign);

  assign holes_plus = q3_cells ? q3_entry.tail_holes : q3_entry.head_holes;
  assign holes_minus = q3_entry.head_holes - HOLE_BITS'(q3_holes);
  assign q3_takes_link = ((q3_op == OP_EMIT) | (q3_op == OP_DISCARD) | (q3_op == OP_DRAIN)) & q3_cells & !q3_last;

  always_comb begin
    q3_written = q3_entry;
    q3_written.shift = q3_shift;
    case (q3_op)
      OP_EMIT, OP_DISCARD: begin
        if (q3_realign) begin
          q3_written.tail_frame = q3_entry.tail_frame + FRAME_BITS'(2);
        end
        if (q3_last) begin
          q3_written.head_holes = q3_entry.tail_holes;
          q3_written.tail_holes = '0;
        end else begin
          q3_written.head = link_read_word.next;
          q3_written.head_holes = HOLE_BITS'(link_read_word.holes);
        end
      end
      OP_DRAIN: begin
        q3_written.head_holes = '0;
        if (q3_takes_link) begin
          q3_written.head = link_read_word.next;
        end else begin
          q3_written.tail_holes = '0;
        end
      end
      OP_SKIP_HOLE: begin
        q3_written.head_holes = holes_minus;
      end
      OP_ENQUEUE: begin
        q3_written.tail = q3_slot;
        q3_written.tail_holes = '0;
        if (!q3_cells) begin
          q3_written.head = q3_slot;
        end
      end
      OP_HOLE: begin
        if (q3_cells) begin
          q3_written.tail_holes = (&holes_plus) ? holes_plus : holes_plus + HOLE_BITS'(1);
        end else begin
          q3_written.head_holes = (&holes_plus) ? holes_plus : holes_plus + HOLE_BITS'(1);
        end
      end
      default: begin
      end
    endcase
  end

  assign table_write = init_write | (q3_op != OP_NONE);
  assign table_write_address = init_write ? init_index : 6'(q3_source);
  assign table_write_data = init_write ? 64'd0 : 64'(q3_written);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q4_valid <= 1'b0;
      q4_source <= '0;
      q4_entry <= '0;
    end else begin
      q4_valid <= q3_op != OP_NONE;
      q4_source <= q3_source;
      q4_entry <= q3_written;
    end
  end

  // Q3 flags and slot
  assign update_valid = (q3_op == OP_EMIT) | (q3_op == OP_DISCARD) | (q3_op == OP_DRAIN) | (q3_op == OP_SKIP_HOLE);
  assign update_source = q3_source;
  assign update_cells_valid = (q3_op != OP_SKIP_HOLE);
  assign update_cells = q3_takes_link;
  assign update_holes = hole_level_code(q3_written.head_holes);
  assign update_head_valid = q3_takes_link;
  assign update_first = link_read_word.first;
  assign update_frame = link_read_word.frame + {q3_shift, 1'b0};

  // A cell kept as a hole gives its slot back in Q3, where no dequeue frees one.
  assign engine_free = (((q3_op == OP_EMIT) | (q3_op == OP_DISCARD) | (q3_op == OP_DRAIN)) & q3_cells) | q3_kept;
  assign engine_free_slot = q3_kept ? q3_slot : q3_entry.head;
  assign kept_hole = q3_kept;
  assign drained_cell = (q3_op == OP_DRAIN) & q3_cells;

  // pipeline checks
  no_second_dequeue: assert property (@(posedge clk) disable iff (!rst_n) q2_dequeue && q3_dequeue |-> q2_source != q3_source)
    else $error("plane %0d dequeues source %0d twice within four cycles", PLANE, q2_source);
  dequeue_has_cell: assert property (@(posedge clk) disable iff (!rst_n) (q2_op == OP_EMIT || q2_op == OP_DISCARD) |-> cells)
    else $error("plane %0d dequeues an empty queue of source %0d", PLANE, q2_source);
  skip_has_hole: assert property (@(posedge clk) disable iff (!rst_n) q2_op == OP_SKIP_HOLE |-> q2_holes != '0 && entry.head_holes >= HOLE_BITS'(q2_holes))
    else $error("plane %0d skips %0d holes of source %0d, which has %0d", PLANE, q2_holes, q2_source, entry.head_holes);
  records_fit: assert property (@(posedge clk) disable iff (!rst_n) done_valid && record_count == 2'd2 |-> take_record)
    else $error("plane %0d completion queue overflows", PLANE);
  skip_level_early: assert property (@(posedge clk) disable iff (!rst_n) q3_op == OP_SKIP_HOLE |-> update_holes == $past(set_holes))
    else $error("plane %0d SKH of source %0d leaves hole level %0d in Q3, %0d in Q2", PLANE, q3_source, update_holes, $past(set_holes));
  shift_empty: assert property (@(posedge clk) disable iff (!rst_n) arriving_op && !cells |-> entry.shift == '0)
    else $error("plane %0d holds a shift for source %0d without cells", PLANE, q2_source);
  init_alone: assert property (@(posedge clk) disable iff (!rst_n) init_write |-> q3_op == OP_NONE && q1_op == OP_NONE)
    else $error("plane %0d queue operation during initialization", PLANE);

endmodule
