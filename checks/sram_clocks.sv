// clocked cycles at each SRAM clock pin over the measured slots of the
// sustained workload; compiled into the SRAM power check's own bench build
// only, since it binds into the macro models
package xbs_sram_clock_pkg;
  bit counting = 1'b0;
  longint cycles = 0;
  longint clocked [string];
  string pin_name [string];
endpackage

module xbs_sram_clock #(
  parameter string PIN = "clk"
) (
  input logic clk
);

  string path;

  initial begin
    path = $sformatf("%m");
    xbs_sram_clock_pkg::clocked[path] = 0;
    xbs_sram_clock_pkg::pin_name[path] = PIN;
  end

  always @(posedge clk) begin
    if (xbs_sram_clock_pkg::counting) begin
      xbs_sram_clock_pkg::clocked[path]++;
    end
  end

endmodule

// the window of run_workload: from 64 slots after the first ack for 512
// slots, opened and closed between clock edges so that it holds whole cycles
module xbs_sram_clock_report;

  longint first = -1;

  always @(negedge xbs_tb.clk) begin
    if (first < 0 && xbs_tb.u_model.ack_total != 0) begin
      first = xbs_tb.u_model.judged_slot;
    end
    xbs_sram_clock_pkg::counting = first >= 0 && xbs_tb.u_model.judged_slot >= first + 64
                                   && xbs_tb.u_model.judged_slot < first + 64 + 512;
  end

  always @(posedge xbs_tb.clk) begin
    if (xbs_sram_clock_pkg::counting) begin
      xbs_sram_clock_pkg::cycles++;
    end
  end

  final begin
    string kinds [3] = '{"fakeram7_128x64 clk", "fakeregfile_64x64 rclk", "fakeregfile_64x64 wclk"};
    foreach (kinds[k]) begin
      int pins;
      longint fewest;
      longint most;
      string busiest;
      pins = 0;
      fewest = -1;
      most = -1;
      busiest = "none";
      foreach (xbs_sram_clock_pkg::clocked[path]) begin
        if (xbs_sram_clock_pkg::pin_name[path] == kinds[k]) begin
          pins++;
          if (fewest < 0 || xbs_sram_clock_pkg::clocked[path] < fewest) begin
            fewest = xbs_sram_clock_pkg::clocked[path];
          end
          if (xbs_sram_clock_pkg::clocked[path] > most) begin
            most = xbs_sram_clock_pkg::clocked[path];
            busiest = path;
          end
        end
      end
      $display("SRAM clocks %s: %0d pins clocked in %0d to %0d of %0d cycles, most at %s", kinds[k], pins, fewest, most,
               xbs_sram_clock_pkg::cycles, busiest);
    end
  end

endmodule

bind fakeram7_128x64 xbs_sram_clock #(.PIN("fakeram7_128x64 clk")) u_clk_count (.clk(clk));
bind fakeregfile_64x64 xbs_sram_clock #(.PIN("fakeregfile_64x64 rclk")) u_rclk_count (.clk(rclk));
bind fakeregfile_64x64 xbs_sram_clock #(.PIN("fakeregfile_64x64 wclk")) u_wclk_count (.clk(wclk));
bind xbs_tb xbs_sram_clock_report u_sram_clock_report ();
