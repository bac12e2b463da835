module xbs_ack_count
  import xbs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [PORTS-1:0] rsp_valid,
  input  logic [PORTS-1:0] rsp_ack,
  output logic [5:0] ack_sum,
  output logic [5:0] nack_sum,
  output logic sum_valid
);

  localparam int PARTS = PORTS / 8;

  function automatic logic [3:0] count_eight(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int b = 0; b < 8; b++) begin
      total = total + 4'(bits[b]);
    end
    return total;
  endfunction

  // counts of eight answers each
  logic [PORTS-1:0] acks;
  logic [PORTS-1:0] nacks;
  logic [PARTS-1:0][3:0] ack_part;
  logic [PARTS-1:0][3:0] nack_part;
  logic part_valid;

  assign acks = rsp_valid & rsp_ack;
  assign nacks = rsp_valid & ~rsp_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_part <= '0;
      nack_part <= '0;
      part_valid <= 1'b0;
    end else begin
      for (int q = 0; q < PARTS; q++) begin
        ack_part[q] <= count_eight(acks[8*q +: 8]);
        nack_part[q] <= count_eight(nacks[8*q +: 8]);
      end
      part_valid <= |rsp_valid;
    end
  end

  // slot totals
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_sum <= '0;
      nack_sum <= '0;
      sum_valid <= 1'b0;
    end else begin
      ack_sum <= 6'(ack_part[0]) + 6'(ack_part[1]) + 6'(ack_part[2]) + 6'(ack_part[3]);
      nack_sum <= 6'(nack_part[0]) + 6'(nack_part[1]) + 6'(nack_part[2]) + 6'(nack_part[3]);
      sum_valid <= part_valid;
    end
  end

endmodule
