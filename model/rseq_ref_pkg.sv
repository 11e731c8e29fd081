// Reference model of the cell format, the ordering rule and the egress sequence
package rseq_ref_pkg;

  import rseq_pkg::*;

  // what became of a position the source sent
  typedef enum int {
    SENT,
    HOLE,
    LOST,
    UNCERTAIN,
    HOLE_OR_SENT
  } fate_t;

  typedef struct {
    int unsigned serial;
    int unsigned frame;
    int unsigned k;
    int unsigned plane;
    logic [1023:0] data;
    fate_t fate;
    bit loose;
  } position_t;

  // status cell words
  localparam int WORD_EMITTED = 6;
  localparam int WORD_HOLES = 7;
  localparam int WORD_SKIPS = 8;
  localparam int WORD_DISCARDS = 9;
  localparam int WORD_DROP_SOURCE = 10;
  localparam int WORD_DROP_HEADER = 11;
  localparam int WORD_DROP_CRC = 12;
  localparam int WORD_DROP_FULL = 13;
  localparam int WORD_CONFIG_REFUSED = 14;
  localparam int WORD_LANES = 15;
  localparam int WORD_BLOCK_DROPS = 16;
  localparam int WORD_ALIGN_LOSSES = 20;
  localparam int WORD_FREE_SLOTS = 24;
  localparam int WORD_PLANE_DROP_FULL = 28;

  // plane 0's buffer-full flag in word 0, plane p's at bit 16 + p
  localparam int FULL_FLAG_BIT = 16;

  typedef struct {
    int unsigned emitted;
    int unsigned holes;
    int unsigned skips;
    int unsigned discards;
    int unsigned drop_source;
    int unsigned drop_header;
    int unsigned drop_crc;
    int unsigned drop_full [PLANES];
    int unsigned config_refused;
    int unsigned align_losses [PLANES];
  } counters_t;

  // rotation
  function automatic logic [15:0] lfsr_next(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  function automatic int unsigned cell_plane(logic [15:0] frame_state, int unsigned k);
    return (int'(frame_state[1:0]) + k) % PLANES;
  endfunction

  // header check byte: polynomial 0x07, no reflection
  function automatic logic [7:0] crc8(logic [23:0] bytes);
    logic [7:0] crc;
    crc = 8'h00;
    for (int b = 0; b < 3; b++) begin
      crc = crc ^ bytes[8*b +: 8];
      for (int i = 0; i < 8; i++)
        crc = crc[7] ? {crc[6:0], 1'b0} ^ 8'h07 : {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

  // Ethernet CRC-32 as zlib computes it, byte-wise from a table
  logic [31:0] crc32_table [256];
  bit crc32_table_ready = 0;

  function automatic void crc32_fill();
    logic [31:0] value;
    for (int n = 0; n < 256; n++) begin
      value = 32'(n);
      for (int i = 0; i < 8; i++)
        value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
      crc32_table[n] = value;
    end
    crc32_table_ready = 1;
  endfunction

  function automatic logic [31:0] crc32(logic [1023:0] content, int unsigned length);
    logic [31:0] crc;
    if (!crc32_table_ready)
      crc32_fill();
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < int'(length); i++)
      crc = (crc >> 8) ^ crc32_table[crc[7:0] ^ content[8*i +: 8]];
    return ~crc;
  endfunction

  function automatic logic [1023:0] seal_cell(logic [1023:0] content);
    logic [1023:0] sealed;
    sealed = content;
    sealed[31:24] = crc8(sealed[23:0]);
    sealed[1023:992] = crc32(sealed, 124);
    return sealed;
  endfunction

  // payload bytes 4 to 123 from a small hash of the cell's identity
  function automatic logic [1023:0] traffic_cell(int unsigned source, int unsigned epoch,
                                                 int unsigned serial, int unsigned frame,
                                                 int unsigned k, int unsigned salt);
    logic [1023:0] content;
    logic [31:0] hash;
    logic [14:0] tag;
    tag = 15'(serial);
    content = '0;
    content[6:0] = 7'(source);
    content[7] = k < 4;
    content[8] = frame[0];
    content[15:9] = tag[6:0];
    content[23:16] = tag[14:7];
    content[63:32] = serial;
    content[71:64] = 8'(source);
    content[79:72] = 8'(epoch);
    content[95:80] = 16'(frame);
    hash = salt ^ (source * 32'h9E37_79B9) ^ (serial * 32'h85EB_CA6B) ^ (epoch << 24);
    for (int w = 3; w < 31; w++) begin
      hash = hash ^ (hash << 13);
      hash = hash ^ (hash >> 17);
      hash = hash ^ (hash << 5);
      content[32*w +: 32] = hash;
    end
    return seal_cell(content);
  endfunction

  // configuration
  function automatic logic [1023:0] config_cell(logic [63:0] command, int unsigned salt);
    logic [1023:0] content;
    logic [31:0] hash;
    content = '0;
    content[6:0] = CONFIG_SOURCE;
    content[95:32] = command;
    hash = salt | 1;
    for (int w = 3; w < 31; w++) begin
      hash = hash ^ (hash << 13);
      hash = hash ^ (hash >> 17);
      hash = hash ^ (hash << 5);
      content[32*w +: 32] = hash;
    end
    return seal_cell(content);
  endfunction

  function automatic logic [63:0] command_frame_cells(int unsigned cells);
    return {32'h0, 3'b000, 13'(cells), 8'h00, CMD_FRAME_CELLS};
  endfunction

  function automatic logic [63:0] command_skip_cycles(int unsigned cycles);
    return {32'h0, 16'(cycles), 8'h00, CMD_SKIP_CYCLES};
  endfunction

  function automatic logic [63:0] command_seed(int unsigned source, logic [15:0] seed);
    return {32'h0, seed, 8'(source), CMD_SEED};
  endfunction

  function automatic logic [63:0] command_enable(int unsigned source);
    return {48'h0, 8'(source), CMD_ENABLE};
  endfunction

  function automatic logic [63:0] command_disable(int unsigned source);
    return {48'h0, 8'(source), CMD_DISABLE};
  endfunction

  function automatic logic [63:0] command_status(logic [7:0] tag);
    return {40'h0, tag, 8'h00, CMD_STATUS};
  endfunction

  // egress descriptor
  function automatic logic [31:0] egress_header(int unsigned source, int unsigned plane,
                                                int unsigned k, logic loss);
    return {9'h000, 12'(k), loss, k == 0, 2'(plane), 7'(source)};
  endfunction

  // The status cell of a quiet block: every lane up and every plane aligned,
  // no block dropped, every slot free and no source draining.
  function automatic void status_words(logic [7:0] tag, logic [NUM_SOURCES-1:0] enabled,
                                       int unsigned frame_cells, int unsigned skip_cycles,
                                       counters_t counters, output logic [31:0] words [32]);
    logic [127:0] masks;
    for (int w = 0; w < 32; w++)
      words[w] = '0;
    masks = '0;
    masks[NUM_SOURCES-1:0] = enabled;
    // The buffer-full flags in word 0 depend on the cycle in which the cell is captured, which
    // the model does not keep, so they stay zero here. The bench checks them against the movement
    // of words 28 to 31 instead.
    words[0] = {16'h0, tag, 1'b0, CONFIG_SOURCE};
    words[1] = masks[31:0];
    words[2] = masks[63:32];
    words[5] = {16'(skip_cycles), 3'b000, 13'(frame_cells)};
    words[WORD_EMITTED] = counters.emitted;
    words[WORD_HOLES] = counters.holes;
    words[WORD_SKIPS] = counters.skips;
    words[WORD_DISCARDS] = counters.discards;
    words[WORD_DROP_SOURCE] = counters.drop_source;
    words[WORD_DROP_HEADER] = counters.drop_header;
    words[WORD_DROP_CRC] = counters.drop_crc;
    words[WORD_CONFIG_REFUSED] = counters.config_refused;
    words[WORD_LANES] = 32'h000F_FFFF;
    for (int p = 0; p < PLANES; p++) begin
      words[WORD_ALIGN_LOSSES + p] = counters.align_losses[p];
      words[WORD_FREE_SLOTS + p] = SLOTS;
      words[WORD_PLANE_DROP_FULL + p] = counters.drop_full[p];
      words[WORD_DROP_FULL] += counters.drop_full[p];
    end
  endfunction

  function automatic string describe(logic [1023:0] content);
    return $sformatf("source %0d serial %0d frame %0d epoch %0d F %0d P %0d",
                     content[6:0], content[63:32], content[95:80], content[79:72], content[7],
                     content[8]);
  endfunction

  // One source's plan: frame by frame from its seed, cell k of frame f on
  // plane (start(f) + k) mod 4.
  class source_plan;
    int unsigned source;
    logic [15:0] seed;
    logic [15:0] frame_state;
    int unsigned frame_cells;
    int unsigned frame;
    int unsigned k;
    int unsigned serial;

    function new(int unsigned source);
      this.source = source;
      seed = 16'(source + 1);
      restart(DEFAULT_FRAME_CELLS);
    endfunction

    function void restart(int unsigned cells);
      frame_state = seed;
      frame_cells = cells;
      frame = 0;
      k = 0;
      serial = 0;
    endfunction

    function int unsigned next_plane();
      return cell_plane(frame_state, k);
    endfunction

    function void advance();
      serial++;
      k++;
      if (k == frame_cells) begin
        k = 0;
        frame++;
        frame_state = lfsr_next(frame_state);
      end
    endfunction
  endclass

  // One source's expected egress sequence. Holes and lost positions are
  // skipped by the block. An uncertain position may be emitted or lost, and
  // a position that may have found a full buffer, or been kept as a hole for
  // its source's backlog, is emitted or skipped as a hole, but neither ever
  // leaves out of order. Loose positions follow a cell lost without a hole in
  // mid-frame: the rest of that frame may leave in any order, and all of it
  // before the next frame, since no cell leaves after a cell of a later frame.
  class source_expectation;
    int unsigned source;
    position_t queue [$];
    int unsigned holes_skipped;
    int unsigned full_skipped [PLANES];
    int unsigned positions_skipped;

    function new(int unsigned source);
      this.source = source;
    endfunction

    // A cell that arrives while its source's backlog is over BACKLOG_FRAMES is stored when its queue
    // is anchored and kept as a hole otherwise. The model sees neither the queues' chains nor the
    // backlog exactly: the frame due at the egress trails the arbiter's, and the arrival frame can
    // lead a cell's own frame by two, so a cell this far past the first position still due may go
    // either way.
    function void push(position_t position);
      if (position.fate == SENT && position.frame + 2 > due_frame(position.frame) + BACKLOG_FRAMES)
        position.fate = HOLE_OR_SENT;
      queue.push_back(position);
    endfunction

    function int unsigned due_frame(int unsigned newest);
      foreach (queue[i])
        if (queue[i].fate != LOST)
          return queue[i].frame;
      return newest;
    endfunction

    function void clear();
      queue.delete();
    endfunction

    function int unsigned pending_cells();
      int unsigned count;
      count = 0;
      foreach (queue[i])
        if (queue[i].fate == SENT)
          count++;
      return count;
    endfunction

    // positions on the plane that may still turn out to be holes of a full buffer
    function int unsigned open_full(int unsigned plane);
      int unsigned count;
      count = 0;
      foreach (queue[i])
        if (queue[i].fate == HOLE_OR_SENT && queue[i].plane == plane)
          count++;
      return count;
    endfunction

    // Returns an empty string when the cell is the next one due.
    function string match(logic [1023:0] data, logic [31:0] header);
      logic skipped;
      logic after_loose;
      int unsigned leading_holes;
      position_t due;
      skipped = 0;
      after_loose = 0;

      // loose window
      // Holes are skipped in place without delay, so a hole just before the
      // lost position has been passed by the time the loose window opens.
      // Only holes are looked past: a cell before the window must leave first.
      leading_holes = 0;
      while (leading_holes < queue.size() && !queue[leading_holes].loose
             && queue[leading_holes].fate inside {HOLE, HOLE_OR_SENT})
        leading_holes++;
      for (int i = leading_holes; i < queue.size(); i++) begin
        if (!queue[i].loose)
          break;
        if (queue[i].fate inside {SENT, UNCERTAIN} && queue[i].data == data) begin
          due = queue[i];
          queue.delete(i);
          repeat (leading_holes) begin
            if (queue[0].fate == HOLE_OR_SENT)
              full_skipped[queue[0].plane]++;
            holes_skipped++;
            void'(queue.pop_front());
          end
          if (header[8:0] != {2'(due.plane), 7'(source)} || header[31:23] != 9'h000)
            return $sformatf("source %0d serial %0d header %08h after a loss in mid-frame",
                             source, due.serial, header);
          return "";
        end
      end

      while (queue.size() > 0 && queue[0].fate != SENT
             && !(queue[0].fate inside {UNCERTAIN, HOLE_OR_SENT} && queue[0].data == data)) begin
        if (queue[0].fate == HOLE_OR_SENT)
          full_skipped[queue[0].plane]++;
        if (queue[0].fate inside {HOLE, HOLE_OR_SENT})
          holes_skipped++;
        else
          positions_skipped++;
        skipped = 1;
        after_loose |= queue[0].loose;
        void'(queue.pop_front());
      end
      if (queue.size() == 0)
        return $sformatf("source %0d emitted %s with nothing due", source, describe(data));
      due = queue.pop_front();
      if (data != due.data)
        return {$sformatf("source %0d expected serial %0d (frame %0d k %0d plane %0d)", source,
                          due.serial, due.frame, due.k, due.plane),
                $sformatf(", got %s, header %08h", describe(data), header)};
      // The loss flag after a loose window depends on where the block skipped.
      if (after_loose)
        header[10] = skipped;
      if (header != egress_header(source, due.plane, due.k, skipped))
        return $sformatf("source %0d serial %0d header %08h, expected %08h",
                         source, due.serial, header,
                         egress_header(source, due.plane, due.k, skipped));
      return "";
    endfunction

    // At the end of a run the block has skipped the holes that lead the
    // remainder, and waits at the first lost position.
    function string settle();
      while (queue.size() > 0 && queue[0].fate inside {HOLE, HOLE_OR_SENT}) begin
        if (queue[0].fate == HOLE_OR_SENT)
          full_skipped[queue[0].plane]++;
        holes_skipped++;
        void'(queue.pop_front());
      end
      foreach (queue[i])
        if (queue[i].fate == SENT)
          return $sformatf("source %0d serial %0d (frame %0d k %0d plane %0d) never emitted",
                           source, queue[i].serial, queue[i].frame, queue[i].k,
                           queue[i].plane);
      return "";
    endfunction
  endclass

endpackage
