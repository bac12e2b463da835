module xbs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import xbs_pkg::*;
  import xbs_ref_pkg::*;

  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_ROTATE = 1;
  localparam int TRAFFIC_UNIFORM = 2;
  localparam int TRAFFIC_FIXED = 3;
  localparam int TRAFFIC_MIX = 4;
  localparam int TRAFFIC_SEQUENCE = 5;

  localparam int READY_ALL = 0;
  localparam int READY_MASK = 1;
  localparam int READY_RANDOM = 2;

  // two synchronizer flops and the two stages after them
  localparam int AXI_RELEASE_EDGES = 4;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG = 16'h0004;
  localparam logic [15:0] ADDR_ACK_COUNT = 16'h0010;
  localparam logic [15:0] ADDR_NACK_COUNT = 16'h0014;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(STAGING_CELLS), 8'(PORTS), 8'(RETRY_ENTRIES)};

  // clock, from +period_ns
  real period_ns = 0.952;
  real quarter_ns = 0.238;
  logic clk = 1'b0;
  longint cycle = 0;
  string test_name = "workload";
  int seed = 1;
  longint watchdog_cycles = 40000;

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  // design under test
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic [PORTS-1:0] ing_cell_valid = '0;
  logic [PORTS-1:0] ing_cell_ready;
  logic [PORTS-1:0][BEAT_BITS-1:0] ing_cell_data = '0;
  logic [PORTS-1:0] ing_enq_valid = '0;
  logic [PORTS-1:0] ing_enq_ready;
  logic [PORTS-1:0][VOQ_BITS-1:0] ing_enq_voq = '0;
  logic [PORTS-1:0] ing_deq_valid;
  logic [PORTS-1:0][VOQ_BITS-1:0] ing_deq_voq;

  logic [PORTS-1:0] xbar_beat_valid;
  logic [PORTS-1:0][BEAT_BITS-1:0] xbar_beat_data;
  logic [PORTS-1:0] xbar_sel_valid;
  logic [PORTS-1:0][PORT_BITS-1:0] xbar_sel_port;
  logic [PORTS-1:0] xbar_out_ready = '1;

  logic [PORTS-1:0] egr_valid;
  logic [PORTS-1:0][PORT_BITS-1:0] egr_src_port;
  logic [PORTS-1:0][CLASS_BITS-1:0] egr_class;
  logic [PORTS-1:0] egr_resend;
  logic [PORTS-1:0][SEQ_BITS-1:0] egr_seq;

  logic axi_aclk;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [15:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b1;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [15:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  xbs_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .axi_aresetn     (axi_aresetn),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ing_cell_valid  (ing_cell_valid),
    .ing_cell_ready  (ing_cell_ready),
    .ing_cell_data   (ing_cell_data),
    .ing_enq_valid   (ing_enq_valid),
    .ing_enq_ready   (ing_enq_ready),
    .ing_enq_voq     (ing_enq_voq),
    .ing_deq_valid   (ing_deq_valid),
    .ing_deq_voq     (ing_deq_voq),
    .xbar_beat_valid (xbar_beat_valid),
    .xbar_beat_data  (xbar_beat_data),
    .xbar_sel_valid  (xbar_sel_valid),
    .xbar_sel_port   (xbar_sel_port),
    .xbar_out_ready  (xbar_out_ready),
    .egr_valid       (egr_valid),
    .egr_src_port    (egr_src_port),
    .egr_class       (egr_class),
    .egr_resend      (egr_resend),
    .egr_seq         (egr_seq),
    .axi_aclk        (axi_aclk),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp)
  );

  // scoreboard
  logic axi_judge = 1'b0;
  int delivery_bound = 0;

  xbs_ref_model u_model (
    .clk             (clk),
    .cycle           (cycle),
    .rst_n           (rst_n),
    .axi_aclk        (axi_aclk),
    .axi_judge       (axi_judge),
    .delivery_bound  (delivery_bound),
    .ing_cell_valid  (ing_cell_valid),
    .ing_cell_ready  (ing_cell_ready),
    .ing_cell_data   (ing_cell_data),
    .ing_enq_valid   (ing_enq_valid),
    .ing_enq_ready   (ing_enq_ready),
    .ing_enq_voq     (ing_enq_voq),
    .ing_deq_valid   (ing_deq_valid),
    .ing_deq_voq     (ing_deq_voq),
    .xbar_beat_valid (xbar_beat_valid),
    .xbar_beat_data  (xbar_beat_data),
    .xbar_sel_valid  (xbar_sel_valid),
    .xbar_sel_port   (xbar_sel_port),
    .xbar_out_ready  (xbar_out_ready),
    .egr_valid       (egr_valid),
    .egr_src_port    (egr_src_port),
    .egr_class       (egr_class),
    .egr_resend      (egr_resend),
    .egr_seq         (egr_seq),
    .axi_awready     (axi_awready),
    .axi_wready      (axi_wready),
    .axi_arready     (axi_arready)
  );

  // register baselines after a clear
  int nack_base [PORTS][VOQS];
  logic [31:0] ack_base = '0;
  logic [31:0] nack_count_base = '0;

  // traffic settings
  int port_mode [PORTS];
  int port_budget [PORTS];
  int port_output [PORTS];
  int port_class [PORTS];
  logic [PORTS-1:0] excluded_outputs = '0;
  int mix_output = 0;
  int mix_percent = 0;
  int offer_percent = 100;
  int rotate_step = 1;
  int rotate_repeat = 1;
  int backlog_cap = 8;
  int outstanding_cap = 0;
  int latency_min = 6;
  int latency_max = 6;
  int gap_percent = 0;
  int ready_mode = READY_ALL;
  logic [PORTS-1:0] blocked_outputs = '0;
  int ready_percent = 100;

  // ingress buffer
  int voq_cells [PORTS][VOQS][$];
  int next_serial [PORTS];
  int enqueued [PORTS];
  int dequeued [PORTS];
  int offer_voq [PORTS];
  int answer_serial [PORTS][$];
  int answer_voq [PORTS][$];
  longint answer_due [PORTS][$];
  int answer_beat [PORTS];
  longint first_enq_cycle [PORTS];
  logic [PORTS-1:0] start_ready = '0;
  logic [PORTS-1:0] start_offer = '0;

  // pick order seen from the ingress side: the class pointers, how long each VOQ has held a cell,
  // and which outputs have waited below a pointer while the pick went at or after it
  int class_pointer [PORTS][CLASSES];
  longint voq_since [PORTS][VOQS];
  bit pick_tracking = 0;
  logic [PORTS-1:0] waited_below [PORTS][CLASSES];

  // sequence traffic: entry cells to consecutive outputs from port_output, then pick cells
  int sequence_length = 0;
  int round_dequeued [PORTS];

  // outputs as sampled in the cycle just ended
  logic [PORTS-1:0] seen_cell_ready;
  logic [PORTS-1:0] seen_enq_ready;
  logic [PORTS-1:0] seen_deq_valid;
  logic [PORTS-1:0][VOQ_BITS-1:0] seen_deq_voq;
  logic seen_awready;
  logic seen_wready;
  logic seen_arready;
  logic seen_bvalid;
  logic [1:0] seen_bresp;
  logic seen_rvalid;
  logic [31:0] seen_rdata;
  logic [1:0] seen_rresp;
  logic [PORTS-1:0] seen_beat_valid;
  logic [PORTS-1:0][BEAT_BITS-1:0] seen_beat_data;
  logic [PORTS-1:0] seen_egr_valid;
  logic [PORTS-1:0][PORT_BITS-1:0] seen_egr_src_port;
  logic [PORTS-1:0][CLASS_BITS-1:0] seen_egr_class;
  logic [PORTS-1:0] seen_egr_resend;
  logic [PORTS-1:0][SEQ_BITS-1:0] seen_egr_seq;
  logic seen_aresetn;

  always @(negedge clk) begin
    seen_cell_ready = ing_cell_ready;
    seen_enq_ready = ing_enq_ready;
    seen_deq_valid = ing_deq_valid;
    seen_deq_voq = ing_deq_voq;
    seen_awready = axi_awready;
    seen_wready = axi_wready;
    seen_arready = axi_arready;
    seen_bvalid = axi_bvalid;
    seen_bresp = axi_bresp;
    seen_rvalid = axi_rvalid;
    seen_rdata = axi_rdata;
    seen_rresp = axi_rresp;
    seen_beat_valid = xbar_beat_valid;
    seen_beat_data = xbar_beat_data;
    seen_egr_valid = egr_valid;
    seen_egr_src_port = egr_src_port;
    seen_egr_class = egr_class;
    seen_egr_resend = egr_resend;
    seen_egr_seq = egr_seq;
    seen_aresetn = axi_aresetn;
  end

  // AXI master state
  event axi_tick;
  bit hs_ar;
  bit hs_aw;
  bit hs_w;
  bit hs_r;
  bit hs_b;
  longint edge_ar = -1;
  longint edge_aw = -1;
  longint edge_w = -1;
  longint edge_r = -1;
  longint edge_b = -1;
  logic [31:0] got_rdata;
  logic [1:0] got_rresp;
  logic [1:0] got_bresp;
  bit read_open = 0;
  bit write_address_taken = 0;
  bit write_data_taken = 0;
  bit read_taken_last = 0;
  int axi_reset_edges = 0;
  int release_edges = -1;
  longint last_axi_edge = 0;
  longint either_reset_released = -1;
  longint core_cut_time_cycle = -1;
  longint core_cut_axi_edge = -1;
  int slverr_reads = 0;
  int slverr_writes = 0;

  // reset rules at the AXI pins, checked in the reset runs
  localparam int CLEAR_CYCLES = 72;
  localparam int READY_CYCLES = 90;

  bit reset_rules = 0;
  longint axi_assert_cycle = 0;
  int edges_asserted = 0;
  int edges_released = -1;
  longint core_release_cycle = -1;
  longint pin_fail_cycle = -2;
  longint ready_rise_cycle = -1;
  bit read_cut = 0;
  bit write_cut = 0;

  // the AXI reset is the master's too, so it drops its valids and open transfers even when no
  // axi_aclk edge falls inside a short pulse
  always @(negedge axi_aresetn) begin
    axi_arvalid = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_reset_edges = 0;
    axi_assert_cycle = cycle;
    edges_asserted = 0;
    edges_released = -1;
    read_open = 0;
    write_address_taken = 0;
    write_data_taken = 0;
    read_taken_last = 0;
    read_cut = 0;
    write_cut = 0;
  end

  always @(posedge axi_aresetn) begin
    edges_released = 0;
  end

  always @(posedge rst_n) begin
    core_release_cycle = cycle;
  end

  function automatic void bench_report();
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      if (u_model.port_outstanding[p] != 0 || offer_voq[p] >= 0 || answer_serial[p].size() != 0) begin
        u_model.report_port(p);
        $display("  bench: offer %0d answers %0d budget %0d", offer_voq[p], answer_serial[p].size(), port_budget[p]);
      end
    end
  endfunction

  // ingress buffer, one cycle
  function automatic int choose_voq(input int port);
    int out;
    int cls;
    if (port_mode[port] == TRAFFIC_OFF || port_budget[port] <= 0) begin
      return -1;
    end
    if (enqueued[port] - dequeued[port] >= backlog_cap) begin
      return -1;
    end
    if (outstanding_cap > 0 && enqueued[port] - u_model.port_delivered[port] >= outstanding_cap) begin
      return -1;
    end
    if (offer_percent < 100 && $urandom_range(99) >= offer_percent) begin
      return -1;
    end
    cls = port_class[port] >= 0 ? port_class[port] : int'($urandom_range(CLASSES - 1));
    case (port_mode[port])
      TRAFFIC_ROTATE: begin
        // one cell alone first, so that the pick follows the rotation from its start
        if (enqueued[port] > 0 && dequeued[port] == 0) begin
          return -1;
        end
        out = (port + rotate_step * (enqueued[port] / rotate_repeat)) % PORTS;
      end
      TRAFFIC_UNIFORM: begin
        do begin
          out = int'($urandom_range(PORTS - 1));
        end while (excluded_outputs[out]);
      end
      TRAFFIC_MIX: begin
        out = int'($urandom_range(99)) < mix_percent ? mix_output : port_output[port];
      end
      TRAFFIC_SEQUENCE: begin
        int step;
        step = sequence_length - port_budget[port];
        if (step < RETRY_ENTRIES) begin
          out = (port_output[port] + step) % PORTS;
        end else begin
          // pick cells wait until every entry cell is requested, so that the pick order stays the enqueue order
          if (dequeued[port] - round_dequeued[port] < RETRY_ENTRIES) begin
            return -1;
          end
          out = (port_output[port] + RETRY_ENTRIES + 1 + 6 * ((step - RETRY_ENTRIES) % 3)) % PORTS;
        end
      end
      default: begin
        out = port_output[port];
      end
    endcase
    return out * CLASSES + cls;
  endfunction

  function automatic int answer_latency();
    return int'($urandom_range(latency_max, latency_min));
  endfunction

  function automatic void clear_ingress();
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int v = 0; v < VOQS; v++) begin
        voq_cells[p][v].delete();
        voq_since[p][v] = -1;
      end
      /*verilator unroll_disable*/
      for (int c = 0; c < CLASSES; c++) begin
        class_pointer[p][c] = 0;
      end
      answer_serial[p].delete();
      answer_voq[p].delete();
      answer_due[p].delete();
      answer_beat[p] = 0;
      enqueued[p] = 0;
      dequeued[p] = 0;
      first_enq_cycle[p] = -1;
    end
  endfunction

  // a pick at or after the class pointer, while an output there has surely been seen by the pick
  // (8 cycles), records each surely seen output below the pointer as one that the round robin passed
  function automatic void note_pick(input int port, input int voq, input longint last);
    int cls;
    int pointer;
    bit upper_visible;
    cls = voq % CLASSES;
    pointer = class_pointer[port][cls];
    if (voq / CLASSES < pointer) begin
      return;
    end
    upper_visible = 0;
    /*verilator unroll_disable*/
    for (int o = pointer; o < PORTS; o++) begin
      longint since;
      since = voq_since[port][o * CLASSES + cls];
      upper_visible |= since >= 0 && since <= last - 8;
    end
    if (!upper_visible) begin
      return;
    end
    /*verilator unroll_disable*/
    for (int o = 0; o < pointer; o++) begin
      longint since;
      since = voq_since[port][o * CLASSES + cls];
      if (since >= 0 && since <= last - 8) begin
        waited_below[port][cls][o] = 1'b1;
      end
    end
  endfunction

  function automatic void ingress_handshakes(input longint last);
    bit live;
    live = u_model.mode == MODE_RUN && u_model.run_start_cycle >= 0 && u_model.run_start_cycle <= last;
    if (!live) begin
      return;
    end
    if (last == u_model.run_start_cycle) begin
      start_ready = seen_enq_ready;
      start_offer = ing_enq_valid;
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      if (ing_enq_valid[p] && seen_enq_ready[p] === 1'b1) begin
        voq_cells[p][offer_voq[p]].push_back(next_serial[p]);
        if (voq_since[p][offer_voq[p]] < 0) begin
          voq_since[p][offer_voq[p]] = last;
        end
        next_serial[p] = (next_serial[p] + 1) % (1 << SERIAL_BITS);
        if (first_enq_cycle[p] < 0) begin
          first_enq_cycle[p] = last;
        end
        enqueued[p]++;
        port_budget[p]--;
        offer_voq[p] = -1;
      end
      if (seen_deq_valid[p] === 1'b1) begin
        int v;
        v = int'(seen_deq_voq[p]);
        dequeued[p]++;
        if (pick_tracking) begin
          note_pick(p, v, last);
        end
        class_pointer[p][v % CLASSES] = (v / CLASSES + 1) % PORTS;
        if (voq_cells[p][v].size() > 0) begin
          answer_serial[p].push_back(voq_cells[p][v].pop_front());
          answer_voq[p].push_back(v);
          answer_due[p].push_back(last + answer_latency());
          if (voq_cells[p][v].size() == 0) begin
            voq_since[p][v] = -1;
          end
        end
      end
      if (ing_cell_valid[p] && seen_cell_ready[p] === 1'b1) begin
        answer_beat[p]++;
        if (answer_beat[p] == BEATS) begin
          answer_beat[p] = 0;
          void'(answer_serial[p].pop_front());
          void'(answer_voq[p].pop_front());
          void'(answer_due[p].pop_front());
        end
      end
    end
  endfunction

  function automatic void drive_ingress();
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      if (offer_voq[p] < 0) begin
        offer_voq[p] = choose_voq(p);
      end
      ing_enq_valid[p] = offer_voq[p] >= 0;
      ing_enq_voq[p] = offer_voq[p] >= 0 ? VOQ_BITS'(offer_voq[p]) : VOQ_BITS'($urandom);
      if (answer_serial[p].size() > 0 && answer_due[p][0] <= cycle
          && !(gap_percent > 0 && answer_beat[p] > 0 && int'($urandom_range(99)) < gap_percent)) begin
        ing_cell_valid[p] = 1'b1;
        ing_cell_data[p] = cell_beat(p, answer_voq[p][0], answer_serial[p][0], answer_beat[p]);
      end else begin
        ing_cell_valid[p] = 1'b0;
        ing_cell_data[p] = {$urandom, $urandom, $urandom, $urandom};
      end
    end
  endfunction

  function automatic void drive_ready();
    logic [PORTS-1:0] ready;
    ready = '1;
    if (ready_mode == READY_RANDOM) begin
      /*verilator unroll_disable*/
      for (int j = 0; j < PORTS; j++) begin
        ready[j] = int'($urandom_range(99)) < ready_percent;
      end
    end
    if (ready_mode != READY_ALL) begin
      ready &= ~blocked_outputs;
    end
    xbar_out_ready = ready;
  endfunction

  // overtake run: one cell of a VOQ is nacked at each send while later cells of that VOQ pass it
  localparam int OVERTAKE_PORT = 5;
  localparam int OVERTAKE_OUTPUT = 22;
  localparam int OVERTAKE_CLASS = 2;
  localparam int OVERTAKE_VOQ = OVERTAKE_OUTPUT * CLASSES + OVERTAKE_CLASS;

  bit overtake_on = 0;
  bit overtake_open = 0;
  int wait_serial = -1;
  int wait_number = -1;
  bit wait_delivered = 0;
  longint wait_delivered_cycle = -1;
  longint wait_send_cycle [$];
  longint open_cycle = -1;
  int voq_requests = 0;
  longint last_request_cycle = -1;
  int later_numbers [$];
  int later_delivered = 0;

  function automatic void overtake_cycle(input longint last);
    int p;
    int j;
    p = OVERTAKE_PORT;
    j = OVERTAKE_OUTPUT;

    // dequeue requests of the VOQ, numbered in request order
    if (seen_deq_valid[p] === 1'b1 && int'(seen_deq_voq[p]) == OVERTAKE_VOQ) begin
      int number;
      number = voq_requests % (1 << SEQ_BITS);
      if (wait_number < 0) begin
        wait_number = number;
      end else begin
        if (!wait_delivered && number == wait_number) begin
          bench_fail($sformatf("cycle %0d port %0d: dequeue of VOQ %0d gets number %0d, which serial %0d still carries unacknowledged",
                               last, p, OVERTAKE_VOQ, number, wait_serial));
        end
        later_numbers.push_back(number);
      end
      voq_requests++;
      last_request_cycle = last;
    end

    // sends of the waiting cell, seen at beat 0 in c3
    if (seen_beat_valid[p] === 1'b1 && beat_index(seen_beat_data[p]) == 0 && !wait_delivered) begin
      if (wait_serial < 0) begin
        wait_serial = beat_serial(seen_beat_data[p]);
      end
      if (beat_serial(seen_beat_data[p]) == wait_serial) begin
        wait_send_cycle.push_back(last);
        open_cycle = last + 1;
      end
    end

    // summaries of the VOQ at its output; only the waiting cell is ever resent
    if (seen_egr_valid[j] === 1'b1 && int'(seen_egr_src_port[j]) == p && int'(seen_egr_class[j]) == OVERTAKE_CLASS) begin
      if (seen_egr_resend[j] === 1'b1) begin
        if (wait_delivered || int'(seen_egr_seq[j]) != wait_number) begin
          bench_fail($sformatf("cycle %0d output %0d: resent cell of port %0d delivered with number %0d, expected serial %0d with %0d",
                               last, j, p, seen_egr_seq[j], wait_serial, wait_number));
        end
        wait_delivered = 1;
        wait_delivered_cycle = last;
      end else if (later_numbers.size() == 0) begin
        bench_fail($sformatf("cycle %0d output %0d: cell of port %0d delivered with number %0d before its request",
                             last, j, p, seen_egr_seq[j]));
      end else begin
        int expected;
        expected = later_numbers.pop_front();
        if (int'(seen_egr_seq[j]) != expected) begin
          bench_fail($sformatf("cycle %0d output %0d: cell of port %0d delivered with number %0d, expected %0d by request order",
                               last, j, p, seen_egr_seq[j], expected));
        end
        later_delivered++;
      end
    end

    // the output takes a cell only in the slot after a send of the waiting cell
    xbar_out_ready[j] = overtake_open || cycle == open_cycle;
  endfunction

  // the waiting cell is sent in every other slot
  function automatic bit wait_steady();
    int n;
    n = wait_send_cycle.size();
    return n >= 4 && wait_send_cycle[n-1] - wait_send_cycle[n-2] == 8 && wait_send_cycle[n-2] - wait_send_cycle[n-3] == 8;
  endfunction

  // grant slots: one cell on each watched port, its output closed until the cell's second send
  logic [PORTS-1:0] grant_watch = '0;
  int grant_output [PORTS];
  int grant_serial [PORTS];
  longint grant_sends [PORTS][$];
  int grant_summaries [PORTS];
  longint grant_summary_slot [PORTS];
  logic grant_summary_resend [PORTS];
  int grant_summary_class [PORTS];
  int grant_summary_seq [PORTS];

  function automatic void grant_cycle(input longint last);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      int j;
      if (!grant_watch[p]) begin
        continue;
      end
      j = grant_output[p];

      // sends, seen at beat 0 in c3
      if (seen_beat_valid[p] === 1'b1 && beat_index(seen_beat_data[p]) == 0) begin
        int serial;
        serial = beat_serial(seen_beat_data[p]);
        if (grant_serial[p] < 0) begin
          grant_serial[p] = serial;
        end
        if (serial != grant_serial[p]) begin
          bench_fail($sformatf("cycle %0d port %0d: serial %0d sent beside the watched serial %0d", last, p, serial, grant_serial[p]));
        end else begin
          grant_sends[p].push_back((last - 3 - u_model.slot_base) / 4);
          if (grant_sends[p].size() == 2) begin
            blocked_outputs[j] = 1'b0;
            xbar_out_ready[j] = 1'b1;
          end
        end
      end

      // summaries in c4
      if (seen_egr_valid[j] === 1'b1 && int'(seen_egr_src_port[j]) == p) begin
        grant_summaries[p]++;
        grant_summary_slot[p] = (last - 4 - u_model.slot_base) / 4;
        grant_summary_resend[p] = seen_egr_resend[j];
        grant_summary_class[p] = int'(seen_egr_class[j]);
        grant_summary_seq[p] = int'(seen_egr_seq[j]);
      end
    end
  endfunction

  // grant train: one port fills its entries with cells to one output, and once train_open is set
  // the output takes a cell only in the slot after each send of the port's oldest cell
  int train_port = -1;
  int train_output = 0;
  bit train_open = 0;
  longint train_open_slot = 0;
  int train_serial [$];
  int train_send_serial [$];
  longint train_send_slot [$];
  int train_summary_seq [$];
  longint train_ready_cycle = -1;

  function automatic void train_cycle(input longint last);
    int p;
    int j;
    p = train_port;
    j = train_output;
    if (seen_beat_valid[p] === 1'b1 && beat_index(seen_beat_data[p]) == 0) begin
      int serial;
      bit known;
      serial = beat_serial(seen_beat_data[p]);
      known = 0;
      foreach (train_serial[k]) begin
        known |= train_serial[k] == serial;
      end
      if (!known) begin
        train_serial.push_back(serial);
      end
      if (train_open) begin
        train_send_serial.push_back(serial);
        train_send_slot.push_back((last - 3 - u_model.slot_base) / 4);
        if (serial == train_serial[0]) begin
          train_ready_cycle = last + 1;
        end
      end
    end
    if (seen_egr_valid[j] === 1'b1 && int'(seen_egr_src_port[j]) == p) begin
      train_summary_seq.push_back(int'(seen_egr_seq[j]));
    end
    if (train_open) begin
      xbar_out_ready[j] = !blocked_outputs[j] || cycle == train_ready_cycle;
    end
  endfunction

  // AXI handshakes at an axi_aclk edge, from the values of the cycle before it
  function automatic void axi_edge();
    hs_ar = axi_arvalid && seen_arready === 1'b1;
    hs_aw = axi_awvalid && seen_awready === 1'b1;
    hs_w = axi_wvalid && seen_wready === 1'b1;
    hs_r = seen_rvalid === 1'b1 && axi_rready;
    hs_b = seen_bvalid === 1'b1 && axi_bready;
    last_axi_edge = cycle;
    reset_rules_edge();
    // a transfer open at the edge at which the readies fall, with no response valid yet, ends in SLVERR
    if (core_cut_time_cycle >= 0 && core_cut_axi_edge < 0 && cycle > core_cut_time_cycle + 2) begin
      core_cut_axi_edge = cycle;
      read_cut = axi_aresetn && (read_open || hs_ar) && seen_rvalid !== 1'b1;
      write_cut = axi_aresetn && (write_address_taken || hs_aw) && seen_bvalid !== 1'b1;
    end

    if (!axi_aresetn) begin
      axi_reset_edges++;
      release_edges = 0;
      if (axi_judge && axi_reset_edges >= 4
          && (seen_awready !== 1'b0 || seen_wready !== 1'b0 || seen_arready !== 1'b0 || seen_bvalid !== 1'b0 || seen_rvalid !== 1'b0)) begin
        bench_fail($sformatf("cycle %0d: AXI ready or response valid during the AXI reset", cycle));
      end
      hs_ar = 0;
      hs_aw = 0;
      hs_w = 0;
      hs_r = 0;
      hs_b = 0;
      read_open = 0;
      write_address_taken = 0;
      write_data_taken = 0;
      read_taken_last = 0;
      -> axi_tick;
      return;
    end
    if (release_edges >= 0) begin
      release_edges++;
      if (axi_judge && axi_reset_edges >= 4 && (seen_awready !== 1'b0 || seen_wready !== 1'b0 || seen_arready !== 1'b0)) begin
        bench_fail($sformatf("cycle %0d: AXI ready %b%b%b at edge %0d after the AXI reset was released", cycle,
                             seen_awready, seen_wready, seen_arready, release_edges));
      end
      if (release_edges == AXI_RELEASE_EDGES) begin
        release_edges = -1;
      end
    end
    if (!axi_judge) begin
      -> axi_tick;
      return;
    end

    if (hs_ar) begin
      if (read_open || write_address_taken || write_data_taken) begin
        bench_fail($sformatf("cycle %0d: read address taken while another transfer is open", cycle));
      end
      read_open = 1;
      read_taken_last = 1;
      edge_ar = cycle;
    end
    if (hs_aw || hs_w) begin
      if (read_open && !hs_ar) begin
        bench_fail($sformatf("cycle %0d: write taken while a read is open", cycle));
      end
      if (hs_aw) begin
        if (write_address_taken) begin
          bench_fail($sformatf("cycle %0d: second write address taken", cycle));
        end
        write_address_taken = 1;
        read_taken_last = 0;
        edge_aw = cycle;
      end
      if (hs_w) begin
        if (write_data_taken) begin
          bench_fail($sformatf("cycle %0d: second write data taken", cycle));
        end
        write_data_taken = 1;
        edge_w = cycle;
      end
    end
    if (hs_r) begin
      if (!read_open || edge_ar == cycle) begin
        bench_fail($sformatf("cycle %0d: read response without an open read (data %h resp %b)", cycle, seen_rdata, seen_rresp));
      end
      if (seen_rresp == RESP_SLVERR && seen_rdata !== '0) begin
        bench_fail($sformatf("cycle %0d: SLVERR read with data %h", cycle, seen_rdata));
      end
      if (reset_rules && read_cut && (seen_rresp !== RESP_SLVERR || seen_rdata !== '0)) begin
        bench_fail($sformatf("cycle %0d: read open when the readies fell at cycle %0d answered %h %b, expected SLVERR with data 0",
                             cycle, core_cut_axi_edge, seen_rdata, seen_rresp));
      end
      read_cut = 0;
      read_open = 0;
      got_rdata = seen_rdata;
      got_rresp = seen_rresp;
      edge_r = cycle;
    end
    if (hs_b) begin
      if (!write_address_taken || !write_data_taken || edge_aw == cycle || edge_w == cycle) begin
        bench_fail($sformatf("cycle %0d: write response without a taken write", cycle));
      end
      if (reset_rules && write_cut && seen_bresp !== RESP_SLVERR) begin
        bench_fail($sformatf("cycle %0d: write open when the readies fell at cycle %0d answered %b, expected SLVERR",
                             cycle, core_cut_axi_edge, seen_bresp));
      end
      write_cut = 0;
      write_address_taken = 0;
      write_data_taken = 0;
      got_bresp = seen_bresp;
      edge_b = cycle;
    end
    -> axi_tick;
  endfunction

  // divided clock keeps running unless both resets are asserted
  function automatic void check_axi_clock();
    if (rst_n === 1'b1 || axi_aresetn === 1'b1) begin
      if (either_reset_released < 0) begin
        either_reset_released = cycle;
      end
    end else begin
      either_reset_released = -1;
    end
    if (either_reset_released >= 0 && cycle > either_reset_released + 8 && cycle - last_axi_edge > 2) begin
      bench_fail($sformatf("cycle %0d: axi_aclk stopped although one reset is released", cycle));
      last_axi_edge = cycle;
    end
  endfunction

  // AXI reset rules at an axi_aclk edge, on the values sampled in the cycle before it
  function automatic void reset_rules_edge();
    bit ready;
    bit valid;
    edges_asserted++;
    if (edges_released >= 0) begin
      edges_released++;
    end
    if (!reset_rules) begin
      return;
    end
    ready = seen_awready !== 1'b0 || seen_wready !== 1'b0 || seen_arready !== 1'b0;
    valid = seen_bvalid !== 1'b0 || seen_rvalid !== 1'b0;
    if (seen_aresetn !== 1'b1) begin
      if (edges_asserted >= 2 && (ready || valid)) begin
        bench_fail($sformatf("cycle %0d: AXI ready %b%b%b, response valid %b%b at edge %0d of the AXI reset", cycle,
                             seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid, edges_asserted));
      end
      return;
    end
    if (edges_released >= 1 && edges_released <= AXI_RELEASE_EDGES && ready) begin
      bench_fail($sformatf("cycle %0d: AXI ready %b%b%b at edge %0d after the AXI reset was released", cycle,
                           seen_awready, seen_wready, seen_arready, edges_released));
    end
    if (seen_rvalid !== 1'b0 && !read_open) begin
      bench_fail($sformatf("cycle %0d: read response valid with no read open (data %h resp %b)", cycle, seen_rdata, seen_rresp));
    end
    if (seen_bvalid !== 1'b0 && !(write_address_taken && write_data_taken)) begin
      bench_fail($sformatf("cycle %0d: write response valid with no write taken (resp %b)", cycle, seen_bresp));
    end
  endfunction

  // the same pins in every clk cycle, since both resets together stop axi_aclk; a run of failing
  // cycles is reported once
  function automatic void reset_rules_cycle();
    longint sample;
    bit ready;
    bit valid;
    bit axi_held;
    bit core_held;
    if (!reset_rules) begin
      return;
    end
    sample = cycle - 1;
    ready = seen_awready !== 1'b0 || seen_wready !== 1'b0 || seen_arready !== 1'b0;
    valid = seen_bvalid !== 1'b0 || seen_rvalid !== 1'b0;
    if (ready && ready_rise_cycle < 0 && core_cut_axi_edge >= 0 && sample >= core_cut_axi_edge
        && core_release_cycle >= core_cut_time_cycle) begin
      ready_rise_cycle = sample;
    end
    axi_held = seen_aresetn !== 1'b1 && sample >= axi_assert_cycle + 3 && (ready || valid);
    core_held = ready && core_cut_axi_edge >= 0 && sample >= core_cut_axi_edge
                && (core_release_cycle < core_cut_time_cycle || sample < core_release_cycle + longint'(READY_CYCLES));
    if (axi_held || core_held) begin
      if (sample != pin_fail_cycle + 1) begin
        bench_fail($sformatf("cycle %0d: AXI ready %b%b%b, response valid %b%b %s", sample, seen_awready, seen_wready, seen_arready,
                             seen_bvalid, seen_rvalid,
                             axi_held ? $sformatf("while the AXI reset asserted in cycle %0d is held", axi_assert_cycle)
                             : core_release_cycle < core_cut_time_cycle ? $sformatf("while the core reset of cycle %0d is held", core_cut_time_cycle)
                             : $sformatf("after the core reset of cycle %0d, released in cycle %0d", core_cut_time_cycle, core_release_cycle)));
      end
      pin_fail_cycle = sample;
    end
  endfunction

  // every cycle, a quarter period after the rising edge
  always @(posedge clk) begin
    #(quarter_ns);
    ingress_handshakes(cycle - 1);
    if (axi_aclk === 1'b1) begin
      axi_edge();
    end
    check_axi_clock();
    reset_rules_cycle();
    drive_ingress();
    drive_ready();
    if (overtake_on) begin
      overtake_cycle(cycle - 1);
    end
    if (grant_watch != '0) begin
      grant_cycle(cycle - 1);
    end
    if (train_port >= 0) begin
      train_cycle(cycle - 1);
    end
  end

  always @(posedge clk) begin
    if (cycle == watchdog_cycles) begin
      bench_report();
      bench_fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
      $finish;
    end
  end

  // sequencing helpers
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic logic [15:0] voq_address(input int port, input int voq, input int field);
    return 16'h8000 + 16'(port * 16'h400) + 16'(voq * 8) + 16'(field * 4);
  endfunction

  localparam int SEEN_AR = 0;
  localparam int SEEN_AW = 1;
  localparam int SEEN_W = 2;
  localparam int SEEN_R = 3;
  localparam int SEEN_B = 4;

  function automatic bit handshake(input int channel);
    case (channel)
      SEEN_AR: return hs_ar;
      SEEN_AW: return hs_aw;
      SEEN_W: return hs_w;
      SEEN_R: return hs_r;
      default: return hs_b;
    endcase
  endfunction

  task automatic wait_edges_for(input string what, input int channel, input int limit);
    int count;
    count = 0;
    do begin
      @(axi_tick);
      count++;
    end while (!handshake(channel) && count < limit);
    if (!handshake(channel)) begin
      bench_fail($sformatf("cycle %0d: no %s within %0d axi_aclk edges", cycle, what, limit));
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] resp);
    @(axi_tick);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    wait_edges_for("read address handshake", SEEN_AR, 200);
    axi_arvalid = 1'b0;
    wait_edges_for("read response", SEEN_R, 200);
    data = got_rdata;
    resp = got_rresp;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] resp);
    bit address_done;
    bit data_done;
    int count;
    @(axi_tick);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    address_done = 0;
    data_done = 0;
    count = 0;
    while (!(address_done && data_done) && count < 200) begin
      @(axi_tick);
      count++;
      if (hs_aw) begin
        address_done = 1;
        axi_awvalid = 1'b0;
      end
      if (hs_w) begin
        data_done = 1;
        axi_wvalid = 1'b0;
      end
    end
    if (!(address_done && data_done)) begin
      bench_fail($sformatf("cycle %0d: write to %h not taken", cycle, address));
    end
    wait_edges_for("write response", SEEN_B, 200);
    resp = got_bresp;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input logic [1:0] expected_resp, input string what);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(address, data, resp);
    if (u_model.trace) begin
      $display("trace cycle %0d: read %h gives %h %b", cycle, address, data, resp);
    end
    if (resp !== expected_resp || (data & mask) !== (expected & mask)) begin
      bench_fail($sformatf("read of %s at %h: data %h resp %b, expected %h resp %b", what, address, data, resp,
                           expected & mask, expected_resp));
    end
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected_resp, input string what);
    logic [1:0] resp;
    axi_write(address, data, strobe, resp);
    if (resp !== expected_resp) begin
      bench_fail($sformatf("write of %s at %h: resp %b, expected %b", what, address, resp, expected_resp));
    end
  endtask

  // traffic set-up
  function automatic void traffic_off();
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      port_mode[p] = TRAFFIC_OFF;
      port_budget[p] = 0;
      port_output[p] = p;
      port_class[p] = -1;
    end
  endfunction

  function automatic void traffic_all(input int mode, input int budget);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      port_mode[p] = mode;
      port_budget[p] = budget;
    end
  endfunction

  function automatic bit bench_empty();
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      if (offer_voq[p] >= 0 || answer_serial[p].size() != 0) begin
        return 0;
      end
      if (enqueued[p] != dequeued[p]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic drain(input int limit);
    longint start;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      port_budget[p] = 0;
    end
    ready_mode = READY_ALL;
    start = cycle;
    while (!(u_model.drained() && bench_empty())) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        bench_report();
        bench_fail($sformatf("cycle %0d: cells still in the block %0d cycles after the traffic stopped", cycle, limit));
        return;
      end
    end
    if (u_model.enq_total != u_model.ack_total) begin
      bench_fail($sformatf("cycle %0d: %0d cells enqueued but %0d delivered", cycle, u_model.enq_total, u_model.ack_total));
    end
  endtask

  // every port has offered and handed over its whole budget
  task automatic spend(input int limit);
    longint start;
    bit busy;
    start = cycle;
    do begin
      @(posedge clk);
      busy = 0;
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        if (port_mode[p] != TRAFFIC_OFF && (port_budget[p] > 0 || offer_voq[p] >= 0)) begin
          busy = 1;
        end
      end
    end while (busy && cycle - start <= limit);
    if (busy) begin
      bench_report();
      bench_fail($sformatf("cycle %0d: traffic not taken within %0d cycles", cycle, limit));
    end
  endtask

  task automatic wait_slots(input int count);
    longint target;
    target = u_model.judged_slot + count;
    while (u_model.judged_slot < target) begin
      @(posedge clk);
    end
  endtask

  // ports whose requests have stopped, with their budget used up
  task automatic wait_stuck(input logic [PORTS-1:0] ports, input int quiet, input int limit);
    int last [PORTS];
    longint still;
    longint start;
    start = cycle;
    still = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      last[p] = dequeued[p];
    end
    while (still < quiet) begin
      bit moved;
      @(posedge clk);
      moved = 0;
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p] && (dequeued[p] != last[p] || port_budget[p] > 0 || offer_voq[p] >= 0)) begin
          moved = 1;
          last[p] = dequeued[p];
        end
      end
      still = moved ? 0 : still + 1;
      if (cycle - start > limit) begin
        bench_fail($sformatf("cycle %0d: blocked ports still dequeue after %0d cycles", cycle, limit));
        return;
      end
    end
  endtask

  // start-up: both resets, the AXI one released first, and a read offered from the core release
  task automatic start_up(input bit axi_first);
    logic [31:0] data;
    logic [1:0] resp;
    longint released;
    while (cycle < 16) @(posedge clk);
    if (axi_first) begin
      // the AXI reset alone is left asserted for a while, so its clock must run
      #(quarter_ns);
      axi_aresetn = 1'b1;
      while (cycle < 64) @(posedge clk);
      axi_judge = 1'b1;
      #(period_ns * 0.6);
      rst_n = 1'b1;
      released = cycle;
    end else begin
      #(period_ns * 0.6);
      rst_n = 1'b1;
      released = cycle;
      while (cycle < 24) @(posedge clk);
      #(quarter_ns);
      axi_aresetn = 1'b1;
      while (cycle < 44) @(posedge clk);
      axi_judge = 1'b1;
    end
    axi_read(ADDR_ID, data, resp);
    if (u_model.run_start_cycle < 0 || edge_ar > u_model.run_start_cycle + 32) begin
      bench_fail($sformatf("read offered at the core release taken at cycle %0d, sweep ended at %0d", edge_ar, u_model.run_start_cycle));
    end
    if (resp !== RESP_OKAY || data !== ID_VALUE) begin
      bench_fail($sformatf("first read of XBS_ID: data %h resp %b", data, resp));
    end
    $display("cycle %0d: core reset released at cycle %0d, sweep ended at cycle %0d, first read taken at cycle %0d",
             cycle, released, u_model.run_start_cycle, edge_ar);
  endtask

  task automatic check_counts(input string when);
    logic [31:0] data;
    logic [1:0] resp;
    expect_read(ADDR_ACK_COUNT, u_model.ack_count - ack_base, '1, RESP_OKAY, {"ACK_COUNT ", when});
    expect_read(ADDR_NACK_COUNT, u_model.nack_count - nack_count_base, '1, RESP_OKAY, {"NACK_COUNT ", when});
  endtask

  task automatic finish_run();
    drain(20000);
    check_counts("at the end");
    $display("cycle %0d: delivered %0d cells, %0d sends, %0d collisions, %0d resend wins, %0d sends to outputs not ready",
             cycle, u_model.ack_total, u_model.sent_total, u_model.collisions, u_model.resend_wins, u_model.blocked_sends);
    $display("FIGURE cycles %0d", cycle);
    if (bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", bench_errors);
    end
    $finish;
  endtask

  // runs
  task automatic run_workload(input int latency, input int budget, input bit measure);
    longint first;
    longint start_acks;
    longint end_acks;
    latency_min = latency;
    latency_max = latency;
    backlog_cap = 6;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      port_mode[p] = TRAFFIC_ROTATE;
      port_budget[p] = budget;
      port_class[p] = p % CLASSES;
    end
    while (u_model.ack_total == 0) @(posedge clk);
    first = u_model.judged_slot;
    if (!measure) begin
      spend(4 * budget + 400);
    end else begin
      while (u_model.judged_slot < first + 64) @(posedge clk);
      start_acks = u_model.ack_total;
      while (u_model.judged_slot < first + 64 + 512) @(posedge clk);
      end_acks = u_model.ack_total;
      $display("FIGURE cells_per_slot %0.2f", real'(end_acks - start_acks) / 512.0);
    end
  endtask

  // each port sends one class at a time, two cells to each output in falling order, so that cells
  // wait below the class pointer while the round robin works through the outputs above it. A round
  // starts once the VOQs are empty, or the new class would pass the backlog of a lower one.
  task automatic pick_order(input int budget);
    longint start;
    rotate_step = PORTS - 1;
    rotate_repeat = 2;
    backlog_cap = 8;
    pick_tracking = 1;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int c = 0; c < CLASSES; c++) begin
        waited_below[p][c] = '0;
      end
    end

    /*verilator unroll_disable*/
    for (int round = 0; round < CLASSES; round++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        port_mode[p] = TRAFFIC_ROTATE;
        port_class[p] = (p + round) % CLASSES;
        port_budget[p] = budget;
      end
      spend(4 * budget + 400);
      start = cycle;
      while (!bench_empty() && cycle - start < 200) @(posedge clk);
    end
    pick_tracking = 0;
    rotate_step = 1;
    rotate_repeat = 1;

    // the pointer can stand above every output but the last
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int c = 0; c < CLASSES; c++) begin
        string missing;
        missing = "";
        /*verilator unroll_disable*/
        for (int o = 0; o < PORTS - 1; o++) begin
          if (!waited_below[p][c][o]) begin
            missing = {missing, $sformatf(" %0d", o)};
          end
        end
        if (missing != "") begin
          bench_fail($sformatf("pick order: port %0d class %0d never passed output(s)%s below its pointer", p, c, missing));
        end
      end
    end
    $display("cycle %0d: every port and class passed each output waiting below its pointer", cycle);
  endtask

  task automatic run_uniform();
    latency_min = 1;
    latency_max = 6;
    backlog_cap = 8;
    traffic_all(TRAFFIC_UNIFORM, 200);
    spend(6000);
  endtask

  task automatic hotspot_phase(input logic [PORTS-1:0] ports, input int out, input int budget, input int cap);
    int k;
    k = $countones(ports);
    delivery_bound = 2 * k * RETRY_ENTRIES + 16;
    outstanding_cap = cap;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      port_mode[p] = ports[p] ? TRAFFIC_FIXED : TRAFFIC_OFF;
      port_budget[p] = ports[p] ? budget : 0;
      port_output[p] = out;
    end
    spend(budget * k * 8 + 400);
    drain(2 * k * RETRY_ENTRIES * 4 * 4 + 400);
    $display("cycle %0d: %0d ports to output %0d done, slowest cell acknowledged %0d slots after its first send, bound %0d",
             cycle, k, out, u_model.max_ack_delay, delivery_bound);
    outstanding_cap = 0;
    delivery_bound = 0;
  endtask

  task automatic run_hotspot();
    latency_min = 1;
    latency_max = 6;
    backlog_cap = 8;
    hotspot_phase(32'h0000_0011, 5, 80, 0);
    hotspot_phase(32'h0100_2084, 17, 30, 2);
    if (u_model.max_in_use[2] < 2 || u_model.max_in_use[7] < 2 || u_model.max_in_use[13] < 2 || u_model.max_in_use[24] < 2) begin
      bench_fail("hotspot: the four ports never held two entries at once");
    end
    hotspot_phase('1, 27, 16, 0);
  endtask

  task automatic run_busy_output();
    int most;
    grant_slots();
    latency_min = 1;
    latency_max = 6;
    backlog_cap = 8;
    mix_output = 8;
    mix_percent = 30;
    /*verilator unroll_disable*/
    for (int p = 0; p < 8; p++) begin
      port_mode[p] = TRAFFIC_MIX;
      port_budget[p] = 110;
      port_output[p] = 16 + p;
    end
    spend(8000);
    drain(12000);
    most = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      most = u_model.max_in_use[p] > most ? u_model.max_in_use[p] : most;
    end
    $display("cycle %0d: most entries of one port in use %0d, deliveries beside two or more held entries %0d",
             cycle, most, u_model.busy_deliveries);
    if (most <= 2 || u_model.busy_deliveries == 0) begin
      bench_fail("busy output: no port held more than two entries while its other cells flowed");
    end
  endtask

  task automatic run_exhaust();
    int full;
    longint start;
    longint sends_before;
    latency_min = 1;
    latency_max = 6;
    backlog_cap = 8;
    ready_mode = READY_MASK;
    blocked_outputs = 32'hffff_fffe;
    traffic_all(TRAFFIC_UNIFORM, 45);
    start = cycle;
    do begin
      @(posedge clk);
      full = 0;
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        full += u_model.entries_in_use(p) == RETRY_ENTRIES;
      end
    end while (full < PORTS && cycle - start < 6000);
    if (full < PORTS) begin
      bench_fail($sformatf("exhaust: only %0d ports reached %0d entries in use", full, RETRY_ENTRIES));
    end
    $display("cycle %0d: every port holds %0d entries", cycle, RETRY_ENTRIES);
    sends_before = u_model.sent_total;
    wait_slots(150);
    $display("cycle %0d: %0d resends while full", cycle, u_model.sent_total - sends_before);
  endtask

  task automatic run_backpressure();
    latency_min = 1;
    latency_max = 6;
    backlog_cap = 8;
    offer_percent = 60;
    gap_percent = 20;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    traffic_all(TRAFFIC_UNIFORM, 100);
    spend(6000);
    if (u_model.blocked_sends == 0) begin
      bench_fail("backpressure: no cell met an output that was not ready");
    end
  endtask

  // every output is blocked until every entry of every port has been nacked twice, so each cell then
  // leaves on a grant alone. Entry k of a port holds output start + k, and over eight rounds every
  // entry holds every value of the output's low three bits.
  task automatic entries_round(input int round, input bit with_picks);
    int cls;
    longint start;
    int short_port;

    cls = round % CLASSES;
    sequence_length = RETRY_ENTRIES + (with_picks ? 12 : 0);
    ready_mode = READY_MASK;
    blocked_outputs = '1;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      int pointer;
      int low_bits;
      pointer = u_model.pick_pointer[p][cls];
      low_bits = (round + p) % 8;
      port_output[p] = (pointer + (low_bits - pointer % 8 + 8) % 8 + 8 * (p % 2)) % PORTS;
      port_class[p] = cls;
      port_mode[p] = TRAFFIC_SEQUENCE;
      port_budget[p] = sequence_length;
      round_dequeued[p] = dequeued[p];
    end

    start = cycle;
    do begin
      @(posedge clk);
      short_port = -1;
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS && short_port < 0; p++) begin
        if (port_budget[p] > 0 || offer_voq[p] >= 0 || u_model.entries_in_use(p) != RETRY_ENTRIES) begin
          short_port = p;
        end else begin
          /*verilator unroll_disable*/
          for (int k = 0; k < RETRY_ENTRIES; k++) begin
            if (u_model.entry_sends(p, k) < 2) begin
              short_port = p;
            end
          end
        end
      end
    end while (short_port >= 0 && cycle - start < 3000);
    if (short_port >= 0) begin
      bench_report();
      bench_fail($sformatf("entries round %0d: port %0d holds %0d entries and %0d cells to enqueue after %0d cycles, not all nacked twice",
                           round, short_port, u_model.entries_in_use(short_port), port_budget[short_port], cycle - start));
      return;
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < RETRY_ENTRIES; k++) begin
        if (u_model.entry_output(p, k) != (port_output[p] + k) % PORTS) begin
          bench_fail($sformatf("entries round %0d port %0d: entry %0d holds output %0d, expected %0d", round, p, k,
                               u_model.entry_output(p, k), (port_output[p] + k) % PORTS));
        end
      end
    end

    // pick cells visible, then the outputs open
    cycles(16);
    drain(3000);
    $display("cycle %0d: entries round %0d of class %0d done in %0d cycles", cycle, round, cls, cycle - start);
  endtask

  // a VOQ register of each port read while that port offers an enqueue in every cycle
  task automatic reads_while_enqueuing();
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      int out;
      int v;
      out = (port_output[p] + p % RETRY_ENTRIES) % PORTS;
      v = out * CLASSES + port_class[p];
      if (u_model.voq_nacks[p][v] == 0) begin
        bench_fail($sformatf("port %0d: VOQ %0d has no nacks to read back", p, v));
      end
      port_mode[p] = TRAFFIC_FIXED;
      port_output[p] = (out + PORTS / 2) % PORTS;
      port_class[p] = -1;
      port_budget[p] = 20;
      expect_read(voq_address(p, v, 1), u_model.voq_nacks[p][v], '1, RESP_OKAY,
                  $sformatf("VOQ_NACKS[%0d][%0d] during enqueues", p, v));
      if (ing_enq_valid[p] !== 1'b1) begin
        bench_fail($sformatf("port %0d: enqueues stopped before the read was answered", p));
      end
    end
    drain(4000);
  endtask

  task automatic run_entries();
    latency_min = 1;
    latency_max = 6;
    backlog_cap = 40;
    /*verilator unroll_disable*/
    for (int round = 0; round < 8; round++) begin
      entries_round(round, round < CLASSES);
    end
    reads_while_enqueuing();
  endtask

  // core reset right after a transfer was taken, with another transfer offered meanwhile
  task automatic core_reset_during(input bit during_read);
    logic [31:0] data;
    logic [1:0] resp;
    longint answer_edge;
    logic [1:0] answer_resp;
    logic [31:0] answer_data;
    bit address_done;
    bit data_done;

    @(axi_tick);
    if (during_read) begin
      axi_arvalid = 1'b1;
      axi_araddr = voq_address(5, 17, 0);
      wait_edges_for("read address handshake", SEEN_AR, 200);
      axi_arvalid = 1'b0;
    end else begin
      axi_awvalid = 1'b1;
      axi_awaddr = voq_address(3, 9, 1);
      axi_wvalid = 1'b1;
      axi_wdata = 32'h1;
      axi_wstrb = 4'hf;
      address_done = 0;
      data_done = 0;
      while (!(address_done && data_done)) begin
        @(axi_tick);
        if (hs_aw) begin
          address_done = 1;
          axi_awvalid = 1'b0;
        end
        if (hs_w) begin
          data_done = 1;
          axi_wvalid = 1'b0;
        end
      end
    end

    // assert between clock edges, and offer the other kind of transfer at once
    rst_n = 1'b0;
    core_cut_time_cycle = cycle;
    core_cut_axi_edge = -1;
    clear_ingress();
    if (during_read) begin
      axi_awvalid = 1'b1;
      axi_awaddr = ADDR_ACK_COUNT;
      axi_wvalid = 1'b1;
      axi_wdata = 32'h0;
      axi_wstrb = 4'hf;
    end else begin
      axi_arvalid = 1'b1;
      axi_araddr = ADDR_ID;
    end

    // the taken transfer is answered while the core is in reset
    if (during_read) begin
      wait_edges_for("read response in the core reset", SEEN_R, 100);
      answer_resp = got_rresp;
      answer_data = got_rdata;
      answer_edge = edge_r;
    end else begin
      wait_edges_for("write response in the core reset", SEEN_B, 100);
      answer_resp = got_bresp;
      answer_data = '0;
      answer_edge = edge_b;
    end
    $display("cycle %0d: %s taken before the core reset answered at cycle %0d with %b, readies fell at cycle %0d",
             cycle, during_read ? "read" : "write", answer_edge, answer_resp, core_cut_axi_edge);
    if (answer_resp == RESP_SLVERR) begin
      if (during_read) begin
        slverr_reads++;
      end else begin
        slverr_writes++;
      end
    end else if (answer_resp != RESP_OKAY || core_cut_axi_edge < 0 || answer_edge >= core_cut_axi_edge + 6) begin
      bench_fail($sformatf("transfer cut by the core reset answered %b at cycle %0d, expected SLVERR", answer_resp, answer_edge));
    end

    // hold, release, and the offered transfer is taken once the sweep ends
    while (cycle < core_cut_time_cycle + 24) @(posedge clk);
    #(quarter_ns);
    rst_n = 1'b1;
    if (during_read) begin
      address_done = 0;
      data_done = 0;
      while (!(address_done && data_done)) begin
        @(axi_tick);
        if (hs_aw) begin
          address_done = 1;
          axi_awvalid = 1'b0;
        end
        if (hs_w) begin
          data_done = 1;
          axi_wvalid = 1'b0;
        end
        if (cycle > core_cut_time_cycle + 200) begin
          bench_fail("write offered in the core reset never taken");
          break;
        end
      end
      wait_edges_for("write response after the core reset", SEEN_B, 100);
      if (got_bresp !== RESP_OKAY) begin
        bench_fail($sformatf("write offered in the core reset answered %b", got_bresp));
      end
      answer_edge = edge_aw;
    end else begin
      wait_edges_for("read address after the core reset", SEEN_AR, 200);
      axi_arvalid = 1'b0;
      answer_edge = edge_ar;
      wait_edges_for("read response after the core reset", SEEN_R, 100);
      if (got_rresp !== RESP_OKAY || got_rdata !== ID_VALUE) begin
        bench_fail($sformatf("read offered in the core reset answered %h %b", got_rdata, got_rresp));
      end
    end
    if (u_model.run_start_cycle <= core_cut_time_cycle || answer_edge > u_model.run_start_cycle + 32) begin
      bench_fail($sformatf("transfer offered in the core reset taken at cycle %0d, sweep ended at cycle %0d",
                           answer_edge, u_model.run_start_cycle));
    end

    // ingress access in the first cycle after the sweep
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      if (first_enq_cycle[p] >= 0 && first_enq_cycle[p] < u_model.run_start_cycle) begin
        bench_fail($sformatf("port %0d: enqueue taken at cycle %0d before the sweep ended", p, first_enq_cycle[p]));
      end
    end
    if ((start_ready & start_offer) == '0) begin
      bench_fail($sformatf("no enqueue taken in the first cycle after the sweep (cycle %0d)", u_model.run_start_cycle));
    end
    $display("cycle %0d: core reset asserted in cycle %0d, AXI readies low from cycle %0d, switching outputs quiet from cycle %0d",
             cycle, core_cut_time_cycle, u_model.cut_axi_cycle, u_model.quiet_cycle);
    $display("cycle %0d: core reset released at cycle %0d, sweep ended at cycle %0d, offered transfer taken at cycle %0d",
             cycle, core_cut_time_cycle + 24, u_model.run_start_cycle, answer_edge);
  endtask

  // core reset with a read offered a few axi_aclk edges before or after it, no transfer open;
  // the reset comes one clk cycle after an axi_aclk edge when the read is offered with it
  task automatic core_reset_offered(input int offer_lead);
    longint asserted;
    @(axi_tick);
    if (offer_lead > 0) begin
      axi_arvalid = 1'b1;
      axi_araddr = ADDR_CONFIG;
      repeat (offer_lead) @(axi_tick);
    end
    if (offer_lead == 0) begin
      @(posedge clk);
      #(quarter_ns);
    end
    rst_n = 1'b0;
    asserted = cycle;
    core_cut_time_cycle = cycle;
    core_cut_axi_edge = -1;
    clear_ingress();
    if (offer_lead <= 0) begin
      repeat (-offer_lead) @(axi_tick);
      axi_arvalid = 1'b1;
      axi_araddr = ADDR_CONFIG;
    end
    while (!hs_ar && cycle < asserted + 24) @(axi_tick);
    if (hs_ar) begin
      axi_arvalid = 1'b0;
      wait_edges_for("read response in the core reset", SEEN_R, 100);
      $display("cycle %0d: read offered %0d edges ahead of the core reset taken at cycle %0d, AXI readies low from cycle %0d, answered %b",
               cycle, offer_lead, edge_ar, core_cut_axi_edge, got_rresp);
      if (got_rresp == RESP_OKAY ? (got_rdata & 32'h00ff_ffff) !== (CONFIG_VALUE & 32'h00ff_ffff) : got_rresp !== RESP_SLVERR) begin
        bench_fail($sformatf("read taken as the core reset came answered %h %b", got_rdata, got_rresp));
      end
    end
    while (cycle < asserted + 24) @(posedge clk);
    #(quarter_ns);
    rst_n = 1'b1;
    if (axi_arvalid) begin
      wait_edges_for("read address after the core reset", SEEN_AR, 200);
      axi_arvalid = 1'b0;
      wait_edges_for("read response after the core reset", SEEN_R, 100);
      if (got_rresp !== RESP_OKAY || (got_rdata & 32'h00ff_ffff) !== (CONFIG_VALUE & 32'h00ff_ffff)) begin
        bench_fail($sformatf("read offered in the core reset answered %h %b", got_rdata, got_rresp));
      end
      $display("cycle %0d: read offered %0d edges ahead of the core reset taken after the sweep at cycle %0d, sweep ended at cycle %0d",
               cycle, offer_lead, edge_ar, u_model.run_start_cycle);
    end
    while (u_model.mode != MODE_RUN) @(posedge clk);
  endtask

  // a write offered delay cycles after a core reset that comes 3/8 of a period after an axi_aclk edge,
  // with the readies up. Offered one cycle after it, the write is taken at the edge at which the readies
  // fall and ends in SLVERR. Offered two or three cycles after it, the write first meets the interface at
  // that edge and is not taken, so it must get no response until the readies rise after the clear.
  task automatic core_reset_write(input int delay, input int hold, output bit met_edge);
    longint offered;
    longint taken;
    longint answered;
    met_edge = 0;
    while (cycle <= core_release_cycle + longint'(READY_CYCLES) + 1) @(posedge clk);
    reset_phase(0);
    core_assert();

    // a short reset is released before the write is offered, so that the
    // synchronized request is 1 again at the edge after the readies fall
    if (hold < delay) begin
      repeat (hold) @(posedge clk);
      #(quarter_ns * 0.5);
      rst_n = 1'b1;
      repeat (delay - hold) @(posedge clk);
    end else begin
      repeat (delay) @(posedge clk);
    end
    #(quarter_ns * 1.5);
    offer(1, ADDR_CONFIG);
    offered = cycle;
    answered = edge_b;

    // taken by the edge at which the readies fall, or left waiting
    taken = -1;
    while (cycle < core_cut_time_cycle + 6) begin
      @(axi_tick);
      if (hs_aw) begin
        axi_awvalid = 1'b0;
        taken = cycle;
      end
      if (hs_w) begin
        axi_wvalid = 1'b0;
      end
    end
    #(quarter_ns * 0.5);
    rst_n = 1'b1;

    if (taken >= 0 && hold < delay) begin
      bench_fail($sformatf("cycle %0d: write offered %0d cycles after a core reset of %0d cycles taken at cycle %0d, readies fell at cycle %0d",
                           cycle, delay, hold, taken, core_cut_axi_edge));
      return;
    end
    if (taken >= 0) begin
      if (edge_b <= taken) begin
        wait_edges_for("write response in the core reset", SEEN_B, 20);
      end
      if (got_bresp !== RESP_SLVERR || taken > core_cut_axi_edge) begin
        bench_fail($sformatf("cycle %0d: write offered %0d cycles after the core reset of cycle %0d taken at cycle %0d, readies fell at cycle %0d, answered %b",
                             cycle, delay, core_cut_time_cycle, taken, core_cut_axi_edge, got_bresp));
      end
      $display("cycle %0d: write offered %0d cycles after the core reset of cycle %0d taken at cycle %0d, readies fell at cycle %0d, answered %b",
               cycle, delay, core_cut_time_cycle, taken, core_cut_axi_edge, got_bresp);
      return;
    end

    // not taken, answered only after the clear
    met_edge = offered < core_cut_axi_edge;
    wait_taken("write offered in the core reset", 60);
    taken = edge_aw;
    if (edge_b != answered && edge_b < taken) begin
      bench_fail($sformatf("cycle %0d: write offered at cycle %0d answered at cycle %0d, before it was taken at cycle %0d",
                           cycle, offered, edge_b, taken));
    end
    if (taken <= core_release_cycle + longint'(READY_CYCLES)) begin
      bench_fail($sformatf("cycle %0d: write offered in the core reset taken at cycle %0d, %0d cycles after the release",
                           cycle, taken, taken - core_release_cycle));
    end
    wait_edges_for("write response after the core reset", SEEN_B, 20);
    if (got_bresp !== RESP_OKAY) begin
      bench_fail($sformatf("cycle %0d: write offered in the core reset answered %b after the clear", cycle, got_bresp));
    end
    $display("cycle %0d: write offered %0d cycles after the core reset of cycle %0d %s, taken at cycle %0d after the clear, answered %b",
             cycle, delay, core_cut_time_cycle,
             met_edge ? $sformatf("met the edge at cycle %0d at which the readies fell", core_cut_axi_edge) : "offered in the reset",
             taken, got_bresp);
  endtask

  // a core reset returns the matcher's pointers to 0. The lower port holds the output's grants up to
  // the reset, and after it both ports wait on that output from the same slot, so the lower port must
  // be granted first. A third send of a cell can only be a scheduled one.
  task automatic matcher_after_reset(input int low_port, input int high_port, input int out);
    longint asserted;
    longint start;
    int low_sends;
    int high_sends;

    latency_min = 3;
    latency_max = 3;
    ready_mode = READY_MASK;
    blocked_outputs = '0;
    blocked_outputs[out] = 1'b1;
    port_mode[low_port] = TRAFFIC_FIXED;
    port_output[low_port] = out;
    port_class[low_port] = 1;
    port_budget[low_port] = 1;
    start = cycle;
    do begin
      @(posedge clk);
    end while (!(u_model.entries_in_use(low_port) == 1 && u_model.entry_sends(low_port, 0) >= 4) && cycle - start < 2000);
    if (u_model.entries_in_use(low_port) != 1 || u_model.entry_sends(low_port, 0) < 4) begin
      bench_fail($sformatf("matcher reset: port %0d not granted output %0d before the reset", low_port, out));
      return;
    end

    @(posedge clk);
    #(quarter_ns);
    rst_n = 1'b0;
    asserted = cycle;
    core_cut_time_cycle = cycle;
    core_cut_axi_edge = -1;
    clear_ingress();
    while (cycle < asserted + 24) @(posedge clk);

    // released one cycle after an axi_aclk edge, which puts c0 on an axi_aclk edge
    @(axi_tick);
    @(posedge clk);
    #(quarter_ns);
    rst_n = 1'b1;
    while (u_model.mode != MODE_RUN) @(posedge clk);

    port_mode[high_port] = TRAFFIC_FIXED;
    port_output[high_port] = out;
    port_class[high_port] = 1;
    port_budget[low_port] = 1;
    port_budget[high_port] = 1;
    start = cycle;
    low_sends = 0;
    high_sends = 0;
    while (low_sends < 3 && high_sends < 3 && cycle - start < 2000) begin
      @(posedge clk);
      low_sends = u_model.entries_in_use(low_port) == 1 ? u_model.entry_sends(low_port, 0) : 0;
      high_sends = u_model.entries_in_use(high_port) == 1 ? u_model.entry_sends(high_port, 0) : 0;
    end
    if (low_sends == 0 || high_sends == 0 || u_model.entry_first_slot(low_port, 0) != u_model.entry_first_slot(high_port, 0)) begin
      bench_fail($sformatf("matcher reset: ports %0d and %0d did not first send to output %0d in one slot", low_port, high_port, out));
    end else if (low_sends < 3 && high_sends < 3) begin
      bench_fail($sformatf("matcher reset: no grant of output %0d within %0d cycles", out, cycle - start));
    end else if (low_sends < 3) begin
      bench_fail($sformatf("matcher reset: port %0d granted output %0d ahead of port %0d after the core reset",
                           high_port, out, low_port));
    end
    $display("cycle %0d: after the core reset, output %0d granted first to port %0d", cycle, out, low_sends >= 3 ? low_port : high_port);
    port_mode[low_port] = TRAFFIC_OFF;
    port_mode[high_port] = TRAFFIC_OFF;
    drain(4000);

    // both registers of the lower port's VOQ with c0 on an axi_aclk edge, a slot phase that the other
    // reads of nonzero counts never meet
    if ((last_axi_edge - u_model.slot_base) % 2 != 0 || u_model.voq_nacks[low_port][out * CLASSES + 1] == 0) begin
      bench_fail($sformatf("cycle %0d: c0 not on an axi_aclk edge (slot base %0d, edge %0d), or no nacks in VOQ %0d of port %0d",
                           cycle, u_model.slot_base, last_axi_edge, out * CLASSES + 1, low_port));
    end
    check_voq(low_port, out * CLASSES + 1);
  endtask

  task automatic run_core_reset();
    int writes_at_edge;
    latency_min = 1;
    latency_max = 6;
    backlog_cap = 8;
    traffic_all(TRAFFIC_UNIFORM, 1000000);
    cycles(300);
    core_reset_during(1);
    cycles(300);
    core_reset_during(0);
    cycles(200);
    core_reset_offered(1);
    cycles(60);
    core_reset_offered(0);
    cycles(60);
    core_reset_offered(-1);
    writes_at_edge = 0;
    /*verilator unroll_disable*/
    for (int delay = 3; delay >= 1; delay--) begin
      bit met;
      core_reset_write(delay, 6, met);
      writes_at_edge += int'(met);
    end
    /*verilator unroll_disable*/
    for (int delay = 3; delay >= 2; delay--) begin
      bit met;
      core_reset_write(delay, 1, met);
      writes_at_edge += int'(met);
    end
    if (writes_at_edge == 0) begin
      bench_fail("core reset: no write offered as the readies fell was left waiting");
    end
    cycles(100);
    // contention for nack counts, then the registers against the model
    mix_output = 9;
    mix_percent = 40;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      port_mode[p] = TRAFFIC_MIX;
      port_output[p] = p;
    end
    cycles(300);
    drain(12000);
    expect_read(voq_address(3, 9, 1), u_model.voq_nacks[3][9], '1, RESP_OKAY, "VOQ_NACKS after a cut write");
    expect_read(voq_address(5, 17, 0), 0, '1, RESP_OKAY, "VOQ_OCCUPANCY after the core reset");
    if (slverr_reads == 0 || slverr_writes == 0) begin
      bench_fail($sformatf("core reset: %0d reads and %0d writes ended with SLVERR, expected one of each", slverr_reads, slverr_writes));
    end
    traffic_off();
    matcher_after_reset(3, 18, 21);

    core_reset_pulses();
  endtask

  // AXI reset right after a VOQ read was taken, then a read of another VOQ in the first cycle after it
  task automatic axi_reset_during_read(input int old_port, input int new_port, input int voq, input int hold);
    longint released;
    logic [31:0] expected;
    longint acks_before;

    @(axi_tick);
    axi_arvalid = 1'b1;
    axi_araddr = voq_address(old_port, voq, 0);
    wait_edges_for("read address handshake", SEEN_AR, 200);
    axi_arvalid = 1'b0;
    axi_aresetn = 1'b0;
    axi_reset_edges = 0;
    acks_before = u_model.ack_total;
    while (axi_reset_edges < hold) @(axi_tick);
    axi_aresetn = 1'b1;
    released = cycle;
    axi_arvalid = 1'b1;
    axi_araddr = voq_address(new_port, voq, 0);
    expected = u_model.occupancy[new_port][voq];
    wait_edges_for("read address after the AXI reset", SEEN_AR, 16);
    axi_arvalid = 1'b0;
    wait_edges_for("read response after the AXI reset", SEEN_R, 100);
    if (got_rresp !== RESP_OKAY || got_rdata !== expected) begin
      bench_fail($sformatf("read after the AXI reset: data %h resp %b, expected %h (the abandoned read would give %h)",
                           got_rdata, got_rresp, expected, u_model.occupancy[old_port][voq]));
    end
    if (u_model.ack_total == acks_before) begin
      bench_fail("no cell delivered during the AXI reset");
    end
    $display("cycle %0d: AXI reset held %0d edges, released at cycle %0d, read taken at cycle %0d and answered %h",
             cycle, hold, released, edge_ar, got_rdata);
  endtask

  // a VOQ_NACKS write with the AXI reset asserted right after its handshake, which must clear the count
  // although it gets no response. The handshake is placed at the start of a c3, so the partition holds
  // the request until the c0 nine cycles later, past the edge at which the reset clears the address of
  // the abandoned transfer.
  task automatic axi_reset_after_clear(input int first_port);
    int port;
    int voq;
    int count;

    group_voq(first_port, port, voq);
    count = u_model.voq_nacks[port][voq] - nack_base[port][voq];
    if (count == 0) begin
      bench_fail($sformatf("ports %0d to %0d: no VOQ with nacks to clear", first_port, first_port + GROUP_PORTS - 1));
    end
    expect_read(voq_address(port, voq, 1), count, '1, RESP_OKAY, $sformatf("VOQ_NACKS[%0d][%0d]", port, voq));

    @(axi_tick);
    if ((last_axi_edge - u_model.slot_base) % 4 != 3) begin
      @(axi_tick);
    end
    axi_awvalid = 1'b1;
    axi_awaddr = voq_address(port, voq, 1);
    axi_wvalid = 1'b1;
    axi_wdata = '0;
    axi_wstrb = 4'hf;
    wait_edges_for("VOQ_NACKS write handshake", SEEN_AW, 16);
    if (!hs_w || (edge_aw - u_model.slot_base) % 4 != 3) begin
      bench_fail($sformatf("cycle %0d: VOQ_NACKS write taken at cycle %0d (data %b), expected at the start of a c3 (slot base %0d)",
                           cycle, edge_aw, hs_w, u_model.slot_base));
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_aresetn = 1'b0;
    axi_reset_edges = 0;
    while (axi_reset_edges < 2) @(axi_tick);
    axi_aresetn = 1'b1;
    nack_base[port][voq] = u_model.voq_nacks[port][voq];
    expect_read(voq_address(port, voq, 1), 0, '1, RESP_OKAY, $sformatf("VOQ_NACKS[%0d][%0d] cleared by a write taken before an AXI reset", port, voq));
    $display("cycle %0d: VOQ_NACKS[%0d][%0d] of %0d cleared by a write taken at cycle %0d before an AXI reset",
             cycle, port, voq, count, edge_aw);
  endtask

  task automatic run_axi_reset();
    latency_min = 1;
    latency_max = 6;
    backlog_cap = 40;
    offer_percent = 60;
    ready_mode = READY_MASK;
    blocked_outputs = 32'h0000_0200;
    excluded_outputs = 32'h0000_0200;
    traffic_all(TRAFFIC_UNIFORM, 1000000);
    /*verilator unroll_disable*/
    for (int p = 12; p <= 20; p += 8) begin
      port_mode[p] = TRAFFIC_FIXED;
      port_output[p] = 9;
      port_class[p] = 1;
      port_budget[p] = p == 12 ? 33 : 29;
    end
    wait_stuck(32'h0010_1000, 200, 8000);
    axi_reset_during_read(12, 20, 37, 8);
    cycles(40);
    axi_reset_during_read(20, 12, 37, 1);
    cycles(40);
    traffic_all(TRAFFIC_UNIFORM, 0);
    excluded_outputs = '0;
    drain(12000);
    expect_read(voq_address(12, 37, 1), u_model.voq_nacks[12][37], '1, RESP_OKAY, "VOQ_NACKS kept through the AXI resets");
    axi_reset_after_clear(0);

    axi_reset_holds();
  endtask

  // traffic after a start with the AXI reset released first
  task automatic run_reset_order();
    latency_min = 1;
    latency_max = 6;
    traffic_all(TRAFFIC_UNIFORM, 20);
    spend(2000);
  endtask

  // registers against the model
  task automatic check_voq(input int port, input int voq);
    expect_read(voq_address(port, voq, 0), u_model.occupancy[port][voq], 32'h0000_ffff, RESP_OKAY,
                $sformatf("VOQ_OCCUPANCY[%0d][%0d]", port, voq));
    expect_read(voq_address(port, voq, 1), u_model.voq_nacks[port][voq] - nack_base[port][voq], 32'h0000_ffff, RESP_OKAY,
                $sformatf("VOQ_NACKS[%0d][%0d]", port, voq));
  endtask

  // a read and a write kept offered together from an idle interface: the kind not taken last goes
  // first, then they alternate, each taken at the second axi_aclk edge after the response before it
  task automatic axi_order(input int count, input int first_limit, input string when);
    logic [15:0] read_address [4];
    logic [31:0] read_value [4];
    logic [31:0] read_mask [4];
    logic [15:0] write_address [4];
    logic [3:0] write_strobe [4];
    int reads;
    int writes;
    int edges;
    int since;
    int limit;
    bit read_next;
    string order;

    read_address[0] = ADDR_ID;
    read_value[0] = ID_VALUE;
    read_mask[0] = '1;
    read_address[1] = ADDR_CONFIG;
    read_value[1] = CONFIG_VALUE;
    read_mask[1] = 32'h00ff_ffff;
    read_address[2] = voq_address(31, 127, 1);
    read_value[2] = 32'(u_model.voq_nacks[31][127] - nack_base[31][127]);
    read_mask[2] = '1;
    read_address[3] = ADDR_NACK_COUNT;
    read_value[3] = u_model.nack_count - nack_count_base;
    read_mask[3] = '1;
    write_address[0] = ADDR_ID;
    write_strobe[0] = 4'hf;
    write_address[1] = voq_address(4, 17, 0);
    write_strobe[1] = 4'hf;
    write_address[2] = ADDR_NACK_COUNT;
    write_strobe[2] = 4'h0;
    write_address[3] = ADDR_CONFIG;
    write_strobe[3] = 4'hf;

    reads = 0;
    writes = 0;
    edges = 0;
    since = 0;
    limit = first_limit;
    read_next = !read_taken_last;
    order = "";
    @(axi_tick);
    axi_arvalid = 1'b1;
    axi_araddr = read_address[0];
    axi_awvalid = 1'b1;
    axi_awaddr = write_address[0];
    axi_wvalid = 1'b1;
    axi_wdata = 32'hffff_ffff;
    axi_wstrb = write_strobe[0];
    while ((reads < count || writes < count) && edges < 400) begin
      @(axi_tick);
      edges++;
      since++;
      if (hs_ar || hs_aw) begin
        bit other_waiting;
        string taken;
        string other;
        other_waiting = hs_ar ? axi_awvalid && axi_wvalid : axi_arvalid;
        taken = hs_ar ? "read" : "write";
        other = hs_ar ? "write" : "read";
        order = {order, hs_ar ? "R" : "W"};
        if (other_waiting && hs_ar != read_next) begin
          bench_fail($sformatf("cycle %0d: %s taken while a %s waited with the turn (order %s)", cycle, taken, other, order));
        end
        if (since > limit) begin
          bench_fail($sformatf("cycle %0d: %s taken %0d axi_aclk edges after the last response, limit %0d (order %s)",
                               cycle, taken, since, limit, order));
        end
        read_next = !hs_ar;
      end
      if (hs_ar) begin
        axi_arvalid = 1'b0;
      end
      if (hs_aw) begin
        axi_awvalid = 1'b0;
      end
      if (hs_w) begin
        axi_wvalid = 1'b0;
      end
      if (hs_r) begin
        if (got_rresp !== RESP_OKAY || (got_rdata & read_mask[reads % 4]) !== (read_value[reads % 4] & read_mask[reads % 4])) begin
          bench_fail($sformatf("cycle %0d: read of %h in turn answered %h %b, expected %h", cycle, read_address[reads % 4],
                               got_rdata, got_rresp, read_value[reads % 4]));
        end
        reads++;
        if (reads < count) begin
          axi_arvalid = 1'b1;
          axi_araddr = read_address[reads % 4];
        end
      end
      if (hs_b) begin
        if (got_bresp !== RESP_OKAY) begin
          bench_fail($sformatf("cycle %0d: write of %h in turn answered %b", cycle, write_address[writes % 4], got_bresp));
        end
        writes++;
        if (writes < count) begin
          axi_awvalid = 1'b1;
          axi_awaddr = write_address[writes % 4];
          axi_wvalid = 1'b1;
          axi_wstrb = write_strobe[writes % 4];
        end
      end
      if (hs_r || hs_b) begin
        since = 0;
        limit = 2;
      end
    end
    if (reads < count || writes < count) begin
      bench_fail($sformatf("cycle %0d: %0d reads and %0d writes of %0d each done in turn %s", cycle, reads, writes, count, when));
    end
    $display("cycle %0d: reads and writes offered together %s taken in the order %s", cycle, when, order);
  endtask

  task automatic axi_reset_pulse(input int hold);
    @(axi_tick);
    axi_aresetn = 1'b0;
    axi_reset_edges = 0;
    while (axi_reset_edges < hold) @(axi_tick);
    axi_aresetn = 1'b1;
  endtask

  task automatic run_registers();
    logic [15:0] decode_errors [8];
    int checked;

    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int v = 0; v < VOQS; v++) begin
        nack_base[p][v] = 0;
      end
    end

    // identity, reset values and ignored address bits
    expect_read(ADDR_ID, ID_VALUE, '1, RESP_OKAY, "XBS_ID");
    expect_read(ADDR_ID | 16'h3, ID_VALUE, '1, RESP_OKAY, "XBS_ID with address bits 1:0 set");
    expect_read(ADDR_CONFIG, CONFIG_VALUE, 32'h00ff_ffff, RESP_OKAY, "XBS_CONFIG");
    expect_read(ADDR_CONFIG | 16'h2, CONFIG_VALUE, 32'h00ff_ffff, RESP_OKAY, "XBS_CONFIG with address bit 1 set");
    expect_read(ADDR_ACK_COUNT, 0, '1, RESP_OKAY, "ACK_COUNT after reset");
    expect_read(ADDR_NACK_COUNT, 0, '1, RESP_OKAY, "NACK_COUNT after reset");
    expect_read(voq_address(31, 127, 1), 0, '1, RESP_OKAY, "VOQ_NACKS[31][127] after reset");

    // ports 8 to 11 held on a blocked output, so that their VOQ occupancy stands still
    latency_min = 1;
    latency_max = 6;
    backlog_cap = 40;
    ready_mode = READY_MASK;
    blocked_outputs = 32'h4000_0000;
    excluded_outputs = 32'h4000_0000;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      port_mode[p] = TRAFFIC_MIX;
      port_budget[p] = 30;
      port_output[p] = p == 30 ? 31 : p;
      port_class[p] = -1;
    end
    mix_output = 3;
    mix_percent = 35;
    /*verilator unroll_disable*/
    for (int p = 8; p < 12; p++) begin
      port_mode[p] = TRAFFIC_FIXED;
      port_output[p] = 30;
      port_class[p] = p % CLASSES;
      port_budget[p] = 26 + p;
    end
    wait_stuck(32'h0000_0f00, 200, 8000);
    /*verilator unroll_disable*/
    for (int p = 8; p < 12; p++) begin
      int v;
      v = 30 * CLASSES + p % CLASSES;
      expect_read(voq_address(p, v, 0), u_model.occupancy[p][v], '1, RESP_OKAY, $sformatf("VOQ_OCCUPANCY[%0d][%0d] held", p, v));
      expect_read(voq_address(p, v ^ 1, 0), u_model.occupancy[p][v ^ 1], '1, RESP_OKAY, $sformatf("VOQ_OCCUPANCY[%0d][%0d] beside it", p, v ^ 1));
      if (u_model.occupancy[p][v] == 0) begin
        bench_fail($sformatf("registers: port %0d holds no cell in VOQ %0d", p, v));
      end
    end
    expect_write(voq_address(9, 121, 0), 32'h0000_ffff, 4'hf, RESP_OKAY, "VOQ_OCCUPANCY (read only)");
    expect_read(voq_address(9, 121, 0), u_model.occupancy[9][121], '1, RESP_OKAY, "VOQ_OCCUPANCY after a write");

    // counts once every cell is through
    blocked_outputs = '0;
    excluded_outputs = '0;
    drain(12000);
    check_counts("after traffic");
    checked = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int v = 0; v < VOQS; v++) begin
        if (u_model.voq_nacks[p][v] != 0 && checked < 40 && (p + v + checked) % 3 == 0) begin
          expect_read(voq_address(p, v, 1), u_model.voq_nacks[p][v], '1, RESP_OKAY, $sformatf("VOQ_NACKS[%0d][%0d]", p, v));
          checked++;
        end
      end
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < 7; k++) begin
      int p;
      int v;
      p = k == 6 ? 31 : (1 << k) - 1;
      v = k == 6 ? 127 : (1 << k);
      check_voq(p, v);
    end
    $display("cycle %0d: %0d VOQs with nacks checked", cycle, checked);

    // clear on write, and writes without strobes
    expect_write(ADDR_ACK_COUNT, 32'hffff_ffff, 4'h0, RESP_OKAY, "ACK_COUNT without strobes");
    expect_read(ADDR_ACK_COUNT, u_model.ack_count, '1, RESP_OKAY, "ACK_COUNT after a write without strobes");
    expect_write(ADDR_ACK_COUNT, 32'h1234_5678, 4'h1, RESP_OKAY, "ACK_COUNT");
    ack_base = u_model.ack_count;
    expect_read(ADDR_ACK_COUNT, 0, '1, RESP_OKAY, "ACK_COUNT after clear");
    expect_read(ADDR_NACK_COUNT, u_model.nack_count, '1, RESP_OKAY, "NACK_COUNT after the ACK_COUNT clear");
    expect_write(ADDR_NACK_COUNT, 32'h0, 4'h0, RESP_OKAY, "NACK_COUNT without strobes");
    expect_read(ADDR_NACK_COUNT, u_model.nack_count, '1, RESP_OKAY, "NACK_COUNT after a write without strobes");
    expect_write(ADDR_NACK_COUNT | 16'h1, 32'h0, 4'h8, RESP_OKAY, "NACK_COUNT");
    nack_count_base = u_model.nack_count;
    expect_read(ADDR_NACK_COUNT, 0, '1, RESP_OKAY, "NACK_COUNT after clear");
    /*verilator unroll_disable*/
    for (int p = 8; p < 12; p++) begin
      int v;
      v = 30 * CLASSES + p % CLASSES;
      expect_write(voq_address(p, v, 1), 32'hffff_ffff, 4'h0, RESP_OKAY, "VOQ_NACKS without strobes");
      check_voq(p, v);
      expect_write(voq_address(p, v, 1), 32'h0, 4'h4, RESP_OKAY, "VOQ_NACKS");
      nack_base[p][v] = u_model.voq_nacks[p][v];
      check_voq(p, v);
      check_voq(p, v ^ 1);
    end

    // read-only registers and decode errors
    expect_write(ADDR_ID, 32'h0, 4'hf, RESP_OKAY, "XBS_ID (read only)");
    expect_write(ADDR_CONFIG, 32'h0, 4'hf, RESP_OKAY, "XBS_CONFIG (read only)");
    expect_read(ADDR_ID, ID_VALUE, '1, RESP_OKAY, "XBS_ID after a write");
    expect_read(ADDR_CONFIG, CONFIG_VALUE, 32'h00ff_ffff, RESP_OKAY, "XBS_CONFIG after a write");
    decode_errors = '{16'h0008, 16'h000c, 16'h0018, 16'h001c, 16'h0020, 16'h0100, 16'h4000, 16'h7ffc};
    foreach (decode_errors[i]) begin
      expect_read(decode_errors[i], 0, '1, RESP_DECERR, "unmapped address");
      expect_write(decode_errors[i], 32'h0, 4'hf, RESP_DECERR, "unmapped address");
    end
    expect_read(ADDR_ACK_COUNT, 0, '1, RESP_OKAY, "ACK_COUNT after unmapped writes");

    // reads and writes in turn, and the read first after the AXI reset
    axi_order(4, 2, "after a read");
    expect_write(ADDR_ID, 32'h0, 4'hf, RESP_OKAY, "XBS_ID (read only)");
    axi_order(3, 2, "after a write");
    expect_read(ADDR_ID, ID_VALUE, '1, RESP_OKAY, "XBS_ID");
    axi_reset_pulse(4);
    axi_order(2, 16, "after the AXI reset");

    // counting again from zero
    traffic_all(TRAFFIC_UNIFORM, 20);
    cycles(200);
    drain(8000);
    check_counts("counted from the clear");
  endtask

  // one cell of a VOQ is nacked at each send until 63 later cells of its VOQ have been delivered,
  // so that the next request of that VOQ would repeat its number
  task automatic run_overtake();
    int later;
    int held;
    longint start;

    later = (1 << SEQ_BITS) - 1 + 5;
    latency_min = 1;
    latency_max = 6;
    backlog_cap = 8;
    voq_requests = u_model.dequeued[OVERTAKE_PORT][OVERTAKE_VOQ];
    overtake_on = 1;

    // the other ports keep the remaining outputs busy
    excluded_outputs[OVERTAKE_OUTPUT] = 1'b1;
    traffic_all(TRAFFIC_UNIFORM, 30);
    port_mode[OVERTAKE_PORT] = TRAFFIC_FIXED;
    port_output[OVERTAKE_PORT] = OVERTAKE_OUTPUT;
    port_class[OVERTAKE_PORT] = OVERTAKE_CLASS;
    port_budget[OVERTAKE_PORT] = 1;

    // first cell, until it is sent on a grant in every other slot
    start = cycle;
    while (!wait_steady() && cycle - start < 1000) @(posedge clk);
    if (!wait_steady()) begin
      bench_report();
      bench_fail($sformatf("overtake: serial %0d sent %0d times, not in every other slot", wait_serial, wait_send_cycle.size()));
      return;
    end
    $display("cycle %0d: port %0d serial %0d of VOQ %0d (number %0d) nacked %0d times, now sent in every other slot",
             cycle, OVERTAKE_PORT, wait_serial, OVERTAKE_VOQ, wait_number, wait_send_cycle.size());

    // later cells of the VOQ go in the slots between
    port_budget[OVERTAKE_PORT] = later;
    start = cycle;
    while (later_delivered < (1 << SEQ_BITS) - 1 && cycle - start < 3000) @(posedge clk);
    if (later_delivered < (1 << SEQ_BITS) - 1) begin
      bench_report();
      bench_fail($sformatf("overtake: %0d later cells delivered in %0d cycles", later_delivered, cycle - start));
      return;
    end

    // requests stay held while the waiting cell carries the next number
    held = wait_send_cycle.size();
    cycles(96);
    held = wait_send_cycle.size() - held;
    if (wait_delivered || later_delivered != (1 << SEQ_BITS) - 1 || u_model.occupancy[OVERTAKE_PORT][OVERTAKE_VOQ] == 0
        || held < 10) begin
      bench_fail($sformatf("overtake: hold not reached (waiting cell delivered %b, %0d later cells delivered, %0d cells in the VOQ, %0d sends)",
                           wait_delivered, later_delivered, u_model.occupancy[OVERTAKE_PORT][OVERTAKE_VOQ], held));
    end
    $display("cycle %0d: %0d later cells delivered, last request at cycle %0d, %0d cells held in VOQ %0d while serial %0d was nacked %0d more times",
             cycle, later_delivered, last_request_cycle, u_model.occupancy[OVERTAKE_PORT][OVERTAKE_VOQ], OVERTAKE_VOQ, wait_serial, held);

    // output opened, and the waiting cell leaves before any further request
    overtake_open = 1'b1;
    start = cycle;
    while (!wait_delivered && cycle - start < 200) @(posedge clk);
    if (!wait_delivered) begin
      bench_fail($sformatf("overtake: serial %0d not delivered %0d cycles after its output opened", wait_serial, cycle - start));
    end
    $display("cycle %0d: serial %0d delivered at cycle %0d after %0d sends, with number %0d",
             cycle, wait_serial, wait_delivered_cycle, wait_send_cycle.size(), wait_number);
    drain(4000);
    if (later_delivered != later) begin
      bench_fail($sformatf("overtake: %0d of %0d later cells delivered", later_delivered, later));
    end
    overtake_on = 0;
  endtask

  // each port in ports sends one cell to port_output, nacked at its first send and at its speculative
  // resend because the output is not ready. The requests of the slot of the resend are the first to
  // show the nack, so the grant and the scheduled send come three slots later, in slot s+5.
  task automatic grant_cells(input logic [PORTS-1:0] ports);
    int expected_seq [PORTS];
    longint start;
    bit waiting;

    ready_mode = READY_MASK;
    blocked_outputs = '0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      if (!ports[p]) begin
        continue;
      end
      blocked_outputs[port_output[p]] = 1'b1;
      grant_output[p] = port_output[p];
      grant_serial[p] = -1;
      grant_sends[p].delete();
      grant_summaries[p] = 0;
      expected_seq[p] = u_model.dequeued[p][port_output[p] * CLASSES + port_class[p]] % (1 << SEQ_BITS);
      port_mode[p] = TRAFFIC_FIXED;
      port_budget[p] = 1;
    end
    grant_watch = ports;

    start = cycle;
    do begin
      @(posedge clk);
      waiting = 0;
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        waiting |= ports[p] && grant_summaries[p] == 0;
      end
    end while (waiting && cycle - start < 600);
    cycles(8);
    grant_watch = '0;

    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      int j;
      string slots;
      if (!ports[p]) begin
        continue;
      end
      j = grant_output[p];
      slots = "";
      foreach (grant_sends[p][k]) begin
        slots = {slots, $sformatf(" %0d", grant_sends[p][k])};
      end
      if (grant_sends[p].size() != 3) begin
        bench_fail($sformatf("grant slot: port %0d output %0d sent %0d times, in slots%s, expected three sends",
                             p, j, grant_sends[p].size(), slots));
        continue;
      end
      if (grant_sends[p][1] != grant_sends[p][0] + 2) begin
        bench_fail($sformatf("grant slot: port %0d output %0d resent in slot s+%0d (slots%s), expected s+2",
                             p, j, grant_sends[p][1] - grant_sends[p][0], slots));
      end
      if (grant_sends[p][2] != grant_sends[p][0] + 5) begin
        bench_fail($sformatf("grant slot: port %0d output %0d scheduled send in slot s+%0d (slots%s), expected s+5",
                             p, j, grant_sends[p][2] - grant_sends[p][0], slots));
      end
      if (grant_summaries[p] != 1 || grant_summary_slot[p] != grant_sends[p][2] || grant_summary_resend[p] !== 1'b1
          || grant_summary_class[p] != port_class[p] || grant_summary_seq[p] != expected_seq[p]) begin
        bench_fail($sformatf("grant slot: port %0d output %0d has %0d summaries, the last in slot %0d with resend %b class %0d seq %0d, expected one in slot %0d with 1 %0d %0d",
                             p, j, grant_summaries[p], grant_summary_slot[p], grant_summary_resend[p], grant_summary_class[p],
                             grant_summary_seq[p], grant_sends[p][2], port_class[p], expected_seq[p]));
      end
      $display("cycle %0d: port %0d output %0d sent in slots%s, delivered in slot %0d with resend %b and number %0d",
               cycle, p, j, slots, grant_summary_slot[p], grant_summary_resend[p], grant_summary_seq[p]);
    end

    // grants left over from the last requests must pass before the next cell
    traffic_off();
    drain(2000);
    wait_slots(8);
  endtask

  task automatic grant_single(input int port, input int out, input int cls);
    logic [PORTS-1:0] ports;
    port_output[port] = out;
    port_class[port] = cls;
    ports = '0;
    ports[port] = 1'b1;
    grant_cells(ports);
  endtask

  // every entry of one port holds a cell for one closed output, while a second port waits on that
  // output too, so that the grants leave slots for new cells. The output then takes a cell only in the
  // slot after each send of the oldest cell, so each younger entry in turn meets a grant beside entry 0
  // and no other older entry.
  task automatic grant_train(input int port, input int rival, input int out, input int cls);
    int first_seq;
    int oldest;
    longint start;
    bit full;
    string sends;
    string numbers;

    ready_mode = READY_MASK;
    blocked_outputs = '0;
    blocked_outputs[out] = 1'b1;
    first_seq = u_model.dequeued[port][out * CLASSES + cls];
    train_output = out;
    train_open = 0;
    train_serial.delete();
    train_send_serial.delete();
    train_send_slot.delete();
    train_summary_seq.delete();
    train_ready_cycle = -1;
    port_mode[port] = TRAFFIC_FIXED;
    port_output[port] = out;
    port_class[port] = cls;
    port_budget[port] = RETRY_ENTRIES;
    port_mode[rival] = TRAFFIC_FIXED;
    port_output[rival] = out;
    port_class[rival] = cls;
    port_budget[rival] = 1;
    train_port = port;

    // every entry taken and nacked twice
    start = cycle;
    do begin
      @(posedge clk);
      full = u_model.entries_in_use(port) == RETRY_ENTRIES && u_model.entries_in_use(rival) == 1
             && u_model.entry_sends(rival, 0) >= 2;
      /*verilator unroll_disable*/
      for (int k = 0; k < RETRY_ENTRIES && full; k++) begin
        full = u_model.entry_sends(port, k) >= 2;
      end
    end while (!full && cycle - start < 1200);
    if (!full) begin
      bench_report();
      bench_fail($sformatf("grant train: port %0d did not fill its %0d entries for output %0d within %0d cycles",
                           port, RETRY_ENTRIES, out, cycle - start));
      train_port = -1;
      return;
    end

    // the others leave, then the oldest
    train_open = 1;
    train_open_slot = (cycle - u_model.slot_base) / 4;
    start = cycle;
    while (train_summary_seq.size() < RETRY_ENTRIES && cycle - start < 600) begin
      @(posedge clk);
      if (train_summary_seq.size() == RETRY_ENTRIES - 1) begin
        blocked_outputs[out] = 1'b0;
      end
    end
    cycles(8);
    train_port = -1;
    train_open = 0;

    sends = "";
    foreach (train_send_serial[k]) begin
      sends = {sends, $sformatf(" %0d/%0d", train_send_serial[k], train_send_slot[k])};
    end
    numbers = "";
    foreach (train_summary_seq[k]) begin
      numbers = {numbers, $sformatf(" %0d", train_summary_seq[k])};
    end

    // the oldest cell is sent on every grant that finds it out of flight
    oldest = train_serial.size() > 0 ? train_serial[0] : -1;
    foreach (train_send_serial[k]) begin
      bit oldest_in_flight;
      oldest_in_flight = k > 0 && train_send_serial[k-1] == oldest && train_send_slot[k-1] == train_send_slot[k] - 1;
      if (!oldest_in_flight && train_send_serial[k] != oldest) begin
        bench_fail($sformatf("grant train: port %0d output %0d sent serial %0d in slot %0d, where the oldest serial %0d was due (serial/slot%s)",
                             port, out, train_send_serial[k], train_send_slot[k], oldest, sends));
        break;
      end
    end

    // and leaves last, the others in the order of their first send
    if (train_serial.size() != RETRY_ENTRIES || train_summary_seq.size() != RETRY_ENTRIES) begin
      bench_fail($sformatf("grant train: port %0d output %0d sent %0d cells and delivered numbers%s, expected %0d of each",
                           port, out, train_serial.size(), numbers, RETRY_ENTRIES));
    end else begin
      for (int k = 0; k < RETRY_ENTRIES; k++) begin
        if (train_summary_seq[k] != (first_seq + (k + 1) % RETRY_ENTRIES) % (1 << SEQ_BITS)) begin
          bench_fail($sformatf("grant train: port %0d output %0d delivered numbers%s, expected %0d to %0d and %0d last",
                               port, out, numbers, (first_seq + 1) % (1 << SEQ_BITS), (first_seq + RETRY_ENTRIES - 1) % (1 << SEQ_BITS),
                               first_seq % (1 << SEQ_BITS)));
          break;
        end
      end
    end
    $display("cycle %0d: port %0d output %0d sends from slot %0d (serial/slot)%s, delivered numbers%s", cycle, port, out,
             train_open_slot, sends, numbers);

    traffic_off();
    drain(2000);
    wait_slots(8);
  endtask

  task automatic grant_slots();
    latency_min = 3;
    latency_max = 3;
    backlog_cap = 8;

    // one port at a time, two outputs of each request byte
    grant_single(0, 0, 0);
    grant_single(9, 7, 1);
    grant_single(18, 8, 2);
    grant_single(27, 15, 3);
    grant_single(4, 16, 0);
    grant_single(13, 23, 1);
    grant_single(22, 24, 2);
    grant_single(31, 31, 3);

    // one port with every entry waiting on one output
    grant_train(1, 9, 10, 2);

    // four ports together, one output in each byte
    port_output[2] = 5;
    port_output[11] = 12;
    port_output[21] = 19;
    port_output[28] = 30;
    port_class[2] = 3;
    port_class[11] = 2;
    port_class[21] = 1;
    port_class[28] = 0;
    grant_cells(32'h1020_0804);

    // four ports of one partition together, port 4 on its earlier VOQ
    port_output[4] = 16;
    port_output[5] = 3;
    port_output[6] = 12;
    port_output[7] = 27;
    port_class[4] = 0;
    port_class[5] = 1;
    port_class[6] = 2;
    port_class[7] = 3;
    grant_cells(32'h0000_00f0);
  endtask

  // reset runs
  localparam int RELEASE_AXI_FIRST = 0;
  localparam int RELEASE_CORE_FIRST = 1;
  localparam int RELEASE_TOGETHER = 2;
  localparam int RELEASE_GAP = 10;
  localparam int QUIET_OUTPUT = 9;

  // register counts start again from 0 after a core reset
  function automatic void counts_cleared();
    ack_base = '0;
    nack_count_base = '0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int v = 0; v < VOQS; v++) begin
        nack_base[p][v] = 0;
      end
    end
  endfunction

  function automatic void core_assert();
    rst_n = 1'b0;
    core_cut_time_cycle = cycle;
    core_cut_axi_edge = -1;
    ready_rise_cycle = -1;
    clear_ingress();
    counts_cleared();
  endfunction

  // resets move 3/8 of a period after a clk edge, after the bench's drive point and before the
  // mid-cycle sample, so that no reset change races the handshake bookkeeping
  task automatic reset_point();
    @(posedge clk);
    #(quarter_ns * 1.5);
  endtask

  // phase 0 is the cycle that an axi_aclk edge starts, phase 1 the cycle after it
  task automatic reset_phase(input bit phase);
    @(axi_tick);
    if (phase) begin
      reset_point();
    end else begin
      #(quarter_ns * 0.5);
    end
  endtask

  function automatic void offer(input bit write, input logic [15:0] address);
    if (write) begin
      axi_awvalid = 1'b1;
      axi_awaddr = address;
      axi_wvalid = 1'b1;
      axi_wdata = '1;
      axi_wstrb = 4'hf;
    end else begin
      axi_arvalid = 1'b1;
      axi_araddr = address;
    end
  endfunction

  task automatic wait_taken(input string what, input int limit);
    int count;
    count = 0;
    while ((axi_arvalid || axi_awvalid || axi_wvalid) && count < limit) begin
      @(axi_tick);
      count++;
      if (hs_ar) begin
        axi_arvalid = 1'b0;
      end
      if (hs_aw) begin
        axi_awvalid = 1'b0;
      end
      if (hs_w) begin
        axi_wvalid = 1'b0;
      end
    end
    if (axi_arvalid || axi_awvalid || axi_wvalid) begin
      bench_fail($sformatf("cycle %0d: %s not taken within %0d axi_aclk edges", cycle, what, limit));
    end
  endtask

  function automatic bit transfer_open();
    return read_open || write_address_taken || write_data_taken || axi_arvalid || axi_awvalid || axi_wvalid;
  endfunction

  task automatic core_hold(input int hold);
    reset_point();
    core_assert();
    repeat (hold) @(posedge clk);
    #(quarter_ns * 1.5);
    rst_n = 1'b1;
    while (u_model.mode != MODE_RUN) @(posedge clk);
  endtask

  // a transfer that a failed check left open is ended by a core reset, so that the cases after it
  // still run when the simulator's error limit is raised
  task automatic unstick();
    int count;
    if (!transfer_open()) begin
      return;
    end
    $display("cycle %0d: transfer left open, ended by a core reset", cycle);
    core_hold(24);
    count = 0;
    while (transfer_open() && count < 200) begin
      @(axi_tick);
      count++;
      if (hs_ar) begin
        axi_arvalid = 1'b0;
      end
      if (hs_aw) begin
        axi_awvalid = 1'b0;
      end
      if (hs_w) begin
        axi_wvalid = 1'b0;
      end
    end
    if (transfer_open()) begin
      bench_fail($sformatf("cycle %0d: transfer still open after a core reset", cycle));
    end
  endtask

  // a VOQ with nacks to read back, from a random start
  function automatic void pick_voq(output int port, output int voq);
    int start;
    start = int'($urandom_range(PORTS * VOQS - 1));
    port = start / VOQS;
    voq = start % VOQS;
    /*verilator unroll_disable*/
    for (int k = 0; k < PORTS * VOQS; k++) begin
      int i;
      i = (start + k) % (PORTS * VOQS);
      if (u_model.voq_nacks[i / VOQS][i % VOQS] != nack_base[i / VOQS][i % VOQS]) begin
        port = i / VOQS;
        voq = i % VOQS;
        return;
      end
    end
  endfunction

  // the VOQ of the four ports from first_port with the most nacks since its last clear
  function automatic void group_voq(input int first_port, output int port, output int voq);
    int most;
    most = -1;
    /*verilator unroll_disable*/
    for (int p = first_port; p < first_port + GROUP_PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int v = 0; v < VOQS; v++) begin
        if (u_model.voq_nacks[p][v] - nack_base[p][v] > most) begin
          most = u_model.voq_nacks[p][v] - nack_base[p][v];
          port = p;
          voq = v;
        end
      end
    end
  endfunction

  // every later access answered, local and VOQ registers
  task automatic later_accesses(input int port, input int voq, input string when);
    expect_read(ADDR_ID, ID_VALUE, '1, RESP_OKAY, {"XBS_ID ", when});
    unstick();
    expect_read(voq_address(port, voq, 0), u_model.occupancy[port][voq], 32'h0000_ffff, RESP_OKAY,
                $sformatf("VOQ_OCCUPANCY[%0d][%0d] %s", port, voq, when));
    unstick();
    expect_read(voq_address(port, voq, 1), u_model.voq_nacks[port][voq] - nack_base[port][voq], 32'h0000_ffff, RESP_OKAY,
                $sformatf("VOQ_NACKS[%0d][%0d] %s", port, voq, when));
    unstick();
    expect_write(voq_address(port, voq, 1), 32'h0, 4'hf, RESP_OKAY, $sformatf("VOQ_NACKS[%0d][%0d] %s", port, voq, when));
    nack_base[port][voq] = u_model.voq_nacks[port][voq];
    unstick();
  endtask

  // a register read offered while the core clears is taken once the readies rise
  task automatic read_after_clear(input logic [15:0] address, input logic [31:0] expected, input string what);
    longint clear_end;
    longint ready_edge;
    offer(0, address);
    wait_taken(what, 200);
    ready_edge = edge_ar;
    wait_edges_for({what, " response"}, SEEN_R, 100);
    if (!hs_r) begin
      return;
    end
    if (got_rresp !== RESP_OKAY || got_rdata !== expected) begin
      bench_fail($sformatf("%s after the clear: data %h resp %b, expected %h", what, got_rdata, got_rresp, expected));
    end
    clear_end = u_model.run_start_cycle;
    $display("cycle %0d: core reset released at cycle %0d, clear ended at cycle %0d (+%0d), ready from cycle %0d (+%0d), %s taken at cycle %0d (+%0d)",
             cycle, core_release_cycle, clear_end, clear_end - core_release_cycle, ready_rise_cycle, ready_rise_cycle - core_release_cycle,
             what, ready_edge, ready_edge - core_release_cycle);
    if (clear_end - core_release_cycle != longint'(CLEAR_CYCLES)) begin
      bench_fail($sformatf("cycle %0d: clear ended %0d cycles after the core reset was released, expected %0d",
                           cycle, clear_end - core_release_cycle, CLEAR_CYCLES));
    end
    if (ready_rise_cycle < core_release_cycle + longint'(READY_CYCLES) || ready_rise_cycle > core_release_cycle + longint'(READY_CYCLES + 1)) begin
      bench_fail($sformatf("cycle %0d: AXI ready rose for %s offered in the clear at cycle %0d, %0d cycles after the core reset was released, expected %0d or %0d",
                           cycle, what, ready_rise_cycle, ready_rise_cycle - core_release_cycle, READY_CYCLES, READY_CYCLES + 1));
    end
  endtask

  // both resets from time 0, released in either order
  task automatic power_up(input bit axi_first);
    int port;
    int voq;
    int axi_delay;
    longint core_released;
    longint axi_released;
    port = int'($urandom_range(PORTS - 1));
    voq = int'($urandom_range(VOQS - 1));
    // the pins are judged from cycle 8, once the synchronizers have seen a clock edge, because a
    // simulation that starts with a reset already low runs no asynchronous clear before that edge
    while (cycle < 8) @(posedge clk);
    reset_rules = 1'b1;
    core_cut_time_cycle = 0;
    core_cut_axi_edge = 0;
    while (cycle < 16) @(posedge clk);
    #(quarter_ns * 1.5);
    if (axi_first) begin
      axi_aresetn = 1'b1;
      axi_released = cycle;
      while (cycle < 64) @(posedge clk);
      #(quarter_ns * 1.5);
      rst_n = 1'b1;
      core_released = cycle;
    end else begin
      axi_delay = 24 + int'($urandom_range(19));
      rst_n = 1'b1;
      core_released = cycle;
      while (cycle < core_released + longint'(axi_delay)) @(posedge clk);
      #(quarter_ns * 1.5);
      axi_aresetn = 1'b1;
      axi_released = cycle;
    end
    axi_judge = 1'b1;
    $display("cycle %0d: power-up, rst_n released at cycle %0d, axi_aresetn at cycle %0d",
             cycle, core_released, axi_released);

    // a VOQ read through the clear, then VOQ accesses after an AXI reset
    read_after_clear(voq_address(port, voq, 0), u_model.occupancy[port][voq], $sformatf("VOQ_OCCUPANCY[%0d][%0d]", port, voq));
    axi_reset_pulse(AXI_RELEASE_EDGES);
    expect_write(voq_address(port, voq, 1), 32'h0, 4'hf, RESP_OKAY, "VOQ_NACKS after the power-up and an AXI reset");
    unstick();
    later_accesses(port, voq, "after the power-up");
  endtask

  // a NACK_COUNT write or an XBS_CONFIG read, answered, its response left waiting
  task automatic leave_response(input bit write);
    int count;
    axi_bready = !write;
    axi_rready = write;
    @(axi_tick);
    offer(write, write ? ADDR_NACK_COUNT : ADDR_CONFIG);
    wait_taken(write ? "NACK_COUNT write" : "XBS_CONFIG read", 16);
    if (write) begin
      nack_count_base = u_model.nack_count;
    end
    count = 0;
    while ((write ? seen_bvalid : seen_rvalid) !== 1'b1 && count < 16) begin
      @(axi_tick);
      count++;
    end
    if ((write ? seen_bvalid : seen_rvalid) !== 1'b1) begin
      bench_fail($sformatf("cycle %0d: no %s response waiting", cycle, write ? "write" : "read"));
    end
  endtask

  // an AXI reset while a response waits; the master raises bready and rready with its own release
  task automatic axi_reset_waiting(input bit write, input int hold, input bit phase);
    int port;
    int voq;
    longint asserted;
    pick_voq(port, voq);
    leave_response(write);
    reset_phase(phase);
    axi_aresetn = 1'b0;
    asserted = cycle;
    repeat (hold) @(posedge clk);
    #(quarter_ns * 1.5);
    axi_aresetn = 1'b1;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    later_accesses(port, voq, $sformatf("after an AXI reset of %0d cycles", hold));
    $display("cycle %0d: AXI reset of %0d cycles from cycle %0d (phase %0d) over a waiting %s response, later accesses answered",
             cycle, hold, asserted, phase, write ? "write" : "read");
  endtask

  // both resets while a response waits, released in the given order
  task automatic both_resets_waiting(input bit write, input int hold, input int order, input bit phase);
    int port;
    int voq;
    longint asserted;
    string order_name;
    pick_voq(port, voq);
    leave_response(write);
    reset_phase(phase);
    axi_aresetn = 1'b0;
    core_assert();
    asserted = cycle;
    repeat (hold) @(posedge clk);
    #(quarter_ns * 1.5);
    if (order != RELEASE_CORE_FIRST) begin
      axi_aresetn = 1'b1;
      axi_bready = 1'b1;
      axi_rready = 1'b1;
    end
    if (order != RELEASE_AXI_FIRST) begin
      rst_n = 1'b1;
    end
    if (order != RELEASE_TOGETHER) begin
      repeat (RELEASE_GAP) @(posedge clk);
      #(quarter_ns * 1.5);
      axi_aresetn = 1'b1;
      axi_bready = 1'b1;
      axi_rready = 1'b1;
      rst_n = 1'b1;
    end
    order_name = order == RELEASE_AXI_FIRST ? "axi_aresetn first" : order == RELEASE_CORE_FIRST ? "rst_n first" : "together";
    $display("cycle %0d: both resets from cycle %0d (phase %0d) for %0d cycles over a waiting %s response, released %s",
             cycle, asserted, phase, hold, write ? "write" : "read", order_name);
    read_after_clear(ADDR_ID, ID_VALUE, "XBS_ID");
    unstick();
    later_accesses(port, voq, $sformatf("after both resets released %s", order_name));
  endtask

  task automatic axi_reset_holds();
    // counts and nacks to read back
    latency_min = 1;
    latency_max = 6;
    backlog_cap = 8;
    traffic_all(TRAFFIC_UNIFORM, 20);
    spend(2000);
    drain(4000);

    /*verilator unroll_disable*/
    for (int hold = 10; hold <= 17; hold++) begin
      axi_reset_waiting(hold % 2 == 0, hold, (hold / 2) % 2 == 1);
    end
    /*verilator unroll_disable*/
    for (int hold = 1; hold <= 3; hold++) begin
      axi_reset_waiting(hold % 2 == 0, hold, 0);
      axi_reset_waiting(hold % 2 == 1, hold, 1);
    end
    expect_read(ADDR_NACK_COUNT, u_model.nack_count - nack_count_base, '1, RESP_OKAY, "NACK_COUNT after the AXI resets");
    expect_read(ADDR_ACK_COUNT, u_model.ack_count - ack_base, '1, RESP_OKAY, "ACK_COUNT after the AXI resets");

    /*verilator unroll_disable*/
    for (int k = 0; k < 6; k++) begin
      both_resets_waiting(k % 2 == 1, k < 3 ? 12 : 30, k % 3, (k / 2) % 2 == 1);
    end

    traffic_all(TRAFFIC_UNIFORM, 20);
    spend(2000);
  endtask

  // a register access first offered in cycle a, with rst_n low from cycle a for hold cycles; the
  // transfer is taken at the edge at which the readies fall and ends in SLVERR with data 0
  task automatic core_pulse(input bit write, input logic [15:0] address, input string name, input int hold, input bit phase);
    int port;
    int voq;
    longint taken;
    logic [1:0] resp;
    string pulse;
    string answer;
    port = int'($urandom_range(PORTS - 1));
    voq = QUIET_OUTPUT * CLASSES + int'($urandom_range(CLASSES - 1));
    pulse = $sformatf("a core reset of %0d cycles (phase %0d)", hold, phase);
    @(axi_tick);
    if (phase) begin
      @(posedge clk);
      #(quarter_ns);
    end
    offer(write, address);
    #(quarter_ns * 0.5);
    core_assert();
    fork
      begin
        #(period_ns * (real'(hold) - 0.5));
        rst_n = 1'b1;
      end
    join_none

    wait_taken(name, 8);
    taken = write ? edge_aw : edge_ar;
    if (taken != core_cut_axi_edge) begin
      bench_fail($sformatf("cycle %0d: %s in %s taken at cycle %0d, not at the edge at which the readies fell (%0d)",
                           cycle, name, pulse, taken, core_cut_axi_edge));
    end
    wait_edges_for({name, " response"}, write ? SEEN_B : SEEN_R, 100);
    answer = "not answered";
    if (handshake(write ? SEEN_B : SEEN_R)) begin
      resp = write ? got_bresp : got_rresp;
      answer = $sformatf("answered %b", resp);
      if (resp !== RESP_SLVERR || (!write && got_rdata !== '0)) begin
        bench_fail($sformatf("cycle %0d: %s in %s answered %h %b, expected SLVERR with data 0", cycle, name, pulse,
                             write ? 32'h0 : got_rdata, resp));
      end
    end
    $display("cycle %0d: %s in %s from cycle %0d taken at cycle %0d, readies fell at cycle %0d, %s", cycle, name, pulse,
             core_cut_time_cycle, taken, core_cut_axi_edge, answer);

    // an AXI reset in the clear, then VOQ accesses again
    while (rst_n !== 1'b1) @(posedge clk);
    axi_reset_pulse(AXI_RELEASE_EDGES);
    read_after_clear(voq_address(port, voq, 0), u_model.occupancy[port][voq], $sformatf("VOQ_OCCUPANCY[%0d][%0d]", port, voq));
    unstick();
    later_accesses(port, voq, {"after ", pulse});
    cycles(40);
  endtask

  task automatic core_reset_pulses();
    logic [15:0] voq_reads [3];
    logic [15:0] voq_writes [3];
    /*verilator unroll_disable*/
    for (int k = 0; k < 3; k++) begin
      voq_reads[k] = voq_address(int'($urandom_range(PORTS - 1)), int'($urandom_range(VOQS - 1)), 0);
      voq_writes[k] = voq_address(int'($urandom_range(PORTS - 1)), int'($urandom_range(VOQS - 1)), 1);
    end
    latency_min = 1;
    latency_max = 6;
    backlog_cap = 8;
    excluded_outputs[QUIET_OUTPUT] = 1'b1;
    traffic_all(TRAFFIC_UNIFORM, 1000000);
    cycles(100);

    // one-cycle pulses over each kind of register, in both phases
    core_pulse(0, voq_reads[0], "VOQ_OCCUPANCY read", 1, 0);
    core_pulse(0, voq_reads[1], "VOQ_OCCUPANCY read", 1, 1);
    core_pulse(1, voq_writes[0], "VOQ_NACKS write", 1, 0);
    core_pulse(1, voq_writes[1], "VOQ_NACKS write", 1, 1);
    core_pulse(0, ADDR_ID, "XBS_ID read", 1, 0);
    core_pulse(0, ADDR_ACK_COUNT, "ACK_COUNT read", 1, 1);
    core_pulse(0, ADDR_NACK_COUNT, "NACK_COUNT read", 1, 0);
    core_pulse(1, ADDR_NACK_COUNT, "NACK_COUNT write", 1, 1);

    // longer pulses
    core_pulse(0, voq_reads[2], "VOQ_OCCUPANCY read", 2, 0);
    core_pulse(1, voq_writes[2], "VOQ_NACKS write", 2, 1);
    core_pulse(0, voq_reads[1], "VOQ_OCCUPANCY read", 10, 1);
    excluded_outputs = '0;
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    quarter_ns = period_ns / 4.0;
    void'($urandom(seed));
    traffic_off();
    clear_ingress();
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      next_serial[p] = 0;
      offer_voq[p] = -1;
    end
    fork
      forever begin
        #(period_ns / 2.0);
        clk = !clk;
      end
    join_none

    case (test_name)
      "workload": watchdog_cycles = 8000;
      "fast_ingress": watchdog_cycles = 5000;
      "hotspot": watchdog_cycles = 12000;
      "entries": watchdog_cycles = 12000;
      "overtake": watchdog_cycles = 4000;
      "core_reset": watchdog_cycles = 30000;
      "axi_reset": watchdog_cycles = 30000;
      default: watchdog_cycles = 10000;
    endcase

    // the top runs overtake in place of reset_order, so it starts the same way
    if (test_name == "axi_reset" || test_name == "core_reset") begin
      power_up(test_name == "core_reset");
    end else begin
      start_up(test_name == "reset_order" || test_name == "overtake");
    end
    case (test_name)
      "workload": run_workload(6, 720, 1);
      "fast_ingress": begin
        run_workload(1, 200, 0);
        pick_order(68);
      end
      "uniform": run_uniform();
      "hotspot": run_hotspot();
      "busy_output": run_busy_output();
      "exhaust": run_exhaust();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "registers": run_registers();
      "entries": run_entries();
      "reset_order": run_reset_order();
      "overtake": run_overtake();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
