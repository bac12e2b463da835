module xbs_resolver
  import xbs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] phase,

  input  logic [PORTS-1:0] req_valid,
  input  logic [PORTS-1:0] req_sched,
  input  logic [PORTS-1:0] req_retry,
  input  logic [PORTS-1:0][PORT_BITS-1:0] req_output,
  input  logic [PORTS-1:0][CLASS_BITS-1:0] req_class,
  input  logic [PORTS-1:0][ENTRY_BITS-1:0] req_entry,
  input  logic [PORTS-1:0][SEQ_BITS-1:0] req_seq,
  input  logic [PORTS-1:0] out_ready,

  output logic [PORTS-1:0] rsp_valid,
  output logic [PORTS-1:0] rsp_ack,
  output logic [PORTS-1:0][ENTRY_BITS-1:0] rsp_entry,
  output logic [PORTS-1:0] sel_valid,
  output logic [PORTS-1:0][PORT_BITS-1:0] sel_port,
  output logic [PORTS-1:0] summary_valid,
  output logic [PORTS-1:0][PORT_BITS-1:0] summary_src_port,
  output logic [PORTS-1:0][CLASS_BITS-1:0] summary_class,
  output logic [PORTS-1:0] summary_resend,
  output logic [PORTS-1:0][SEQ_BITS-1:0] summary_seq
);

  // slot phase
  logic load_input;
  logic load_result;
  logic load_select;

  assign load_input = phase == 2'd0;
  assign load_result = phase == 2'd1;
  assign load_select = phase == 2'd2;

  // round-robin pointers
  // each output keeps its last speculative winner and serves the ports
  // after it first, and the reset value 31 serves every port in order as
  // pointer 0 does
  logic [PORTS-1:0][PORTS-1:0] rr_mask;
  logic [PORTS-1:0] win_any;
  logic [PORTS-1:0] win_sched;
  logic [PORTS-1:0][PORT_BITS-1:0] win_port;

  function automatic logic [PORTS-1:0] ports_after(input logic [PORT_BITS-1:0] index);
    logic [PORTS-1:0] result;
    result = '0;
    for (int b = 1; b < PORTS; b++) begin
      result[b] = PORT_BITS'(b) > index;
    end
    return result;
  endfunction

  for (genvar j = 0; j < PORTS; j++) begin : g_pointer
    logic pointer_clk;
    logic [PORT_BITS-1:0] last;

    xbs_clock_gate u_pointer_gate (
      .clk         (clk),
      .enable      ((load_select && win_any[j] && !win_sched[j]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
      if (!rst_n) begin
        last <= '1;
      end else begin
        last <= win_port[j];
      end
    end

    assign rr_mask[j] = ports_after(last);
  end

  // resolver input register, c1
  // the pointer comparison is looked up in c0 to take five mux levels off
  // the arbitration cycle
  logic input_clk;
  logic [PORTS-1:0] in_valid;
  logic [PORTS-1:0] in_sched;
  logic [PORTS-1:0] in_retry;
  logic [PORTS-1:0][PORT_BITS-1:0] in_output;
  logic [PORTS-1:0][CLASS_BITS-1:0] in_class;
  logic [PORTS-1:0][ENTRY_BITS-1:0] in_entry;
  logic [PORTS-1:0][SEQ_BITS-1:0] in_seq;
  logic [PORTS-1:0] in_ready;
  logic [PORTS-1:0] in_after;

  xbs_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (load_input),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_valid <= req_valid;
    in_sched <= req_sched;
    in_retry <= req_retry;
    in_output <= req_output;
    in_class <= req_class;
    in_entry <= req_entry;
    in_seq <= req_seq;
    in_ready <= out_ready;
    for (int i = 0; i < PORTS; i++) begin
      in_after[i] <= rr_mask[req_output[i]][i];
    end
  end

  // arbitration, c1
  // of two requests for one output the higher key {scheduled, retry, after
  // last winner} wins, and the lower port on equal keys, so one comparison
  // per pair decides both directions
  logic [PORTS-1:0][2:0] key;
  logic [PORTS-1:0][PORTS-1:0] beaten;
  logic [PORTS-1:0] ack_next;

  for (genvar i = 0; i < PORTS; i++) begin : g_key
    assign key[i] = {in_sched[i], in_retry[i] && !in_sched[i], in_after[i]};
  end

  for (genvar i = 0; i < PORTS; i++) begin : g_row
    assign beaten[i][i] = 1'b0;

    for (genvar k = 0; k < i; k++) begin : g_pair
      logic same;
      logic lower_wins;

      assign same = in_output[k] == in_output[i];
      assign lower_wins = key[k] >= key[i];
      assign beaten[i][k] = in_valid[k] && same && lower_wins;
      assign beaten[k][i] = in_valid[i] && same && !lower_wins;
    end
  end

  for (genvar i = 0; i < PORTS; i++) begin : g_ack
    assign ack_next[i] = in_valid[i] && !(|beaten[i]);
  end

  // arbitration result register, c2
  logic result_clk;
  logic [PORTS-1:0] won;

  xbs_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (load_result),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    won <= ack_next;
  end

  // a port wins only if its output was ready in c0
  logic [PORTS-1:0][PORTS-1:0] win;
  logic [PORTS-1:0] ack;

  always_comb begin
    ack = '0;
    for (int j = 0; j < PORTS; j++) begin
      for (int i = 0; i < PORTS; i++) begin
        win[j][i] = won[i] && in_ready[j] && in_output[i] == PORT_BITS'(j);
      end
      ack = ack | win[j];
    end
  end

  // winner per output
  logic [PORTS-1:0][CLASS_BITS-1:0] win_class;
  logic [PORTS-1:0] win_resend;
  logic [PORTS-1:0][SEQ_BITS-1:0] win_seq;

  always_comb begin
    for (int j = 0; j < PORTS; j++) begin
      win_any[j] = |win[j];
      win_sched[j] = |(win[j] & in_sched);
      win_port[j] = '0;
      win_class[j] = '0;
      win_resend[j] = |(win[j] & in_retry);
      win_seq[j] = '0;
      for (int i = 0; i < PORTS; i++) begin
        win_port[j] = win_port[j] | (PORT_BITS'(i) & {PORT_BITS{win[j][i]}});
        win_class[j] = win_class[j] | (in_class[i] & {CLASS_BITS{win[j][i]}});
        win_seq[j] = win_seq[j] | (in_seq[i] & {SEQ_BITS{win[j][i]}});
      end
    end
  end

  // port registers, c3
  logic answer;

  assign answer = rst_n && load_select;

  always_ff @(posedge clk) begin
    for (int i = 0; i < PORTS; i++) begin
      rsp_valid[i] <= answer && in_valid[i];
      rsp_ack[i] <= answer && ack[i];
      rsp_entry[i] <= in_entry[i] & {ENTRY_BITS{answer && in_valid[i]}};
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < PORTS; j++) begin
      summary_valid[j] <= answer && win_any[j];
      summary_src_port[j] <= win_port[j] & {PORT_BITS{answer}};
      summary_class[j] <= win_class[j] & {CLASS_BITS{answer}};
      summary_resend[j] <= win_resend[j] && answer;
      summary_seq[j] <= win_seq[j] & {SEQ_BITS{answer}};
    end
  end

  // crossbar select, held c3 to c6
  logic select_clk;

  xbs_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (load_select || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      sel_valid <= '0;
      sel_port <= '0;
    end else begin
      sel_valid <= win_any;
      sel_port <= win_port;
    end
  end

endmodule
