module xbs_staging
  import xbs_pkg::*;
#(
  localparam int CELL_BITS = $clog2(STAGING_CELLS),
  localparam int COUNT_WIDTH = $clog2(STAGING_CELLS + 1),
  localparam int PENDING_BITS = $clog2(BEATS * STAGING_CELLS + 2)
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 active,
  input  logic                 scan_en,

  input  logic                 ing_cell_valid,
  output logic                 ing_cell_ready,
  input  logic [BEAT_BITS-1:0] ing_cell_data,

  input  logic                 requested,
  input  logic                 reserve,
  input  logic [VOQ_BITS-1:0]  reserve_voq,
  input  logic [SEQ_BITS-1:0]  reserve_seq,
  input  logic                 leave,

  output logic                 has_free,
  output logic                 head_complete,
  output logic [CELL_BITS-1:0] head_cell,
  output logic [VOQ_BITS-1:0]  head_voq,
  output logic [SEQ_BITS-1:0]  head_seq,

  input  logic [CELL_BITS-1:0] read_cell,
  input  logic [1:0]           read_beat,
  output logic [BEAT_BITS-1:0] read_data
);

  function automatic logic [CELL_BITS-1:0] next_cell(input logic [CELL_BITS-1:0] index);
    return (index == CELL_BITS'(STAGING_CELLS - 1)) ? '0 : index + 1'b1;
  endfunction

  // ingress port registers
  logic                 cell_valid_q;
  logic                 ready_q;
  logic                 ready_last_q;
  logic [BEAT_BITS-1:0] cell_data_q;
  logic                 take;
  logic                 input_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      cell_valid_q <= 1'b0;
      ready_last_q <= 1'b0;
    end else begin
      cell_valid_q <= ing_cell_valid;
      ready_last_q <= ready_q;
    end
  end

  xbs_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    cell_data_q <= ing_cell_data;
  end

  assign take = cell_valid_q & ready_last_q;

  // ready while requested beats are still to come
  // pending_q still counts a beat taken in the cycle before, so the valid pin is looked at
  // here as well to drop ready right after the last beat
  logic [PENDING_BITS-1:0] pending_q;
  logic [PENDING_BITS-1:0] pending_next;
  logic                    ready_next;

  assign pending_next = pending_q - PENDING_BITS'(take) + (requested ? PENDING_BITS'(BEATS) : '0);
  assign ready_next = active & ((pending_next > PENDING_BITS'(1)) | ((pending_next == PENDING_BITS'(1)) & ~(ing_cell_valid & ready_q)));

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= '0;
      ready_q <= 1'b0;
    end else begin
      pending_q <= pending_next;
      ready_q <= ready_next;
    end
  end

  assign ing_cell_ready = ready_q;

  // cells in request order
  logic [CELL_BITS-1:0]   head_q;
  logic [COUNT_WIDTH-1:0] count_q;
  logic [CELL_BITS-1:0]   fill_cell_q;
  logic [1:0]             fill_beat_q;
  logic [STAGING_CELLS-1:0] complete_q;
  logic [CELL_BITS-1:0]   tail;
  logic [CELL_BITS:0]     tail_sum;
  logic [COUNT_WIDTH-1:0] count_left;

  assign tail_sum = head_q + count_q[CELL_BITS-1:0];
  assign tail = (tail_sum >= (CELL_BITS + 1)'(STAGING_CELLS)) ? CELL_BITS'(tail_sum - (CELL_BITS + 1)'(STAGING_CELLS)) : tail_sum[CELL_BITS-1:0];

  // the reservation comes late, after the number guard, so it only selects
  assign count_left = count_q - COUNT_WIDTH'(leave);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_q <= '0;
      count_q <= '0;
      fill_cell_q <= '0;
      fill_beat_q <= '0;
    end else begin
      if (leave) begin
        head_q <= next_cell(head_q);
      end
      count_q <= reserve ? count_left + 1'b1 : count_left;
      if (take) begin
        fill_beat_q <= fill_beat_q + 1'b1;
        if (fill_beat_q == 2'd3) begin
          fill_cell_q <= next_cell(fill_cell_q);
        end
      end
    end
  end

  logic [STAGING_CELLS-1:0][VOQ_BITS-1:0] voq_q;
  logic [STAGING_CELLS-1:0][SEQ_BITS-1:0] seq_q;
  logic [STAGING_CELLS-1:0][BEATS-1:0][BEAT_BITS-1:0] beat_q;

  for (genvar k = 0; k < STAGING_CELLS; k++) begin : g_cell
    always_ff @(posedge clk) begin
      if (reset) begin
        complete_q[k] <= 1'b0;
      end else if (take && fill_beat_q == 2'd3 && fill_cell_q == k) begin
        complete_q[k] <= 1'b1;
      end else if (leave && head_q == k) begin
        complete_q[k] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (reserve && tail == k) begin
        voq_q[k] <= reserve_voq;
        seq_q[k] <= reserve_seq;
      end
    end

    for (genvar b = 0; b < BEATS; b++) begin : g_beat
      logic                 beat_clk;
      logic [BEAT_BITS-1:0] data_q;

      xbs_clock_gate u_gate (
        .clk         (clk),
        .enable      (take && fill_cell_q == k && fill_beat_q == b),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        data_q <= cell_data_q;
      end

      assign beat_q[k][b] = data_q;
    end
  end

  assign has_free = count_q < COUNT_WIDTH'(STAGING_CELLS);
  assign head_cell = head_q;

  always_comb begin
    head_complete = 1'b0;
    head_voq = '0;
    head_seq = '0;
    for (int k = 0; k < STAGING_CELLS; k++) begin
      if (head_q == CELL_BITS'(k)) begin
        head_complete = complete_q[k];
        head_voq = voq_q[k];
        head_seq = seq_q[k];
      end
    end
  end

  // beat read for the crossbar and the retry copy
  always_comb begin
    read_data = '0;
    for (int k = 0; k < STAGING_CELLS; k++) begin
      if (read_cell == CELL_BITS'(k)) begin
        read_data = beat_q[k][read_beat];
      end
    end
  end

endmodule
