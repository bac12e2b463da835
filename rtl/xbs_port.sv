module xbs_port
  import xbs_pkg::*;
#(
  localparam int CELL_BITS = $clog2(STAGING_CELLS)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  active,
  input  logic                  scan_en,
  input  logic [3:0]            phase,
  input  logic                  sweep,
  input  logic [5:0]            sweep_address,

  input  logic                  ing_cell_valid,
  output logic                  ing_cell_ready,
  input  logic [BEAT_BITS-1:0]  ing_cell_data,
  input  logic                  ing_enq_valid,
  output logic                  ing_enq_ready,
  input  logic [VOQ_BITS-1:0]   ing_enq_voq,
  output logic                  ing_deq_valid,
  output logic [VOQ_BITS-1:0]   ing_deq_voq,

  output logic                  xbar_beat_valid,
  output logic [BEAT_BITS-1:0]  xbar_beat_data,

  output logic                  res_req_valid,
  output logic                  res_req_sched,
  output logic                  res_req_retry,
  output logic [PORT_BITS-1:0]  res_req_output,
  output logic [CLASS_BITS-1:0] res_req_class,
  output logic [ENTRY_BITS-1:0] res_req_entry,
  output logic [SEQ_BITS-1:0]   res_req_seq,
  input  logic                  res_rsp_valid,
  input  logic                  res_rsp_ack,
  input  logic [ENTRY_BITS-1:0] res_rsp_entry,

  output logic [7:0]            mat_req_bits,
  input  logic                  mat_gnt_valid,
  input  logic [PORT_BITS-1:0]  mat_gnt_output,

  input  logic                  cfg_claim,
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic                  cfg_field,
  input  logic [VOQ_BITS-1:0]   cfg_voq,
  output logic                  cfg_result_valid,
  output logic [COUNT_BITS-1:0] cfg_result_data
);

  // enqueue port registers, ready in the cycles whose operation phase is an enqueue
  logic                enq_valid_q;
  logic [VOQ_BITS-1:0] enq_voq_q;
  logic                enq_ready_q;
  logic                enq_ready_last_q;
  logic                enq_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      enq_valid_q <= 1'b0;
      enq_voq_q <= '0;
      enq_ready_q <= 1'b0;
      enq_ready_last_q <= 1'b0;
    end else begin
      enq_valid_q <= ing_enq_valid;
      enq_voq_q <= ing_enq_voq;
      enq_ready_q <= active & (phase[3] | (phase[0] & ~cfg_claim));
      enq_ready_last_q <= enq_ready_q;
    end
  end

  assign ing_enq_ready = enq_ready_q;
  assign enq_take = enq_valid_q & enq_ready_last_q;

  // units
  logic                     pick_valid;
  logic [VOQ_BITS-1:0]      pick_voq;
  logic [SEQ_BITS-1:0]      pick_seq;
  logic                     nack_valid;
  logic [VOQ_BITS-1:0]      sent_voq;
  logic                     sched_valid;
  logic [RETRY_ENTRIES-1:0] sched_entry;
  logic                     retry_valid;
  logic [RETRY_ENTRIES-1:0] retry_entry;
  logic                     free_valid;
  logic [RETRY_ENTRIES-1:0] free_entry;
  logic                     send_valid;
  logic [RETRY_ENTRIES-1:0] send_entry;
  logic                     send_speculative;
  logic                     send_new;
  logic [RETRY_ENTRIES-1:0] lookup_entry;
  logic [VOQ_BITS-1:0]      lookup_voq;
  logic [SEQ_BITS-1:0]      lookup_seq;
  logic                     has_free;
  logic                     head_complete;
  logic [CELL_BITS-1:0]     head_cell;
  logic [VOQ_BITS-1:0]      head_voq;
  logic [SEQ_BITS-1:0]      head_seq;
  logic [CELL_BITS-1:0]     read_cell;
  logic [1:0]               read_beat;
  logic [BEAT_BITS-1:0]     read_data;

  // dequeue request, issued with the send decision once a staging cell is reserved
  // and held back while an unacknowledged cell carries the number it would get
  logic                entry_in_use;
  logic                deq_ready;
  logic                deq_issue;
  logic                deq_valid_q;
  logic [VOQ_BITS-1:0] deq_voq_q;

  assign deq_ready = active & phase[2] & pick_valid & (has_free | (send_valid & send_new));
  assign deq_issue = deq_ready & ~entry_in_use;

  always_ff @(posedge clk) begin
    if (reset) begin
      deq_valid_q <= 1'b0;
      deq_voq_q <= '0;
    end else begin
      deq_valid_q <= deq_issue;
      deq_voq_q <= deq_issue ? pick_voq : '0;
    end
  end

  assign ing_deq_valid = deq_valid_q;
  assign ing_deq_voq = deq_voq_q;

  xbs_voq u_voq (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .phase            (phase),
    .sweep            (sweep),
    .sweep_address    (sweep_address),
    .deq_valid        (deq_valid_q),
    .deq_voq          (deq_voq_q),
    .nack_valid       (nack_valid),
    .nack_voq         (sent_voq),
    .enq_valid        (enq_take),
    .enq_voq          (enq_voq_q),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_field        (cfg_field),
    .cfg_voq          (cfg_voq),
    .cfg_result_valid (cfg_result_valid),
    .cfg_result_data  (cfg_result_data),
    .pick_used        (deq_ready),
    .pick_valid       (pick_valid),
    .pick_voq         (pick_voq),
    .pick_seq         (pick_seq)
  );

  xbs_staging u_staging (
    .clk            (clk),
    .reset          (reset),
    .active         (active),
    .scan_en        (scan_en),
    .ing_cell_valid (ing_cell_valid),
    .ing_cell_ready (ing_cell_ready),
    .ing_cell_data  (ing_cell_data),
    .requested      (deq_valid_q),
    .reserve        (deq_issue),
    .reserve_voq    (pick_voq),
    .reserve_seq    (pick_seq),
    .leave          (send_valid & send_new),
    .has_free       (has_free),
    .head_complete  (head_complete),
    .head_cell      (head_cell),
    .head_voq       (head_voq),
    .head_seq       (head_seq),
    .read_cell      (read_cell),
    .read_beat      (read_beat),
    .read_data      (read_data)
  );

  xbs_tracker u_tracker (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .phase            (phase),
    .res_rsp_valid    (res_rsp_valid),
    .res_rsp_ack      (res_rsp_ack),
    .res_rsp_entry    (res_rsp_entry),
    .mat_gnt_valid    (mat_gnt_valid),
    .mat_gnt_output   (mat_gnt_output),
    .mat_req_bits     (mat_req_bits),
    .nack_valid       (nack_valid),
    .send_valid       (send_valid),
    .send_entry       (send_entry),
    .send_speculative (send_speculative),
    .send_new         (send_new),
    .new_voq          (head_voq),
    .new_seq          (head_seq),
    .sched_valid      (sched_valid),
    .sched_entry      (sched_entry),
    .retry_valid      (retry_valid),
    .retry_entry      (retry_entry),
    .free_valid       (free_valid),
    .free_entry       (free_entry),
    .lookup_entry     (lookup_entry),
    .lookup_voq       (lookup_voq),
    .lookup_seq       (lookup_seq),
    .check_voq        (pick_voq),
    .check_seq        (pick_seq),
    .seq_in_use       (entry_in_use)
  );

  xbs_send u_send (
    .clk              (clk),
    .reset            (reset),
    .active           (active),
    .scan_en          (scan_en),
    .phase            (phase),
    .sched_valid      (sched_valid),
    .sched_entry      (sched_entry),
    .retry_valid      (retry_valid),
    .retry_entry      (retry_entry),
    .free_valid       (free_valid),
    .free_entry       (free_entry),
    .head_complete    (head_complete),
    .head_cell        (head_cell),
    .send_valid       (send_valid),
    .send_entry       (send_entry),
    .send_speculative (send_speculative),
    .send_new         (send_new),
    .lookup_entry     (lookup_entry),
    .lookup_voq       (lookup_voq),
    .lookup_seq       (lookup_seq),
    .res_req_valid    (res_req_valid),
    .res_req_sched    (res_req_sched),
    .res_req_retry    (res_req_retry),
    .res_req_output   (res_req_output),
    .res_req_class    (res_req_class),
    .res_req_entry    (res_req_entry),
    .res_req_seq      (res_req_seq),
    .sent_voq         (sent_voq),
    .read_cell        (read_cell),
    .read_beat        (read_beat),
    .read_data        (read_data),
    .xbar_beat_valid  (xbar_beat_valid),
    .xbar_beat_data   (xbar_beat_data)
  );

endmodule
