module xbs_matcher
  import xbs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] phase,
  input  logic [PORTS-1:0][7:0] req_bits,
  output logic [PORTS-1:0] gnt_valid,
  output logic [PORTS-1:0][PORT_BITS-1:0] gnt_output
);

  localparam int SECTIONS = PORTS / 8;
  localparam int HALF = PORTS / 2;

  // the requests of a slot are matched in the next one, with the grants
  // for outputs 0 to 15 in phase 0 and for 16 to 31 in phase 1, the
  // accepts in phase 2, and pointers and grant registers loaded in phase 3
  logic load_low;
  logic load_high;
  logic load_accept;
  logic load_final;

  assign load_low = phase == 2'd0;
  assign load_high = phase == 2'd1;
  assign load_accept = phase == 2'd2;
  assign load_final = phase == 2'd3;

  // request matrix, eight outputs per cycle, [input][output]
  logic [PORTS-1:0][PORTS-1:0] request;

  for (genvar p = 0; p < SECTIONS; p++) begin : g_section
    logic section_clk;
    logic [PORTS-1:0][7:0] bits;

    xbs_clock_gate u_gate (
      .clk         (clk),
      .enable      (phase == 2'(p)),
      .test_enable (scan_en),
      .gated_clk   (section_clk)
    );

    always_ff @(posedge section_clk) begin
      bits <= req_bits;
    end

    for (genvar i = 0; i < PORTS; i++) begin : g_input
      assign request[i][8*p +: 8] = bits[i];
    end
  end

  // matrix complete after the first phase 3
  logic primed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primed <= 1'b0;
    end else if (load_final) begin
      primed <= 1'b1;
    end
  end

  // a pointer is kept as the last port matched, and the reset value 31
  // serves every port in order as pointer 0 does
  function automatic logic [PORTS-1:0] ports_after(input logic [PORT_BITS-1:0] index);
    logic [PORTS-1:0] result;
    result = '0;
    for (int b = 1; b < PORTS; b++) begin
      result[b] = PORT_BITS'(b) > index;
    end
    return result;
  endfunction

  // grant, one arbiter per pair of outputs over the inputs
  logic [PORTS-1:0][PORT_BITS-1:0] grant_last;
  logic [PORTS-1:0][PORT_BITS-1:0] accept_last;
  logic [HALF-1:0][PORTS-1:0] grant_next;

  // a select register per arbiter keeps the phase decode and its fan-out
  // off the grant path
  logic [HALF-1:0] pick_high;

  always_ff @(posedge clk) begin
    pick_high <= {HALF{phase == 2'd0}};
  end

  for (genvar j = 0; j < HALF; j++) begin : g_grant
    logic [PORTS-1:0] column;
    logic [PORT_BITS-1:0] last;

    for (genvar i = 0; i < PORTS; i++) begin : g_column
      assign column[i] = pick_high[j] ? request[i][j + HALF] : request[i][j];
    end

    assign last = pick_high[j] ? grant_last[j + HALF] : grant_last[j];

    xbs_rr_arbiter #(
      .N (PORTS)
    ) u_arbiter (
      .request       (column),
      .priority_mask (ports_after(last)),
      .grant         (grant_next[j])
    );
  end

  logic low_clk;
  logic high_clk;
  logic [HALF-1:0][PORTS-1:0] grant_low;
  logic [HALF-1:0][PORTS-1:0] grant_high;
  logic [PORTS-1:0][PORTS-1:0] grant;
  logic grant_live;

  xbs_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (load_low),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  xbs_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (load_high),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    grant_low <= grant_next;
  end

  always_ff @(posedge high_clk) begin
    grant_high <= grant_next;
  end

  assign grant = {grant_high, grant_low};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_live <= 1'b0;
    end else if (load_high) begin
      grant_live <= primed;
    end
  end

  // accept, one arbiter per input over the granting outputs
  logic [PORTS-1:0][PORTS-1:0] accept_next;

  for (genvar i = 0; i < PORTS; i++) begin : g_accept
    logic [PORTS-1:0] offers;

    for (genvar j = 0; j < PORTS; j++) begin : g_offer
      assign offers[j] = grant[j][i];
    end

    xbs_rr_arbiter #(
      .N (PORTS)
    ) u_arbiter (
      .request       (offers),
      .priority_mask (ports_after(accept_last[i])),
      .grant         (accept_next[i])
    );
  end

  // accepted pairs, both ways
  logic [PORTS-1:0] input_matched_next;
  logic [PORTS-1:0][PORT_BITS-1:0] matched_output_next;
  logic [PORTS-1:0] output_matched_next;
  logic [PORTS-1:0][PORT_BITS-1:0] matched_input_next;

  always_comb begin
    input_matched_next = '0;
    matched_output_next = '0;
    output_matched_next = '0;
    matched_input_next = '0;
    for (int i = 0; i < PORTS; i++) begin
      for (int j = 0; j < PORTS; j++) begin
        input_matched_next[i] = input_matched_next[i] | accept_next[i][j];
        matched_output_next[i] = matched_output_next[i] | (PORT_BITS'(j) & {PORT_BITS{accept_next[i][j]}});
        output_matched_next[j] = output_matched_next[j] | accept_next[i][j];
        matched_input_next[j] = matched_input_next[j] | (PORT_BITS'(i) & {PORT_BITS{accept_next[i][j]}});
      end
    end
  end

  logic accept_clk;
  logic [PORTS-1:0] input_matched;
  logic [PORTS-1:0][PORT_BITS-1:0] matched_output;
  logic [PORTS-1:0] output_matched;
  logic [PORTS-1:0][PORT_BITS-1:0] matched_input;
  logic accept_live;

  xbs_clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (load_accept),
    .test_enable (scan_en),
    .gated_clk   (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    input_matched <= input_matched_next;
    matched_output <= matched_output_next;
    output_matched <= output_matched_next;
    matched_input <= matched_input_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_live <= 1'b0;
    end else if (load_accept) begin
      accept_live <= grant_live;
    end
  end

  // both pointers move past the accepted pair
  for (genvar k = 0; k < PORTS; k++) begin : g_pointer
    logic grant_pointer_clk;
    logic accept_pointer_clk;
    logic [PORT_BITS-1:0] grant_index;
    logic [PORT_BITS-1:0] accept_index;

    xbs_clock_gate u_grant_pointer_gate (
      .clk         (clk),
      .enable      ((load_final && accept_live && output_matched[k]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (grant_pointer_clk)
    );

    always_ff @(posedge grant_pointer_clk) begin
      if (!rst_n) begin
        grant_index <= '1;
      end else begin
        grant_index <= matched_input[k];
      end
    end

    assign grant_last[k] = grant_index;

    xbs_clock_gate u_accept_pointer_gate (
      .clk         (clk),
      .enable      ((load_final && accept_live && input_matched[k]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (accept_pointer_clk)
    );

    always_ff @(posedge accept_pointer_clk) begin
      if (!rst_n) begin
        accept_index <= '1;
      end else begin
        accept_index <= matched_output[k];
      end
    end

    assign accept_last[k] = accept_index;
  end

  // grant port registers, on the partition pins in c4
  logic issue;

  assign issue = rst_n && load_final && accept_live;

  always_ff @(posedge clk) begin
    for (int i = 0; i < PORTS; i++) begin
      gnt_valid[i] <= issue && input_matched[i];
      gnt_output[i] <= matched_output[i] & {PORT_BITS{issue}};
    end
  end

endmodule
