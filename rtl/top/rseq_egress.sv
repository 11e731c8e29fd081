// Egress: the plane mux, four backing entries used as a ring and the output register.
// Every arriving cell is written at the ring's tail. The output register takes the oldest cell it
// does not hold yet, from the ring's head or, when the ring is otherwise empty, straight from the
// arriving data. Only the output load and the ring pointers depend on the late eg_ready.
module rseq_egress
  import rseq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    arrive,
  input  logic                    arrive_status,
  input  logic [1:0]              arrive_plane,
  input  logic [22:0]             arrive_header,
  input  logic [3:0][3:0][255:0]  plane_data,
  input  logic [3:0][255:0]       status_data,

  input  logic                    eg_ready,
  output logic                    eg_valid,
  output logic [1023:0]           eg_data,
  output logic [31:0]             eg_header,
  output logic [2:0]              backing_count,
  output logic                    transfer_cell
);

  localparam int RING = EGRESS_CELLS - 1;

  // plane mux, one per slice
  logic [3:0][255:0] incoming;

  for (genvar k = 0; k < 4; k++) begin : g_mux
    always_comb begin
      incoming[k] = status_data[k];
      if (!arrive_status) begin
        incoming[k] = plane_data[arrive_plane][k];
      end
    end
  end

  // ring control
  logic [1:0] head;
  logic [1:0] tail;
  logic output_full;
  logic load;
  logic from_ring;

  assign from_ring = backing_count != 3'd0;
  assign load = (!output_full | eg_ready) & (from_ring | arrive);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      backing_count <= '0;
      output_full <= 1'b0;
    end else begin
      head <= head + 2'(load);
      tail <= tail + 2'(arrive);
      backing_count <= backing_count + 3'(arrive) - 3'(load);
      output_full <= load | (output_full & !eg_ready);
    end
  end

  // backing entries
  logic [RING-1:0][3:0][255:0] ring_data;
  logic [RING-1:0][22:0] ring_header;

  for (genvar i = 0; i < RING; i++) begin : g_entry
    logic write;

    assign write = arrive & (tail == 2'(i));

    for (genvar k = 0; k < 4; k++) begin : g_slice
      logic entry_clk;

      rseq_clock_gate u_gate (
        .clk(clk),
        .enable(write),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      logic [255:0] entry_register;

      always_ff @(posedge entry_clk) begin
        entry_register <= incoming[k];
      end

      assign ring_data[i][k] = entry_register;
    end

    always_ff @(posedge clk) begin
      if (write) begin
        ring_header[i] <= arrive_header;
      end
    end
  end

  // output register
  logic [3:0][255:0] output_data;
  logic [22:0] output_header;

  for (genvar k = 0; k < 4; k++) begin : g_output
    logic output_clk;

    rseq_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(output_clk)
    );

    logic [255:0] output_register;

    always_ff @(posedge output_clk) begin
      output_register <= from_ring ? ring_data[head][k] : incoming[k];
    end

    assign output_data[k] = output_register;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_header <= '0;
    end else if (load) begin
      output_header <= from_ring ? ring_header[head] : arrive_header;
    end
  end

  // A reset asserts asynchronously, so the valid is masked by it at once. The register clears at
  // the next edge.
  assign eg_valid = output_full & rst_n;
  assign eg_data = output_data;
  assign eg_header = {9'd0, output_header};

  // Transfers are counted a cycle late, so the late eg_ready reaches no counter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_cell <= 1'b0;
    end else begin
      transfer_cell <= eg_valid & eg_ready & (output_header[6:0] != CONFIG_SOURCE);
    end
  end

  // egress checks
  ring_fits: assert property (@(posedge clk) disable iff (!rst_n) arrive |-> backing_count < 3'(RING) || load)
    else $error("egress ring overflows");
  held_until_taken: assert property (@(posedge clk) disable iff (!rst_n) eg_valid && !eg_ready |=> eg_valid && $stable(eg_data) && $stable(eg_header))
    else $error("egress cell changed before it was taken");

endmodule
