// Cell delineation and checks of the plane partition.
// The first data row after a marker row starts a cell, and every fourth row after it starts the
// next. We check the header CRC-8 as a row is taken and run the CRC-32 over one row a cycle in two
// stages, so each row leaves two cycles after it was taken, together with its result. We count
// CRC-32 errors on the row outputs, and the eighth in a row drops delineation until the next
// marker row.
module rseq_plane_cells (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aligned,
  input  logic         row_pop,
  input  logic         row_marker,
  input  logic [255:0] row_in,
  output logic         row_valid,
  output logic         row_first,
  output logic         row_last,
  output logic         row_crc_ok,
  output logic [255:0] row_data,
  output logic         delineating,
  output logic         align_loss,
  input  logic         scan_en
);

  // CRC-32 of Ethernet, reflected, bit 0 of byte 0 first
  localparam logic [31:0] CRC32_POLY = 32'hEDB8_8320;
  localparam logic [31:0] CRC32_INIT = 32'hFFFF_FFFF;

  // A cell followed by its own CRC-32 leaves this value in the register.
  localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB_20E3;

  // CRC-8 of the header, polynomial 0x07, most significant bit first
  localparam logic [7:0] CRC8_POLY = 8'h07;

  // CRC-32 register bits after one row from zero, as masks of the row bits
  function automatic logic [31:0][255:0] row_masks();
    logic [31:0][255:0] masks;
    logic [255:0] feedback;
    masks = '0;
    for (int i = 0; i < 256; i++) begin
      feedback = masks[0];
      feedback[i] = ~feedback[i];
      for (int j = 0; j < 31; j++) begin
        masks[j] = masks[j + 1] ^ (CRC32_POLY[j] ? feedback : 256'd0);
      end
      masks[31] = CRC32_POLY[31] ? feedback : 256'd0;
    end
    return masks;
  endfunction

  // CRC-32 register bits after one row of zeros, as masks of the register before it
  function automatic logic [31:0][31:0] state_masks();
    logic [31:0][31:0] masks;
    logic [31:0] feedback;
    for (int j = 0; j < 32; j++) begin
      masks[j] = 32'd1 << j;
    end
    for (int i = 0; i < 256; i++) begin
      feedback = masks[0];
      for (int j = 0; j < 31; j++) begin
        masks[j] = masks[j + 1] ^ (CRC32_POLY[j] ? feedback : 32'd0);
      end
      masks[31] = CRC32_POLY[31] ? feedback : 32'd0;
    end
    return masks;
  endfunction

  localparam logic [31:0][255:0] ROW_MASKS = row_masks();
  localparam logic [31:0][31:0] STATE_MASKS = state_masks();

  function automatic logic [31:0] advance(input logic [31:0] register);
    logic [31:0] advanced;
    for (int j = 0; j < 32; j++) begin
      advanced[j] = ^(register & STATE_MASKS[j]);
    end
    return advanced;
  endfunction

  localparam logic [31:0] CRC32_INIT_ADVANCED = advance(CRC32_INIT);

  function automatic logic [7:0] header_crc(input logic [23:0] header);
    logic [7:0] remainder;
    logic feedback;
    remainder = 8'd0;
    for (int i = 0; i < 24; i++) begin
      feedback = remainder[7] ^ header[8 * (i / 8) + 7 - i % 8];
      remainder = {remainder[6:0], 1'b0} ^ (feedback ? CRC8_POLY : 8'd0);
    end
    return remainder;
  endfunction

  // row position
  logic take;
  logic restart;
  logic [1:0] row_index;

  assign take = row_pop && !row_marker;
  assign restart = row_pop && row_marker;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      row_index <= 2'd0;
    end else if (take) begin
      row_index <= row_index + 2'd1;
    end
  end

  // check stage
  logic check_clk;
  logic [255:0] check_data;
  logic [31:0] check_crc_low;
  logic [31:0] check_crc_high;
  logic check_header_ok;
  logic check_valid;
  logic check_first;
  logic check_last;
  logic error_limit;

  rseq_clock_gate u_check_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_data <= row_in;
    for (int j = 0; j < 32; j++) begin
      check_crc_low[j] <= ^(row_in[127:0] & ROW_MASKS[j][127:0]);
      check_crc_high[j] <= ^(row_in[255:128] & ROW_MASKS[j][255:128]);
    end
  end

  always_ff @(posedge clk) begin
    check_header_ok <= header_crc(row_in[23:0]) == row_in[31:24];
    check_first <= row_index == 2'd0;
    check_last <= row_index == 2'd3;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= take && delineating && !error_limit;
    end
  end

  // CRC-32 register
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic crc_good;

  assign crc_next = (check_first ? CRC32_INIT_ADVANCED : advance(crc)) ^ check_crc_low ^ check_crc_high;
  assign crc_good = crc_next == CRC32_RESIDUE;

  // delineation
  logic [2:0] error_count;
  logic cell_error;
  logic emit;
  logic delineating_next;

  // The eighth error is seen a cycle after its last row, when rows of the next cell may already be
  // in the pipeline, so every row in it is dropped.
  assign cell_error = row_last && !row_crc_ok;
  assign error_limit = cell_error && error_count == 3'd7;
  assign emit = check_valid && !error_limit;
  assign delineating_next = restart || (aligned && delineating && !error_limit);

  always_ff @(posedge clk) begin
    if (!rst_n || !delineating) begin
      error_count <= 3'd0;
    end else if (row_last) begin
      error_count <= cell_error ? error_count + 3'd1 : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delineating <= 1'b0;
      align_loss <= 1'b0;
    end else begin
      delineating <= delineating_next;
      align_loss <= delineating && !delineating_next;
    end
  end

  // row interface
  logic output_clk;

  rseq_clock_gate u_output_gate (
    .clk(clk),
    .enable(check_valid),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    crc <= crc_next;
    row_data <= check_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_first <= 1'b0;
      row_last <= 1'b0;
      row_crc_ok <= 1'b0;
    end else begin
      row_valid <= emit;
      row_first <= emit && check_first;
      row_last <= emit && check_last;
      row_crc_ok <= emit && (check_first ? check_header_ok : check_last && crc_good);
    end
  end

endmodule
