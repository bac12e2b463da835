module xbs_reset_tree
  import xbs_pkg::*;
(
  input  logic clk,
  input  logic core_req_n,
  output logic timer_rst_n,
  output logic resolver_rst_n,
  output logic egress_rst_n,
  output logic matcher_rst_n,
  output logic regs_rst_n,
  output logic [GROUPS-1:0] group_rst_n
);

  // the readies fall on the next axi_clk edge, so the switching outputs go
  // quiet four cycles after the request, after the last handshake that can
  // still be made
  logic [1:0] delay_q;

  always_ff @(posedge clk) begin
    delay_q <= {delay_q[0], core_req_n};
  end

  // one final register per destination, all at the same depth
  always_ff @(posedge clk) begin
    timer_rst_n <= delay_q[1];
    resolver_rst_n <= delay_q[1];
    egress_rst_n <= delay_q[1];
    matcher_rst_n <= delay_q[1];
    regs_rst_n <= delay_q[1];
  end

  // a partition registers its reset pin once more than the top's own units,
  // so its reset leaves one cycle earlier and every output goes quiet in the
  // same cycle
  always_ff @(posedge clk) begin
    group_rst_n <= {GROUPS{delay_q[0]}};
  end

endmodule
