module xbs_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import xbs_pkg::*;

  localparam real PERIOD_NS = 0.952;
  localparam int CORE_RELEASE = 16;
  localparam int AXI_RELEASE = 24;
  localparam int CHECK_FROM = 48;
  localparam int CHECK_TO = 240;

  logic clk = 1'b0;
  int cycle = 0;

  always #(PERIOD_NS / 2.0) clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // every input held at a known value
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic [7:0] scan_out;
  logic [PORTS-1:0] ing_cell_ready;
  logic [PORTS-1:0] ing_enq_ready;
  logic [PORTS-1:0] ing_deq_valid;
  logic [PORTS-1:0][VOQ_BITS-1:0] ing_deq_voq;
  logic [PORTS-1:0] xbar_beat_valid;
  logic [PORTS-1:0][BEAT_BITS-1:0] xbar_beat_data;
  logic [PORTS-1:0] xbar_sel_valid;
  logic [PORTS-1:0][PORT_BITS-1:0] xbar_sel_port;
  logic [PORTS-1:0] egr_valid;
  logic [PORTS-1:0][PORT_BITS-1:0] egr_src_port;
  logic [PORTS-1:0][CLASS_BITS-1:0] egr_class;
  logic [PORTS-1:0] egr_resend;
  logic [PORTS-1:0][SEQ_BITS-1:0] egr_seq;
  logic axi_aclk;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic axi_arready;
  logic axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  xbs_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .axi_aresetn     (axi_aresetn),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out),
    .ing_cell_valid  ('0),
    .ing_cell_ready  (ing_cell_ready),
    .ing_cell_data   ('0),
    .ing_enq_valid   ('0),
    .ing_enq_ready   (ing_enq_ready),
    .ing_enq_voq     ('0),
    .ing_deq_valid   (ing_deq_valid),
    .ing_deq_voq     (ing_deq_voq),
    .xbar_beat_valid (xbar_beat_valid),
    .xbar_beat_data  (xbar_beat_data),
    .xbar_sel_valid  (xbar_sel_valid),
    .xbar_sel_port   (xbar_sel_port),
    .xbar_out_ready  ('1),
    .egr_valid       (egr_valid),
    .egr_src_port    (egr_src_port),
    .egr_class       (egr_class),
    .egr_resend      (egr_resend),
    .egr_seq         (egr_seq),
    .axi_aclk        (axi_aclk),
    .axi_awvalid     (1'b0),
    .axi_awready     (axi_awready),
    .axi_awaddr      (16'h0000),
    .axi_wvalid      (1'b0),
    .axi_wready      (axi_wready),
    .axi_wdata       (32'h0),
    .axi_wstrb       (4'h0),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (1'b1),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (1'b0),
    .axi_arready     (axi_arready),
    .axi_araddr      (16'h0000),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (1'b1),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp)
  );

  // both resets from time zero, the core one released first
  initial begin
    wait (cycle == CORE_RELEASE);
    #(PERIOD_NS / 4.0);
    rst_n = 1'b1;
    wait (cycle == AXI_RELEASE);
    #(PERIOD_NS / 4.0);
    axi_aresetn = 1'b1;
  end

  // every output but the crossbar beat data, in the middle of each cycle
  int unknown_cycles = 0;
  int checked_cycles = 0;

  task automatic check(input string name, input logic unknown);
    if (unknown) begin
      if (unknown_cycles < 20) begin
        $display("cycle %0d: %s unknown", cycle, name);
      end
      unknown_cycles++;
    end
  endtask

  always @(negedge clk) begin
    if (cycle >= CHECK_FROM && cycle < CHECK_TO) begin
      checked_cycles++;
      check("scan_out", $isunknown(scan_out));
      check("ing_cell_ready", $isunknown(ing_cell_ready));
      check("ing_enq_ready", $isunknown(ing_enq_ready));
      check("ing_deq_valid", $isunknown(ing_deq_valid));
      check("ing_deq_voq", $isunknown(ing_deq_voq));
      check("xbar_beat_valid", $isunknown(xbar_beat_valid));
      check("xbar_sel_valid", $isunknown(xbar_sel_valid));
      check("xbar_sel_port", $isunknown(xbar_sel_port));
      check("egr_valid", $isunknown(egr_valid));
      check("egr_src_port", $isunknown(egr_src_port));
      check("egr_class", $isunknown(egr_class));
      check("egr_resend", $isunknown(egr_resend));
      check("egr_seq", $isunknown(egr_seq));
      check("axi_aclk", $isunknown(axi_aclk));
      check("axi_awready", $isunknown(axi_awready));
      check("axi_wready", $isunknown(axi_wready));
      check("axi_bvalid", $isunknown(axi_bvalid));
      check("axi_bresp", $isunknown(axi_bresp));
      check("axi_arready", $isunknown(axi_arready));
      check("axi_rvalid", $isunknown(axi_rvalid));
      check("axi_rdata", $isunknown(axi_rdata));
      check("axi_rresp", $isunknown(axi_rresp));
    end
    if (cycle == CHECK_TO) begin
      if (unknown_cycles != 0 || checked_cycles != CHECK_TO - CHECK_FROM) begin
        $error("%0d unknown output samples over %0d cycles after reset", unknown_cycles, checked_cycles);
        $display("XCHECK FAIL");
      end else begin
        $display("XCHECK PASS %0d cycles", checked_cycles);
      end
      $finish;
    end
  end

  // axi_aclk sampled high at mid-cycle is unknown too, so look at it in the first half as well
  always @(posedge clk) begin
    #(PERIOD_NS / 4.0);
    if (cycle >= CHECK_FROM && cycle < CHECK_TO) begin
      check("axi_aclk", $isunknown(axi_aclk));
    end
  end

endmodule
