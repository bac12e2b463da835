package xbs_ref_pkg;

  import xbs_pkg::*;

  // cells of one port live in a table indexed by the low serial bits
  localparam int CELL_TABLE = 4096;
  localparam int SERIAL_BITS = 18;

  // most cells of one port between dequeue and delivery
  localparam int PORT_CELLS = RETRY_ENTRIES + STAGING_CELLS;

  // cycles from the last beat of a staged cell after which an idle port is a fault
  localparam int SEND_MARGIN = 12;

  // reset state of the model
  localparam int MODE_HOLD = 0;
  localparam int MODE_SWEEP = 1;
  localparam int MODE_RUN = 2;

  int unsigned bench_errors;

  function automatic void bench_fail(input string message);
    bench_errors++;
    $display("BENCH FAIL %s", message);
    $error("%s", message);
  endfunction

  function automatic logic [31:0] scramble(input logic [31:0] value);
    /*verilator no_inline_task*/
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // the top word names the cell and the beat, the rest is a fill derived from it
  function automatic logic [BEAT_BITS-1:0] cell_beat(input int port, input int voq, input int serial, input int beat);
    /*verilator no_inline_task*/
    logic [31:0] key;
    key = {port[4:0], voq[6:0], beat[1:0], serial[17:0]};
    return {key, scramble(key ^ 32'h9e3779b9), scramble(key ^ 32'h3c6ef372), scramble(key ^ 32'hdaa66d2b)};
  endfunction

  function automatic int beat_port(input logic [BEAT_BITS-1:0] data);
    return int'(data[127:123]);
  endfunction

  function automatic int beat_voq(input logic [BEAT_BITS-1:0] data);
    return int'(data[122:116]);
  endfunction

  function automatic int beat_index(input logic [BEAT_BITS-1:0] data);
    return int'(data[115:114]);
  endfunction

  function automatic int beat_serial(input logic [BEAT_BITS-1:0] data);
    return int'(data[113:96]);
  endfunction

endpackage

module xbs_ref_model
  import xbs_pkg::*;
  import xbs_ref_pkg::*;
(
  input  logic                                 clk,
  input  longint                               cycle,
  input  logic                                 rst_n,
  input  logic                                 axi_aclk,
  input  logic                                 axi_judge,
  input  int                                   delivery_bound,

  input  logic [PORTS-1:0]                     ing_cell_valid,
  input  logic [PORTS-1:0]                     ing_cell_ready,
  input  logic [PORTS-1:0][BEAT_BITS-1:0]      ing_cell_data,
  input  logic [PORTS-1:0]                     ing_enq_valid,
  input  logic [PORTS-1:0]                     ing_enq_ready,
  input  logic [PORTS-1:0][VOQ_BITS-1:0]       ing_enq_voq,
  input  logic [PORTS-1:0]                     ing_deq_valid,
  input  logic [PORTS-1:0][VOQ_BITS-1:0]       ing_deq_voq,

  input  logic [PORTS-1:0]                     xbar_beat_valid,
  input  logic [PORTS-1:0][BEAT_BITS-1:0]      xbar_beat_data,
  input  logic [PORTS-1:0]                     xbar_sel_valid,
  input  logic [PORTS-1:0][PORT_BITS-1:0]      xbar_sel_port,
  input  logic [PORTS-1:0]                     xbar_out_ready,

  input  logic [PORTS-1:0]                     egr_valid,
  input  logic [PORTS-1:0][PORT_BITS-1:0]      egr_src_port,
  input  logic [PORTS-1:0][CLASS_BITS-1:0]     egr_class,
  input  logic [PORTS-1:0]                     egr_resend,
  input  logic [PORTS-1:0][SEQ_BITS-1:0]       egr_seq,

  input  logic                                 axi_awready,
  input  logic                                 axi_wready,
  input  logic                                 axi_arready
);

  localparam int CELL_FREE = 0;
  localparam int CELL_REQUESTED = 1;
  localparam int CELL_STAGED = 2;
  localparam int CELL_ENTRY = 3;
  localparam int CELL_DELIVERED = 4;

  localparam int SWEEP_CYCLES = 64;
  localparam int SWEEP_MARGIN = 32;

  // +trace prints the events of port 0
  bit trace = $test$plusargs("trace");

  // reset state
  int mode = MODE_HOLD;
  bit first_reset = 1;
  longint cut_cycle = 0;
  longint cut_axi_cycle = -1;
  longint release_cycle = -1;
  longint run_start_cycle = -1;
  longint quiet_cycle = -1;
  bit axi_edge_seen = 0;

  // slot phase, learned from the first beat after reset
  bit phase_known;
  longint slot_base;
  longint judged_slot;

  // ingress view
  int occupancy [PORTS][VOQS];
  int dequeued [PORTS][VOQS];
  int pick_pointer [PORTS][CLASSES];
  longint recent_cycle [PORTS][$];
  int recent_voq [PORTS][$];
  int pending_voq [PORTS][$];
  int pending_number [PORTS][$];
  int incoming_serial [PORTS];
  int incoming_beat [PORTS];
  longint deq_cycle_log [PORTS][$];
  longint last_deq_cycle [PORTS];
  int deqs_accounted [PORTS];
  int first_sends [PORTS];
  int port_outstanding [PORTS];
  int beats_due [PORTS];

  // cells
  int cell_serial [PORTS][CELL_TABLE];
  int cell_state [PORTS][CELL_TABLE];
  int cell_voq [PORTS][CELL_TABLE];
  int cell_number [PORTS][CELL_TABLE];
  longint cell_done_cycle [PORTS][CELL_TABLE];
  longint cell_first_slot [PORTS][CELL_TABLE];
  longint cell_last_slot [PORTS][CELL_TABLE];
  int cell_sends [PORTS][CELL_TABLE];
  int staged [PORTS][$];
  int entries [PORTS][$];
  int acked_last_slot [PORTS];

  // slot records, four slots deep
  int slot_sender [4][PORTS];
  logic [PORTS-1:0] slot_sel_valid [4];
  logic [PORTS-1:0][PORT_BITS-1:0] slot_sel_port [4];
  logic [PORTS-1:0] slot_ready [4];
  logic [PORTS-1:0] ready_history [8];
  logic [PORTS-1:0] enq_ready_history [64];
  longint history_start;

  // resolver pointers, as the set of values still possible
  logic [PORTS-1:0] rr_possible [PORTS];

  // egress order restoration
  int restore_base [PORTS][VOQS];
  logic [63:0] restore_seen [PORTS][VOQS];

  // counters read by the bench
  longint enq_total;
  longint deq_total;
  longint ack_total;
  longint sent_total;
  logic [31:0] ack_count;
  logic [31:0] nack_count;
  int voq_nacks [PORTS][VOQS];
  int port_enqueued [PORTS];
  int port_delivered [PORTS];
  int max_in_use [PORTS];
  int busy_deliveries;
  longint max_ack_delay = 0;
  int blocked_sends;
  int resend_wins;
  int collisions;

  // reset handling
  task automatic clear_state();
    phase_known = 0;
    judged_slot = -1;
    history_start = cycle + 1;
    // loops stay loops, or the simulator unrolls the inlined checks into a huge build
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int v = 0; v < VOQS; v++) begin
        occupancy[p][v] = 0;
        dequeued[p][v] = 0;
        voq_nacks[p][v] = 0;
        restore_base[p][v] = 0;
        restore_seen[p][v] = '0;
      end
      /*verilator unroll_disable*/
      for (int c = 0; c < CLASSES; c++) begin
        pick_pointer[p][c] = 0;
      end
      /*verilator unroll_disable*/
      for (int i = 0; i < CELL_TABLE; i++) begin
        cell_state[p][i] = CELL_FREE;
      end
      recent_cycle[p].delete();
      recent_voq[p].delete();
      pending_voq[p].delete();
      pending_number[p].delete();
      deq_cycle_log[p].delete();
      staged[p].delete();
      entries[p].delete();
      incoming_serial[p] = -1;
      incoming_beat[p] = 0;
      last_deq_cycle[p] = -100;
      deqs_accounted[p] = 0;
      first_sends[p] = 0;
      port_outstanding[p] = 0;
      beats_due[p] = 0;
      acked_last_slot[p] = 0;
      port_enqueued[p] = 0;
      port_delivered[p] = 0;
      rr_possible[p] = '1;
    end
    enq_total = 0;
    deq_total = 0;
    ack_total = 0;
    sent_total = 0;
    ack_count = 0;
    nack_count = 0;
  endtask

  initial begin
    busy_deliveries = 0;
    blocked_sends = 0;
    resend_wins = 0;
    collisions = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      max_in_use[p] = 0;
    end
    clear_state();
  end

  always @(negedge rst_n) begin
    if (mode != MODE_HOLD || release_cycle >= 0) begin
      mode = MODE_HOLD;
      first_reset = 0;
      cut_cycle = cycle;
      cut_axi_cycle = -1;
      release_cycle = -1;
      quiet_cycle = -1;
      clear_state();
    end
  end

  always @(posedge rst_n) begin
    release_cycle = cycle;
  end

  always @(delivery_bound) begin
    max_ack_delay = 0;
  end

  always @(posedge axi_aclk) begin
    axi_edge_seen = 1;
  end

  // quiet outputs while in reset
  function automatic bit outputs_quiet();
    return ing_cell_ready === '0 && ing_enq_ready === '0 && ing_deq_valid === '0 && xbar_beat_valid === '0
           && xbar_sel_valid === '0 && egr_valid === '0 && xbar_beat_data === '0 && xbar_sel_port === '0;
  endfunction

  function automatic void check_quiet(input string when);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      if (ing_cell_ready[p] !== 1'b0 || ing_enq_ready[p] !== 1'b0) begin
        bench_fail($sformatf("cycle %0d port %0d: ingress ready %b/%b %s", cycle, p, ing_cell_ready[p], ing_enq_ready[p], when));
        return;
      end
      if (ing_deq_valid[p] !== 1'b0 || xbar_beat_valid[p] !== 1'b0 || xbar_sel_valid[p] !== 1'b0 || egr_valid[p] !== 1'b0) begin
        bench_fail($sformatf("cycle %0d port %0d: valid output %s (deq %b beat %b sel %b egr %b)", cycle, p, when,
                             ing_deq_valid[p], xbar_beat_valid[p], xbar_sel_valid[p], egr_valid[p]));
        return;
      end
      if (xbar_beat_data[p] !== '0 || xbar_sel_port[p] !== '0) begin
        bench_fail($sformatf("cycle %0d port %0d: crossbar data or select port not 0 %s", cycle, p, when));
        return;
      end
    end
  endfunction

  function automatic void check_axi_ready_low(input string when);
    if (axi_judge && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)) begin
      bench_fail($sformatf("cycle %0d: AXI ready %b%b%b %s", cycle, axi_awready, axi_wready, axi_arready, when));
    end
  endfunction

  // cell table
  function automatic int cell_index(input int serial);
    return serial % CELL_TABLE;
  endfunction

  function automatic bit cell_known(input int port, input int serial);
    int i;
    i = cell_index(serial);
    return cell_state[port][i] != CELL_FREE && cell_serial[port][i] == serial;
  endfunction

  // dequeue request and the VOQ pick
  function automatic void take_dequeue(input int port, input int voq);
    int recent [VOQS];
    int definite_class;
    int voq_class;
    int voq_output;
    int distance;

    /*verilator unroll_disable*/
    for (int v = 0; v < VOQS; v++) begin
      recent[v] = 0;
    end
    while (recent_cycle[port].size() > 0 && recent_cycle[port][0] <= cycle - 8) begin
      void'(recent_cycle[port].pop_front());
      void'(recent_voq[port].pop_front());
    end
    foreach (recent_voq[port][i]) begin
      recent[recent_voq[port][i]]++;
    end

    if (occupancy[port][voq] <= 0) begin
      bench_fail($sformatf("cycle %0d port %0d: dequeue from empty VOQ %0d", cycle, port, voq));
      return;
    end

    // highest class among the VOQs that are surely visible, then round robin from the class pointer
    definite_class = -1;
    /*verilator unroll_disable*/
    for (int v = 0; v < VOQS; v++) begin
      if (occupancy[port][v] - recent[v] > 0 && v % CLASSES > definite_class) begin
        definite_class = v % CLASSES;
      end
    end
    voq_class = voq % CLASSES;
    voq_output = voq / CLASSES;
    if (voq_class < definite_class) begin
      bench_fail($sformatf("cycle %0d port %0d: dequeue of VOQ %0d (class %0d) while class %0d is waiting",
                           cycle, port, voq, voq_class, definite_class));
    end
    distance = (voq_output - pick_pointer[port][voq_class] + PORTS) % PORTS;
    /*verilator unroll_disable*/
    for (int o = 0; o < PORTS; o++) begin
      int v;
      v = o * CLASSES + voq_class;
      if (occupancy[port][v] - recent[v] > 0 && (o - pick_pointer[port][voq_class] + PORTS) % PORTS < distance) begin
        bench_fail($sformatf("cycle %0d port %0d: dequeue of output %0d class %0d passes output %0d (pointer %0d)",
                             cycle, port, voq_output, voq_class, o, pick_pointer[port][voq_class]));
        break;
      end
    end
    pick_pointer[port][voq_class] = (voq_output + 1) % PORTS;

    // one request per slot, and a staging cell for each
    if (phase_known && (last_deq_cycle[port] - slot_base) / 4 == (cycle - slot_base) / 4 && last_deq_cycle[port] >= slot_base) begin
      bench_fail($sformatf("cycle %0d port %0d: second dequeue request in one slot", cycle, port));
    end
    last_deq_cycle[port] = cycle;
    deq_cycle_log[port].push_back(cycle);
    if (!phase_known && first_sends[port] == 0 && deq_cycle_log[port].size() > STAGING_CELLS + 1) begin
      bench_fail($sformatf("cycle %0d port %0d: %0d dequeue requests before any cell was sent", cycle, port, deq_cycle_log[port].size()));
    end

    port_outstanding[port]++;
    if (port_outstanding[port] > PORT_CELLS) begin
      bench_fail($sformatf("cycle %0d port %0d: %0d cells between dequeue and delivery", cycle, port, port_outstanding[port]));
    end

    if (trace && port == 0) begin
      $display("trace cycle %0d: port 0 dequeue VOQ %0d", cycle, voq);
    end
    occupancy[port][voq]--;
    pending_voq[port].push_back(voq);
    pending_number[port].push_back(dequeued[port][voq]);
    dequeued[port][voq]++;
    deq_total++;
  endfunction

  // a beat taken from the ingress buffer
  function automatic void take_ingress_beat(input int port, input logic [BEAT_BITS-1:0] data);
    int serial;
    int voq;
    int beat;
    int i;

    serial = beat_serial(data);
    voq = beat_voq(data);
    beat = beat_index(data);
    if (beat_port(data) != port || data !== cell_beat(port, voq, serial, beat)) begin
      bench_fail($sformatf("cycle %0d port %0d: ingress beat not a bench cell", cycle, port));
      return;
    end
    if (beat != incoming_beat[port] || (beat != 0 && serial != incoming_serial[port])) begin
      bench_fail($sformatf("cycle %0d port %0d: ingress beat %0d of serial %0d out of order", cycle, port, beat, serial));
      return;
    end
    if (beat == 0) begin
      if (pending_voq[port].size() == 0) begin
        bench_fail($sformatf("cycle %0d port %0d: ingress cell without a request", cycle, port));
        return;
      end
      if (pending_voq[port][0] != voq) begin
        bench_fail($sformatf("cycle %0d port %0d: ingress cell of VOQ %0d answers a request for VOQ %0d",
                             cycle, port, voq, pending_voq[port][0]));
      end
      i = cell_index(serial);
      if (cell_state[port][i] != CELL_FREE && cell_state[port][i] != CELL_DELIVERED) begin
        bench_fail($sformatf("cycle %0d port %0d: cell table slot of serial %0d still in use", cycle, port, serial));
      end
      cell_serial[port][i] = serial;
      cell_state[port][i] = CELL_REQUESTED;
      cell_voq[port][i] = voq;
      cell_number[port][i] = pending_number[port][0];
      cell_sends[port][i] = 0;
      cell_first_slot[port][i] = -1;
      cell_last_slot[port][i] = -100;
      void'(pending_voq[port].pop_front());
      void'(pending_number[port].pop_front());
      staged[port].push_back(serial);
      incoming_serial[port] = serial;
    end
    if (beat == BEATS - 1) begin
      i = cell_index(serial);
      cell_state[port][i] = CELL_STAGED;
      cell_done_cycle[port][i] = cycle;
      if (trace && port == 0) begin
        $display("trace cycle %0d: port 0 serial %0d complete", cycle, serial);
      end
      incoming_beat[port] = 0;
      incoming_serial[port] = -1;
    end else begin
      incoming_beat[port] = beat + 1;
    end
  endfunction

  // limits that need the slot phase, checked back once it is known
  function automatic void check_enq_ready_window(input longint last);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      int count;
      count = 0;
      /*verilator unroll_disable*/
      for (longint t = last - 3; t <= last; t++) begin
        count += enq_ready_history[t % 64][p];
      end
      if (count > 2) begin
        bench_fail($sformatf("slot ending cycle %0d port %0d: enqueue ready in %0d cycles", last, p, count));
      end
    end
  endfunction

  function automatic void learn_phase();
    phase_known = 1;
    slot_base = cycle - 3;
    while (slot_base > history_start) begin
      slot_base -= 4;
    end
    judged_slot = (cycle - 3 - slot_base) / 4 - 1;
    /*verilator unroll_disable*/
    for (longint last = cycle - 4; last - 3 >= history_start && last > cycle - 60; last -= 4) begin
      check_enq_ready_window(last);
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int i = 1; i < deq_cycle_log[p].size(); i++) begin
        if ((deq_cycle_log[p][i] - slot_base) / 4 == (deq_cycle_log[p][i-1] - slot_base) / 4) begin
          bench_fail($sformatf("cycle %0d port %0d: second dequeue request in one slot", deq_cycle_log[p][i], p));
        end
      end
    end
  endfunction

  // round robin among a group
  function automatic int first_at_or_after(input logic [PORTS-1:0] group, input int pointer);
    /*verilator unroll_disable*/
    for (int k = 0; k < PORTS; k++) begin
      if (group[(pointer + k) % PORTS]) begin
        return (pointer + k) % PORTS;
      end
    end
    return -1;
  endfunction

  // beats, selects and summaries of slot n in the cycle that carries beat b
  function automatic void crossbar_cycle(input longint n, input int b);
    int r;
    r = int'(n % 4);

    if (b == 0) begin
      slot_ready[r] = ready_history[(cycle - 3) % 8];
      slot_sel_valid[r] = xbar_sel_valid;
      slot_sel_port[r] = xbar_sel_port;
    end else if (xbar_sel_valid !== slot_sel_valid[r] || xbar_sel_port !== slot_sel_port[r]) begin
      bench_fail($sformatf("cycle %0d slot %0d: crossbar select changed at beat %0d", cycle, n, b));
    end

    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      if (xbar_sel_valid[p] !== 1'b1 && xbar_sel_port[p] !== '0) begin
        bench_fail($sformatf("cycle %0d output %0d: select port %0d without select valid", cycle, p, xbar_sel_port[p]));
      end
      if (b == 0) begin
        slot_sender[r][p] = -1;
        if (xbar_beat_valid[p] === 1'b1) begin
          int serial;
          serial = beat_serial(xbar_beat_data[p]);
          if (beat_port(xbar_beat_data[p]) != p || beat_index(xbar_beat_data[p]) != 0 || !cell_known(p, serial)) begin
            bench_fail($sformatf("cycle %0d slot %0d port %0d: beat 0 is no cell handed to the port (%h)", cycle, n, p, xbar_beat_data[p]));
            continue;
          end
          slot_sender[r][p] = serial;
        end
      end
      if (slot_sender[r][p] >= 0) begin
        int i;
        i = cell_index(slot_sender[r][p]);
        if (xbar_beat_valid[p] !== 1'b1) begin
          bench_fail($sformatf("cycle %0d slot %0d port %0d: beat %0d missing", cycle, n, p, b));
        end else if (xbar_beat_data[p] !== cell_beat(p, cell_voq[p][i], slot_sender[r][p], b)) begin
          bench_fail($sformatf("cycle %0d slot %0d port %0d: beat %0d of serial %0d (send %0d) is %h, expected %h",
                               cycle, n, p, b, slot_sender[r][p], cell_sends[p][i] + 1, xbar_beat_data[p],
                               cell_beat(p, cell_voq[p][i], slot_sender[r][p], b)));
        end
      end else if (b != 0 && xbar_beat_valid[p] !== 1'b0) begin
        bench_fail($sformatf("cycle %0d slot %0d port %0d: beat %0d without beat 0", cycle, n, p, b));
      end else if (xbar_beat_valid[p] !== 1'b1 && xbar_beat_data[p] !== '0) begin
        bench_fail($sformatf("cycle %0d port %0d: beat data without beat valid", cycle, p));
      end
    end

    // egress summary in c4
    /*verilator unroll_disable*/
    for (int j = 0; j < PORTS; j++) begin
      if (b != 1) begin
        if (egr_valid[j] !== 1'b0) begin
          bench_fail($sformatf("cycle %0d output %0d: egress summary outside c4", cycle, j));
        end
      end else if (egr_valid[j] !== slot_sel_valid[r][j]) begin
        bench_fail($sformatf("cycle %0d slot %0d output %0d: egress valid %b against select %b", cycle, n, j, egr_valid[j], slot_sel_valid[r][j]));
      end else if (egr_valid[j] === 1'b1) begin
        int w;
        int serial;
        w = int'(slot_sel_port[r][j]);
        serial = slot_sender[r][w];
        if (serial >= 0) begin
          int i;
          i = cell_index(serial);
          if (egr_src_port[j] !== slot_sel_port[r][j] || egr_class[j] !== CLASS_BITS'(cell_voq[w][i] % CLASSES)
              || egr_resend[j] !== (cell_sends[w][i] > 0) || egr_seq[j] !== SEQ_BITS'(cell_number[w][i])) begin
            bench_fail($sformatf("cycle %0d slot %0d output %0d: summary port %0d class %0d resend %b seq %0d, expected %0d %0d %b %0d",
                                 cycle, n, j, egr_src_port[j], egr_class[j], egr_resend[j], egr_seq[j],
                                 w, cell_voq[w][i] % CLASSES, cell_sends[w][i] > 0, cell_number[w][i] % 64));
          end
        end
      end
    end
  endfunction

  // delivery of one cell
  function automatic void deliver(input longint n, input int port, input int serial);
    int i;
    int voq;
    int offset;
    i = cell_index(serial);
    voq = cell_voq[port][i];
    cell_state[port][i] = CELL_DELIVERED;
    foreach (entries[port][k]) begin
      if (entries[port][k] == serial) begin
        entries[port].delete(k);
        break;
      end
    end
    if (entries[port].size() >= 2) begin
      busy_deliveries++;
    end
    if (n - cell_first_slot[port][i] > max_ack_delay) begin
      max_ack_delay = n - cell_first_slot[port][i];
    end
    if (delivery_bound > 0 && n - cell_first_slot[port][i] > delivery_bound) begin
      bench_fail($sformatf("slot %0d port %0d: serial %0d acknowledged %0d slots after its first send, bound %0d",
                           n, port, serial, n - cell_first_slot[port][i], delivery_bound));
    end
    offset = cell_number[port][i] - restore_base[port][voq];
    if (offset < 0 || offset >= 64 || restore_seen[port][voq][offset]) begin
      bench_fail($sformatf("slot %0d port %0d VOQ %0d: cell number %0d not restorable (oldest undelivered %0d)",
                           n, port, voq, cell_number[port][i], restore_base[port][voq]));
    end else begin
      restore_seen[port][voq][offset] = 1'b1;
      while (restore_seen[port][voq][0]) begin
        restore_seen[port][voq] = restore_seen[port][voq] >> 1;
        restore_base[port][voq]++;
      end
    end
    port_outstanding[port]--;
    port_delivered[port]++;
    ack_total++;
    ack_count++;
  endfunction

  // the whole of slot n, once its last beat has gone
  function automatic void judge_slot(input longint n);
    int r;
    longint slot_c0;
    logic [PORTS-1:0] sent_to [PORTS];
    logic [PORTS-1:0] resent_to [PORTS];
    bit is_new [PORTS];
    int acked_now [PORTS];

    r = int'(n % 4);
    slot_c0 = slot_base + 4 * n;
    /*verilator unroll_disable*/
    for (int j = 0; j < PORTS; j++) begin
      sent_to[j] = '0;
      resent_to[j] = '0;
      acked_now[j] = 0;
    end

    // send decision of each port
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      int serial;
      int in_use;
      bit retry_due;
      serial = slot_sender[r][p];
      in_use = entries[p].size() + acked_last_slot[p];
      retry_due = 0;
      foreach (entries[p][k]) begin
        int i;
        i = cell_index(entries[p][k]);
        if (cell_sends[p][i] == 1 && cell_first_slot[p][i] <= n - 2) begin
          retry_due = 1;
        end
      end

      if (serial < 0) begin
        if (retry_due) begin
          bench_fail($sformatf("slot %0d port %0d: idle while a nacked entry waits for its speculative retry", n, p));
        end
        if (staged[p].size() > 0 && in_use < RETRY_ENTRIES) begin
          int i;
          i = cell_index(staged[p][0]);
          if (cell_state[p][i] == CELL_STAGED && cell_done_cycle[p][i] <= slot_c0 - SEND_MARGIN) begin
            bench_fail($sformatf("slot %0d port %0d: idle with serial %0d staged since cycle %0d and %0d entries in use",
                                 n, p, staged[p][0], cell_done_cycle[p][i], in_use));
          end
        end
        continue;
      end

      begin
        int i;
        int output_port;
        i = cell_index(serial);
        output_port = cell_voq[p][i] / CLASSES;
        is_new[p] = cell_sends[p][i] == 0;
        if (is_new[p]) begin
          if (staged[p].size() == 0 || staged[p][0] != serial) begin
            bench_fail($sformatf("slot %0d port %0d: new serial %0d is not the oldest staged cell", n, p, serial));
          end
          if (cell_state[p][i] != CELL_STAGED || cell_done_cycle[p][i] >= slot_c0) begin
            bench_fail($sformatf("slot %0d port %0d: serial %0d sent before all its beats arrived", n, p, serial));
          end
          if (in_use >= RETRY_ENTRIES) begin
            bench_fail($sformatf("slot %0d port %0d: new cell sent with all %0d entries in use", n, p, in_use));
          end
          if (retry_due) begin
            bench_fail($sformatf("slot %0d port %0d: new cell sent ahead of a due speculative retry", n, p));
          end
          if (in_use + 1 > max_in_use[p]) begin
            max_in_use[p] = in_use + 1;
          end
        end else begin
          if (cell_state[p][i] != CELL_ENTRY) begin
            bench_fail($sformatf("slot %0d port %0d: serial %0d resent after delivery", n, p, serial));
          end
          if (cell_last_slot[p][i] >= n - 1) begin
            bench_fail($sformatf("slot %0d port %0d: serial %0d sent in two consecutive slots", n, p, serial));
          end
          resent_to[output_port][p] = 1'b1;
        end
        sent_to[output_port][p] = 1'b1;
      end
    end

    // each output
    /*verilator unroll_disable*/
    for (int j = 0; j < PORTS; j++) begin
      int w;
      if (!slot_sel_valid[r][j]) begin
        if (sent_to[j] != '0 && slot_ready[r][j]) begin
          bench_fail($sformatf("slot %0d output %0d: ready and sent to by ports %h, but no cell taken", n, j, sent_to[j]));
        end
        if (sent_to[j] != '0 && !slot_ready[r][j]) begin
          blocked_sends++;
        end
        continue;
      end
      w = int'(slot_sel_port[r][j]);
      if (!slot_ready[r][j]) begin
        bench_fail($sformatf("slot %0d output %0d: cell of port %0d taken while not ready", n, j, w));
        continue;
      end
      if (!sent_to[j][w]) begin
        bench_fail($sformatf("slot %0d output %0d: select of port %0d, which sent no cell here (senders %h)", n, j, w, sent_to[j]));
        continue;
      end
      if ($countones(sent_to[j]) > 1) begin
        collisions++;
      end
      if (resent_to[j] != '0) begin
        if (!resent_to[j][w]) begin
          bench_fail($sformatf("slot %0d output %0d: new cell of port %0d won over resent cells of ports %h", n, j, w, resent_to[j]));
        end
        resend_wins++;
        rr_possible[j][(w + 1) % PORTS] = 1'b1;
      end else begin
        bit consistent;
        consistent = 0;
        /*verilator unroll_disable*/
        for (int q = 0; q < PORTS; q++) begin
          if (rr_possible[j][q] && first_at_or_after(sent_to[j], q) == w) begin
            consistent = 1;
          end
        end
        if (!consistent) begin
          bench_fail($sformatf("slot %0d output %0d: port %0d won among new cells %h against the round robin (pointers %h)",
                               n, j, w, sent_to[j], rr_possible[j]));
        end
        rr_possible[j] = '0;
        rr_possible[j][(w + 1) % PORTS] = 1'b1;
      end
    end

    // outcomes
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      int serial;
      int i;
      serial = slot_sender[r][p];
      if (serial < 0) begin
        continue;
      end
      i = cell_index(serial);
      sent_total++;
      if (trace && p == 0) begin
        $display("trace cycle %0d: port 0 slot %0d (c0 %0d) sends serial %0d, send %0d", cycle, n, slot_c0, serial, cell_sends[p][i] + 1);
      end
      if (is_new[p]) begin
        void'(staged[p].pop_front());
        entries[p].push_back(serial);
        cell_first_slot[p][i] = n;
        cell_state[p][i] = CELL_ENTRY;
        first_sends[p]++;
      end
      cell_sends[p][i]++;
      cell_last_slot[p][i] = n;
    end
    /*verilator unroll_disable*/
    for (int j = 0; j < PORTS; j++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        int serial;
        if (!sent_to[j][p]) begin
          continue;
        end
        serial = slot_sender[r][p];
        if (slot_sel_valid[r][j] && int'(slot_sel_port[r][j]) == p) begin
          deliver(n, p, serial);
          acked_now[p]++;
        end else begin
          int voq;
          voq = cell_voq[p][cell_index(serial)];
          nack_count++;
          if (voq_nacks[p][voq] < 65535) begin
            voq_nacks[p][voq]++;
          end
        end
      end
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      acked_last_slot[p] = acked_now[p];
    end

    // staging cells: a request made up to c-1 may take the staging cell of the cell sent in this slot
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      while (deq_cycle_log[p].size() > 0 && deq_cycle_log[p][0] <= slot_c0 - 1) begin
        void'(deq_cycle_log[p].pop_front());
        deqs_accounted[p]++;
      end
      if (deqs_accounted[p] - first_sends[p] > STAGING_CELLS) begin
        bench_fail($sformatf("slot %0d port %0d: %0d cells requested into %0d staging cells", n, p, deqs_accounted[p] - first_sends[p], STAGING_CELLS));
      end
    end

    // cells overdue against the delivery bound
    if (delivery_bound > 0 && n % 16 == 0) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        foreach (entries[p][k]) begin
          int i;
          i = cell_index(entries[p][k]);
          if (n - cell_first_slot[p][i] > delivery_bound) begin
            bench_fail($sformatf("slot %0d port %0d: serial %0d unacknowledged %0d slots after its first send, bound %0d",
                                 n, p, entries[p][k], n - cell_first_slot[p][i], delivery_bound));
          end
        end
      end
    end

    judged_slot = n;
  endfunction

  // one clock cycle of normal operation
  function automatic void run_cycle();
    if (!phase_known && xbar_beat_valid != '0) begin
      learn_phase();
    end

    // cell ready exactly while requested beats are still to come, and either way in the
    // cycle of a request with none due before it
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      if (beats_due[p] > 0 ? ing_cell_ready[p] !== 1'b1 : ing_deq_valid[p] !== 1'b1 && ing_cell_ready[p] !== 1'b0) begin
        bench_fail($sformatf("cycle %0d port %0d: cell ready %b with %0d requested beats still to come",
                             cycle, p, ing_cell_ready[p], beats_due[p]));
      end
      if (ing_deq_valid[p] === 1'b1) begin
        beats_due[p] += BEATS;
      end
      if (ing_cell_valid[p] && ing_cell_ready[p] === 1'b1) begin
        beats_due[p]--;
      end
    end

    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      if (ing_deq_valid[p] === 1'b1) begin
        take_dequeue(p, int'(ing_deq_voq[p]));
      end else if (ing_deq_valid[p] !== 1'b0) begin
        bench_fail($sformatf("cycle %0d port %0d: dequeue valid unknown", cycle, p));
      end
    end

    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      if (ing_enq_valid[p] && ing_enq_ready[p] === 1'b1) begin
        occupancy[p][ing_enq_voq[p]]++;
        recent_cycle[p].push_back(cycle);
        recent_voq[p].push_back(int'(ing_enq_voq[p]));
        port_enqueued[p]++;
        enq_total++;
      end
      if (ing_cell_valid[p]) begin
        if (ing_cell_ready[p] !== 1'b1) begin
          bench_fail($sformatf("cycle %0d port %0d: ingress beat offered for a request but ready is %b", cycle, p, ing_cell_ready[p]));
        end else begin
          take_ingress_beat(p, ing_cell_data[p]);
        end
      end
    end

    ready_history[cycle % 8] = xbar_out_ready;
    enq_ready_history[cycle % 64] = ing_enq_ready;

    if (phase_known) begin
      longint offset;
      int b;
      offset = cycle - slot_base;
      if (offset % 4 == 3) begin
        check_enq_ready_window(cycle);
      end
      b = int'((offset + 1) % 4);
      if (offset - 3 - b >= 0) begin
        longint n;
        n = (offset - 3 - b) / 4;
        if (b == 0 || n > judged_slot) begin
          crossbar_cycle(n, b);
          if (b == 3) begin
            judge_slot(n);
          end
        end
      end
    end else begin
      if (xbar_sel_valid != '0 || egr_valid != '0) begin
        bench_fail($sformatf("cycle %0d: select %h or summary %h before any cell was sent", cycle, xbar_sel_valid, egr_valid));
      end
      if (xbar_beat_data != '0 || xbar_sel_port != '0) begin
        bench_fail($sformatf("cycle %0d: crossbar data or select port not 0 before any cell was sent", cycle));
      end
    end
  endfunction

  // per cycle, at mid-cycle when every pin is settled
  always @(negedge clk) begin
    bit axi_edge;
    axi_edge = axi_edge_seen;
    axi_edge_seen = 0;

    case (mode)
      MODE_HOLD: begin
        // the assertion passes two register stages before the AXI side sees it
        if (!first_reset && cut_axi_cycle < 0 && axi_edge && cycle > cut_cycle + 2) begin
          cut_axi_cycle = cycle;
        end
        if (!first_reset && quiet_cycle < 0 && outputs_quiet()) begin
          quiet_cycle = cycle;
        end
        // two register stages synchronize the request, and the switching logic enters reset four cycles later
        if (first_reset ? cycle >= 16 : cycle >= cut_cycle + 2 + 4) begin
          check_quiet("in reset");
        end
        if (!first_reset && cut_axi_cycle >= 0) begin
          check_axi_ready_low("after the core reset reached the AXI side");
        end
        if (release_cycle >= 0) begin
          mode = MODE_SWEEP;
        end
      end
      MODE_SWEEP: begin
        if (cycle > release_cycle + SWEEP_CYCLES && ing_enq_ready != '0) begin
          mode = MODE_RUN;
          run_start_cycle = cycle;
          history_start = cycle;
          run_cycle();
        end else begin
          if (first_reset || cycle >= cut_cycle + 2 + 4) begin
            check_quiet("before the VOQ sweep ended");
          end
          // a short reset can end before the readies fall
          if (!first_reset && cut_axi_cycle < 0 && axi_edge && cycle > cut_cycle + 2) begin
            cut_axi_cycle = cycle;
          end
          if (first_reset || cut_axi_cycle >= 0) begin
            check_axi_ready_low("before the VOQ sweep ended");
          end
          if (cycle > release_cycle + SWEEP_CYCLES + SWEEP_MARGIN) begin
            bench_fail($sformatf("cycle %0d: no enqueue ready %0d cycles after the core reset was released", cycle, cycle - release_cycle));
            release_cycle = cycle;
          end
        end
      end
      default: begin
        run_cycle();
      end
    endcase
  end

  // views for the bench
  function automatic bit drained();
    if (mode != MODE_RUN) begin
      return 0;
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      if (port_outstanding[p] != 0 || staged[p].size() != 0 || entries[p].size() != 0) begin
        return 0;
      end
      /*verilator unroll_disable*/
      for (int v = 0; v < VOQS; v++) begin
        if (occupancy[p][v] != 0) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  function automatic int entries_in_use(input int port);
    return entries[port].size();
  endfunction

  // entries in age order, which is also entry number order when the port started empty
  function automatic int entry_output(input int port, input int position);
    return cell_voq[port][cell_index(entries[port][position])] / CLASSES;
  endfunction

  function automatic int entry_sends(input int port, input int position);
    return cell_sends[port][cell_index(entries[port][position])];
  endfunction

  function automatic longint entry_first_slot(input int port, input int position);
    return cell_first_slot[port][cell_index(entries[port][position])];
  endfunction

  function automatic void report_port(input int port);
    $display("port %0d: enqueued %0d delivered %0d outstanding %0d staged %0d entries %0d pending requests %0d",
             port, port_enqueued[port], port_delivered[port], port_outstanding[port], staged[port].size(),
             entries[port].size(), pending_voq[port].size());
    foreach (entries[port][k]) begin
      int i;
      i = cell_index(entries[port][k]);
      $display("  entry serial %0d VOQ %0d sends %0d first slot %0d last slot %0d", entries[port][k],
               cell_voq[port][i], cell_sends[port][i], cell_first_slot[port][i], cell_last_slot[port][i]);
    end
  endfunction

endmodule
