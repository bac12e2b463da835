module xbs_slot_timer
  import xbs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic [1:0] phase,
  output logic [GROUPS-1:0] slot_start
);

  // phase 0 is cycle c0 of a slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // one register per partition, high in c-1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_start <= '0;
    end else begin
      slot_start <= {GROUPS{phase == 2'd2}};
    end
  end

endmodule
