Implementation plan of rasalhague-xbs
=====================================

rasalhague-xbs is the speculative crossbar scheduler and retry stage of a 32-port, 100G low-latency cell switch, implemented in ASAP7 at 1.05 GHz. It is built as eight identical port-group partitions (``xbs_port_group``, instances ``u_pg0`` to ``u_pg7``) under the top level ``xbs_top``. Partition ``u_pgk`` serves ports ``4k`` to ``4k+3``. The top holds the collision resolver, the lookahead matcher, the AXI4-Lite register block, the clock divider, the reset synchronizers and the slot timer. The block has about 304,000 instances and 96 SRAM macros, with about 34,000 instances and 12 SRAMs in each partition and about 32,000 instances at the top (first estimates). Ports, cycle timing, registers and resets as seen from outside are defined in the Interface of rasalhague-xbs.

Function
--------

Every port sends one cell into the crossbar in each 4-cycle slot without waiting for a grant. For each output the top takes one of the cells sent to it and rejects the others. Each cell is answered with ack or nack, and a rejected cell stays in its port's retry buffer until a later send of it is acknowledged. A cell is 64 bytes and travels as four 128-bit beats. At one cell per port per slot the block carries 32 cells every 4 cycles.

In each slot a port sends a cell on a grant of the lookahead matcher, a speculative resend of a rejected cell, or a new cell from its staging buffer, in that order of priority. The exact rules are in the Interface of rasalhague-xbs, section "Send decision". The matcher runs one round-robin grant and accept iteration over the 32 x 32 request matrix once per slot, two slots ahead of the cells it schedules. The resolver decides each output in one cycle.

The number of retry entries per port (``RETRY_ENTRIES`` in ``xbs_pkg``) sets the size of the block. It was planned at 20, and any value from 6 to 24 is accepted. At 6 the block is about a third smaller and still keeps full rate while no cells collide. The first synthesis set it to 13, the value that brings a partition nearest its planned 34,000 cells (see Partition size).

Speculative resends
~~~~~~~~~~~~~~~~~~~

An entry is resent speculatively at most once. After that it is sent only on a grant, and the slots in which the port has no grant to use carry new cells while entries are free. The limit is needed for two reasons. An entry can be sent only every second slot, because the outcome of slot ``n`` decides slot ``n+2``. Without the limit a port with two rejected entries resends them in turn, one per slot, so it sends no new cell and never uses more than two of its entries. Worse, when four ports send to one output, the grant for an entry can reach its port in a slot in which that entry is in flight on a speculative resend. The grant is then not used, the resend loses again, and the pattern can repeat so that a cell is never delivered.

Cell numbers
~~~~~~~~~~~~

A rejected cell is overtaken by later cells of its VOQ, so the cells of one VOQ reach an output out of order. Source port, class and the resend flag do not tell the egress reorder buffer which of two cells came first. Each port therefore numbers the cells of each VOQ as it requests them from the ingress buffer, with a 6-bit count per VOQ (``SEQ_BITS``) that wraps at 64. The number stays with the cell in staging and in its retry entry, leaves the partition on ``res_req_seq`` and reaches the reorder buffer on ``egr_seq``. At most ``RETRY_ENTRIES + STAGING_CELLS`` cells of a port lie between dequeue and delivery (16 at the chosen 13 entries, 27 at the largest 24). That is less than half of 64, so any two cells of one VOQ are ordered by their numbers alone.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
     - checked by
   * - core clock
     - 1.05 GHz (0.952 ns) at SS, 0.63 V, 100 C with 5% OCV, hold also at FF
     - sign-off timing, mode ``func``
   * - clock uncertainty
     - 30 ps setup, 8 ps hold
     - sign-off timing
   * - AXI4-Lite clock
     - 525 MHz, ``clk`` divided by two inside the block and synchronous to it
     - sign-off timing, mode ``func``
   * - scan shift
     - 100 MHz
     - sign-off timing, mode ``shift``
   * - modes
     - functional and scan shift, full scan, clock gating throughout
     - sign-off timing in both modes, scan shift simulation
   * - port delays
     - ingress 380 ps in and out, crossbar 525 ps out and 475 ps in, egress summary 430 ps out, AXI4-Lite 950 ps in and out
     - sign-off port budgets
   * - throughput
     - one cell per port per slot, 32 cells per slot
     - bench run ``test=workload``
   * - threshold voltage
     - SLVT at most 25% of the cells of each level, LVT unrestricted
     - cell report of the routed netlist
   * - layers
     - partitions M1 to M6, top M1 to M7 with one third of the M7 tracks reserved over the whole outline, M8 and M9 for power
     - floorplan check
   * - utilization
     - partitions 60% in the base outline, at most 66% after the outline change
     - utilization script
   * - channels
     - at most 12 um between partitions
     - floorplan check
   * - outline
     - a rectangle about three times as wide as it is tall, fixed at RTL freeze, narrower by 5% of its width in the second revision
     - floorplan check
   * - static IR drop
     - at most 3% per rail, 2.4% at the top and 0.6% in a partition
     - sign-off ``ir`` at each level
   * - SRAM power
     - 2.0 mW per 128x64, 2.5 mW per 64x64 two-port (estimates)
     - sign-off ``power`` with the activity of ``test=workload``
   * - size
     - about 34,000 instances per partition and 32,000 at the top (estimates), cell ceilings 68,000 and 64,000
     - sign-off cell count at each level

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - clocks
   * - ``clk``
     - input port ``clk``
     - 0.952 ns
     - the switching logic at both levels and the control and status registers
   * - ``axi_clk``
     - output of the divider's clock gate, enabled in every second ``clk`` cycle
     - 1.904 ns
     - the AXI4-Lite interface state machine
   * - ``axi_aclk``
     - ``axi_clk`` forwarded to output port ``axi_aclk``
     - 1.904 ns
     - nothing inside, the AXI port delays are counted from it
   * - ``clk`` in ``shift``
     - input port ``clk``
     - 10 ns
     - every flop through the scan chains

The divider is a clock gate inside the ``xbs_clock_div2`` wrapper. Its output is a generated clock on edges 1, 2 and 5 of ``clk``, so paths between ``clk`` and ``axi_clk`` are timed as one synchronous family and need no synchronizer. The AXI master outside receives ``axi_aclk`` at the boundary, and its port delays are constrained against that pin, so the latency difference between the internal ``axi_clk`` tree and the forwarded clock falls inside the AXI budget.

The clock enters on the west edge and its tree runs east along the band of top logic. Each partition takes ``clk`` on its north edge. Clock gates are used wherever a register group or an SRAM clock pin idles, always through the ``xbs_clock_gate`` wrapper.

The modes are ``func`` and ``shift``. In ``func`` both ``test_mode`` and ``scan_en`` are 0. In ``shift``, ``test_mode`` is 1, and ``scan_en`` is timed as an input against the 10 ns clock instead of being fixed by case analysis, so the change from shift to capture is timed too. The test enable of every clock gate, the divider's included, is ``scan_en``, and every flop runs on ``clk`` while shifting. ``test_mode`` only bypasses the reset synchronizers. A gate held open by a constant under case analysis would pass no clock edge in static timing, so the registers behind it would be unclocked in ``shift`` and their hold would never be repaired.

Scan
~~~~

Every flop is on a scan chain. Scan flops replace plain flops after the floorplan, and the chains are stitched in placement order. There are eight chains. Chain ``k`` enters at ``scan_in[k]`` on the west edge, passes through ``u_pg0`` to ``u_pg7`` (in on each partition's west edge, out on its east edge, across the channels) and returns west through the band's own flops to ``scan_out[k]``.

The kit has no scan flop with an asynchronous reset. The two flops of each reset synchronizer are therefore asynchronous-reset flops behind a scan multiplexer inside the ``xbs_reset_sync`` wrapper, with the reset held inactive while ``test_mode`` is 1. They sit in the middle of a chain, never at its end.

Port budgets
~~~~~~~~~~~~

Every port of the block is registered close to its pins. The time left inside is the period less the external delay and the 30 ps setup uncertainty, before the 5% OCV derate.

.. list-table::
   :header-rows: 1

   * - ports
     - external delay
     - left inside
     - port register
   * - ``ing_``, in and out
     - 380 ps
     - 542 ps
     - partition, south edge, 4 um from the block pins
   * - ``xbar_beat_``, out
     - 525 ps
     - 397 ps
     - partition, north edge, 47 um of band from the block pins
   * - ``xbar_sel_``, out
     - 525 ps
     - 397 ps
     - top, band center, under the pins
   * - ``xbar_out_ready``, in
     - 475 ps
     - 447 ps
     - top, band center, under the pins
   * - ``egr_``, out
     - 430 ps
     - 492 ps
     - top, east end of the band
   * - ``axi_``, in and out
     - 950 ps
     - 924 ps on the 1.904 ns period
     - top, west end of the band

Slot timing and the speculative loop
------------------------------------

The slot timer sends ``slot_start`` to each partition through the same number of registers, and all phase-dependent logic in a partition follows it. The loop from a request leaving its port register to the registered send decision that uses its answer is eight cycles, partition and top port registers included, so the outcome of slot ``n`` decides slot ``n+2``. Each row below names the register that holds its new value during that cycle of slot ``n``.

.. list-table::
   :header-rows: 1

   * - cycle
     - register
     - level
   * - ``c-1``
     - send decision for slot ``n``
     - partition
   * - ``c0``
     - request port register (``res_req_*``)
     - partition, north edge
   * - ``c1``
     - resolver input register
     - top, band center
   * - ``c2``
     - arbitration result
     - top, band center
   * - ``c3``
     - port registers of ``res_rsp_*`` and ``xbar_sel_*``, first egress summary stage
     - top, band center
   * - ``c4``
     - response input register
     - partition, north edge
   * - ``c5``
     - retry tracker update
     - partition
   * - ``c6``
     - tracker and VOQ picks
     - partition
   * - ``c7``
     - send decision for slot ``n+2``
     - partition
   * - ``c8``
     - request port register for slot ``n+2``
     - partition, north edge

Arbitration is the single cycle between the resolver input register and its result. The cycles from ``c0`` to ``c1`` and from ``c3`` to ``c4`` each carry a wire across the band of up to 361 um (see "Band"). The matcher's grant for slot ``n+2`` leaves the top in ``c4`` of slot ``n`` and is registered at the partition in ``c5``, in time for the pick in ``c6``. The egress summary is registered again at the east end of the band and is on the ``egr_`` pins in ``c4``.

Retry SRAM window
~~~~~~~~~~~~~~~~~

Cycles ``c2`` to ``c5`` of slot ``n`` belong to slot ``n`` on both retry SRAMs of a port, whatever the port sends in it. Beat ``b`` of the cell is read from the SRAMs (a resend) or written into them (a new cell, copied as it leaves) in ``c2+b``, and its beat port register holds it in ``c3+b``. Slot ``n+1`` starts its window in ``c6``, so adjacent slots never share a cycle of the single-port macros. A new cell is copied while it is sent, because the specification keeps the copy of every unacknowledged cell in the retry SRAMs, and a resend then reads back the beats of its first send. The crossbar select of slot ``n`` is held from ``c3`` to ``c6``, alongside the beats.

Staging depth
~~~~~~~~~~~~~

A dequeue request is on ``ing_deq_valid`` in ``c-1`` of slot ``n``, from the same send decision as the cell whose staging cell it reuses. At the slowest ingress latency that the interface allows (6 cycles) the beats arrive in ``c5`` to ``c8``, and the send decision of slot ``n+3``, on the pins in ``c11`` (``c-1`` of slot ``n+3``), counts the cell as complete. The cell is therefore staged exactly in time for the decision three slots after its request, and each staging cell carries one cell every three slots.

.. list-table::
   :header-rows: 1

   * - staging cells per port
     - cells per slot per port
     - cells per slot for the block
   * - 2
     - 2/3
     - 21.3
   * - 3
     - 1
     - 32

``STAGING_CELLS`` is 3. At the fastest latency of 1 cycle, beat ``b`` of the answer arrives in ``c0+b`` and is written into staging at the end of ``c1+b``. That is the edge at which the departing cell's beat ``b`` is read from staging, so the staging cell is reused without a spare cycle and must never be written earlier.

Units
-----

Partition, per port
~~~~~~~~~~~~~~~~~~~

VOQ unit
   One 64x64 two-port SRAM holds two VOQs per word (address ``{output, class[1]}``), each with a 16-bit occupancy and a 16-bit saturating count of nacks. Each slot has four memory phases in this order: dequeue, nack count, enqueue, enqueue. A register access takes the fourth phase, and ``ing_enq_ready`` is 0 in any phase that can't take an enqueue. Updates of one word in flight are forwarded, so no phase reads a stale count. Each clock pin of the SRAM is clocked only in a cycle that uses it. The 128-bit nonzero summary and the 128 cell-number counts are flops, because the SRAM words are full. The pick takes the highest class with a nonzero VOQ and is round-robin over outputs within that class.

Retry tracker
   ``RETRY_ENTRIES`` entries. Entry ``e`` owns cell slot ``e`` of the two 128x64 retry SRAMs, so its number is also the upper part of the SRAM address. An entry is free, sent with its outcome pending, or nacked, and it keeps its output, class, cell number and whether it has had its speculative resend. Age order is kept in an age matrix. The tracker offers the oldest nacked entry for the granted output and the oldest nacked entry that has not yet been resent speculatively.

Send unit
   ``STAGING_CELLS`` cells of staging take the beat stream from the ingress buffer. The send decision follows the priority given under "Function". A dequeue request is issued only when a staging cell is reserved for its answer. A new cell takes the lowest free entry and is copied into that entry's cell slot, the low 64 bits of each beat in one SRAM and the high 64 bits in the other, four words per cell.

Top
~~~

Collision resolver
   For each output a request that uses the grant of the matcher wins. Otherwise a speculative resend beats a new cell, and within the winning group the first port at or after the output's round-robin pointer wins. The pointer moves past a speculative winner. Without the priority of resends, two ports that send to one output in each slot could lock a resent cell out, because its resend would always fall in the slot in which the pointer favours the other port. An output whose ``xbar_out_ready`` was 0 takes no cell and all its requests are nacked.

Lookahead matcher
   A port requests output ``j`` from the first nack of an entry for ``j`` until that entry's ack, so the request stays visible while a resend is in flight. The 32 request bits of a port arrive eight per cycle over a slot, all four bytes from one copy of the tracker's requests taken in ``c-1``, because the answers of the previous slot reach the tracker while the later bytes are sent. One grant and accept iteration per slot, with its round-robin pointers moved on accept, yields the grants two slots ahead.

Register block
   The AXI4-Lite state machine runs on ``axi_clk`` and the registers on ``clk``. VOQ counts are read from the partitions over the registered ``cfg_`` bus, one request at a time. The register block starts no command until the partitions have cleared their VOQ memory, since a partition in reset or clearing ignores requests and the answer would never come.

Resets
------

Each reset input is asserted asynchronously and released through a two-flop synchronizer (``xbs_reset_sync``) in its clock domain. Two ordinary register stages follow each synchronizer. Every other flop has a synchronous reset, and an asynchronous assertion reaching it directly could fall inside its setup window, so some bits of a register being written would take the write and others the reset. With the two stages both assertion and release are synchronous, and a register write is applied whole or not at all. In ``test_mode`` the synchronizers are bypassed.

A core reset is taken first to the AXI interface, which registers it on ``axi_clk`` and drops ``axi_awready``, ``axi_wready`` and ``axi_arready`` at the next ``axi_aclk`` edge. Four ``clk`` cycles later the switching logic of the top and of all partitions enters reset in the same cycle. The delay is counted from the ``axi_aclk`` edge at which the readies fall, in whichever phase of the divider that edge lies, and the registers that carry ``rst_n`` to the partitions are part of it, with the same depth to each copy and to the switching logic of the top. A handshake can still complete at the edge at which the readies fall. The interface answers that transfer with SLVERR at once and sends it nowhere, because after a core reset of one cycle the request may be gone again at the next edge. A transfer taken earlier is answered SLVERR at that edge unless its response is already valid, and no handshake completes while the core is in reset.

An AXI reset alone runs through its own synchronizer on ``axi_clk`` and its two stages. It returns the interface state machine to idle and toggles the tag of the ``cfg_`` bus, so a late answer to an abandoned read is dropped. Register values and switching are untouched. The readies and response valids are gated by the synchronizer's own output as well as by the last stage. The pin clears that output at once, so they fall before any ``axi_aclk`` edge, even while the divider is stopped, and stay 0 until the state machine has been reset after the clock runs again. The divider's phase flop is reset only while the synchronized requests of both resets on ``clk`` are asserted, so a reset of one domain alone does not stop ``axi_aclk``. The visible behaviour of each reset is given in the Interface of rasalhague-xbs, section "Resets".

Floorplan
---------

Cells flow from the ingress buffer on the south edge to the crossbar on the north edge. The eight partitions stand in one row along the south edge, each reaching from its ingress pins to a band of top logic along the north edge. The band carries the crossbar beats straight north, gathers the requests of all 32 ports to the resolver and matcher at its center, and holds the register block, divider, reset synchronizers and scan entry at its west end and the egress output registers at its east end. The AXI4-Lite, clock, reset and scan pins are on the west edge, the egress summary on the east edge.

.. list-table::
   :header-rows: 1

   * - item
     - size or position
   * - base outline
     - 784 x 299 um (first estimate 784 x 261 um)
   * - narrow outline
     - 744 x 299 um (first estimate 744 x 261 um)
   * - partition
     - 85 x 247.68 um (first estimate 85 x 210 um)
   * - partition ``u_pgk``
     - lower left corner at x = 12.096 + 91.008k, y = 4.224 um
   * - channels between partitions
     - 6.008 um
   * - band
     - 47 um tall along the north edge, over the full width
   * - south strip
     - seven rows along the south edge, under the partition row, for the ingress port buffers

Partition size
~~~~~~~~~~~~~~

The partition area is set by its SRAM footprint, taken from the macro outlines in the kit's LEF, and its cells.

.. list-table::
   :header-rows: 1

   * - content
     - area
   * - 8 retry SRAMs, 128x64, 16.72 x 21.6 um
     - 2,889 um2
   * - 4 VOQ SRAMs, 64x64 two-port, 8.36 x 28 um
     - 936 um2
   * - SRAM footprint
     - 3,826 um2
   * - cells at synthesis (first estimate)
     - about 6,000 um2
   * - total at synthesis
     - 9,826 um2, 55% of 17,850 um2
   * - room left at 60%
     - 884 um2, about 15% of the cells, for scan, clock tree and repair

At the first estimate of 85 x 210 um (17,850 um2) the partition would have started at 55% and grown to 60%. With 6 um channels and the edge strips of "Row and outline", 85 um is about the widest partition that the narrow outline admits, so any further area would come from height.

The cell numbers were added after the cell estimate. They cost 3,072 count flops per partition (4 ports x 128 VOQs x 6 bits) and about 550 more in the tracker entries and staging. The first synthesis at 20 entries gave 38,515 cells and 6,803 um2 of cells. At 13 entries it gave 34,228 cells and 6,128 um2, and scan replacement adds about 990 um2. With 10% growth over the scan netlist for the clock tree and repair, 89 um2 of taps and the SRAM footprint, the partition holds about 11,750 um2, so 60% needs a core of about 19,600 um2. The width stays at 85 um, so the partition became 85 x 240 um, and placement measured 57.2% (run ``pg-place-13`` in the run records). The routed layout then measured 60.3% (run ``pg-route-240``), and the per-VOQ number guard added about 1,000 cells after it, so the partition grew once more to 85 x 245.76 um, which routed at 58.5% (run ``pg-route-245``). The hold margin that its ingress inputs keep for the top's straight south ports (see Top hold at the straight ports in the run records) added about 1,800 cells and took it to 60.2%, so it grew a last time to 85 x 247.68 um, which routed at 59.8%. That outline is now the locked die area. The reset and matcher repair added about 100 um2 of cells to the routed partition, and hold repair now pads the partition's inputs mostly with the kit's delay cells, which give more hold delay for their area than buffers, so the partition routes at 59.2% (record *Partition utilization after the repair*). The row x positions and the height are kept on multiples of the M3 to M6 track pitches, so that the partitions' pins fall on the top's tracks.

Inside a partition the eight retry SRAMs stand in two rows of four near the north edge. Each port's two SRAMs form a pair that faces a shared channel, the west one mirrored (MY) and the east one unrotated (R0), because the macro's pins are on one side edge. The pairs take 4 x 16.72 = 66.9 um of the 85 um width, and retry data runs straight north to the beat port registers. The VOQ SRAMs sit in the middle next to the pick logic. The ingress port registers and staging buffers sit along the south edge, the request, response and beat port registers along the north edge. The SRAMs block M1 to M4, so the partition routes over them on M5 and M6.

Row and outline
~~~~~~~~~~~~~~~

Eight partitions and seven channels take 8 x 85 + 7 x 6 = 722 um. Starting at x = 12 um the row ends at 734 um, which leaves 10 um east of ``u_pg7`` inside the narrow outline for the scan return to the band. The west strip of 12 um carries the west pins below the band and the scan inputs to ``u_pg0``. The narrow width of 744 um must lie within 95% of the base width, and 0.95 x 784 = 744.8 um. The height is 4.224 + 247.68 + 47 = 298.90 um, rounded up to 299 um, so the base outline is 784 / 299 = 2.6 times as wide as it is tall (3.0 at the first estimate of 261 um). The row's center, at x = 373 um, lies within 1 um of the center of the narrow outline, and the resolver, the matcher and the crossbar select pins stay there in both revisions.

Every port that meets a partition pin has a buffer of the top's next to the port, since sign-off wants a buffer at each switching port and sees a partition as a macro. The 4,704 ingress ports and their buffers sit under the partitions' south pins, in a strip of seven rows between the south edge and the partitions' 1.08 um keep-out (the row stands at y = 4.224 um for it, 0.192 um higher than first placed, within the same 299 um). The 4,128 crossbar beat buffers take the band's six top rows under the beat ports, and the eight scan inputs have short rows west of ``u_pg0`` level with its scan pins. The band's M5 and M6 straps reach down into both strips to feed them. The floorplan places and fixes these buffers, and no repair touches their nets.

Band
~~~~

The top's 32,000 instances take about 5,600 um2 at the partitions' 0.18 um2 per instance (first estimate), 16% of the band's 744 x 47 = 34,968 um2 in the narrow outline. The band height is therefore set by its horizontal wiring. M7 is vertical in this kit and the partitions hold M1 to M6 over their area, so every horizontal wire of the top runs in the band. The busiest cut is just east of the center.

.. list-table::
   :header-rows: 1

   * - wires crossing the cut east of the center
     - count
   * - ports 16 to 31 to and from the resolver and matcher (``res_req_*`` 21, ``res_rsp_*`` 7, ``mat_req_bits`` 8, ``mat_gnt_*`` 6 per port)
     - 672
   * - egress summary, 32 outputs x 15
     - 480
   * - ``cfg_`` bus to ``u_pg4`` to ``u_pg7`` (12 shared request bits, 19 per partition)
     - 88
   * - total
     - about 1,250
   * - M4 and M6 tracks in 47 um (pitch 0.048 and 0.064 um)
     - 979 + 734 = 1,713

The cut uses about 73% of the M4 and M6 tracks before any local wiring of the band's cells (first estimate). M2 is left to the cells. The longest wires of the loop run from the far end of ``u_pg0`` or ``u_pg7`` to the center, 373 - 12 = 361 um, and the egress summary runs about 370 um from the center to the east end. Each has a whole cycle.

Pins
~~~~

Block pins on the north and south edges sit straight above and below the partition pins they connect to. The crossbar select and ``xbar_out_ready`` pins sit at the center of the north edge. The pin counts follow from the Interface of rasalhague-xbs. North and south pins use the vertical layers, whose track pitch in the kit's technology LEF is 0.036 um on M3, 0.048 um on M5 and 0.064 um on M7. East and west pins use the horizontal layers M4 (0.048 um) and M6 (0.064 um).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - length
     - pitch per pin
     - tracks per pin
   * - block north, ``xbar_`` (32 x 129 beat pins, 32 x 7 select and ready pins)
     - 4,352
     - 744 um
     - 0.171 um
     - 4.7 on M3, 3.6 on M5, 2.7 on M7 (1.8 of the free M7 tracks)
   * - block north over one partition, beat pins
     - 516
     - 85 um
     - 0.165 um
     - 4.6 on M3, 3.4 on M5
   * - block south, ``ing_`` (32 x 147)
     - 4,704
     - 744 um
     - 0.158 um
     - 4.4 on M3, 3.3 on M5
   * - block south under one partition
     - 588
     - 85 um
     - 0.145 um
     - 4.0 on M3, 3.0 on M5
   * - block east, ``egr_`` (32 x 15), within the band
     - 480
     - 47 um
     - 0.098 um
     - 2.0 on M4, 1.5 on M6
   * - block west, AXI4-Lite (114), clocks, resets, ``test_mode``, scan
     - 136
     - 299 um
     - 2.2 um
     - 44 on M4
   * - partition north (516 beats, 84 request, 28 response, 56 matcher, 31 ``cfg_``, ``rst_n``, ``slot_start``)
     - 717 and ``clk``
     - 85 um
     - 0.119 um
     - 3.3 on M3, 2.5 on M5

No edge needs a pin on every track. The partition's north edge is the densest, at 0.119 um or 2.5 M5 tracks per pin, so every north and south pin of both levels lies on M5 and M3 stays free for the wires that reach them (see the pin plans in ``doc/pins``). The egress pins alternate between M4 and M6 within the band's height, 0.196 um per pin on each layer. All north, south and west pins lie within x = 744 um from the first floorplan.

Layers and the M7 reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions route on M1 to M6 and bring their supply pins out on M6. The top routes on M1 to M7, and over the partitions it uses M7 only for power straps. One third of the M7 tracks over the whole outline is reserved for the chip's through-routes, in evenly spaced vertical stripes. At the 0.064 um pitch the base outline has 12,250 M7 tracks, of which 4,083 are reserved, and the narrow outline 11,625, of which 3,875 are reserved. The stripes are 16 tracks (1.024 um) in every 48 (3.072 um), counted from the west edge so that both outlines keep them in the same place (first estimate). The top's M7 straps and vertical wires use the tracks between them.

Power
-----

SRAM power
~~~~~~~~~~

The kit's placeholder SRAM Liberty charges 1.345 pJ on each rise and fall of a clock pin, whatever the access, and 0.13 mW of leakage per macro. A 128x64 clocked in each cycle therefore draws 2 x 1.345 pJ x 1.05 GHz = 2.82 mW from its clock pin, about 2.97 mW with leakage and its other pins, against a budget of 2.0 mW. A read-modify-write of the 64x64 two-port clocks both its pins, 5.38 pJ. Four of them per slot draw about 5.79 mW and the two that a collision-free slot needs about 2.96 mW, against 2.5 mW. All SRAM clock pins are gated, so an idle port's SRAMs draw little more than leakage.

Gating cannot bring a busy port under budget. At full rate a port sends a cell in each slot, and each send occupies all four cycles of its retry SRAM window, so the sustained workload clocks the retry SRAMs in every cycle. These figures rest on the placeholder model and are estimates. A macro above its budget stays listed with its figure and this cause.

Over one partition the SRAMs draw 8 x 2.0 + 4 x 2.5 = 26 mW at their budgets and about 35.6 mW on the placeholder model, 1.28 to 1.75 W/mm2 over the partition's 20,890 um2 (estimate on the placeholder model).

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

M8 and M9 carry the top's power mesh, which reaches each partition's M6 supply pins through M7 straps in the free M7 tracks. The drops of the two levels add, so the specification's 3% per rail is shared as 2.4% for the top and 0.6% for a partition. The top takes the larger share because its mesh carries the current of the whole block from the bumps to all partitions, while a partition's own path runs only from its M6 pins down to its rails.

The bumps are 50 um apart for each rail, about 15 x 5 per rail over the base outline. Each bump is modelled as a 16 um pad whose straps underneath are its feed points, because a single feed point would force a bump's whole current through one via stack. Strap widths are sized from the measured power of the first routed database. Inside the partition the M5 straps stand 3.6 um apart. At 5.4 um the shared retry channels between an SRAM pair kept a single strap pair, and the dense channel logic dropped 0.66% on VDD and 0.81% on VSS against the partition's 0.6% in its first whole sign-off run.

RTL freeze
----------

The RTL is frozen at commit ``da0e830``, the last commit that changed ``rtl/``, with ``RETRY_ENTRIES`` = 13, ``STAGING_CELLS`` = 3 and ``SEQ_BITS`` = 6. The first whole sign-off runs asked for no RTL change: every group that reads the RTL or its netlists (design, rtl, equiv, structure, crossings, bench, gatesim, coverage, mutants) passed on the partition. The outline that the locked limits hold as a goal on ``die_area_um2`` from here on is 784 x 299 um (234,416 um2) in the base revision and 744 x 299 um (222,456 um2) in the narrow one, whose width is 94.9% of the base width, with the partition at 85 x 247.68 um. A later RTL change needs a reason from a report, a review or a failing test.

The RTL changed once after freeze, at commits ``a7eacb8`` and ``2afb90a``, for four faults that top-level bench runs showed: AXI response valids that an AXI reset left on the pins, a register block that sent requests to partitions in reset or clearing and then waited for ever, a transfer taken as a one-cycle core reset came that reached the register block, and matcher request bytes of one slot built from two states of the tracker. The repair adds 13 flops to each port and a few gates to the top, and both revisions were laid out again from its netlist.

Outline change
--------------

In the next stepping the egress reorder buffer grows, and the east neighbor takes a strip of 5% of the width along the east edge. Both revisions are delivered from the same frozen RTL and synthesized netlist. The east pins move to the new edge in the same order, while the north, south and west pins keep their exact coordinates. Because all partitions and all north, south and west pins lie inside the narrow outline from the first floorplan, the change only moves the east pins and refloorplans the top around the unchanged row. The partitions stay at 60%, inside the limit of 66%. The outline of all eight partition copies may still shrink once, alike, if the top needs room. The narrow revision is done when the frozen netlist signs off in it and the pins on the three kept edges are shown to be unchanged.

The partition outline is kept at 85 x 247.68 um in the narrow revision, so one partition layout, GDS and set of views serves both. The narrow top needs no room that a smaller partition would give. Its row of eight partitions and seven channels ends at x = 734 um, 10 um inside the narrow east edge, and the narrow top routed with no overflow and no router violation in the runs of commit ``35abb3b``. At 60.3% utilization (45,007 cells in run ``release-1.5``) a shrink to the limit of 66% could take about 9% of the partition's area, some 21 um of its height, but the narrow revision keeps the height of the base, so the space would only stand empty. Keeping the outline also keeps every partition pin, and with it every north and south top pin above and below them, in place.
