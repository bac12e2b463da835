module xbs_egress_out
  import xbs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [PORTS-1:0] summary_valid,
  input  logic [PORTS-1:0][PORT_BITS-1:0] summary_src_port,
  input  logic [PORTS-1:0][CLASS_BITS-1:0] summary_class,
  input  logic [PORTS-1:0] summary_resend,
  input  logic [PORTS-1:0][SEQ_BITS-1:0] summary_seq,
  output logic [PORTS-1:0] egr_valid,
  output logic [PORTS-1:0][PORT_BITS-1:0] egr_src_port,
  output logic [PORTS-1:0][CLASS_BITS-1:0] egr_class,
  output logic [PORTS-1:0] egr_resend,
  output logic [PORTS-1:0][SEQ_BITS-1:0] egr_seq
);

  // second summary stage, placed at the east end of the band
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_valid <= '0;
    end else begin
      egr_valid <= summary_valid;
    end
  end

  // the first stage clears its fields when idle or in reset
  always_ff @(posedge clk) begin
    egr_src_port <= summary_src_port;
    egr_class <= summary_class;
    egr_resend <= summary_resend;
    egr_seq <= summary_seq;
  end

endmodule
