module xbs_rr_arbiter #(
  parameter int N = 32
) (
  input  logic [N-1:0] request,
  input  logic [N-1:0] priority_mask,
  output logic [N-1:0] grant
);

  // inclusive prefix OR in log2(N) levels
  function automatic logic [N-1:0] prefix_or(input logic [N-1:0] value);
    logic [N-1:0] result;
    result = value;
    for (int span = 1; span < N; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  // requests at or after the pointer are served first
  logic [N-1:0] masked;
  logic [N-1:0] candidates;
  logic [N-1:0] seen;

  assign masked = request & priority_mask;
  assign candidates = |masked ? masked : request;
  assign seen = prefix_or(candidates);
  assign grant = candidates & ~(seen << 1);

endmodule
