Interface of rasalhague-xbs
===========================

rasalhague-xbs schedules the 32-port data crossbar. Every port sends one cell into the crossbar in each 4-cycle slot without waiting for a grant. The top resolves collisions per output, selects one cell for each output and answers every port with ack or nack. A rejected cell stays in its port's retry buffer and is sent again. This document gives what is seen at the ports of the block (``xbs_top``) and of the port-group partition (``xbs_port_group``), the registers, and the outcome wherever two requests meet on one resource. A testbench can be written from it alone.

Conventions
-----------

Every port is synchronous to ``clk`` (0.952 ns) unless stated. Per-port and per-output signals are packed with the port or output index outermost, for example ``ing_cell_data[31:0][127:0]`` at the top and ``ing_cell_data[3:0][127:0]`` at a partition. Port ``4k+i`` of the block is local port ``i`` of partition ``u_pgk``.

A VOQ number is ``{output[4:0], class[1:0]}`` (7 bits). Class 3 is the highest. A cell is 64 bytes sent as four 128-bit beats, beat 0 first.

Time is counted per slot. For slot ``n``, cycle ``c0`` is the cycle in which the partitions present their requests for slot ``n`` to the top, and ``c-1``, ``c1`` and so on count clock cycles from there. Slot ``n+1`` starts at ``c4`` of slot ``n``. A signal "in cycle ``cK``" is the value on the pin during that cycle, sampled by the receiver at the rising edge that ends it.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``RETRY_ENTRIES``
     - 13 (accepted 6 to 24)
     - retry entries per port, set in ``xbs_pkg`` and never overridden at an instance
   * - ``STAGING_CELLS``
     - 3
     - cells of staging per port, derived in the plan from the ingress round trip
   * - ``SEQ_BITS``
     - 6
     - width of the per-VOQ cell number

Block ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width per port or output
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 1.05 GHz
   * - ``rst_n``
     - in
     - 1
     - west
     - core reset, active low, asserted asynchronously
   * - ``axi_aresetn``
     - in
     - 1
     - west
     - AXI4-Lite reset, active low, asserted asynchronously
   * - ``test_mode``
     - in
     - 1
     - west
     - 1 only in scan test; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable and test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - west
     - scan chains; ``scan_out`` is 0 in the RTL
   * - ``ing_cell_valid``, ``ing_cell_ready``
     - in, out
     - 1
     - south
     - beat handshake of the cell stream from the ingress buffer
   * - ``ing_cell_data``
     - in
     - 128
     - south
     - cell beat
   * - ``ing_enq_valid``, ``ing_enq_ready``
     - in, out
     - 1
     - south
     - enqueue strobe handshake
   * - ``ing_enq_voq``
     - in
     - 7
     - south
     - VOQ that gained a cell
   * - ``ing_deq_valid``
     - out
     - 1
     - south
     - dequeue request, one cycle per request
   * - ``ing_deq_voq``
     - out
     - 7
     - south
     - VOQ whose head cell is requested
   * - ``xbar_beat_valid``
     - out
     - 1 per input port
     - north
     - the port sends a cell in this slot
   * - ``xbar_beat_data``
     - out
     - 128 per input port
     - north
     - cell beat
   * - ``xbar_sel_valid``
     - out
     - 1 per output
     - north, center
     - the output takes a cell in this slot
   * - ``xbar_sel_port``
     - out
     - 5 per output
     - north, center
     - input port whose cell the output takes
   * - ``xbar_out_ready``
     - in
     - 1 per output
     - north, center
     - the output can take a cell
   * - ``egr_valid``
     - out
     - 1 per output
     - east
     - a cell was delivered to the output
   * - ``egr_src_port``
     - out
     - 5 per output
     - east
     - its input port
   * - ``egr_class``
     - out
     - 2 per output
     - east
     - its class
   * - ``egr_resend``
     - out
     - 1 per output
     - east
     - it was sent before and rejected
   * - ``egr_seq``
     - out
     - 6 per output
     - east
     - its number within its VOQ
   * - ``axi_*``
     - in, out
     - see below
     - west
     - AXI4-Lite register interface
   * - ``axi_aclk``
     - out
     - 1
     - west
     - AXI4-Lite clock, ``clk`` divided by two

AXI4-Lite signals: ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[15:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_araddr[15:0]``, ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]`` and ``axi_rresp[1:0]``. They are sampled and driven on the rising edge of ``axi_aclk``. The protection fields are not used and are not ports.

Normal operation
----------------

Ingress
~~~~~~~

The ingress buffer holds the cells and announces each one with an enqueue strobe. An enqueue is taken in a cycle in which ``ing_enq_valid`` and ``ing_enq_ready`` are both 1, and adds one to the occupancy of VOQ ``ing_enq_voq``. ``ing_enq_ready`` is 1 in at most two cycles of each slot. It is 0 in a cycle whose VOQ memory phase is taken by a register access, and from reset until the VOQ memory has been cleared. An enqueue can be offered in every cycle. The ingress buffer must never let a VOQ hold more than 65,535 cells.

Each slot the port takes at most one dequeue request. ``ing_deq_valid`` is 1 for one cycle with ``ing_deq_voq``. A request is issued only for a VOQ whose occupancy, counting every enqueue taken at least 6 cycles earlier and every earlier request, is above zero, and only when a staging cell is reserved for the answer.

The ingress buffer answers each request with the head cell of that VOQ, in request order, on the beat stream. The first beat is presented 1 to 6 cycles after the cycle in which ``ing_deq_valid`` was 1, and the four beats of a cell should follow on consecutive cycles. A beat is taken when ``ing_cell_valid`` and ``ing_cell_ready`` are both 1. ``ing_cell_ready`` is 1 while at least one requested beat is still to come and the port is out of reset. Gaps between beats are allowed and cost throughput only.

The VOQ pick
~~~~~~~~~~~~

The port picks the VOQ of its next dequeue from the VOQs with nonzero occupancy. It takes the highest class that has one, and within that class the first output at or after the class's round-robin pointer. The pointer then moves to the output after the one picked. Each port has four pointers, all 0 after reset. A slot with no staging cell free for a request makes no pick, and no pointer moves.

Send decision
~~~~~~~~~~~~~

Each port sends at most one cell in each slot, chosen in this order:

1. Scheduled. The matcher granted this port an output for this slot and the port holds a nacked entry for that output that is not in flight. The oldest such entry is sent with ``res_req_sched`` = 1.
2. Speculative retry. The oldest nacked entry that has not yet been resent speculatively since it was first sent is sent. An entry is resent speculatively at most once; after that it waits for a grant.
3. New cell. The oldest complete cell in staging (the first requested) is sent, if an entry is free. It takes the lowest-numbered free entry. A cell is complete for the send decision of slot ``n`` when its last beat was taken in ``c-4`` of slot ``n`` or earlier.

An entry is sent at most once per two slots, because the outcome of slot ``n`` is known only when slot ``n+2`` is decided. "In flight" means sent in slot ``n-1``. Age is the order in which the entries were first sent. A grant that finds no eligible entry is not used, and the port then sends by rules 2 and 3. A scheduled send does not use up an entry's speculative resend.

The dequeue request that replaces a new cell sent in slot ``n`` is on ``ing_deq_valid`` in cycle ``c-1`` of slot ``n``, and its answer goes into the staging cell that the leaving cell frees. A request takes the lowest staging cell that is empty or whose cell leaves in that slot. At a 1-cycle ingress latency beat ``b`` of the new cell is written on the edge at which beat ``b`` of the leaving cell is read, and at a 6-cycle latency its last beat is staged in time for the decision of slot ``n+3``, so a port keeps one cell per slot with three staging cells. One slot can go empty when the latency of consecutive answers changes from short to long.

Crossbar
~~~~~~~~

A port that sends a cell in slot ``n`` drives ``xbar_beat_valid`` = 1 and beat ``b`` on ``xbar_beat_data`` in cycle ``c3+b``. A resent cell carries exactly the beats of its first send. Every sent cell leaves on the beat pins, whether it wins or not. Both are 0 in the other cycles.

For each output that takes a cell in slot ``n``, ``xbar_sel_valid`` = 1 and ``xbar_sel_port`` name the winning input port from ``c3`` to ``c6``. They are 0 otherwise. ``xbar_out_ready`` of output ``j`` in cycle ``c0`` of slot ``n`` decides whether ``j`` can take a cell in slot ``n``.

Collision resolution
~~~~~~~~~~~~~~~~~~~~~

Per output ``j`` and slot ``n``, among the cells sent to ``j``:

1. If ``xbar_out_ready[j]`` was 0, every cell is nacked.
2. Otherwise the scheduled cell wins, if there is one. The matcher grants each output to at most one port per slot, so there is at most one.
3. Otherwise, if any speculative retry was sent, one of the retries wins, else one of the new cells.
4. Within the winning group, the first port at or after the output's round-robin pointer wins. The pointer then moves to the port after the winner. A scheduled win, or an output that is not ready, does not move it.

Every cell sent is answered with ack (it won) or nack (it lost). An acknowledged entry becomes free. A nacked entry keeps its cell and its place in age order.

Egress summary
~~~~~~~~~~~~~~

For each output that took a cell in slot ``n``, ``egr_valid`` = 1 in cycle ``c4`` with the cell's ``egr_src_port``, ``egr_class``, ``egr_resend`` (1 if the cell had been nacked before) and ``egr_seq``. The cell number counts the dequeue requests of each VOQ of each port, from 0 after reset, modulo 64. A cell that waits for its grant can be overtaken by many later cells of its VOQ, which the egress reorder buffer holds behind it, so counting the cells between dequeue and delivery does not bound the numbers in use. The port therefore issues no dequeue request for a VOQ while one of its unacknowledged cells in a retry entry carries the number that the next cell of that VOQ would get. A staged cell is at most three requests old, so it can never carry that number. The class pointer then moves past that output as if it had been picked. The egress reorder buffer must be able to hold 63 cells of each VOQ of each port behind an older one, and it can put each VOQ's cells back in order from the number alone.

Lookahead matcher
~~~~~~~~~~~~~~~~~

Port ``i`` requests output ``j`` while it holds a nacked entry for ``j``, from that entry's first nack until its ack, in flight or not. The matcher makes one grant and accept iteration per slot with a grant pointer per output and an accept pointer per input, both 0 after reset. Each output grants the first requesting input at or after its grant pointer, each input accepts the first granting output at or after its accept pointer, and both pointers move past the accepted pair. The request bits sent in the four cycles of one slot come from one state of the tracker, captured once, the state from which the send decision of that slot is made. Pointers move only on an accepted pair. The accepted pairs of the requests seen in slot ``n-3`` are the grants for slot ``n``. A port can therefore be granted an output whose entry was acknowledged in the meantime or is in flight. Such a grant is not used.

Delivery bound
~~~~~~~~~~~~~~

When ``k`` ports keep one output busy in every slot and every other output is free, every cell is acknowledged within ``2 k RETRY_ENTRIES + 16`` slots of its first send. The grant for a nacked entry reaches its port once every ``k`` slots, and the oldest entry of the port is served first.

Registers
---------

Addresses are byte addresses. Only aligned 32-bit accesses are defined, and address bits 1 and 0 are ignored. A write takes effect only if some ``axi_wstrb`` bit is 1. Reads have no side effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - ``0x0000``
     - ``XBS_ID``
     - RO
     - ``0x58425301``
     - block identifier
   * - ``0x0004``
     - ``XBS_CONFIG``
     - RO
     - see content
     - bits 7:0 ``RETRY_ENTRIES``, bits 15:8 ports (32), bits 23:16 ``STAGING_CELLS``
   * - ``0x0010``
     - ``ACK_COUNT``
     - RW
     - 0
     - acks given, all ports, modulo 2^32; a write clears it
   * - ``0x0014``
     - ``NACK_COUNT``
     - RW
     - 0
     - nacks given, all ports, modulo 2^32; a write clears it
   * - ``0x8000 + 0x400 p + 8 v``
     - ``VOQ_OCCUPANCY[p][v]``
     - RO
     - 0
     - bits 15:0 occupancy of VOQ ``v`` of port ``p``
   * - ``0x8004 + 0x400 p + 8 v``
     - ``VOQ_NACKS[p][v]``
     - RW
     - 0
     - bits 15:0 nacks of cells of VOQ ``v`` of port ``p``, saturating at 65,535; a write clears it

A write to a read-only register is ignored and answered OKAY. An access to an address in none of the rows above is answered DECERR (``0b11``) with read data 0. Every other access, a write with no strobe bit set included, is answered OKAY, apart from the SLVERR of a core reset. A register write is applied in one core cycle, so it is applied whole or not at all. The occupancy counts every enqueue taken and every dequeue request issued.

The interface takes one transfer at a time. A write is offered once both ``axi_awvalid`` and ``axi_wvalid`` are 1, and an idle interface takes an offered transfer at the second ``axi_aclk`` edge at which it is offered. When a read and a write are offered together, the kind that was not taken last goes first, so the two alternate for as long as both keep waiting. The AXI reset gives the next turn to the read, and a core reset leaves the turn as it was. A waiting transfer is therefore taken after at most two others, the one in progress when it was offered and one of the other kind. Each holds the interface until its response is accepted, and the next transfer is taken at the second ``axi_aclk`` edge after that.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Two or more ports send to one output in one slot
     - One wins by the priority of scheduled, retry and new and the output's round-robin pointer; the others are nacked.
   * - Scheduled against speculative cells for one output
     - The scheduled cell wins.
   * - Speculative retry against new cells for one output
     - A retry wins.
   * - A grant for an output whose entry was meanwhile acknowledged or is in flight
     - The grant is not used. The output is resolved among the speculative cells as if there were no grant.
   * - A nacked entry for a granted output and an older nacked entry for another output
     - The entry for the granted output is sent.
   * - Two updates of one VOQ memory word in a slot (dequeue, nack count, enqueue, enqueue, register access)
     - All are applied, in that order, and none reads a stale value.
   * - An enqueue and a dequeue request of one VOQ close together
     - Both counted. A request counts every enqueue taken at least 6 cycles before it and none taken later.
   * - A ``VOQ_NACKS`` write and a nack of the same VOQ in one slot
     - The nack is counted first and the write then clears the count.
   * - An ``ACK_COUNT`` or ``NACK_COUNT`` write and the slot's update in the same cycle
     - The write wins and that slot's update is lost.
   * - A read and a write offered together on AXI
     - They are taken in turn, as given under Registers.
   * - The picked VOQ has an unacknowledged cell with the number its next cell would get
     - No dequeue request in that slot, and the class pointer moves past that output.

Resets
------

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` is asserted asynchronously and released through a two-flop synchronizer. Two more register stages after the synchronizer make its assertion synchronous too. The AXI ready outputs fall first, at the first ``axi_aclk`` edge after the synchronized request, which is at most two ``clk`` cycles after it. The switching logic enters reset four ``clk`` cycles after the synchronized request, so after the last AXI handshake that can still have been made, and every partition enters reset in the same cycle. From then on every ingress ready output is 0 and no dequeue request, crossbar beat, crossbar select or egress summary is valid. Cells in flight are lost, so the ingress buffer, the crossbar and the egress reorder buffer are reset with the block.

A transfer taken at or before the ``axi_aclk`` edge at which the readies fall, whose response is not yet valid at that edge, completes with SLVERR (``0b10``) and read data 0, whatever its register, and a write that had not been applied is not applied. This holds for a core reset of any length, one cycle included. A transfer offered but not yet taken at that edge waits, and is taken once the readies rise after the clear. Register values return to their reset values.

After release each port clears its VOQ memory. The clear ends 72 cycles after ``rst_n`` is released, in every port at once, and ``ing_cell_ready`` and ``ing_enq_ready`` stay 0 until it ends. The AXI readies stay 0 until 90 or 91 cycles after release, depending on the phase of ``axi_aclk``.

AXI reset alone
~~~~~~~~~~~~~~~

``axi_aresetn`` is asserted asynchronously and released through a two-flop synchronizer on ``axi_aclk`` with two more stages after it. Its assertion takes ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` to 0 asynchronously, through the synchronizer's clear, so they are 0 from the second ``axi_aclk`` edge after assertion at the latest, whatever the length of the reset, whatever ``rst_n`` does, and also while ``axi_aclk`` is stopped. They stay 0 until the reset is released, and the readies for at least the first four ``axi_aclk`` edges after release. The reset returns the AXI interface to idle and abandons any transfer in progress without a response. Registers keep their values and switching goes on. A register read that was sent to a partition before the reset gets its answer later, and that answer is dropped, so it never answers a later read. A write taken before the reset is applied all the same, unless it is a ``VOQ_NACKS`` write that still waits for the answer to a read abandoned by an earlier AXI reset, which is lost.

Both resets
~~~~~~~~~~~

The divider that makes ``axi_aclk`` is held while the synchronized requests of both resets on ``clk`` are asserted. Each request follows its pin by two ``clk`` edges at assertion and by four at release, so ``axi_aclk`` stops from the third ``clk`` edge after both resets are asserted until the fourth after the first of them is released, and never for one reset alone. It can also lose one edge, with one period stretched, when one reset is asserted less than two ``clk`` cycles after the other is released. A stretched period loses no transfer.

In the first cycle after either reset ends, every port behaves as stated above. An AXI access offered in the first ``axi_aclk`` cycle after the AXI reset ends is taken once its ready is 1.

Partition ports
---------------

The partition ``xbs_port_group`` has the block's ``ing_`` ports and its ``xbar_beat_`` ports for its four ports, and the ports below. Every input and output is registered inside the partition. All are on the north edge except the ``ing_`` ports (south) and scan (in on the west, out on the east).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width per port
     - cycle of slot ``n``
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, on the north edge
   * - ``rst_n``
     - in
     - 1
     - any
     - synchronous reset, active low, from a register of the top
   * - ``slot_start``
     - in
     - 1
     - ``c-1``
     - 1 in the cycle before ``c0`` of every slot
   * - ``res_req_valid``
     - out
     - 1
     - ``c0``
     - the port sends a cell in slot ``n``
   * - ``res_req_sched``
     - out
     - 1
     - ``c0``
     - the cell uses this slot's grant
   * - ``res_req_retry``
     - out
     - 1
     - ``c0``
     - the cell is a resend (set also when scheduled)
   * - ``res_req_output``
     - out
     - 5
     - ``c0``
     - output of the cell
   * - ``res_req_class``
     - out
     - 2
     - ``c0``
     - class of the cell
   * - ``res_req_entry``
     - out
     - 5
     - ``c0``
     - retry entry of the cell
   * - ``res_req_seq``
     - out
     - 6
     - ``c0``
     - cell number within its VOQ
   * - ``res_rsp_valid``
     - in
     - 1
     - ``c3``
     - answer to the port's request of slot ``n``
   * - ``res_rsp_ack``
     - in
     - 1
     - ``c3``
     - 1 for ack, 0 for nack
   * - ``res_rsp_entry``
     - in
     - 5
     - ``c3``
     - entry of the request, echoed
   * - ``mat_req_bits``
     - out
     - 8
     - ``c0+p``
     - request bits for outputs ``8p`` to ``8p+7``, ``p`` = 0 to 3, in every slot
   * - ``mat_gnt_valid``
     - in
     - 1
     - ``c4``
     - a grant for slot ``n+2``
   * - ``mat_gnt_output``
     - in
     - 5
     - ``c4``
     - the granted output
   * - ``cfg_req_valid``
     - in
     - 1 per partition
     - any
     - a register request for this partition, one cycle
   * - ``cfg_req_write``
     - in
     - 1
     - with valid
     - 1 to clear ``VOQ_NACKS``, 0 to read
   * - ``cfg_req_port``
     - in
     - 2
     - with valid
     - local port
   * - ``cfg_req_voq``
     - in
     - 7
     - with valid
     - VOQ
   * - ``cfg_req_field``
     - in
     - 1
     - with valid
     - 0 occupancy, 1 nack count
   * - ``cfg_req_tag``
     - in
     - 1
     - with valid
     - returned with the answer
   * - ``cfg_rsp_valid``
     - out
     - 1
     - any
     - answer, one cycle, within 16 cycles of the request
   * - ``cfg_rsp_tag``
     - out
     - 1
     - with valid
     - the request's tag
   * - ``cfg_rsp_data``
     - out
     - 16
     - with valid
     - the field read, 0 for a write
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - 
     - 
     - scan; ``scan_out`` is 0 in the RTL

The top sends at most one ``cfg_`` request at a time to all partitions together and waits for its answer. A write to the occupancy field is answered and changes nothing. A partition in reset, or still clearing its VOQ memory, ignores requests.

The cycles above close the speculative loop in exactly eight cycles. The partition's send decision for slot ``n+2`` uses the answers of slot ``n`` (``c3``), and its request port register for slot ``n+2`` is loaded for ``c8``.
