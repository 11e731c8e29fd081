// Round-robin pick of one request, starting at the one-hot pointer
module rseq_round_robin #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] pointer,
  output logic [WIDTH-1:0] grant
);

  // Requests at or above the pointer come first. Both searches use a log-depth prefix OR, so the
  // pick takes about eight gate levels for 64 requests.
  logic [WIDTH-1:0] at_or_above;
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] upper_before;
  logic [WIDTH-1:0] all_before;

  rseq_prefix_or #(
    .WIDTH(WIDTH)
  ) u_pointer_span (
    .value(pointer),
    .prefix(at_or_above)
  );

  assign upper = request & at_or_above;

  rseq_prefix_or #(
    .WIDTH(WIDTH)
  ) u_upper_span (
    .value({upper[WIDTH-2:0], 1'b0}),
    .prefix(upper_before)
  );

  rseq_prefix_or #(
    .WIDTH(WIDTH)
  ) u_request_span (
    .value({request[WIDTH-2:0], 1'b0}),
    .prefix(all_before)
  );

  assign grant = (|upper) ? (upper & ~upper_before) : (request & ~all_before);

endmodule
