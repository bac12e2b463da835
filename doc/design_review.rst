Design review of rasalhague-xbs
===============================

The implementation plan was reviewed once before any design work, from the specification and the plan alone. Concrete cases were worked through it step by step and its budgets were recomputed, and a fault was kept only where a failing case showed it. The plan was then corrected. A second set of cases came from a later reading of the plan, and their fixes changed the Interface of rasalhague-xbs as well. Bench runs are named by their ``test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - Adjacent slots met on the single-port retry SRAMs. A new cell sent in slot ``n+1`` was copied while it left, in the same cycles in which the rejected cell of slot ``n`` was read for its resend in slot ``n+2``. The resend left with wrong beats or the copy was never stored.
     - high
     - Each slot owns the window ``c2`` to ``c5`` of both retry SRAMs for whatever it sends, and a new cell is copied in that window.
     - ``test=uniform``, which compares every resent cell beat by beat with its first send.
   * - Two staging cells could not keep full rate. At an ingress latency of 6 cycles a staging cell carries one cell every three slots, so the block reached 21.3 cells per slot instead of 32.
     - high
     - ``STAGING_CELLS`` is 3, derived from the ingress round trip.
     - ``test=workload`` at 6 cycles, which reports the cells per slot against 32. ``test=fast_ingress`` at 1 cycle, which checks that no staged beat is overwritten before it is sent.
   * - A resent cell could be locked out. With ports 0 and 4 sending to output 5 in each slot, the round-robin pointer alternated and port 4's resend always fell in the slot that favoured port 0, while its matcher request was raised only between the nack and the resend.
     - high
     - The resolver ranks a scheduled cell above a speculative resend above a new cell, with round-robin within a group. A matcher request stays raised from an entry's first nack until its ack.
     - ``test=busy_output`` and ``test=hotspot``, which check each cell against the delivery bound of the Interface of rasalhague-xbs.
   * - SRAM power on the kit's placeholder Liberty exceeded the budgets. It charges 1.345 pJ per clock edge whatever the access, so a 128x64 clocked in each cycle draws about 2.97 mW against 2.0 mW, and a 64x64 with a read-modify-write in each cycle about 5.79 mW against 2.5 mW (2.96 mW with the two that a collision-free slot needs).
     - high
     - SRAM clock pins are gated and clocked only in cycles that use them. The copy of each sent cell stays, because the specification keeps unacknowledged cells in the SRAMs. Figures are reported per macro as estimates, and a macro above budget stays listed with its figure and this cause.
     - Sign-off ``power`` with the activity of ``test=workload``, per SRAM instance, and ``check-sram-power``, which holds each SRAM's clocked cycles on the workload to the functional floor.
   * - The top could not meet a share of 2.0% of the static drop. SRAM power alone reaches 1.6 to 2.2 W/mm2 over a partition, and with point-fed bumps 50 um apart the top's drop was 2.7% at 1.6 W/mm2.
     - high
     - The 3% is shared as 2.4% for the top and 0.6% for a partition. Each bump is modelled as a 16 um pad feeding the straps under it, and the strap widths are sized from the measured power.
     - Sign-off ``ir`` at each level against its share, the top fed at the bump points that ``make bumps`` writes (``top-signoff-base-4``, ``top-signoff-narrow-4``), and ``check-ir`` on the sum.
   * - The partition area used the SRAMs' Liberty area (3,668 um2) instead of their footprint (3,826 um2) and left nothing for scan, clock tree and repair, so 80 x 196 um started at 61% and could reach 71%. The narrow outline was also 0.05 um wider than 95% of the base width.
     - medium
     - Partition 85 x 210 um, base outline 784 x 261 um, narrow outline 744 x 261 um inside 95% of the base width. The partition is re-derived from the first synthesis.
     - Utilization script on the placed and routed partition, and the outline check of the floorplan.
   * - The cell ceilings in the limits are twice the planned counts, so the size check admits a partition of up to 102,000 cells.
     - medium
     - None. The counts are estimates that synthesis settings can move by half. ``RETRY_ENTRIES``, not the ceiling, sets the size, and the largest netlist admitted still fits one sign-off run.
     - Sign-off cell count at each level, with the chosen ``RETRY_ENTRIES`` recorded at the first synthesis.
   * - A reset of one domain broke AXI transfers. After an AXI reset during a ``cfg_`` read, the late answer was taken for the next read. A core reset after a transfer was accepted left it unanswered and the master waiting. Readies gated by the asynchronous core reset could fall inside the master's setup window.
     - high
     - ``cfg_`` requests carry a tag that each AXI reset toggles, and an answer with the old tag is dropped. A core reset completes an accepted transfer with SLVERR and read data 0. The AXI readies follow the core reset as registered on ``axi_clk``. No read has a side effect.
     - ``test=axi_reset`` (AXI reset during an outstanding read of a VOQ count, then an access in the first cycle after it), ``test=core_reset`` (core reset during an accepted read and an accepted write, then an access in the first cycle after it), ``test=registers``.
   * - Full scan failed at the reset synchronizers, because no scan flop of the kit has an asynchronous reset.
     - medium
     - The synchronizer's flops are asynchronous-reset flops behind a scan multiplexer inside the wrapper, with the reset held inactive in ``test_mode``, placed in the middle of a chain.
     - The project's scan shift simulation through every chain.
   * - In ``shift``, clock gates held open by ``test_mode`` under case analysis passed no clock edge in static timing, so the registers behind them were unclocked and their shift hold was never repaired.
     - medium
     - The test enable of every clock gate is ``scan_en``, which is timed in ``shift``. ``test_mode`` only bypasses the reset synchronizers.
     - Sign-off timing in mode ``shift``, with no unclocked register and hold met at FF.
   * - Asynchronous reset assertion reaching synchronous-reset flops. The synchronizer output falls at any point of a ``clk`` cycle, so part of a register being written could take the reset and part the write.
     - high
     - Two ordinary register stages follow each synchronizer, so assertion is synchronous too and a write is applied whole or not at all.
     - ``test=core_reset`` and ``test=axi_reset``, each with the reset asserted during a register write.
   * - AXI accepting a transfer after the core has entered reset. With the core reset applied at once and the readies falling only at the next ``axi_aclk`` edge, a write could be accepted by a register block already in reset and neither applied nor answered.
     - high
     - The AXI readies fall first, and the switching logic enters reset four ``clk`` cycles later, after the last handshake that can still complete.
     - ``test=core_reset``, which checks that each accepted transfer is answered and that no handshake completes while the core is in reset.
   * - Four ports to one output leave rejected cells undelivered. When an entry could be resent speculatively again and again, the grant for it could reach its port in each case while the entry was in flight, so the grant went unused and the resend lost again.
     - high
     - An entry is resent speculatively at most once and then waits for a grant.
     - ``test=hotspot`` with four ports of two entries each and with all ports, and ``test=entries``, which check each cell against the delivery bound, and the protocol model's delivery bound.
   * - Egress summary can't restore cell order. A rejected cell is overtaken by later cells of its VOQ, and source port, class and the resend flag do not tell the reorder buffer which of two cells came first.
     - high
     - Each port numbers the cells of a VOQ at dequeue, 6 bits modulo 64, carried on ``res_req_seq`` and ``egr_seq``. The protocol model then showed that counting outstanding cells is not enough: a cell that waits for its grant can be overtaken by 63 later cells of its VOQ held at the egress, and the next number repeats its own. A VOQ therefore takes no dequeue while one of its retry entries carries the number that its next cell would get.
     - ``test=uniform`` and ``test=busy_output``, which check ``egr_seq`` of each delivered cell against its dequeue order, ``test=overtake``, and the protocol model (``make model``) with the guard on and, as a seeded fault, off. In ``test=overtake`` one cell is nacked at each send until 63 later cells of its VOQ have been delivered. The run checks that the port takes no dequeue request of that VOQ while the waiting cell carries the next number, checks ``egr_seq`` of every cell of the VOQ against its request order, and sees the waiting cell delivered once its output is opened.
   * - A port never uses more than two retry entries. Two rejected entries resent in turn, one per slot, filled every slot and kept new cells out.
     - medium
     - The same limit of one speculative resend per entry. The slots without a usable grant then carry new cells while entries are free.
     - ``test=exhaust``, which fills all ``RETRY_ENTRIES`` entries of a port, and ``test=backpressure``, in which a held ``xbar_out_ready`` fills the entries before they drain.
