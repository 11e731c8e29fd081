// Lane receiver of the plane partition.
// We keep the last two 66-bit words of the lane and cut one block a cycle out of them at the
// current slip offset. The clause 49 lock machine tests each block's sync header and moves the
// offset by one bit after a bad header until 64 good ones in a row give lock. Data payloads are
// descrambled, this lane's alignment markers pass as they are, and other control blocks are deleted.
module rseq_plane_lane #(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [65:0] rx_data,
  output logic        block_valid,
  output logic        block_marker,
  output logic [63:0] block_payload,
  output logic        locked
);

  import rseq_pkg::AM_PATTERN;

  // Clause 49 sends the sync header bit 0 first, 01 for data and 10 for control, so a control
  // block has bit 0 set.
  localparam logic [1:0] HEADER_CONTROL = 2'b01;

  // The offset runs from 1 to 66, so every block ends in the newer word and all lanes have the
  // same latency from pin to buffer.
  localparam logic [6:0] FIRST_OFFSET = 7'd1;
  localparam logic [6:0] LAST_OFFSET = 7'd66;

  // input words
  logic [65:0] word;
  logic [65:0] previous_word;

  always_ff @(posedge clk) begin
    word <= rx_data;
    previous_word <= word;
  end

  // block cut at the slip offset
  logic [6:0] offset;
  logic [131:0] window;
  logic [65:0] block;

  assign window = {word, previous_word};

  always_ff @(posedge clk) begin
    block <= 66'(window >> offset);
  end

  // block lock
  logic slip_wait;
  logic [5:0] header_count;
  logic [3:0] bad_count;
  logic header_valid;
  logic test;
  logic slip;

  assign header_valid = block[0] ^ block[1];

  // After a slip the next block was still cut at the old offset, so we skip its header.
  assign test = !slip_wait;
  assign slip = test && !header_valid && (!locked || bad_count == 4'd15);

  // While unlocked every bad header slips, so a full window of 64 means 64 good headers.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      offset <= FIRST_OFFSET;
      slip_wait <= 1'b0;
      header_count <= 6'd0;
      bad_count <= 4'd0;
    end else begin
      slip_wait <= slip;
      if (slip) begin
        locked <= 1'b0;
        offset <= (offset == LAST_OFFSET) ? FIRST_OFFSET : offset + 7'd1;
        header_count <= 6'd0;
        bad_count <= 4'd0;
      end else if (test) begin
        header_count <= header_count + 6'd1;
        if (header_count == 6'd63) begin
          locked <= 1'b1;
          bad_count <= 4'd0;
        end else if (!header_valid) begin
          bad_count <= bad_count + 4'd1;
        end
      end
    end
  end

  // descrambler, x^58 + x^39 + 1
  logic [63:0] payload;
  logic [57:0] scrambled_history;
  logic [121:0] stream;
  logic [63:0] descrambled;

  assign payload = block[65:2];
  assign stream = {payload, scrambled_history};

  for (genvar i = 0; i < 64; i++) begin : g_descramble
    assign descrambled[i] = stream[58 + i] ^ stream[19 + i] ^ stream[i];
  end

  // marker and control blocks
  logic control;
  logic marker;
  logic own_marker;

  assign control = block[1:0] == HEADER_CONTROL;
  assign marker = control && payload[55:0] == AM_PATTERN && payload[63:58] == 6'd0;
  assign own_marker = marker && payload[57:56] == LANE;

  // Markers are not scrambled, so the history holds over them.
  always_ff @(posedge clk) begin
    if (!marker) begin
      scrambled_history <= payload[63:6];
    end
  end

  // blocks for the elastic buffer
  // A block with an invalid sync header is kept as data, so a bit error costs one cell and not
  // the alignment of the lanes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= locked && (!control || own_marker);
    end
  end

  always_ff @(posedge clk) begin
    block_marker <= own_marker;
    block_payload <= descrambled;
  end

endmodule
