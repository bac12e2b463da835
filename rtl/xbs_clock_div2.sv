module xbs_clock_div2 (
  input  logic clk,
  input  logic core_rst_n,
  input  logic axi_rst_n,
  input  logic scan_en,
  output logic axi_clk
);

  // held only while both resets are asserted, so that either reset
  // alone never stops the divided clock
  logic phase;

  always_ff @(posedge clk) begin
    if (!core_rst_n && !axi_rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  xbs_clock_gate u_gate (
    .clk         (clk),
    .enable      (phase),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

endmodule
