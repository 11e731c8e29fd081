// Configuration unit: applies the commands of plane 0's configuration cells, one at a time
module rseq_config
  import rseq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   command_valid,
  input  logic [31:0]            command,
  input  logic                   seed_busy,
  output logic                   hold,
  output logic                   seed_write,
  output logic [SOURCE_BITS-1:0] seed_source,
  output logic [15:0]            seed_value,

  input  logic                   restart_valid,
  input  logic [SOURCE_BITS-1:0] restart_source,
  input  logic                   drain_done,
  input  logic [SOURCE_BITS-1:0] drain_source,

  output logic [NUM_SOURCES-1:0] enabled,
  output logic [NUM_SOURCES-1:0] draining,
  output logic [NUM_SOURCES-1:0] restart_request,
  output logic [12:0]            frame_cells,
  output logic [15:0]            skip_cycles,

  input  logic                   status_taken,
  output logic                   status_request,
  output logic [7:0]             status_tag,
  output logic                   refused
);

  // command register
  logic pending;
  logic [31:0] held;
  logic apply;

  assign apply = pending & !seed_busy;
  assign hold = pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      held <= '0;
    end else if (command_valid) begin
      pending <= 1'b1;
      held <= command;
    end else if (apply) begin
      pending <= 1'b0;
    end
  end

  // decode
  logic [7:0] code;
  logic [7:0] target;
  logic [15:0] value;
  logic [12:0] cells_value;
  logic target_ok;
  logic all_idle;
  logic [SOURCE_BITS-1:0] source;
  logic is_frame;
  logic is_skip;
  logic is_seed;
  logic is_enable;
  logic is_disable;
  logic is_status;
  logic accept_frame;
  logic accept_skip;
  logic accept_seed;
  logic accept_status;

  assign code = held[7:0];
  assign target = held[15:8];
  assign value = held[31:16];
  assign cells_value = held[28:16];
  assign target_ok = target < 8'(NUM_SOURCES);
  assign source = SOURCE_BITS'(target);
  assign all_idle = !(|(enabled | draining | restart_request));

  assign is_frame = apply & (code == CMD_FRAME_CELLS);
  assign is_skip = apply & (code == CMD_SKIP_CYCLES);
  assign is_seed = apply & (code == CMD_SEED) & target_ok;
  assign is_enable = apply & (code == CMD_ENABLE) & target_ok;
  assign is_disable = apply & (code == CMD_DISABLE) & target_ok;
  assign is_status = apply & (code == CMD_STATUS);

  assign accept_frame = is_frame & all_idle & (cells_value >= 13'd16) & (cells_value <= 13'd4096);
  assign accept_skip = is_skip & all_idle & (value != 16'd0);
  assign accept_seed = is_seed & !enabled[source] & !draining[source] & !restart_request[source] & (value != 16'd0);
  assign accept_status = is_status & !status_request;
  assign refused = apply & !(accept_frame | accept_skip | accept_seed | is_enable | is_disable | accept_status);

  assign seed_write = accept_seed;
  assign seed_source = source;
  assign seed_value = value;

  // global settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_cells <= 13'(DEFAULT_FRAME_CELLS);
      skip_cycles <= 16'(DEFAULT_SKIP_CYCLES);
      status_request <= 1'b0;
      status_tag <= '0;
    end else begin
      if (accept_frame) begin
        frame_cells <= cells_value;
      end
      if (accept_skip) begin
        skip_cycles <= value;
      end
      if (accept_status) begin
        status_request <= 1'b1;
        status_tag <= held[23:16];
      end else if (status_taken) begin
        status_request <= 1'b0;
      end
    end
  end

  // per-source enable, drain and restart
  logic [NUM_SOURCES-1:0] enable_waits;

  for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_source
    logic here;
    logic enable_here;
    logic disable_here;
    logic drain_end;
    logic restarted;
    logic waits;

    assign here = source == SOURCE_BITS'(s);
    assign enable_here = is_enable & here;
    assign disable_here = is_disable & here;
    assign drain_end = drain_done & (drain_source == SOURCE_BITS'(s));
    assign restarted = restart_valid & (restart_source == SOURCE_BITS'(s));
    assign waits = (enable_waits[s] | (enable_here & draining[s])) & !disable_here;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enabled[s] <= 1'b0;
        draining[s] <= 1'b0;
        enable_waits[s] <= 1'b0;
        restart_request[s] <= 1'b0;
      end else begin
        enabled[s] <= restarted | (enabled[s] & !disable_here);
        draining[s] <= (disable_here & enabled[s]) | (draining[s] & !drain_end);
        enable_waits[s] <= waits & !drain_end;
        restart_request[s] <= !restarted & !disable_here & (restart_request[s] | (enable_here & !draining[s] & !enabled[s]) | (drain_end & waits));
      end
    end
  end

  // command checks
  one_command: assert property (@(posedge clk) disable iff (!rst_n) command_valid |-> !pending)
    else $error("configuration command arrived while one was pending");
  restart_apart: assert property (@(posedge clk) disable iff (!rst_n) !(apply && restart_valid))
    else $error("command applied during a restart write");

endmodule
