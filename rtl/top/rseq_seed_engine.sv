// Seed table: initialization, seed writes, restarts at enable and the LFSR step at each frame end.
// One operation runs at a time, and a restart or a step reads the source's entry and writes it back
// in the next cycle. The entry keeps the next frame's LFSR state and seed bits 11:0. Seed bits 15:12
// stay in flops, so that a restart can rebuild the seed after the state has moved on.
module rseq_seed_engine
  import rseq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   init_busy,
  output logic                   init_done,
  output logic [5:0]             init_index,

  input  logic                   seed_write,
  input  logic [SOURCE_BITS-1:0] seed_source,
  input  logic [15:0]            seed_value,
  input  logic                   hold,
  input  logic [NUM_SOURCES-1:0] restart_request,
  input  logic [NUM_SOURCES-1:0] step_request,
  output logic                   busy,

  output logic                   restart_valid,
  output logic [SOURCE_BITS-1:0] restart_source,
  output logic [1:0]             restart_plane,
  output logic [1:0]             restart_next,
  output logic                   step_valid,
  output logic [SOURCE_BITS-1:0] step_source,
  output logic [1:0]             step_next
);

  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  function automatic logic [SOURCE_BITS-1:0] lowest(logic [NUM_SOURCES-1:0] requests);
    logic [SOURCE_BITS-1:0] index;
    index = '0;
    for (int s = NUM_SOURCES - 1; s >= 0; s--) begin
      if (requests[s]) begin
        index = SOURCE_BITS'(s);
      end
    end
    return index;
  endfunction

  // initialization
  logic [6:0] init_count;
  logic [15:0] init_seed;

  // The count clears in reset, so the table writes wait for the release.
  assign init_done = init_count[6];
  assign init_busy = rst_n & !init_done;
  assign init_index = init_count[5:0];
  assign init_seed = 16'(init_count) + 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= '0;
    end else if (init_busy) begin
      init_count <= init_count + 7'd1;
    end
  end

  // operation select
  logic start_restart;
  logic start_step;
  logic reading;
  logic [SOURCE_BITS-1:0] read_source;
  logic writing;
  logic writing_restart;
  logic [SOURCE_BITS-1:0] writing_source;

  assign start_restart = !init_busy & !seed_write & !hold & !writing & (|restart_request);
  assign start_step = !init_busy & !seed_write & !hold & !writing & !(|restart_request) & (|step_request);
  assign reading = start_restart | start_step;
  assign read_source = start_restart ? lowest(restart_request) : lowest(step_request);
  assign busy = writing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      writing_restart <= 1'b0;
      writing_source <= '0;
    end else begin
      writing <= reading;
      writing_restart <= start_restart;
      writing_source <= read_source;
    end
  end

  // seed bits 15:12
  logic [NUM_SOURCES-1:0][3:0] seed_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_high <= '0;
    end else if (seed_write) begin
      seed_high[seed_source] <= seed_value[15:12];
    end
  end

  // write-back
  logic [27:0] read_word;
  logic [15:0] seed;
  logic [15:0] state_now;
  logic [15:0] state_next;
  logic [27:0] write_word;
  logic table_write;
  logic [5:0] table_address;

  assign seed = {seed_high[writing_source], read_word[27:16]};
  assign state_now = writing_restart ? seed : read_word[15:0];
  assign state_next = lfsr_step(state_now);

  always_comb begin
    table_write = 1'b1;
    table_address = 6'(writing_source);
    write_word = {read_word[27:16], state_next};
    if (init_busy) begin
      table_address = init_index;
      write_word = {init_seed[11:0], init_seed};
    end else if (seed_write) begin
      table_address = 6'(seed_source);
      write_word = {seed_value[11:0], seed_value};
    end else if (!writing) begin
      table_write = 1'b0;
    end
  end

  rseq_ram_64x28 u_seed_table (
    .clk(clk),
    .rst_n(rst_n),
    .read_enable(reading),
    .read_address(6'(read_source)),
    .write_enable(table_write),
    .write_address(table_address),
    .write_data(write_word),
    .read_data(read_word)
  );

  assign restart_valid = writing & writing_restart;
  assign restart_source = writing_source;
  assign restart_plane = seed[1:0];
  assign restart_next = state_next[1:0];
  assign step_valid = writing & !writing_restart;
  assign step_source = writing_source;
  assign step_next = state_next[1:0];

  // engine checks
  seed_write_when_idle: assert property (@(posedge clk) disable iff (!rst_n) seed_write |-> !writing && !init_busy)
    else $error("seed write during a seed-table operation");

endmodule
