module xbs_send
  import xbs_pkg::*;
#(
  localparam int CELL_BITS = $clog2(STAGING_CELLS)
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     active,
  input  logic                     scan_en,
  input  logic [3:0]               phase,

  input  logic                     sched_valid,
  input  logic [RETRY_ENTRIES-1:0] sched_entry,
  input  logic                     retry_valid,
  input  logic [RETRY_ENTRIES-1:0] retry_entry,
  input  logic                     free_valid,
  input  logic [RETRY_ENTRIES-1:0] free_entry,
  input  logic                     head_complete,
  input  logic [CELL_BITS-1:0]     head_cell,

  output logic                     send_valid,
  output logic [RETRY_ENTRIES-1:0] send_entry,
  output logic                     send_speculative,
  output logic                     send_new,

  output logic [RETRY_ENTRIES-1:0] lookup_entry,
  input  logic [VOQ_BITS-1:0]      lookup_voq,
  input  logic [SEQ_BITS-1:0]      lookup_seq,

  output logic                     res_req_valid,
  output logic                     res_req_sched,
  output logic                     res_req_retry,
  output logic [PORT_BITS-1:0]     res_req_output,
  output logic [CLASS_BITS-1:0]    res_req_class,
  output logic [ENTRY_BITS-1:0]    res_req_entry,
  output logic [SEQ_BITS-1:0]      res_req_seq,

  output logic [VOQ_BITS-1:0]      sent_voq,

  output logic [CELL_BITS-1:0]     read_cell,
  output logic [1:0]               read_beat,
  input  logic [BEAT_BITS-1:0]     read_data,

  output logic                     xbar_beat_valid,
  output logic [BEAT_BITS-1:0]     xbar_beat_data
);

  // send decision: granted entry, then one speculative retry, then a new cell
  logic choose_sched;
  logic choose_retry;
  logic choose_new;

  assign choose_sched = sched_valid;
  assign choose_retry = ~sched_valid & retry_valid;
  assign choose_new = ~sched_valid & ~retry_valid & head_complete & free_valid;

  assign send_valid = active & phase[2] & (choose_sched | choose_retry | choose_new);
  assign send_speculative = choose_retry;
  assign send_new = choose_new;

  always_comb begin
    if (choose_sched) begin
      send_entry = sched_entry;
    end else if (choose_retry) begin
      send_entry = retry_entry;
    end else begin
      send_entry = free_entry;
    end
  end

  logic                     decision_valid_q;
  logic                     decision_sched_q;
  logic                     decision_new_q;
  logic [RETRY_ENTRIES-1:0] decision_entry_q;
  logic [CELL_BITS-1:0]     decision_cell_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_valid_q <= 1'b0;
      decision_sched_q <= 1'b0;
      decision_new_q <= 1'b0;
      decision_entry_q <= '0;
      decision_cell_q <= '0;
    end else if (phase[2]) begin
      decision_valid_q <= send_valid;
      decision_sched_q <= choose_sched;
      decision_new_q <= choose_new;
      decision_entry_q <= send_entry;
      decision_cell_q <= head_cell;
    end
  end

  // request port registers
  logic [ENTRY_BITS-1:0] decision_index;

  always_comb begin
    decision_index = '0;
    for (int e = 0; e < RETRY_ENTRIES; e++) begin
      decision_index = decision_index | (decision_entry_q[e] ? ENTRY_BITS'(e) : '0);
    end
  end

  assign lookup_entry = decision_entry_q;

  // the request is on the pins in c0 only
  logic                  load;
  logic                  req_valid_q;
  logic                  req_sched_q;
  logic                  req_retry_q;
  logic [PORT_BITS-1:0]  req_output_q;
  logic [CLASS_BITS-1:0] req_class_q;
  logic [ENTRY_BITS-1:0] req_entry_q;
  logic [SEQ_BITS-1:0]   req_seq_q;
  logic                  req_new_q;
  logic [CELL_BITS-1:0]  req_cell_q;

  assign load = phase[3] & decision_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid_q <= 1'b0;
      req_sched_q <= 1'b0;
      req_retry_q <= 1'b0;
      req_output_q <= '0;
      req_class_q <= '0;
      req_entry_q <= '0;
      req_seq_q <= '0;
      req_new_q <= 1'b0;
      req_cell_q <= '0;
    end else begin
      req_valid_q <= load;
      req_sched_q <= load & decision_sched_q;
      req_retry_q <= load & ~decision_new_q;
      req_output_q <= load ? lookup_voq[VOQ_BITS-1:CLASS_BITS] : '0;
      req_class_q <= load ? lookup_voq[CLASS_BITS-1:0] : '0;
      req_entry_q <= load ? decision_index : '0;
      req_seq_q <= load ? lookup_seq : '0;
      req_new_q <= load & decision_new_q;
      req_cell_q <= decision_cell_q;
    end
  end

  assign res_req_valid = req_valid_q;
  assign res_req_sched = req_sched_q;
  assign res_req_retry = req_retry_q;
  assign res_req_output = req_output_q;
  assign res_req_class = req_class_q;
  assign res_req_entry = req_entry_q;
  assign res_req_seq = req_seq_q;

  // retry memory window, one beat on each of the edges that start c2 to c5
  logic                  window_valid_q;
  logic                  window_new_q;
  logic [ENTRY_BITS-1:0] window_entry_q;
  logic [CELL_BITS-1:0]  window_cell_q;
  logic [VOQ_BITS-1:0]   window_voq_q;
  logic [1:0]            beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid_q <= 1'b0;
      window_new_q <= 1'b0;
      window_entry_q <= '0;
      window_cell_q <= '0;
      window_voq_q <= '0;
    end else if (phase[0]) begin
      window_valid_q <= req_valid_q;
      window_new_q <= req_new_q;
      window_entry_q <= req_entry_q;
      window_cell_q <= req_cell_q;
      window_voq_q <= {req_output_q, req_class_q};
    end
  end

  // the answer in c3 is for this request, so its nack count needs no lookup
  assign sent_voq = window_voq_q;

  assign beat = phase[1] ? 2'd0 : {~phase[2], ~phase[3]};
  assign read_cell = window_cell_q;
  assign read_beat = beat;

  logic [BEAT_BITS-1:0] copy_data;

  xbs_sram_128x64 u_copy_low (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (window_valid_q),
    .write       (window_new_q),
    .address     ({window_entry_q, beat}),
    .write_data  (read_data[63:0]),
    .read_data   (copy_data[63:0])
  );

  xbs_sram_128x64 u_copy_high (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (window_valid_q),
    .write       (window_new_q),
    .address     ({window_entry_q, beat}),
    .write_data  (read_data[127:64]),
    .read_data   (copy_data[127:64])
  );

  // new cells take one register here to line up with the memory's read register
  logic                 stage_clk;
  logic [BEAT_BITS-1:0] stage_q;

  xbs_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (window_valid_q & window_new_q),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_q <= read_data;
  end

  // beat port registers
  logic                 beat_valid_q;
  logic                 beat_new_q;
  logic                 xbar_valid_q;
  logic [BEAT_BITS-1:0] xbar_data_q;
  logic                 xbar_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid_q <= 1'b0;
      beat_new_q <= 1'b0;
      xbar_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= window_valid_q;
      beat_new_q <= window_new_q;
      xbar_valid_q <= beat_valid_q;
    end
  end

  // the data register is clocked once more after the last beat, and in reset, to return to zero
  xbs_clock_gate u_xbar_gate (
    .clk         (clk),
    .enable      (reset | beat_valid_q | xbar_valid_q),
    .test_enable (scan_en),
    .gated_clk   (xbar_clk)
  );

  always_ff @(posedge xbar_clk) begin
    if (reset || !beat_valid_q) begin
      xbar_data_q <= '0;
    end else if (beat_new_q) begin
      xbar_data_q <= stage_q;
    end else begin
      xbar_data_q <= copy_data;
    end
  end

  assign xbar_beat_valid = xbar_valid_q;
  assign xbar_beat_data = xbar_data_q;

endmodule
