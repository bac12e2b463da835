module xbs_tracker
  import xbs_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic [3:0]               phase,

  input  logic                     res_rsp_valid,
  input  logic                     res_rsp_ack,
  input  logic [ENTRY_BITS-1:0]    res_rsp_entry,
  input  logic                     mat_gnt_valid,
  input  logic [PORT_BITS-1:0]     mat_gnt_output,
  output logic [7:0]               mat_req_bits,

  output logic                     nack_valid,

  input  logic                     send_valid,
  input  logic [RETRY_ENTRIES-1:0] send_entry,
  input  logic                     send_speculative,
  input  logic                     send_new,
  input  logic [VOQ_BITS-1:0]      new_voq,
  input  logic [SEQ_BITS-1:0]      new_seq,

  output logic                     sched_valid,
  output logic [RETRY_ENTRIES-1:0] sched_entry,
  output logic                     retry_valid,
  output logic [RETRY_ENTRIES-1:0] retry_entry,
  output logic                     free_valid,
  output logic [RETRY_ENTRIES-1:0] free_entry,

  input  logic [RETRY_ENTRIES-1:0] lookup_entry,
  output logic [VOQ_BITS-1:0]      lookup_voq,
  output logic [SEQ_BITS-1:0]      lookup_seq,

  input  logic [VOQ_BITS-1:0]      check_voq,
  input  logic [SEQ_BITS-1:0]      check_seq,
  output logic                     seq_in_use
);

  localparam int N = RETRY_ENTRIES;
  localparam int PAIRS = N * (N - 1) / 2;

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] SENT = 2'd1;
  localparam logic [1:0] NACKED = 2'd2;

  function automatic int pair_index(input int i, input int j);
    return i * N - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  // resolver and matcher port registers
  logic                  rsp_valid_q;
  logic                  rsp_ack_q;
  logic [ENTRY_BITS-1:0] rsp_entry_q;
  logic                  gnt_valid_q;
  logic [PORT_BITS-1:0]  gnt_output_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid_q <= 1'b0;
      rsp_ack_q <= 1'b0;
      rsp_entry_q <= '0;
      gnt_valid_q <= 1'b0;
      gnt_output_q <= '0;
    end else begin
      rsp_valid_q <= res_rsp_valid;
      rsp_ack_q <= res_rsp_ack;
      rsp_entry_q <= res_rsp_entry;
      gnt_valid_q <= mat_gnt_valid;
      gnt_output_q <= mat_gnt_output;
    end
  end

  // entries
  logic [N-1:0][1:0]          state_q;
  logic [N-1:0]               speculative_q;
  logic [N-1:0]               request_q;
  logic [N-1:0][VOQ_BITS-1:0] voq;
  logic [N-1:0][SEQ_BITS-1:0] seq;
  logic [N-1:0]               answered;
  logic [N-1:0]               allocate;

  for (genvar e = 0; e < N; e++) begin : g_entry
    logic                entry_clk;
    logic [VOQ_BITS-1:0] entry_voq_q;
    logic [SEQ_BITS-1:0] entry_seq_q;

    assign answered[e] = rsp_valid_q && rsp_entry_q == e && state_q[e] == SENT;
    assign allocate[e] = send_valid & send_new & send_entry[e];

    always_ff @(posedge clk) begin
      if (reset) begin
        state_q[e] <= FREE;
        speculative_q[e] <= 1'b0;
        request_q[e] <= 1'b0;
      end else begin
        if (answered[e]) begin
          state_q[e] <= rsp_ack_q ? FREE : NACKED;
          request_q[e] <= ~rsp_ack_q;
        end
        if (send_valid && send_entry[e]) begin
          state_q[e] <= SENT;
          if (send_new) begin
            speculative_q[e] <= 1'b0;
            request_q[e] <= 1'b0;
          end else if (send_speculative) begin
            speculative_q[e] <= 1'b1;
          end
        end
      end
    end

    xbs_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_voq_q <= new_voq;
      entry_seq_q <= new_seq;
    end

    assign voq[e] = entry_voq_q;
    assign seq[e] = entry_seq_q;
  end

  // age matrix, upper triangle: bit (i, j) is set when i was first sent before j
  logic [PAIRS-1:0]        age_q;
  logic [N-1:0][N-1:0]     older;
  logic                    age_clk;

  xbs_clock_gate u_age_gate (
    .clk         (clk),
    .enable      (reset | (send_valid & send_new)),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  always_ff @(posedge age_clk) begin
    for (int i = 0; i < N; i++) begin
      for (int j = i + 1; j < N; j++) begin
        if (reset) begin
          age_q[pair_index(i, j)] <= 1'b0;
        end else if (allocate[i]) begin
          age_q[pair_index(i, j)] <= 1'b0;
        end else if (allocate[j]) begin
          age_q[pair_index(i, j)] <= 1'b1;
        end
      end
    end
  end

  for (genvar f = 0; f < N; f++) begin : g_older_row
    for (genvar e = 0; e < N; e++) begin : g_older_column
      if (f < e) begin : g_upper
        assign older[f][e] = age_q[pair_index(f, e)];
      end else if (f > e) begin : g_lower
        assign older[f][e] = ~age_q[pair_index(e, f)];
      end else begin : g_self
        assign older[f][e] = 1'b0;
      end
    end
  end

  function automatic logic [N-1:0] oldest(input logic [N-1:0] eligible, input logic [N-1:0][N-1:0] older_than);
    logic [N-1:0] result;
    for (int e = 0; e < N; e++) begin
      logic blocked;
      blocked = 1'b0;
      for (int f = 0; f < N; f++) begin
        blocked = blocked | (eligible[f] & older_than[f][e]);
      end
      result[e] = eligible[e] & ~blocked;
    end
    return result;
  endfunction

  // picks for the next send decision
  logic [N-1:0] nacked;
  logic [N-1:0] free;
  logic [N-1:0] granted;
  logic [N-1:0] unretried;
  logic [N-1:0] lowest_free;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      nacked[e] = state_q[e] == NACKED;
      free[e] = state_q[e] == FREE;
      granted[e] = nacked[e] & gnt_valid_q & (voq[e][VOQ_BITS-1:CLASS_BITS] == gnt_output_q);
      unretried[e] = nacked[e] & ~speculative_q[e];
    end
  end

  always_comb begin
    lowest_free = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (free[e]) begin
        lowest_free = '0;
        lowest_free[e] = 1'b1;
      end
    end
  end

  logic         sched_valid_q;
  logic [N-1:0] sched_entry_q;
  logic         retry_valid_q;
  logic [N-1:0] retry_entry_q;
  logic         free_valid_q;
  logic [N-1:0] free_entry_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      sched_valid_q <= 1'b0;
      sched_entry_q <= '0;
      retry_valid_q <= 1'b0;
      retry_entry_q <= '0;
      free_valid_q <= 1'b0;
      free_entry_q <= '0;
    end else if (phase[1]) begin
      sched_valid_q <= |granted;
      sched_entry_q <= oldest(granted, older);
      retry_valid_q <= |unretried;
      retry_entry_q <= oldest(unretried, older);
      free_valid_q <= |free;
      free_entry_q <= lowest_free;
    end
  end

  assign sched_valid = sched_valid_q;
  assign sched_entry = sched_entry_q;
  assign retry_valid = retry_valid_q;
  assign retry_entry = retry_entry_q;
  assign free_valid = free_valid_q;
  assign free_entry = free_entry_q;

  // nack count operation and request port fields
  always_comb begin
    lookup_voq = '0;
    lookup_seq = '0;
    for (int e = 0; e < N; e++) begin
      lookup_voq = lookup_voq | (lookup_entry[e] ? voq[e] : '0);
      lookup_seq = lookup_seq | (lookup_entry[e] ? seq[e] : '0);
    end
  end

  assign nack_valid = (|answered) & ~rsp_ack_q;

  // number guard, against every entry from its first send to its ack
  logic [N-1:0] seq_match;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      seq_match[e] = ~free[e] & (voq[e] == check_voq) & (seq[e] == check_seq);
    end
  end

  assign seq_in_use = |seq_match;

  // matcher requests, the byte of outputs for the next cycle
  // the four bytes of a slot come from the requests of c-1, because the
  // answers of the last slot arrive before the later bytes are built
  logic [1:0] byte_index;
  logic [N-1:0] request_held_q;
  logic [N-1:0] request_slot;
  logic [7:0] request_byte;
  logic [7:0] mat_req_bits_q;

  assign byte_index = {phase[1] | phase[2], phase[0] | phase[2]};

  always_ff @(posedge clk) begin
    if (reset) begin
      request_held_q <= '0;
    end else if (phase[3]) begin
      request_held_q <= request_q;
    end
  end

  assign request_slot = phase[3] ? request_q : request_held_q;

  always_comb begin
    request_byte = '0;
    for (int e = 0; e < N; e++) begin
      if (request_slot[e] && voq[e][VOQ_BITS-1:VOQ_BITS-2] == byte_index) begin
        request_byte[voq[e][VOQ_BITS-3:CLASS_BITS]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mat_req_bits_q <= '0;
    end else begin
      mat_req_bits_q <= (|phase) ? request_byte : '0;
    end
  end

  assign mat_req_bits = mat_req_bits_q;

endmodule
