module xbs_port_group
  import xbs_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   slot_start,

  // ingress buffer
  input  logic [GROUP_PORTS-1:0]                 ing_cell_valid,
  output logic [GROUP_PORTS-1:0]                 ing_cell_ready,
  input  logic [GROUP_PORTS-1:0][BEAT_BITS-1:0]  ing_cell_data,
  input  logic [GROUP_PORTS-1:0]                 ing_enq_valid,
  output logic [GROUP_PORTS-1:0]                 ing_enq_ready,
  input  logic [GROUP_PORTS-1:0][VOQ_BITS-1:0]   ing_enq_voq,
  output logic [GROUP_PORTS-1:0]                 ing_deq_valid,
  output logic [GROUP_PORTS-1:0][VOQ_BITS-1:0]   ing_deq_voq,

  // crossbar beats
  output logic [GROUP_PORTS-1:0]                 xbar_beat_valid,
  output logic [GROUP_PORTS-1:0][BEAT_BITS-1:0]  xbar_beat_data,

  // collision resolver
  output logic [GROUP_PORTS-1:0]                 res_req_valid,
  output logic [GROUP_PORTS-1:0]                 res_req_sched,
  output logic [GROUP_PORTS-1:0]                 res_req_retry,
  output logic [GROUP_PORTS-1:0][PORT_BITS-1:0]  res_req_output,
  output logic [GROUP_PORTS-1:0][CLASS_BITS-1:0] res_req_class,
  output logic [GROUP_PORTS-1:0][ENTRY_BITS-1:0] res_req_entry,
  output logic [GROUP_PORTS-1:0][SEQ_BITS-1:0]   res_req_seq,
  input  logic [GROUP_PORTS-1:0]                 res_rsp_valid,
  input  logic [GROUP_PORTS-1:0]                 res_rsp_ack,
  input  logic [GROUP_PORTS-1:0][ENTRY_BITS-1:0] res_rsp_entry,

  // lookahead matcher
  output logic [GROUP_PORTS-1:0][7:0]            mat_req_bits,
  input  logic [GROUP_PORTS-1:0]                 mat_gnt_valid,
  input  logic [GROUP_PORTS-1:0][PORT_BITS-1:0]  mat_gnt_output,

  // register bus
  input  logic                                   cfg_req_valid,
  input  logic                                   cfg_req_write,
  input  logic [1:0]                             cfg_req_port,
  input  logic [VOQ_BITS-1:0]                    cfg_req_voq,
  input  logic                                   cfg_req_field,
  input  logic                                   cfg_req_tag,
  output logic                                   cfg_rsp_valid,
  output logic                                   cfg_rsp_tag,
  output logic [COUNT_BITS-1:0]                  cfg_rsp_data,

  // scan
  input  logic                                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                             scan_out
);

  // reset and slot phase port registers
  logic [GROUP_PORTS:0] reset_q;
  logic                 slot_q;
  logic [3:1]           phase_q;
  logic [3:0]           phase;

  always_ff @(posedge clk) begin
    reset_q <= {(GROUP_PORTS + 1){~rst_n}};
    slot_q <= slot_start;
  end

  always_ff @(posedge clk) begin
    if (reset_q[GROUP_PORTS]) begin
      phase_q <= '0;
    end else begin
      phase_q <= {phase_q[2:1], slot_q};
    end
  end

  assign phase = {phase_q, slot_q};

  // counter memory clear after reset
  logic       sweep_q;
  logic [5:0] sweep_address_q;
  logic       sweep;
  logic       active;

  always_ff @(posedge clk) begin
    if (reset_q[GROUP_PORTS]) begin
      sweep_q <= 1'b1;
      sweep_address_q <= '0;
    end else if (sweep_q) begin
      sweep_address_q <= sweep_address_q + 1'b1;
      if (sweep_address_q == 6'd63) begin
        sweep_q <= 1'b0;
      end
    end
  end

  assign active = ~reset_q[GROUP_PORTS] & ~sweep_q;
  assign sweep = sweep_q & ~reset_q[GROUP_PORTS];

  // register requests wait for phase 0, then take the fourth operation phase of their port
  logic                  cfg_valid_q;
  logic                  cfg_write_q;
  logic [1:0]            cfg_port_q;
  logic [VOQ_BITS-1:0]   cfg_voq_q;
  logic                  cfg_field_q;
  logic                  cfg_tag_q;

  always_ff @(posedge clk) begin
    if (reset_q[GROUP_PORTS]) begin
      cfg_valid_q <= 1'b0;
      cfg_write_q <= 1'b0;
      cfg_port_q <= '0;
      cfg_voq_q <= '0;
      cfg_field_q <= 1'b0;
      cfg_tag_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_req_valid;
      cfg_write_q <= cfg_req_write;
      cfg_port_q <= cfg_req_port;
      cfg_voq_q <= cfg_req_voq;
      cfg_field_q <= cfg_req_field;
      cfg_tag_q <= cfg_req_tag;
    end
  end

  logic                  waiting_q;
  logic                  claimed_q;
  logic                  held_write_q;
  logic [1:0]            held_port_q;
  logic [VOQ_BITS-1:0]   held_voq_q;
  logic                  held_field_q;
  logic                  held_tag_q;

  always_ff @(posedge clk) begin
    if (reset_q[GROUP_PORTS]) begin
      waiting_q <= 1'b0;
      claimed_q <= 1'b0;
    end else if (cfg_valid_q && active && !waiting_q && !claimed_q) begin
      waiting_q <= 1'b1;
    end else if (waiting_q && phase[0]) begin
      waiting_q <= 1'b0;
      claimed_q <= 1'b1;
    end else if (claimed_q && phase[3]) begin
      claimed_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid_q && !waiting_q && !claimed_q) begin
      held_write_q <= cfg_write_q;
      held_port_q <= cfg_port_q;
      held_voq_q <= cfg_voq_q;
      held_field_q <= cfg_field_q;
      held_tag_q <= cfg_tag_q;
    end
  end

  // ports
  logic [GROUP_PORTS-1:0]                  result_valid;
  logic [GROUP_PORTS-1:0][COUNT_BITS-1:0]  result_data;

  for (genvar i = 0; i < GROUP_PORTS; i++) begin : g_port
    xbs_port u_port (
      .clk              (clk),
      .reset            (reset_q[i]),
      .active           (active),
      .scan_en          (scan_en),
      .phase            (phase),
      .sweep            (sweep),
      .sweep_address    (sweep_address_q),
      .ing_cell_valid   (ing_cell_valid[i]),
      .ing_cell_ready   (ing_cell_ready[i]),
      .ing_cell_data    (ing_cell_data[i]),
      .ing_enq_valid    (ing_enq_valid[i]),
      .ing_enq_ready    (ing_enq_ready[i]),
      .ing_enq_voq      (ing_enq_voq[i]),
      .ing_deq_valid    (ing_deq_valid[i]),
      .ing_deq_voq      (ing_deq_voq[i]),
      .xbar_beat_valid  (xbar_beat_valid[i]),
      .xbar_beat_data   (xbar_beat_data[i]),
      .res_req_valid    (res_req_valid[i]),
      .res_req_sched    (res_req_sched[i]),
      .res_req_retry    (res_req_retry[i]),
      .res_req_output   (res_req_output[i]),
      .res_req_class    (res_req_class[i]),
      .res_req_entry    (res_req_entry[i]),
      .res_req_seq      (res_req_seq[i]),
      .res_rsp_valid    (res_rsp_valid[i]),
      .res_rsp_ack      (res_rsp_ack[i]),
      .res_rsp_entry    (res_rsp_entry[i]),
      .mat_req_bits     (mat_req_bits[i]),
      .mat_gnt_valid    (mat_gnt_valid[i]),
      .mat_gnt_output   (mat_gnt_output[i]),
      .cfg_claim        (waiting_q && phase[0] && held_port_q == i),
      .cfg_valid        (claimed_q && phase[2] && held_port_q == i),
      .cfg_write        (held_write_q),
      .cfg_field        (held_field_q),
      .cfg_voq          (held_voq_q),
      .cfg_result_valid (result_valid[i]),
      .cfg_result_data  (result_data[i])
    );
  end

  // register answer
  logic                  rsp_valid_q;
  logic                  rsp_tag_q;
  logic [COUNT_BITS-1:0] rsp_data_q;
  logic [COUNT_BITS-1:0] answer;

  always_comb begin
    answer = '0;
    for (int i = 0; i < GROUP_PORTS; i++) begin
      answer = answer | (result_valid[i] ? result_data[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q[GROUP_PORTS]) begin
      rsp_valid_q <= 1'b0;
      rsp_tag_q <= 1'b0;
      rsp_data_q <= '0;
    end else begin
      rsp_valid_q <= |result_valid;
      rsp_tag_q <= (|result_valid) & held_tag_q;
      rsp_data_q <= answer;
    end
  end

  assign cfg_rsp_valid = rsp_valid_q;
  assign cfg_rsp_tag = rsp_tag_q;
  assign cfg_rsp_data = rsp_data_q;

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
