`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CHECKED_BITS = 256;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // functional inputs float, so a chain that depends on them ends in X
`ifdef PARTITION
  xbs_port_group dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  xbs_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .axi_aresetn(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #(PERIOD_NS / 2) clk = ~clk;

  int length [CHAINS];
  int inverted [CHAINS];
  int first_known [CHAINS];
  bit [CHAINS-1:0] driven [$];
  logic [CHAINS-1:0] seen [$];

  // expected chains from the netlist trace
  initial begin
    int chains;
    int longest;
    int failures;

    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "SCAN FAIL: plusarg chains missing or not %0d", CHAINS);
    end
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", k), inverted[k]) || length[k] < 1) begin
        $fatal(1, "SCAN FAIL: plusargs length%0d and inverted%0d missing", k, k);
      end
      first_known[k] = -1;
      longest = (length[k] > longest) ? length[k] : longest;
    end

    // shift: random bits ahead, then zeros, so that only the random window
    // switches the logic behind the flops and the run stays short
    for (int cycle = 0; cycle < longest + CHECKED_BITS; cycle++) begin
      bit [CHAINS-1:0] bits;
      bits = (cycle < CHECKED_BITS) ? CHAINS'($urandom) : '0;
      driven.push_back(bits);
      scan_in = bits;
      @(posedge clk);
      @(negedge clk);
      seen.push_back(scan_out);
      for (int k = 0; k < CHAINS; k++) begin
        if (first_known[k] < 0 && !$isunknown(scan_out[k])) begin
          first_known[k] = cycle + 1;
        end
      end
    end

    // after edge e, scan_out carries the bit driven before edge e - length
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int wrong;
      wrong = 0;
      for (int bit_index = 0; bit_index < CHECKED_BITS; bit_index++) begin
        logic expected;
        expected = driven[bit_index][k] ^ inverted[k][0];
        if (seen[length[k] + bit_index - 1][k] !== expected) begin
          wrong++;
        end
      end
      if (wrong == 0 && first_known[k] == length[k]) begin
        $display("chain %0d: %0d bits out after exactly %0d cycles, %0s", k, CHECKED_BITS, length[k],
                 inverted[k] ? "inverted" : "not inverted");
      end else begin
        failures++;
        $error("SCAN FAIL chain %0d: %0d of %0d bits wrong after %0d cycles, first known output after %0d cycles%0s",
               k, wrong, CHECKED_BITS, length[k], first_known[k], delay_found(k));
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end
    $finish;
  end

  // diagnosis: the delay at which the pattern does come out, if any
  function automatic string delay_found(int k);
    for (int delay = 1; delay + CHECKED_BITS <= seen.size() + 1; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit equal;
        equal = 1'b1;
        for (int bit_index = 0; bit_index < CHECKED_BITS && equal; bit_index++) begin
          equal = (seen[delay + bit_index - 1][k] === (driven[bit_index][k] ^ polarity[0]));
        end
        if (equal) begin
          return $sformatf(", pattern seen after %0d cycles%0s", delay, polarity ? " inverted" : "");
        end
      end
    end
    return ", pattern never seen";
  endfunction

endmodule
