module xbs_reg_file
  import xbs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic scan_en,

  input  logic cmd_valid,
  input  logic cmd_write,
  input  logic cmd_strobe,
  input  logic [15:2] cmd_addr,
  output logic cmd_done,
  output logic [1:0] cmd_resp,
  output logic [31:0] cmd_rdata,
  output logic core_ready,

  input  logic [5:0] ack_sum,
  input  logic [5:0] nack_sum,
  input  logic sum_valid,

  output logic [GROUPS-1:0] cfg_req_valid,
  output logic [GROUPS-1:0] cfg_req_write,
  output logic [GROUPS-1:0][1:0] cfg_req_port,
  output logic [GROUPS-1:0][VOQ_BITS-1:0] cfg_req_voq,
  output logic [GROUPS-1:0] cfg_req_field,
  output logic [GROUPS-1:0] cfg_req_tag,
  input  logic [GROUPS-1:0] cfg_rsp_valid,
  input  logic [GROUPS-1:0] cfg_rsp_tag,
  input  logic [GROUPS-1:0][COUNT_BITS-1:0] cfg_rsp_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(STAGING_CELLS), 8'(PORTS), 8'(RETRY_ENTRIES)};

  // a partition clears its VOQ memory in 64 cycles after its own reset
  // register, so the readies wait 80 cycles from the partitions' release
  localparam int CLEAR_WAIT = 80;

  // VOQ memory clearing
  logic [6:0] clear_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= '0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      clear_count <= clear_count + 7'd1;
      core_ready <= clear_count == 7'(CLEAR_WAIT - 1);
    end
  end

  // address decode
  logic is_voq;
  logic is_id;
  logic is_config;
  logic is_ack_count;
  logic is_nack_count;
  logic voq_nacks;
  logic needs_partition;

  assign is_voq = cmd_addr[15];
  assign is_id = cmd_addr[15:2] == 14'h0000;
  assign is_config = cmd_addr[15:2] == 14'h0001;
  assign is_ack_count = cmd_addr[15:2] == 14'h0004;
  assign is_nack_count = cmd_addr[15:2] == 14'h0005;
  assign voq_nacks = cmd_addr[2];
  assign needs_partition = is_voq && (!cmd_write || (voq_nacks && cmd_strobe));

  // engine states
  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } engine_state_t;

  engine_state_t state;
  logic start;
  logic issue;
  logic clear_acks;
  logic clear_nacks;
  logic cfg_pending;
  logic cfg_tag;
  logic answer_valid;
  logic answer_tag;
  logic [COUNT_BITS-1:0] answer_data;
  logic [31:0] ack_count;
  logic [31:0] nack_count;

  // no command starts while the partitions are in reset or clearing, since
  // they ignore requests then and the answer would never come
  assign start = state == IDLE && cmd_valid && axi_rst_n && core_ready;
  assign issue = start && needs_partition && !cfg_pending;
  assign clear_acks = start && cmd_write && cmd_strobe && is_ack_count;
  assign clear_nacks = start && cmd_write && cmd_strobe && is_nack_count;

  // local registers answer at once
  logic [1:0] local_resp;
  logic [31:0] local_data;

  always_comb begin
    local_resp = OKAY;
    local_data = '0;
    if (is_id) begin
      local_data = ID_VALUE;
    end else if (is_config) begin
      local_data = CONFIG_VALUE;
    end else if (is_ack_count) begin
      local_data = ack_count;
    end else if (is_nack_count) begin
      local_data = nack_count;
    end else if (!is_voq) begin
      local_resp = DECERR;
    end
    if (cmd_write) begin
      local_data = '0;
    end
  end

  // an AXI reset abandons the transfer but not the registers
  always_ff @(posedge clk) begin
    if (!rst_n || !axi_rst_n) begin
      state <= IDLE;
      cmd_done <= 1'b0;
      cmd_resp <= OKAY;
      cmd_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (issue) begin
            state <= WAIT;
          end else if (start && !needs_partition) begin
            state <= DONE;
            cmd_done <= 1'b1;
            cmd_resp <= local_resp;
            cmd_rdata <= local_data;
          end
        end
        WAIT: begin
          if (answer_valid && answer_tag == cfg_tag) begin
            state <= DONE;
            cmd_done <= 1'b1;
            cmd_resp <= OKAY;
            cmd_rdata <= cmd_write ? '0 : 32'(answer_data);
          end
        end
        default: begin
          if (!cmd_valid) begin
            state <= IDLE;
            cmd_done <= 1'b0;
          end
        end
      endcase
    end
  end

  // each AXI reset toggles the tag, so a late answer is dropped
  logic axi_rst_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rst_seen <= 1'b0;
      cfg_tag <= 1'b0;
    end else begin
      axi_rst_seen <= axi_rst_n;
      if (axi_rst_seen && !axi_rst_n) begin
        cfg_tag <= !cfg_tag;
      end
    end
  end

  // one request on the bus
  // a request abandoned by an AXI reset holds the bus until its answer
  // returns, because a partition takes one request at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_pending <= 1'b0;
    end else if (issue) begin
      cfg_pending <= 1'b1;
    end else if (answer_valid) begin
      cfg_pending <= 1'b0;
    end
  end

  // request pipeline, then one register per partition
  logic send_valid;
  logic [2:0] send_group;
  logic send_write;
  logic [1:0] send_port;
  logic [VOQ_BITS-1:0] send_voq;
  logic send_field;
  logic send_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
    end else begin
      send_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    send_group <= cmd_addr[14:12];
    send_write <= cmd_write;
    send_port <= cmd_addr[11:10];
    send_voq <= cmd_addr[9:3];
    send_field <= voq_nacks;
    send_tag <= cfg_tag;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < GROUPS; k++) begin
      if (!rst_n) begin
        cfg_req_valid[k] <= 1'b0;
      end else begin
        cfg_req_valid[k] <= send_valid && send_group == 3'(k);
      end
      cfg_req_write[k] <= send_write;
      cfg_req_port[k] <= send_port;
      cfg_req_voq[k] <= send_voq;
      cfg_req_field[k] <= send_field;
      cfg_req_tag[k] <= send_tag;
    end
  end

  // one answer register per partition, then the merge
  logic [GROUPS-1:0] return_valid;
  logic [GROUPS-1:0] return_tag;
  logic [GROUPS-1:0][COUNT_BITS-1:0] return_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= cfg_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < GROUPS; k++) begin
      return_tag[k] <= cfg_rsp_tag[k] && cfg_rsp_valid[k];
      return_data[k] <= cfg_rsp_data[k] & {COUNT_BITS{cfg_rsp_valid[k]}};
    end
  end

  logic [COUNT_BITS-1:0] return_merged;

  always_comb begin
    return_merged = '0;
    for (int k = 0; k < GROUPS; k++) begin
      return_merged = return_merged | return_data[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      answer_tag <= 1'b0;
      answer_data <= '0;
    end else begin
      answer_valid <= |return_valid;
      answer_tag <= |return_tag;
      answer_data <= return_merged;
    end
  end

  // acknowledge counters
  // a clearing write in the cycle of a slot's update wins and the update
  // is lost
  logic count_clk;

  xbs_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (sum_valid || clear_acks || clear_nacks || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      ack_count <= '0;
      nack_count <= '0;
    end else begin
      if (clear_acks) begin
        ack_count <= '0;
      end else if (sum_valid) begin
        ack_count <= ack_count + 32'(ack_sum);
      end
      if (clear_nacks) begin
        nack_count <= '0;
      end else if (sum_valid) begin
        nack_count <= nack_count + 32'(nack_sum);
      end
    end
  end

endmodule
