module xbs_top
  import xbs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic axi_aresetn,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  input  logic [PORTS-1:0] ing_cell_valid,
  output logic [PORTS-1:0] ing_cell_ready,
  input  logic [PORTS-1:0][BEAT_BITS-1:0] ing_cell_data,
  input  logic [PORTS-1:0] ing_enq_valid,
  output logic [PORTS-1:0] ing_enq_ready,
  input  logic [PORTS-1:0][VOQ_BITS-1:0] ing_enq_voq,
  output logic [PORTS-1:0] ing_deq_valid,
  output logic [PORTS-1:0][VOQ_BITS-1:0] ing_deq_voq,

  output logic [PORTS-1:0] xbar_beat_valid,
  output logic [PORTS-1:0][BEAT_BITS-1:0] xbar_beat_data,
  output logic [PORTS-1:0] xbar_sel_valid,
  output logic [PORTS-1:0][PORT_BITS-1:0] xbar_sel_port,
  input  logic [PORTS-1:0] xbar_out_ready,

  output logic [PORTS-1:0] egr_valid,
  output logic [PORTS-1:0][PORT_BITS-1:0] egr_src_port,
  output logic [PORTS-1:0][CLASS_BITS-1:0] egr_class,
  output logic [PORTS-1:0] egr_resend,
  output logic [PORTS-1:0][SEQ_BITS-1:0] egr_seq,

  output logic axi_aclk,
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  // every writable register clears on a write, so the data is not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] axi_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [15:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp
);

  // clocks and resets
  logic axi_clk;
  logic core_req_n;
  logic axi_rst_n;
  logic axi_early_n;
  logic timer_rst_n;
  logic resolver_rst_n;
  logic egress_rst_n;
  logic matcher_rst_n;
  logic regs_rst_n;
  logic [GROUPS-1:0] group_rst_n;
  logic [GROUPS-1:0][7:0] group_scan_out;

  xbs_reset_sync u_core_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (group_scan_out[GROUPS-1][0]),
    .reset_early_n (),
    .reset_n       (core_req_n)
  );

  // the divider sees the AXI reset through a synchronizer of its own on clk,
  // because the one on axi_clk can't release while axi_clk is held
  logic axi_req_on_clk_n;

  xbs_reset_sync u_divider_sync (
    .clk           (clk),
    .async_reset_n (axi_aresetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (group_scan_out[GROUPS-1][2]),
    .reset_early_n (),
    .reset_n       (axi_req_on_clk_n)
  );

  xbs_clock_div2 u_clock_div (
    .clk        (clk),
    .core_rst_n (core_req_n),
    .axi_rst_n  (axi_req_on_clk_n),
    .scan_en    (scan_en),
    .axi_clk    (axi_clk)
  );

  assign axi_aclk = axi_clk;

  xbs_reset_sync u_axi_sync (
    .clk           (axi_clk),
    .async_reset_n (axi_aresetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (group_scan_out[GROUPS-1][1]),
    .reset_early_n (axi_early_n),
    .reset_n       (axi_rst_n)
  );

  xbs_reset_tree u_reset_tree (
    .clk            (clk),
    .core_req_n     (core_req_n),
    .timer_rst_n    (timer_rst_n),
    .resolver_rst_n (resolver_rst_n),
    .egress_rst_n   (egress_rst_n),
    .matcher_rst_n  (matcher_rst_n),
    .regs_rst_n     (regs_rst_n),
    .group_rst_n    (group_rst_n)
  );

  assign scan_out = '0;

  // slot timer
  logic [1:0] phase;
  logic [GROUPS-1:0] slot_start;

  xbs_slot_timer u_slot_timer (
    .clk        (clk),
    .rst_n      (timer_rst_n),
    .phase      (phase),
    .slot_start (slot_start)
  );

  // collision resolver
  logic [PORTS-1:0] res_req_valid;
  logic [PORTS-1:0] res_req_sched;
  logic [PORTS-1:0] res_req_retry;
  logic [PORTS-1:0][PORT_BITS-1:0] res_req_output;
  logic [PORTS-1:0][CLASS_BITS-1:0] res_req_class;
  logic [PORTS-1:0][ENTRY_BITS-1:0] res_req_entry;
  logic [PORTS-1:0][SEQ_BITS-1:0] res_req_seq;
  logic [PORTS-1:0] res_rsp_valid;
  logic [PORTS-1:0] res_rsp_ack;
  logic [PORTS-1:0][ENTRY_BITS-1:0] res_rsp_entry;
  logic [PORTS-1:0] summary_valid;
  logic [PORTS-1:0][PORT_BITS-1:0] summary_src_port;
  logic [PORTS-1:0][CLASS_BITS-1:0] summary_class;
  logic [PORTS-1:0] summary_resend;
  logic [PORTS-1:0][SEQ_BITS-1:0] summary_seq;

  xbs_resolver u_resolver (
    .clk              (clk),
    .rst_n            (resolver_rst_n),
    .scan_en          (scan_en),
    .phase            (phase),
    .req_valid        (res_req_valid),
    .req_sched        (res_req_sched),
    .req_retry        (res_req_retry),
    .req_output       (res_req_output),
    .req_class        (res_req_class),
    .req_entry        (res_req_entry),
    .req_seq          (res_req_seq),
    .out_ready        (xbar_out_ready),
    .rsp_valid        (res_rsp_valid),
    .rsp_ack          (res_rsp_ack),
    .rsp_entry        (res_rsp_entry),
    .sel_valid        (xbar_sel_valid),
    .sel_port         (xbar_sel_port),
    .summary_valid    (summary_valid),
    .summary_src_port (summary_src_port),
    .summary_class    (summary_class),
    .summary_resend   (summary_resend),
    .summary_seq      (summary_seq)
  );

  xbs_egress_out u_egress_out (
    .clk              (clk),
    .rst_n            (egress_rst_n),
    .summary_valid    (summary_valid),
    .summary_src_port (summary_src_port),
    .summary_class    (summary_class),
    .summary_resend   (summary_resend),
    .summary_seq      (summary_seq),
    .egr_valid        (egr_valid),
    .egr_src_port     (egr_src_port),
    .egr_class        (egr_class),
    .egr_resend       (egr_resend),
    .egr_seq          (egr_seq)
  );

  // acknowledge statistics
  logic [5:0] ack_sum;
  logic [5:0] nack_sum;
  logic sum_valid;

  xbs_ack_count u_ack_count (
    .clk       (clk),
    .rst_n     (regs_rst_n),
    .rsp_valid (res_rsp_valid),
    .rsp_ack   (res_rsp_ack),
    .ack_sum   (ack_sum),
    .nack_sum  (nack_sum),
    .sum_valid (sum_valid)
  );

  // lookahead matcher
  logic [PORTS-1:0][7:0] mat_req_bits;
  logic [PORTS-1:0] mat_gnt_valid;
  logic [PORTS-1:0][PORT_BITS-1:0] mat_gnt_output;

  xbs_matcher u_matcher (
    .clk        (clk),
    .rst_n      (matcher_rst_n),
    .scan_en    (scan_en),
    .phase      (phase),
    .req_bits   (mat_req_bits),
    .gnt_valid  (mat_gnt_valid),
    .gnt_output (mat_gnt_output)
  );

  // register access
  logic cmd_valid;
  logic cmd_write;
  logic cmd_strobe;
  logic [15:2] cmd_addr;
  logic cmd_done;
  logic [1:0] cmd_resp;
  logic [31:0] cmd_rdata;
  logic core_ready;
  logic [GROUPS-1:0] cfg_req_valid;
  logic [GROUPS-1:0] cfg_req_write;
  logic [GROUPS-1:0][1:0] cfg_req_port;
  logic [GROUPS-1:0][VOQ_BITS-1:0] cfg_req_voq;
  logic [GROUPS-1:0] cfg_req_field;
  logic [GROUPS-1:0] cfg_req_tag;
  logic [GROUPS-1:0] cfg_rsp_valid;
  logic [GROUPS-1:0] cfg_rsp_tag;
  logic [GROUPS-1:0][COUNT_BITS-1:0] cfg_rsp_data;

  xbs_axi_slave u_axi_slave (
    .axi_clk     (axi_clk),
    .axi_rst_n   (axi_rst_n),
    .axi_early_n (axi_early_n),
    .core_req_n  (core_req_n),
    .core_ready  (core_ready),
    .awvalid     (axi_awvalid),
    .awready     (axi_awready),
    .awaddr      (axi_awaddr),
    .wvalid      (axi_wvalid),
    .wready      (axi_wready),
    .wstrb       (axi_wstrb),
    .bvalid      (axi_bvalid),
    .bready      (axi_bready),
    .bresp       (axi_bresp),
    .arvalid     (axi_arvalid),
    .arready     (axi_arready),
    .araddr      (axi_araddr),
    .rvalid      (axi_rvalid),
    .rready      (axi_rready),
    .rdata       (axi_rdata),
    .rresp       (axi_rresp),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_strobe  (cmd_strobe),
    .cmd_addr    (cmd_addr),
    .cmd_done    (cmd_done),
    .cmd_resp    (cmd_resp),
    .cmd_rdata   (cmd_rdata)
  );

  xbs_reg_file u_reg_file (
    .clk           (clk),
    .rst_n         (regs_rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_write     (cmd_write),
    .cmd_strobe    (cmd_strobe),
    .cmd_addr      (cmd_addr),
    .cmd_done      (cmd_done),
    .cmd_resp      (cmd_resp),
    .cmd_rdata     (cmd_rdata),
    .core_ready    (core_ready),
    .ack_sum       (ack_sum),
    .nack_sum      (nack_sum),
    .sum_valid     (sum_valid),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_write (cfg_req_write),
    .cfg_req_port  (cfg_req_port),
    .cfg_req_voq   (cfg_req_voq),
    .cfg_req_field (cfg_req_field),
    .cfg_req_tag   (cfg_req_tag),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_tag   (cfg_rsp_tag),
    .cfg_rsp_data  (cfg_rsp_data)
  );

  // port-group partitions

  xbs_port_group u_pg0 (
    .clk             (clk),
    .rst_n           (group_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (group_scan_out[0]),
    .ing_cell_valid  (ing_cell_valid[3:0]),
    .ing_cell_ready  (ing_cell_ready[3:0]),
    .ing_cell_data   (ing_cell_data[3:0]),
    .ing_enq_valid   (ing_enq_valid[3:0]),
    .ing_enq_ready   (ing_enq_ready[3:0]),
    .ing_enq_voq     (ing_enq_voq[3:0]),
    .ing_deq_valid   (ing_deq_valid[3:0]),
    .ing_deq_voq     (ing_deq_voq[3:0]),
    .xbar_beat_valid (xbar_beat_valid[3:0]),
    .xbar_beat_data  (xbar_beat_data[3:0]),
    .slot_start      (slot_start[0]),
    .res_req_valid   (res_req_valid[3:0]),
    .res_req_sched   (res_req_sched[3:0]),
    .res_req_retry   (res_req_retry[3:0]),
    .res_req_output  (res_req_output[3:0]),
    .res_req_class   (res_req_class[3:0]),
    .res_req_entry   (res_req_entry[3:0]),
    .res_req_seq     (res_req_seq[3:0]),
    .res_rsp_valid   (res_rsp_valid[3:0]),
    .res_rsp_ack     (res_rsp_ack[3:0]),
    .res_rsp_entry   (res_rsp_entry[3:0]),
    .mat_req_bits    (mat_req_bits[3:0]),
    .mat_gnt_valid   (mat_gnt_valid[3:0]),
    .mat_gnt_output  (mat_gnt_output[3:0]),
    .cfg_req_valid   (cfg_req_valid[0]),
    .cfg_req_write   (cfg_req_write[0]),
    .cfg_req_port    (cfg_req_port[0]),
    .cfg_req_voq     (cfg_req_voq[0]),
    .cfg_req_field   (cfg_req_field[0]),
    .cfg_req_tag     (cfg_req_tag[0]),
    .cfg_rsp_valid   (cfg_rsp_valid[0]),
    .cfg_rsp_tag     (cfg_rsp_tag[0]),
    .cfg_rsp_data    (cfg_rsp_data[0])
  );

  xbs_port_group u_pg1 (
    .clk             (clk),
    .rst_n           (group_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (group_scan_out[0]),
    .scan_out        (group_scan_out[1]),
    .ing_cell_valid  (ing_cell_valid[7:4]),
    .ing_cell_ready  (ing_cell_ready[7:4]),
    .ing_cell_data   (ing_cell_data[7:4]),
    .ing_enq_valid   (ing_enq_valid[7:4]),
    .ing_enq_ready   (ing_enq_ready[7:4]),
    .ing_enq_voq     (ing_enq_voq[7:4]),
    .ing_deq_valid   (ing_deq_valid[7:4]),
    .ing_deq_voq     (ing_deq_voq[7:4]),
    .xbar_beat_valid (xbar_beat_valid[7:4]),
    .xbar_beat_data  (xbar_beat_data[7:4]),
    .slot_start      (slot_start[1]),
    .res_req_valid   (res_req_valid[7:4]),
    .res_req_sched   (res_req_sched[7:4]),
    .res_req_retry   (res_req_retry[7:4]),
    .res_req_output  (res_req_output[7:4]),
    .res_req_class   (res_req_class[7:4]),
    .res_req_entry   (res_req_entry[7:4]),
    .res_req_seq     (res_req_seq[7:4]),
    .res_rsp_valid   (res_rsp_valid[7:4]),
    .res_rsp_ack     (res_rsp_ack[7:4]),
    .res_rsp_entry   (res_rsp_entry[7:4]),
    .mat_req_bits    (mat_req_bits[7:4]),
    .mat_gnt_valid   (mat_gnt_valid[7:4]),
    .mat_gnt_output  (mat_gnt_output[7:4]),
    .cfg_req_valid   (cfg_req_valid[1]),
    .cfg_req_write   (cfg_req_write[1]),
    .cfg_req_port    (cfg_req_port[1]),
    .cfg_req_voq     (cfg_req_voq[1]),
    .cfg_req_field   (cfg_req_field[1]),
    .cfg_req_tag     (cfg_req_tag[1]),
    .cfg_rsp_valid   (cfg_rsp_valid[1]),
    .cfg_rsp_tag     (cfg_rsp_tag[1]),
    .cfg_rsp_data    (cfg_rsp_data[1])
  );

  xbs_port_group u_pg2 (
    .clk             (clk),
    .rst_n           (group_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (group_scan_out[1]),
    .scan_out        (group_scan_out[2]),
    .ing_cell_valid  (ing_cell_valid[11:8]),
    .ing_cell_ready  (ing_cell_ready[11:8]),
    .ing_cell_data   (ing_cell_data[11:8]),
    .ing_enq_valid   (ing_enq_valid[11:8]),
    .ing_enq_ready   (ing_enq_ready[11:8]),
    .ing_enq_voq     (ing_enq_voq[11:8]),
    .ing_deq_valid   (ing_deq_valid[11:8]),
    .ing_deq_voq     (ing_deq_voq[11:8]),
    .xbar_beat_valid (xbar_beat_valid[11:8]),
    .xbar_beat_data  (xbar_beat_data[11:8]),
    .slot_start      (slot_start[2]),
    .res_req_valid   (res_req_valid[11:8]),
    .res_req_sched   (res_req_sched[11:8]),
    .res_req_retry   (res_req_retry[11:8]),
    .res_req_output  (res_req_output[11:8]),
    .res_req_class   (res_req_class[11:8]),
    .res_req_entry   (res_req_entry[11:8]),
    .res_req_seq     (res_req_seq[11:8]),
    .res_rsp_valid   (res_rsp_valid[11:8]),
    .res_rsp_ack     (res_rsp_ack[11:8]),
    .res_rsp_entry   (res_rsp_entry[11:8]),
    .mat_req_bits    (mat_req_bits[11:8]),
    .mat_gnt_valid   (mat_gnt_valid[11:8]),
    .mat_gnt_output  (mat_gnt_output[11:8]),
    .cfg_req_valid   (cfg_req_valid[2]),
    .cfg_req_write   (cfg_req_write[2]),
    .cfg_req_port    (cfg_req_port[2]),
    .cfg_req_voq     (cfg_req_voq[2]),
    .cfg_req_field   (cfg_req_field[2]),
    .cfg_req_tag     (cfg_req_tag[2]),
    .cfg_rsp_valid   (cfg_rsp_valid[2]),
    .cfg_rsp_tag     (cfg_rsp_tag[2]),
    .cfg_rsp_data    (cfg_rsp_data[2])
  );

  xbs_port_group u_pg3 (
    .clk             (clk),
    .rst_n           (group_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (group_scan_out[2]),
    .scan_out        (group_scan_out[3]),
    .ing_cell_valid  (ing_cell_valid[15:12]),
    .ing_cell_ready  (ing_cell_ready[15:12]),
    .ing_cell_data   (ing_cell_data[15:12]),
    .ing_enq_valid   (ing_enq_valid[15:12]),
    .ing_enq_ready   (ing_enq_ready[15:12]),
    .ing_enq_voq     (ing_enq_voq[15:12]),
    .ing_deq_valid   (ing_deq_valid[15:12]),
    .ing_deq_voq     (ing_deq_voq[15:12]),
    .xbar_beat_valid (xbar_beat_valid[15:12]),
    .xbar_beat_data  (xbar_beat_data[15:12]),
    .slot_start      (slot_start[3]),
    .res_req_valid   (res_req_valid[15:12]),
    .res_req_sched   (res_req_sched[15:12]),
    .res_req_retry   (res_req_retry[15:12]),
    .res_req_output  (res_req_output[15:12]),
    .res_req_class   (res_req_class[15:12]),
    .res_req_entry   (res_req_entry[15:12]),
    .res_req_seq     (res_req_seq[15:12]),
    .res_rsp_valid   (res_rsp_valid[15:12]),
    .res_rsp_ack     (res_rsp_ack[15:12]),
    .res_rsp_entry   (res_rsp_entry[15:12]),
    .mat_req_bits    (mat_req_bits[15:12]),
    .mat_gnt_valid   (mat_gnt_valid[15:12]),
    .mat_gnt_output  (mat_gnt_output[15:12]),
    .cfg_req_valid   (cfg_req_valid[3]),
    .cfg_req_write   (cfg_req_write[3]),
    .cfg_req_port    (cfg_req_port[3]),
    .cfg_req_voq     (cfg_req_voq[3]),
    .cfg_req_field   (cfg_req_field[3]),
    .cfg_req_tag     (cfg_req_tag[3]),
    .cfg_rsp_valid   (cfg_rsp_valid[3]),
    .cfg_rsp_tag     (cfg_rsp_tag[3]),
    .cfg_rsp_data    (cfg_rsp_data[3])
  );

  xbs_port_group u_pg4 (
    .clk             (clk),
    .rst_n           (group_rst_n[4]),
    .scan_en         (scan_en),
    .scan_in         (group_scan_out[3]),
    .scan_out        (group_scan_out[4]),
    .ing_cell_valid  (ing_cell_valid[19:16]),
    .ing_cell_ready  (ing_cell_ready[19:16]),
    .ing_cell_data   (ing_cell_data[19:16]),
    .ing_enq_valid   (ing_enq_valid[19:16]),
    .ing_enq_ready   (ing_enq_ready[19:16]),
    .ing_enq_voq     (ing_enq_voq[19:16]),
    .ing_deq_valid   (ing_deq_valid[19:16]),
    .ing_deq_voq     (ing_deq_voq[19:16]),
    .xbar_beat_valid (xbar_beat_valid[19:16]),
    .xbar_beat_data  (xbar_beat_data[19:16]),
    .slot_start      (slot_start[4]),
    .res_req_valid   (res_req_valid[19:16]),
    .res_req_sched   (res_req_sched[19:16]),
    .res_req_retry   (res_req_retry[19:16]),
    .res_req_output  (res_req_output[19:16]),
    .res_req_class   (res_req_class[19:16]),
    .res_req_entry   (res_req_entry[19:16]),
    .res_req_seq     (res_req_seq[19:16]),
    .res_rsp_valid   (res_rsp_valid[19:16]),
    .res_rsp_ack     (res_rsp_ack[19:16]),
    .res_rsp_entry   (res_rsp_entry[19:16]),
    .mat_req_bits    (mat_req_bits[19:16]),
    .mat_gnt_valid   (mat_gnt_valid[19:16]),
    .mat_gnt_output  (mat_gnt_output[19:16]),
    .cfg_req_valid   (cfg_req_valid[4]),
    .cfg_req_write   (cfg_req_write[4]),
    .cfg_req_port    (cfg_req_port[4]),
    .cfg_req_voq     (cfg_req_voq[4]),
    .cfg_req_field   (cfg_req_field[4]),
    .cfg_req_tag     (cfg_req_tag[4]),
    .cfg_rsp_valid   (cfg_rsp_valid[4]),
    .cfg_rsp_tag     (cfg_rsp_tag[4]),
    .cfg_rsp_data    (cfg_rsp_data[4])
  );

  xbs_port_group u_pg5 (
    .clk             (clk),
    .rst_n           (group_rst_n[5]),
    .scan_en         (scan_en),
    .scan_in         (group_scan_out[4]),
    .scan_out        (group_scan_out[5]),
    .ing_cell_valid  (ing_cell_valid[23:20]),
    .ing_cell_ready  (ing_cell_ready[23:20]),
    .ing_cell_data   (ing_cell_data[23:20]),
    .ing_enq_valid   (ing_enq_valid[23:20]),
    .ing_enq_ready   (ing_enq_ready[23:20]),
    .ing_enq_voq     (ing_enq_voq[23:20]),
    .ing_deq_valid   (ing_deq_valid[23:20]),
    .ing_deq_voq     (ing_deq_voq[23:20]),
    .xbar_beat_valid (xbar_beat_valid[23:20]),
    .xbar_beat_data  (xbar_beat_data[23:20]),
    .slot_start      (slot_start[5]),
    .res_req_valid   (res_req_valid[23:20]),
    .res_req_sched   (res_req_sched[23:20]),
    .res_req_retry   (res_req_retry[23:20]),
    .res_req_output  (res_req_output[23:20]),
    .res_req_class   (res_req_class[23:20]),
    .res_req_entry   (res_req_entry[23:20]),
    .res_req_seq     (res_req_seq[23:20]),
    .res_rsp_valid   (res_rsp_valid[23:20]),
    .res_rsp_ack     (res_rsp_ack[23:20]),
    .res_rsp_entry   (res_rsp_entry[23:20]),
    .mat_req_bits    (mat_req_bits[23:20]),
    .mat_gnt_valid   (mat_gnt_valid[23:20]),
    .mat_gnt_output  (mat_gnt_output[23:20]),
    .cfg_req_valid   (cfg_req_valid[5]),
    .cfg_req_write   (cfg_req_write[5]),
    .cfg_req_port    (cfg_req_port[5]),
    .cfg_req_voq     (cfg_req_voq[5]),
    .cfg_req_field   (cfg_req_field[5]),
    .cfg_req_tag     (cfg_req_tag[5]),
    .cfg_rsp_valid   (cfg_rsp_valid[5]),
    .cfg_rsp_tag     (cfg_rsp_tag[5]),
    .cfg_rsp_data    (cfg_rsp_data[5])
  );

  xbs_port_group u_pg6 (
    .clk             (clk),
    .rst_n           (group_rst_n[6]),
    .scan_en         (scan_en),
    .scan_in         (group_scan_out[5]),
    .scan_out        (group_scan_out[6]),
    .ing_cell_valid  (ing_cell_valid[27:24]),
    .ing_cell_ready  (ing_cell_ready[27:24]),
    .ing_cell_data   (ing_cell_data[27:24]),
    .ing_enq_valid   (ing_enq_valid[27:24]),
    .ing_enq_ready   (ing_enq_ready[27:24]),
    .ing_enq_voq     (ing_enq_voq[27:24]),
    .ing_deq_valid   (ing_deq_valid[27:24]),
    .ing_deq_voq     (ing_deq_voq[27:24]),
    .xbar_beat_valid (xbar_beat_valid[27:24]),
    .xbar_beat_data  (xbar_beat_data[27:24]),
    .slot_start      (slot_start[6]),
    .res_req_valid   (res_req_valid[27:24]),
    .res_req_sched   (res_req_sched[27:24]),
    .res_req_retry   (res_req_retry[27:24]),
    .res_req_output  (res_req_output[27:24]),
    .res_req_class   (res_req_class[27:24]),
    .res_req_entry   (res_req_entry[27:24]),
    .res_req_seq     (res_req_seq[27:24]),
    .res_rsp_valid   (res_rsp_valid[27:24]),
    .res_rsp_ack     (res_rsp_ack[27:24]),
    .res_rsp_entry   (res_rsp_entry[27:24]),
    .mat_req_bits    (mat_req_bits[27:24]),
    .mat_gnt_valid   (mat_gnt_valid[27:24]),
    .mat_gnt_output  (mat_gnt_output[27:24]),
    .cfg_req_valid   (cfg_req_valid[6]),
    .cfg_req_write   (cfg_req_write[6]),
    .cfg_req_port    (cfg_req_port[6]),
    .cfg_req_voq     (cfg_req_voq[6]),
    .cfg_req_field   (cfg_req_field[6]),
    .cfg_req_tag     (cfg_req_tag[6]),
    .cfg_rsp_valid   (cfg_rsp_valid[6]),
    .cfg_rsp_tag     (cfg_rsp_tag[6]),
    .cfg_rsp_data    (cfg_rsp_data[6])
  );

  xbs_port_group u_pg7 (
    .clk             (clk),
    .rst_n           (group_rst_n[7]),
    .scan_en         (scan_en),
    .scan_in         (group_scan_out[6]),
    .scan_out        (group_scan_out[7]),
    .ing_cell_valid  (ing_cell_valid[31:28]),
    .ing_cell_ready  (ing_cell_ready[31:28]),
    .ing_cell_data   (ing_cell_data[31:28]),
    .ing_enq_valid   (ing_enq_valid[31:28]),
    .ing_enq_ready   (ing_enq_ready[31:28]),
    .ing_enq_voq     (ing_enq_voq[31:28]),
    .ing_deq_valid   (ing_deq_valid[31:28]),
    .ing_deq_voq     (ing_deq_voq[31:28]),
    .xbar_beat_valid (xbar_beat_valid[31:28]),
    .xbar_beat_data  (xbar_beat_data[31:28]),
    .slot_start      (slot_start[7]),
    .res_req_valid   (res_req_valid[31:28]),
    .res_req_sched   (res_req_sched[31:28]),
    .res_req_retry   (res_req_retry[31:28]),
    .res_req_output  (res_req_output[31:28]),
    .res_req_class   (res_req_class[31:28]),
    .res_req_entry   (res_req_entry[31:28]),
    .res_req_seq     (res_req_seq[31:28]),
    .res_rsp_valid   (res_rsp_valid[31:28]),
    .res_rsp_ack     (res_rsp_ack[31:28]),
    .res_rsp_entry   (res_rsp_entry[31:28]),
    .mat_req_bits    (mat_req_bits[31:28]),
    .mat_gnt_valid   (mat_gnt_valid[31:28]),
    .mat_gnt_output  (mat_gnt_output[31:28]),
    .cfg_req_valid   (cfg_req_valid[7]),
    .cfg_req_write   (cfg_req_write[7]),
    .cfg_req_port    (cfg_req_port[7]),
    .cfg_req_voq     (cfg_req_voq[7]),
    .cfg_req_field   (cfg_req_field[7]),
    .cfg_req_tag     (cfg_req_tag[7]),
    .cfg_rsp_valid   (cfg_rsp_valid[7]),
    .cfg_rsp_tag     (cfg_rsp_tag[7]),
    .cfg_rsp_data    (cfg_rsp_data[7])
  );

endmodule
