module xbs_voq
  import xbs_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [3:0]            phase,
  input  logic                  sweep,
  input  logic [5:0]            sweep_address,

  input  logic                  deq_valid,
  input  logic [VOQ_BITS-1:0]   deq_voq,
  input  logic                  nack_valid,
  input  logic [VOQ_BITS-1:0]   nack_voq,
  input  logic                  enq_valid,
  input  logic [VOQ_BITS-1:0]   enq_voq,
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic                  cfg_field,
  input  logic [VOQ_BITS-1:0]   cfg_voq,
  output logic                  cfg_result_valid,
  output logic [COUNT_BITS-1:0] cfg_result_data,

  input  logic                  pick_used,
  output logic                  pick_valid,
  output logic [VOQ_BITS-1:0]   pick_voq,
  output logic [SEQ_BITS-1:0]   pick_seq
);

  localparam logic [1:0] OP_DEQ = 2'd0;
  localparam logic [1:0] OP_NACK = 2'd1;
  localparam logic [1:0] OP_ENQ = 2'd2;
  localparam logic [1:0] OP_CFG = 2'd3;

  // read phase: dequeue, nack count, enqueue, enqueue or register access
  logic                read_valid;
  logic [1:0]          read_kind;
  logic [VOQ_BITS-1:0] read_voq;

  always_comb begin
    read_valid = 1'b0;
    read_kind = OP_ENQ;
    read_voq = enq_voq;
    if (phase[3] && deq_valid) begin
      read_valid = 1'b1;
      read_kind = OP_DEQ;
      read_voq = deq_voq;
    end else if (phase[0] && nack_valid) begin
      read_valid = 1'b1;
      read_kind = OP_NACK;
      read_voq = nack_voq;
    end else if ((phase[1] || phase[2]) && enq_valid) begin
      read_valid = 1'b1;
      read_kind = OP_ENQ;
      read_voq = enq_voq;
    end else if (phase[2] && cfg_valid) begin
      read_valid = 1'b1;
      read_kind = OP_CFG;
      read_voq = cfg_voq;
    end
  end

  logic                op_valid_q;
  logic [1:0]          op_kind_q;
  logic [VOQ_BITS-1:0] op_voq_q;
  logic                op_cfg_write_q;
  logic                op_cfg_field_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid_q <= 1'b0;
      op_kind_q <= OP_DEQ;
      op_voq_q <= '0;
      op_cfg_write_q <= 1'b0;
      op_cfg_field_q <= 1'b0;
    end else begin
      op_valid_q <= read_valid & ~sweep;
      op_kind_q <= read_kind;
      op_voq_q <= read_voq;
      op_cfg_write_q <= cfg_write;
      op_cfg_field_q <= cfg_field;
    end
  end

  // counter memory
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [63:0] read_data;

  xbs_sram_64x64_2p u_memory (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (read_valid & ~sweep),
    .read_address  (read_voq[VOQ_BITS-1:1]),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // modify, with the previous write forwarded because its word was read on the same edge
  logic                  forward_q;
  logic [31:0]           forward_half_q;
  logic [31:0]           stored_half;
  logic [31:0]           current_half;
  logic [COUNT_BITS-1:0] occupancy;
  logic [COUNT_BITS-1:0] nacks;
  logic [COUNT_BITS-1:0] next_occupancy;
  logic [COUNT_BITS-1:0] next_nacks;
  logic                  write_needed;

  assign stored_half = op_voq_q[0] ? read_data[63:32] : read_data[31:0];
  assign current_half = forward_q ? forward_half_q : stored_half;
  assign occupancy = current_half[15:0];
  assign nacks = current_half[31:16];

  always_comb begin
    next_occupancy = occupancy;
    next_nacks = nacks;
    write_needed = 1'b1;
    case (op_kind_q)
      OP_DEQ: begin
        next_occupancy = occupancy - 1'b1;
      end
      OP_ENQ: begin
        next_occupancy = occupancy + 1'b1;
      end
      OP_NACK: begin
        if (nacks != '1) begin
          next_nacks = nacks + 1'b1;
        end
      end
      default: begin
        write_needed = op_cfg_write_q & op_cfg_field_q;
        if (op_cfg_field_q) begin
          next_nacks = '0;
        end
      end
    endcase
  end

  assign write_enable = sweep | (op_valid_q & write_needed);
  assign write_address = sweep ? sweep_address : op_voq_q[VOQ_BITS-1:1];
  assign write_data = sweep ? '0 : {2{next_nacks, next_occupancy}};
  always_comb begin
    if (sweep) begin
      write_mask = '1;
    end else if (op_voq_q[0]) begin
      write_mask = {{32{1'b1}}, 32'd0};
    end else begin
      write_mask = {32'd0, {32{1'b1}}};
    end
  end

  // the match is found while the next operation reads, to keep the compare off the modify path
  always_ff @(posedge clk) begin
    if (reset) begin
      forward_q <= 1'b0;
    end else begin
      forward_q <= read_valid & op_valid_q & write_needed & (read_voq == op_voq_q);
    end
  end

  always_ff @(posedge clk) begin
    forward_half_q <= {next_nacks, next_occupancy};
  end

  // register read answer
  assign cfg_result_valid = op_valid_q & (op_kind_q == OP_CFG);
  assign cfg_result_data = op_cfg_write_q ? '0 : (op_cfg_field_q ? nacks : occupancy);

  // nonzero summary, written with each occupancy
  logic [VOQS-1:0] nonzero_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      nonzero_q <= '0;
    end else if (op_valid_q && op_kind_q == OP_DEQ) begin
      nonzero_q[op_voq_q] <= (occupancy != 16'd1);
    end else if (op_valid_q && op_kind_q == OP_ENQ) begin
      nonzero_q[op_voq_q] <= 1'b1;
    end
  end

  // pick: highest class, then round robin over outputs from the class pointer
  logic [CLASSES-1:0][PORTS-1:0]     class_request;
  logic [CLASSES-1:0][PORT_BITS-1:0] pointer_q;
  logic [CLASSES-1:0]                class_found;
  logic [CLASSES-1:0][PORT_BITS-1:0] class_output;
  logic                              next_pick_valid;
  logic [VOQ_BITS-1:0]               next_pick_voq;

  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    logic [PORTS-1:0] upper;
    logic             upper_found;
    logic             lower_found;
    logic [PORT_BITS-1:0] upper_output;
    logic [PORT_BITS-1:0] lower_output;

    for (genvar j = 0; j < PORTS; j++) begin : g_output
      assign class_request[c][j] = nonzero_q[j*CLASSES+c];
      assign upper[j] = class_request[c][j] & (j >= pointer_q[c]);
    end

    always_comb begin
      upper_found = 1'b0;
      upper_output = '0;
      lower_found = 1'b0;
      lower_output = '0;
      for (int j = PORTS - 1; j >= 0; j--) begin
        if (upper[j]) begin
          upper_found = 1'b1;
          upper_output = PORT_BITS'(j);
        end
        if (class_request[c][j]) begin
          lower_found = 1'b1;
          lower_output = PORT_BITS'(j);
        end
      end
    end

    assign class_found[c] = lower_found;
    assign class_output[c] = upper_found ? upper_output : lower_output;
  end

  always_comb begin
    next_pick_valid = 1'b0;
    next_pick_voq = '0;
    for (int c = 0; c < CLASSES; c++) begin
      if (class_found[c]) begin
        next_pick_valid = 1'b1;
        next_pick_voq = {class_output[c], CLASS_BITS'(c)};
      end
    end
  end

  logic                pick_valid_q;
  logic [VOQ_BITS-1:0] pick_voq_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid_q <= 1'b0;
      pick_voq_q <= '0;
    end else if (phase[1]) begin
      pick_valid_q <= next_pick_valid;
      pick_voq_q <= next_pick_voq;
    end
  end

  assign pick_valid = pick_valid_q;
  assign pick_voq = pick_voq_q;

  // a pick that the number guard holds back moves the pointer all the same
  always_ff @(posedge clk) begin
    if (reset) begin
      pointer_q <= '0;
    end else if (pick_used) begin
      pointer_q[pick_voq_q[CLASS_BITS-1:0]] <= pick_voq_q[VOQ_BITS-1:CLASS_BITS] + 1'b1;
    end
  end

  // cell numbers, each VOQ clocked only at its own dequeue request
  // the count moves in c-1 with the request on its pins, when the pick still holds the
  // VOQ, to keep the number guard off the enables of the 128 counts
  logic [VOQS-1:0][SEQ_BITS-1:0] seq_q;
  logic [SEQ_BITS-1:0]           next_seq;

  assign pick_seq = seq_q[pick_voq_q];
  assign next_seq = reset ? '0 : pick_seq + 1'b1;

  for (genvar v = 0; v < VOQS; v++) begin : g_seq
    logic                seq_clk;
    logic [SEQ_BITS-1:0] count_q;

    xbs_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | (deq_valid & (pick_voq_q == v))),
      .test_enable (scan_en),
      .gated_clk   (seq_clk)
    );

    always_ff @(posedge seq_clk) begin
      count_q <= next_seq;
    end

    assign seq_q[v] = count_q;
  end

endmodule
