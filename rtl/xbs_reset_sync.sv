module xbs_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic scan_in,
  output logic reset_early_n,
  output logic reset_n
);

  // the kit has no scan flop with an asynchronous reset, so the two
  // synchronizer flops carry their own scan multiplexer
  logic hold_n;
  logic first_d;
  logic [1:0] sync_q;

  assign hold_n = async_reset_n | test_mode;
  assign first_d = scan_en ? scan_in : 1'b1;

  always_ff @(posedge clk or negedge hold_n) begin
    if (!hold_n) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], first_d};
    end
  end

  // two plain stages make the assertion synchronous as well
  logic bypass_n;
  logic [1:0] stage_q;

  assign bypass_n = test_mode ? async_reset_n : sync_q[1];

  always_ff @(posedge clk) begin
    stage_q <= {stage_q[0], bypass_n};
  end

  assign reset_n = stage_q[1];

  // cleared with the pin, for outputs that must fall before any clock edge.
  // The raw pin is left out, so no timed path runs from it to an output.
  assign reset_early_n = sync_q[1];

endmodule
