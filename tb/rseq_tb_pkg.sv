// Lane and plane transmitters of the testbench
package rseq_tb_pkg;

  import rseq_pkg::*;

  typedef enum bit [1:0] {
    BLOCK_IDLE,
    BLOCK_DATA,
    BLOCK_MARKER
  } block_kind_t;

  typedef struct {
    block_kind_t kind;
    bit [63:0] payload;
    bit bad_header;
    real due;
    int unsigned row;
  } block_t;

  typedef enum bit [1:0] {
    CELL_TRAFFIC,
    CELL_CONFIG,
    CELL_DROPPED,
    CELL_FILLER
  } cell_kind_t;

  typedef struct {
    cell_kind_t kind;
    bit [1023:0] data;
    int source;
    int unsigned serial;
    real finish;
    bit uncertain;
  } tx_cell_t;

  typedef enum bit [1:0] {
    TX_NORMAL,
    TX_BLOCKED,
    TX_FILLER
  } tx_mode_t;

  // xorshift64*, so that a run repeats whatever the simulator does with $urandom
  class bench_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int unsigned below(int unsigned limit);
      return next() % limit;
    endfunction

    function real uniform();
      return real'(next()) / 4294967296.0;
    endfunction

    function bit chance(real probability);
      return uniform() < probability;
    endfunction
  endclass

  // One lane: clause 49 scrambler, sync header, bit offset on the wire and
  // the transport delay that makes the lane skew.
  class lane_transmitter;
    block_t queue [$];
    bit [63:0] history;
    bit [65:0] previous;
    int unsigned offset;
    real delay;
    real marker_sent_at;

    // words sent while counting, and the pin time of each row's block while measuring
    bit counting;
    bit measuring;
    int unsigned words;
    int unsigned sent_row [$];
    real sent_time [$];

    function new(int unsigned offset, real delay, bit [63:0] history);
      this.offset = offset;
      this.delay = delay;
      this.history = history;
      previous = '0;
      marker_sent_at = 0.0;
      counting = 0;
      measuring = 0;
      words = 0;
    endfunction

    function bit [63:0] scramble(bit [63:0] payload);
      bit [63:0] partial;
      bit [63:0] result;
      partial = payload ^ (history >> 25) ^ (history >> 6);
      result = partial ^ (partial << 39) ^ (partial << 58);
      history = result;
      return result;
    endfunction

    function void push(block_kind_t kind, bit [63:0] payload, real now, bit bad_header = 0,
                       int unsigned row = 0);
      push_at(kind, payload, now + delay, bad_header, row);
    endfunction

    function void push_at(block_kind_t kind, bit [63:0] payload, real due, bit bad_header = 0,
                          int unsigned row = 0);
      block_t block;
      block.kind = kind;
      block.payload = payload;
      block.bad_header = bad_header;
      block.due = due;
      block.row = row;
      queue.push_back(block);
    endfunction

    // A block is sent on the first edge within half a period of its due
    // time; a lane with nothing due sends an idle.
    function bit [65:0] next_word(real now, real half_period);
      block_t block;
      bit [63:0] payload;
      bit [65:0] coded;
      bit [131:0] stream;
      if (queue.size() > 0 && queue[0].due <= now + half_period) begin
        block = queue.pop_front();
      end
      else begin
        block.kind = BLOCK_IDLE;
        block.payload = 64'h1E;
        block.bad_header = 0;
      end

      if (counting)
        words++;

      // The last bit of a block reaches the pin in the word of the next edge, whatever the offset.
      if (measuring && block.kind != BLOCK_IDLE) begin
        sent_row.push_back(block.row);
        sent_time.push_back(now + 2.0 * half_period);
      end

      // The scrambler steps in a statement of its own, because one simulator
      // was seen to call it twice from inside a concatenation.
      if (block.kind == BLOCK_MARKER) begin
        payload = block.payload;
        marker_sent_at = now;
      end
      else begin
        payload = scramble(block.payload);
      end
      coded = {payload, block.kind == BLOCK_DATA ? 2'b10 : 2'b01};

      if (block.bad_header)
        coded[1:0] = 2'b11;

      stream = {coded, previous} >> offset;
      previous = coded;
      return stream[65:0];
    endfunction
  endclass

  // One plane: rows at the rate of the slowest lane, an AM every AM_ROWS
  // data rows, and cells back to back from its queue.
  class plane_transmitter;
    int unsigned plane;
    lane_transmitter lanes [LANES];
    tx_mode_t mode;
    tx_cell_t urgent [$];
    tx_cell_t cells [$];
    tx_cell_t current;
    tx_cell_t recent [$];
    bit busy;
    int unsigned row;
    int unsigned preamble;
    bit started;
    int unsigned rows_since_marker;
    int unsigned markers;
    bit fill_idle_rows;
    bit [1023:0] filler;
    int unsigned fillers_counted;
    int unsigned configs_sent;
    real watched [longint unsigned];
    bit [LANES-1:0] bad_lanes;
    int unsigned bad_spacing;
    int unsigned bad_cells;
    bit foreign_marker;
    int unsigned marker_pause;
    int unsigned paused_rows;
    bit marker_held;
    bit marker_waiting;
    int unsigned quiet_rows;

    // lane skew at the pins, in lane periods
    int unsigned row_serial;
    int unsigned skew_rows;
    real skew_low;
    real skew_high;

    function new(int unsigned plane, int unsigned preamble, bit [1023:0] filler);
      this.plane = plane;
      this.preamble = preamble;
      this.filler = filler;
      mode = TX_NORMAL;
      busy = 0;
      row = 0;
      started = 0;
      rows_since_marker = 0;
      markers = 0;
      fill_idle_rows = 0;
      fillers_counted = 0;
      configs_sent = 0;
      bad_lanes = '0;
      bad_spacing = 0;
      bad_cells = 0;
      foreign_marker = 0;
      marker_pause = 0;
      paused_rows = 0;
      marker_held = 0;
      marker_waiting = 0;
      quiet_rows = 0;
      row_serial = 0;
      skew_rows = 0;
      skew_low = 1.0e9;
      skew_high = 0.0;
    endfunction

    function longint unsigned cell_key(tx_cell_t entry);
      return {32'(entry.source), 32'(entry.serial)};
    endfunction

    function bit marker_due();
      return !busy && (!started || rows_since_marker == AM_ROWS);
    endfunction

    function bit wants_cell();
      return preamble == 0 && !busy && !marker_due() && mode == TX_NORMAL
             && urgent.size() == 0 && cells.size() == 0;
    endfunction

    function int unsigned rows_to_marker();
      return AM_ROWS - rows_since_marker;
    endfunction

    // A shift other than 0 gives each lane the number of another lane.
    function void push_marker(real now, int unsigned shift = 0, bit [LANES-1:0] which = '1);
      bit [63:0] payload;
      for (int l = 0; l < LANES; l++) begin
        payload = {6'b0, 2'(l + shift), AM_PATTERN};
        if (which[l])
          lanes[l].push(BLOCK_MARKER, payload, now, 0, row_serial);
      end
      row_serial++;
    endfunction

    function void marker_pushed();
      started = 1;
      rows_since_marker = 0;
      markers++;
      if (mode == TX_FILLER)
        mode = TX_NORMAL;
    endfunction

    // The bench gives each lane's marker its own time. Idle rows follow, at
    // least enough that a late marker has no rows queued behind it.
    function void place_marker(real due [LANES], int unsigned idle_rows);
      for (int l = 0; l < LANES; l++)
        lanes[l].push_at(BLOCK_MARKER, {6'b0, 2'(l), AM_PATTERN}, due[l], 0, row_serial);
      row_serial++;
      marker_held = 0;
      marker_waiting = 0;
      quiet_rows = idle_rows;
      marker_pushed();
    endfunction

    // A transmitter that restarts sends its marker row at the next cell boundary.
    function void restart();
      started = 0;
      if (mode == TX_BLOCKED)
        mode = TX_FILLER;
    endfunction

    function bit lanes_empty();
      for (int l = 0; l < LANES; l++)
        if (lanes[l].queue.size() > 0)
          return 0;
      return 1;
    endfunction

    function tx_cell_t filler_cell();
      tx_cell_t entry;
      entry.kind = CELL_FILLER;
      entry.data = filler;
      entry.source = -1;
      entry.serial = 0;
      return entry;
    endfunction

    // Each row whose block has reached the pins of all four lanes gives one skew figure, the
    // spread of the four pin times in lane periods.
    function void collect_skew(real period);
      int unsigned newest;
      real first;
      real last;
      bit ready;
      forever begin
        ready = 1;
        newest = 0;
        for (int l = 0; l < LANES; l++) begin
          if (lanes[l].sent_row.size() == 0)
            ready = 0;
          else if (lanes[l].sent_row[0] > newest)
            newest = lanes[l].sent_row[0];
        end
        if (!ready)
          return;
        for (int l = 0; l < LANES; l++) begin
          if (lanes[l].sent_row[0] != newest) begin
            void'(lanes[l].sent_row.pop_front());
            void'(lanes[l].sent_time.pop_front());
            ready = 0;
          end
        end
        if (!ready)
          continue;
        first = lanes[0].sent_time[0];
        last = first;
        for (int l = 0; l < LANES; l++) begin
          if (lanes[l].sent_time[0] < first)
            first = lanes[l].sent_time[0];
          if (lanes[l].sent_time[0] > last)
            last = lanes[l].sent_time[0];
          void'(lanes[l].sent_row.pop_front());
          void'(lanes[l].sent_time.pop_front());
        end
        if ((last - first) / period > skew_high)
          skew_high = (last - first) / period;
        if ((last - first) / period < skew_low)
          skew_low = (last - first) / period;
        skew_rows++;
      end
    endfunction

    function void row_tick(real now);
      if (preamble > 0) begin
        preamble--;
        return;
      end

      // Idle rows before a marker let the leading lanes' markers wait at empty partners.
      if (marker_due()) begin
        if (marker_held) begin
          marker_waiting = 1;
          return;
        end
        if (paused_rows < marker_pause) begin
          paused_rows++;
          return;
        end
        paused_rows = 0;
        push_marker(now);
        marker_pushed();
        return;
      end

      if (quiet_rows > 0 && !busy) begin
        quiet_rows--;
        return;
      end

      if (!busy) begin
        if (urgent.size() > 0 && mode == TX_NORMAL)
          current = urgent.pop_front();
        else if (cells.size() > 0 && mode == TX_NORMAL)
          current = cells.pop_front();
        else if (mode == TX_FILLER || (mode == TX_NORMAL && fill_idle_rows))
          current = filler_cell();
        else
          return;
        if (current.kind == CELL_FILLER && mode == TX_NORMAL)
          fillers_counted++;
        if (current.kind == CELL_CONFIG)
          configs_sent++;
        current.uncertain = 0;
        busy = 1;
        row = 0;
      end

      // Markers of other lanes in the middle of a cell must be deleted by the receivers.
      if (foreign_marker && row == 2) begin
        push_marker(now, 1);
        foreign_marker = 0;
        return;
      end

      // Invalid sync headers go on row 1 of each cell, one block in four of the lane. A spacing
      // of 16 leaves out every sixteenth, so any 64 blocks hold exactly 15 of them.
      if (row == 1 && bad_lanes != 0)
        bad_cells++;
      for (int l = 0; l < LANES; l++)
        lanes[l].push(BLOCK_DATA, current.data[256*row + 64*l +: 64], now,
                      row == 1 && bad_lanes[l] && (bad_spacing == 0 || bad_cells % bad_spacing != 0),
                      row_serial);
      row_serial++;
      row++;
      rows_since_marker++;

      if (row == 4) begin
        busy = 0;
        current.finish = now;
        if (current.kind == CELL_TRAFFIC && watched.exists(cell_key(current)))
          watched[cell_key(current)] = now;
        recent.push_back(current);
        if (recent.size() > 64)
          void'(recent.pop_front());
      end
    endfunction
  endclass

endpackage
