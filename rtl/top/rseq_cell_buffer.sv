// Write side of one plane: slots, slice write registers and the plane's four cell-buffer macros.
// Row 0 of a cell takes the lowest free slot. The slot stays with the plane's open cell until the
// cell completes, so a cell abandoned after row 0 hands its slot to the next one. Each captured row
// waits in its slice register for a cycle without a dequeue read of this plane, and a row that has
// waited two cycles raises the write yield, which stops further emission grants on the plane.
module rseq_cell_buffer
  import rseq_pkg::*;
#(
  parameter int PLANE = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   active,

  input  logic                   row_valid,
  input  logic                   row_first,
  input  logic                   row_last,
  input  logic                   row_crc_ok,
  input  logic [255:0]           row_data,

  input  logic                   read_enable,
  input  logic [SLOT_BITS-1:0]   read_slot,
  output logic [3:0][255:0]      read_data,

  input  logic                   engine_free,
  input  logic [SLOT_BITS-1:0]   engine_free_slot,
  input  logic                   drop_free,
  input  logic [SLOT_BITS-1:0]   drop_free_slot,

  output logic                   write_yield,
  output logic [SLOT_BITS:0]     free_count,

  output logic                   done_valid,
  output logic [SOURCE_BITS-1:0] done_source,
  output logic [SLOT_BITS-1:0]   done_slot,
  output logic                   done_first,
  output logic                   done_parity,
  output logic [1:0]             done_kind,
  output logic                   drop_header,
  output logic                   drop_invalid,
  output logic                   drop_config,
  output logic                   command_valid,
  output logic [31:0]            command
);

  // slice of each row
  logic accept;
  logic [1:0] slice;
  logic [1:0] next_slice;
  logic cell_open;

  assign accept = active & row_valid & (row_first | cell_open);
  assign slice = row_first ? 2'd0 : next_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slice <= 2'd0;
      cell_open <= 1'b0;
    end else if (accept) begin
      next_slice <= slice + 2'd1;
      cell_open <= !row_last;
    end
  end

  // free map
  logic [SLOTS-1:0] free_map;
  logic any_free;
  logic [SLOT_BITS-1:0] lowest_free;

  assign any_free = |free_map;

  always_comb begin
    lowest_free = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (free_map[i]) begin
        lowest_free = SLOT_BITS'(i);
      end
    end
  end

  // slot of the open cell
  logic [6:0] row_source;
  logic wants_slot;
  logic cell_has_slot;
  logic [SLOT_BITS-1:0] cell_slot;
  logic start;
  logic allocate;
  logic release_slot;
  logic row_has_slot;
  logic [SLOT_BITS-1:0] row_slot;

  assign row_source = row_data[6:0];
  assign wants_slot = row_crc_ok & (row_source < 7'(NUM_SOURCES));
  assign start = accept & row_first;
  assign allocate = start & wants_slot & !cell_has_slot & any_free;
  assign release_slot = start & !wants_slot & cell_has_slot;
  assign row_has_slot = row_first ? (wants_slot & (cell_has_slot | any_free)) : cell_has_slot;
  assign row_slot = (row_first & !cell_has_slot) ? lowest_free : cell_slot;

  // header of the open cell
  logic [6:0] cell_source;
  logic cell_first;
  logic cell_parity;
  logic cell_header_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_has_slot <= 1'b0;
      cell_slot <= '0;
      cell_source <= '0;
      cell_first <= 1'b0;
      cell_parity <= 1'b0;
      cell_header_ok <= 1'b0;
    end else if (accept) begin
      cell_has_slot <= row_has_slot & !row_last;
      cell_slot <= row_slot;
      if (row_first) begin
        cell_source <= row_source;
        cell_first <= row_data[7];
        cell_parity <= row_data[8];
        cell_header_ok <= row_crc_ok;
      end
    end
  end

  // slice write registers
  logic [3:0] capture;
  logic [3:0] pending;
  logic [3:0] waited;
  logic [3:0] write_enable;
  logic [3:0][SLOT_BITS-1:0] write_slot;
  logic [3:0][255:0] slice_row;

  for (genvar k = 0; k < 4; k++) begin : g_slice
    logic slice_clk;

    assign capture[k] = accept & (slice == 2'(k));
    assign write_enable[k] = pending[k] & !read_enable;

    rseq_clock_gate u_gate (
      .clk(clk),
      .enable(capture[k]),
      .test_enable(scan_en),
      .gated_clk(slice_clk)
    );

    logic [255:0] row_register;

    always_ff @(posedge slice_clk) begin
      row_register <= row_data;
    end

    assign slice_row[k] = row_register;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[k] <= 1'b0;
        waited[k] <= 1'b0;
        write_slot[k] <= '0;
      end else if (capture[k]) begin
        pending[k] <= row_has_slot;
        waited[k] <= 1'b0;
        write_slot[k] <= row_slot;
      end else begin
        pending[k] <= pending[k] & !write_enable[k];
        waited[k] <= pending[k] & !write_enable[k];
      end
    end

    rseq_ram_64x256 u_ram (
      .clk(clk),
      .rst_n(rst_n),
      .read_enable(read_enable),
      .read_address(read_slot),
      .write_enable(write_enable[k]),
      .write_address(write_slot[k]),
      .write_data(slice_row[k]),
      .read_data(read_data[k])
    );
  end

  assign write_yield = |waited;

  // cell that has seen its last row
  logic finish;
  logic finish_valid;
  logic finish_waits;
  logic [2:0] finish_class;
  logic [1:0] finish_kind;
  logic [SOURCE_BITS-1:0] finish_source;
  logic [SLOT_BITS-1:0] finish_slot;
  logic finish_first;
  logic finish_parity;
  logic [31:0] finish_command;
  logic complete;
  logic [2:0] row_class;
  logic [1:0] row_kind;

  localparam logic [2:0] CLASS_QUEUE = 3'd0;
  localparam logic [2:0] CLASS_HEADER = 3'd1;
  localparam logic [2:0] CLASS_INVALID = 3'd2;
  localparam logic [2:0] CLASS_COMMAND = 3'd3;
  localparam logic [2:0] CLASS_CONFIG_DROP = 3'd4;

  assign finish = accept & row_last & !row_first;

  always_comb begin
    row_class = CLASS_QUEUE;
    if (!cell_header_ok) begin
      row_class = CLASS_HEADER;
    end else if (cell_source == CONFIG_SOURCE) begin
      row_class = (PLANE == 0 && row_crc_ok) ? CLASS_COMMAND : CLASS_CONFIG_DROP;
    end else if (cell_source >= 7'(NUM_SOURCES)) begin
      row_class = CLASS_INVALID;
    end
  end

  always_comb begin
    row_kind = DONE_CELL;
    if (!cell_has_slot) begin
      row_kind = DONE_FULL_HOLE;
    end else if (!row_crc_ok) begin
      row_kind = DONE_CRC_HOLE;
    end
  end

  // Row 3 of a cell with a slot may still wait for its write, so we complete the cell in the cycle of
  // that write. The slice-3 register keeps this row until then.
  assign complete = finish_valid & (!finish_waits | write_enable[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_valid <= 1'b0;
      finish_waits <= 1'b0;
      finish_class <= CLASS_QUEUE;
      finish_kind <= DONE_CELL;
      finish_source <= '0;
      finish_slot <= '0;
      finish_first <= 1'b0;
      finish_parity <= 1'b0;
      finish_command <= '0;
    end else if (finish) begin
      finish_valid <= 1'b1;
      finish_waits <= cell_has_slot;
      finish_class <= row_class;
      finish_kind <= row_kind;
      finish_source <= cell_source[SOURCE_BITS-1:0];
      finish_slot <= cell_slot;
      finish_first <= cell_first;
      finish_parity <= cell_parity;
      finish_command <= slice_row[0][63:32];
    end else if (complete) begin
      finish_valid <= 1'b0;
    end
  end

  assign done_valid = complete & (finish_class == CLASS_QUEUE);
  assign done_source = finish_source;
  assign done_slot = finish_slot;
  assign done_first = finish_first;
  assign done_parity = finish_parity;
  assign done_kind = finish_kind;
  assign drop_header = complete & (finish_class == CLASS_HEADER);
  assign drop_invalid = complete & (finish_class == CLASS_INVALID);
  assign drop_config = complete & (finish_class == CLASS_CONFIG_DROP);
  assign command_valid = complete & (finish_class == CLASS_COMMAND);
  assign command = finish_command;

  // free map and count
  logic [SLOTS-1:0] returned;
  logic [SLOTS-1:0] taken;
  logic [1:0] returned_count;

  always_comb begin
    returned = '0;
    taken = '0;
    if (engine_free) begin
      returned[engine_free_slot] = 1'b1;
    end
    if (drop_free) begin
      returned[drop_free_slot] = 1'b1;
    end
    if (release_slot) begin
      returned[cell_slot] = 1'b1;
    end
    if (allocate) begin
      taken[lowest_free] = 1'b1;
    end
  end

  assign returned_count = 2'(engine_free) + 2'(drop_free) + 2'(release_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      free_count <= (SLOT_BITS + 1)'(SLOTS);
    end else begin
      free_map <= (free_map & ~taken) | returned;
      free_count <= free_count + (SLOT_BITS + 1)'(returned_count) - (SLOT_BITS + 1)'(allocate);
    end
  end

  // slot checks
  count_matches_map: assert property (@(posedge clk) disable iff (!rst_n) free_count == $countones(free_map))
    else $error("plane %0d free count differs from its free map", PLANE);
  engine_frees_owned: assert property (@(posedge clk) disable iff (!rst_n) engine_free |-> !free_map[engine_free_slot])
    else $error("plane %0d frees free slot %0d", PLANE, engine_free_slot);
  drop_frees_owned: assert property (@(posedge clk) disable iff (!rst_n) drop_free |-> !free_map[drop_free_slot])
    else $error("plane %0d frees free slot %0d", PLANE, drop_free_slot);
  frees_apart: assert property (@(posedge clk) disable iff (!rst_n) engine_free && drop_free |-> engine_free_slot != drop_free_slot)
    else $error("plane %0d frees one slot twice", PLANE);
  finish_in_time: assert property (@(posedge clk) disable iff (!rst_n) finish |-> !finish_valid || complete)
    else $error("plane %0d completes a cell before the previous one", PLANE);

endmodule
