Partition utilization after the repair
======================================

The reset and matcher repair (record *Reset and matcher repair*) added 52 registers to each partition, mainly the 13-flop copy of the requests in each port's tracker and its multiplexer: 71 um2 at synthesis and about 100 um2 routed. The routed partition of ``release-1.5`` filled 60.3% of its core in cells, taps and macros, against the 60% that the requirements set for the base revision (*Targets*), and the outline is fixed by the locked die area of 21,053 um2 (85 x 247.68 um). At least 56 um2 of cells had to go, with the behaviour at the pins unchanged.

Where the area is
-----------------

``runs/scripts/area_by_kind.tcl`` sorts the cells of a DEF by the names that the layout steps give them. On the final DEF of ``release-1.5-pg``:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - um2
   * - SRAMs
     - 12
     - 3,825.5
   * - flops and clock gates
     - 14,305
     - 5,219.4
   * - logic
     - 15,413
     - 1,904.4
   * - hold buffers
     - 5,312
     - 496.5
   * - other buffers and inverters
     - 5,897
     - 281.6
   * - repair buffers
     - 2,086
     - 212.0
   * - clock tree
     - 681
     - 116.4
   * - port buffers
     - 1,313
     - 106.1
   * - taps
     - 3,170
     - 92.4
   * - total, over a core of 20,330.4 um2
     - 
     - 12,254.4 (60.28%)

Hold buffers were 4% of the core, and 4,103 of the 5,312 stood on the 512 ingress data inputs, about eight on each. Those inputs keep a hold margin of 80 ps (``straight_input_min`` in the partition's constraints), because the top drives them from its south ports through one buffer in a strip of rows too narrow for hold cells, and its clock reaches its registers up to 70 ps ahead of the partition's at FF (record *Top hold at the straight ports*). Hold repair padded them with ``BUFx2`` and ``BUFx4``, since the flow bars every cell of the smallest drives (``*xp*``), the kit's delay cells ``HB1xp67`` to ``HB4xp67`` among them. At FF and a light load these give 12.5 to 31.6 ps for 0.058 to 0.102 um2, about 1.6 times the delay of ``BUFx2`` (14.1 ps for 0.073 um2) for their area at the largest size.

Trials
------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``pg-util-trial``
     - RTL: the request copy taken at the end of ``c2``, with no multiplexer (not committed)
     - partition 60.0%, setup +87.4 ps, hold -0.3 ps at FF in the flow; not adopted, for the hold miss and no margin under 60%
   * - ``pg-hold-cells``
     - flow: every hold repair of the partition may take the delay cells, which stay barred from every other step (commit ``1b6ea8e``); RTL and netlist of release 1.5
     - partition 43,140 cells, 59.11%, setup +54.1 ps at SS, hold +5.3 ps at FF, no router violations; but the top's worst path, ``scan_in[0]`` to ``u_pg0/scan_in[0]``, kept only +14.3 ps (base) and +3.8 ps (narrow) in the flow's final reports, against +51.4 ps and +47.7 ps in release 1.5; the sign-off run that had begun on these layouts was stopped
   * - ``pg-hold-cells-2``
     - flow: as ``pg-hold-cells``, but the nets from the scan inputs to the first flop of each chain are held out of the delay-cell repair and then padded with buffers alone
     - partition 43,309 cells, 59.22%, setup +69.8 ps at SS, hold +5.0 ps at FF; adopted

In ``pg-hold-cells`` the hold cells fell from 5,312 (496.5 um2) to 3,445 (265.7 um2): 1,557 ``HB1xp67``, 222 ``HB2xp67``, 714 ``HB3xp67``, 910 ``HB4xp67`` and 42 buffers. Those behind the ingress data inputs fell from 4,103 to 2,504. Every other kind of cell kept its count, and its area within 0.2 um2, but for the repair buffers (207.6 um2) and the port buffers (105.1 um2), some of which hold repair resized. The RTL is unchanged, so the bench, its coverage and its mutants are those of the RTL of release 1.5.

A delay cell gives more delay at SS for its delay at FF than a buffer, so each padded path grew at SS. The partition's own worst path at SS moved to the register inputs from the top's register block (+54.1 ps against +83.8 ps), within the partition's budgets. The top's scan ports are where it showed: they carry 40% of the period outside both at the top's west pins and at the partition's scan inputs, so the top's wire from its port to ``u_pg0`` has no budget of its own and lives on the partition's slack. The setup time of ``u_pg0/scan_in[0]`` at SS in the partition's timing view (falling data, smallest slews) grew from 166.3 ps to 197.8 ps. In ``pg-hold-cells-2`` it is 152.9 ps, and the partition keeps 79 hold cells behind its scan inputs, against 91 in release 1.5 and 40 in ``pg-hold-cells``.

Scan-chain traces
-----------------

With the timing views of ``pg-hold-cells`` the narrow top's placement drove the last partition's ``scan_out[1]`` across the band to the AXI reset synchronizer through 21 buffers, against 9 in the base revision. The scan-chain traces of the floorplan check and of the netlist check followed at most 16 buffers between two scan elements, and the floorplan check reported chain 1 broken and 726 flops on no chain. Both now follow up to 32 (commit ``f3e8add``). On the layouts of ``pg-hold-cells-2`` that path has 13 buffers after placement. Each trace was run on a copy with that net cut at its first buffer: the floorplan check on the narrow top's placed DEF gave ``FAIL chain 1 does not reach scan_out[1] after 0 flops``, and the netlist check on the narrow top's routed netlist ``FAIL xbs_top: chain 1 stops at net _006938_ after 13664 flops``, while both pass on the uncut files.

Sign-off
--------

``release-1.6`` is ``make signoff`` in a clean clone of commit ``ca143ab`` with an empty build cache, from 04:10:52 to 07:13 (182 minutes). The first part (partition, views, the top's netlist, both top layouts beside the partition's run) took about 50 minutes, the two top runs side by side 7,765 s (base) and 7,867 s (narrow), and the own checks the rest. The final DEFs equal those of ``pg-hold-cells-2`` in the development build by SHA-256. The command's verdict lines:

.. code-block:: text

   SIGNOFF PASS xbs_port_group-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xbs_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS xbs_top-narrow: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   make signoff: 182 minutes
   sign-off steps that failed:
     make signoff-checks

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5, base
     - release 1.5, narrow
     - release 1.6, base
     - release 1.6, narrow
   * - partition utilization, routed cells
     - 60.3%, 45,007
     - the same partition
     - 59.2%, 43,309
     - the same partition
   * - setup at SS, sign-off
     - +47.2 ps
     - +41.6 ps
     - +53.0 ps
     - +39.5 ps
   * - hold at FF, sign-off
     - +3.9 ps
     - +2.3 ps
     - +8.5 ps
     - +4.3 ps
   * - partition setup and hold
     - +83.9 ps, +5.9 ps
     - the same partition
     - +69.3 ps, +6.8 ps
     - the same partition
   * - flat setup at SS, hold at FF (``func``, ``shift``)
     - +47.7 ps; +2.3 ps, +2.3 ps
     - +38.5 ps; +2.1 ps, +2.1 ps
     - +49.8 ps; +7.1 ps, -1.1 ps
     - +40.6 ps; +6.4 ps, +6.4 ps
   * - power at TT, workload (partition)
     - 472.6 mW (56.5 mW)
     - 472.2 mW
     - 459.3 mW (54.9 mW)
     - 459.0 mW
   * - static drop summed, VDD and VSS
     - 2.26%, 2.67%
     - 2.27%, 2.67%
     - 2.25%, 2.71%
     - 2.25%, 2.76%
   * - top cells at synthesis, routed
     - 38,727, 58,443
     - 58,277 routed
     - 38,592, 58,813
     - 58,123 routed
   * - mutants of the top, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The whole run now carries the bench of ``2f5552c``: coverage 100% of lines and 98.61% of branches at the top, 100% and 99.39% in the partition, and mutants 30 of 30 and 20 of 20 in the partition. Mutant 104 survives at the top, as before.

The own checks that failed were ``check-sram-power``, as listed in ``sram-power`` (2.769 mW per 128x64 and 2.867 mW per 64x64 against the floor of 2.955 mW), and ``check-flat-timing`` of the base revision:

.. code-block:: text

   FAIL hold shift FF: worst slack -1.1 ps, total -1.1 ps, 1 failing endpoints (propagated clocks)

The path runs from ``u_axi_slave.rdata[19]``, the last band flop of chain 4, through its port buffer to ``scan_out[4]``, whose hold budget in mode ``shift`` is 0 ps outside at the register nearest the mean clock arrival. Timed flat, the port helper picks a staging flop of ``u_pg4`` for that register; its clock arrives at 399.2 ps (late), against 338.1 ps at the band flop, and the data reaches the port at 391.0 ps, 1.1 ps before the required 392.0 ps. Sign-off times the top with the partition's views, picks the band register ``u_matcher.g_section[3].bits[146]`` as reference, and gives the same path +41.2 ps. In ``release-1.5`` the flat check's worst hold in mode ``shift`` was +2.3 ps, on a path from a partition into the resolver. Every other own check passed: flat setup and the clock offsets of every copy within 7.7 ps in both revisions, the floorplan check (59.2%), the flow's last reports, the kept-edge check (9,672 pins), the X check, the scan shift of both levels in both revisions, the SLVT share and the summed static drop.

Output hold against the flat reference
--------------------------------------

Each port budget counts from the register whose clock arrival lies nearest the mean of all registers. Three timings of the base top of ``release-1.6`` take three different registers for it, read with the same SDC:

.. list-table::
   :header-rows: 1

   * - timing
     - reference register
     - reconvergence credit
     - hold of ``scan_out[4]``, ``shift``, FF
   * - the flow's last stage, the partition's views, 5% derates
     - ``u_matcher.g_pointer[3].accept_index[0]``
     - 41.6 ps
     - +33.2 ps
   * - sign-off (``release-1.6-top-base``), the partition's views
     - ``u_matcher.g_section[3].bits[146]``
     - 0.0 ps
     - +41.2 ps
   * - ``check-flat-timing``, eight partition copies, 5% derates
     - a staging flop of ``u_pg4``
     - 15.1 ps
     - -1.1 ps

With the views, only the band's 5,808 registers count, and the flow's reference shares the tree with ``u_axi_slave.rdata[19]`` down to the leaf buffer ``clkbuf_leaf_10_clk`` (288.6 ps early), so that reconvergence removes most of the derates' spread from the hold check. Timed flat, the eight partitions' 109,384 registers set the mean, and the reference is a partition's flop, which shares only the trunk (to ``clkbuf_3_0_0_clk``) with any band register. Every output that the band drives then loses the difference: in mode ``shift`` the flat check gave the west outputs 2.8 to 4.7 ps besides ``scan_out[4]``. Sign-off's report of this path, repeated in a session of its own on the run's database and parasitics, gives the reference register's clock path the same delays as the shared part of the launch path and no reconvergence term, so that no derate spread enters this output's hold there, while its register-to-register paths carry both.

The routed hold repair of the top now holds each output that the band drives, timed against ``clk``, with at most 10 ps of reconvergence credit (``port_crpr_credit``, commit ``866ccb3``): while it repairs, the credit beyond that is taken off the output's minimum delay, in both modes, and the budgets are put back before the stage reports. Of the 1,401 such port and mode pairs, that view gave the base revision's west outputs 1.6 ps (``scan_out[4]``) and up, and the narrow revision's AXI and crossbar select outputs 9.3 ps and up; the repair padded those under the routed margin of 15 ps.

Trial ``top-port-credit`` laid out both revisions again on the partition of ``release-1.6`` and timed them with sign-off's ``parasitics`` and ``slack`` groups alone (folders ``build/trial/top-base`` and ``build/trial/top-narrow``), then with ``check-flat-timing`` on those netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6, base
     - trial, base
     - release 1.6, narrow
     - trial, narrow
   * - routed top cells
     - 58,813
     - 58,866
     - 58,123
     - 58,183
   * - sign-off setup at SS, hold at FF
     - +53.0 ps, +8.5 ps
     - +53.0 ps, +8.5 ps
     - +39.5 ps, +4.3 ps
     - +39.5 ps, +4.4 ps
   * - flat setup at SS
     - +49.8 ps
     - +48.5 ps
     - +40.6 ps
     - +41.0 ps
   * - flat hold at FF, ``func`` and ``shift``
     - +7.1 ps, -1.1 ps
     - +8.0 ps, +8.0 ps
     - +6.4 ps, +6.4 ps
     - +6.4 ps, +6.4 ps
   * - flat hold of the outputs, ``shift``, FF
     - -1.1 ps (``scan_out[4]``)
     - +14.2 ps (``axi_bvalid``)
     - 
     - 

The worst flat hold of the base revision is now inside the partitions (the scan input of ``g_port[2].u_port.u_voq.g_seq[57].count_q[0]``, +8.0 ps in all eight copies), and that of the narrow revision the resolver's inputs from the partitions, as before. The flow's final reports of both revisions keep +15.0 ps of hold at FF.

Sign-off of release 1.7
-----------------------

``release-1.7`` is ``make signoff`` in a clean clone of commit ``866ccb3`` with an empty build cache, from 09:09:14 to 12:28:54 (199 minutes). The first part (partition, views, the top's netlist, both top layouts beside the partition's run) took about 46 minutes, the two top runs side by side 8,859 s (base) and 8,759 s (narrow), and the own checks the rest. The final DEFs of both tops equal those of ``top-port-credit`` by SHA-256, and the partition's that of ``release-1.6``. The command's verdict lines:

.. code-block:: text

   SIGNOFF PASS xbs_port_group-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xbs_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS xbs_top-narrow: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6, base
     - release 1.6, narrow
     - release 1.7, base
     - release 1.7, narrow
   * - setup at SS, hold at FF, sign-off
     - +53.0 ps, +8.5 ps
     - +39.5 ps, +4.3 ps
     - +53.0 ps, +8.5 ps
     - +39.5 ps, +4.4 ps
   * - output hold at FF, sign-off, ``shift``
     - +41.2 ps (``scan_out[4]``)
     - not read
     - +54.1 ps (``egr_seq[161]``)
     - +61.4 ps (``xbar_sel_port[155]``)
   * - flat setup at SS; hold at FF (``func``, ``shift``)
     - +49.8 ps; +7.1 ps, -1.1 ps
     - +40.6 ps; +6.4 ps, +6.4 ps
     - +48.5 ps; +8.0 ps, +8.0 ps
     - +41.0 ps; +6.4 ps, +6.4 ps
   * - power at TT, workload
     - 459.3 mW
     - 459.0 mW
     - 459.3 mW
     - 459.0 mW
   * - static drop summed, VDD and VSS
     - 2.25%, 2.71%
     - 2.25%, 2.76%
     - 2.25%, 2.71%
     - 2.25%, 2.76%
   * - top cells routed, SLVT share
     - 58,813, 4.13%
     - 58,123, 0.74%
     - 58,866, 4.12%
     - 58,183, 0.74%
   * - stock DRC markers, not judged
     - 221,859
     - 210,378
     - 221,861
     - 210,382

The partition's run repeats ``release-1.6-pg`` (setup +69.3 ps, hold +6.8 ps, 54.9 mW, 43,309 cells, 59.2%), and the bench, coverage and mutants are those of release 1.6 at both levels: 100% of lines and 98.61% of branches at the top, mutants 30 of 30 and 19 of 20 with survivor 104; 100% and 99.39%, 30 of 30 and 20 of 20 in the partition. Every own check passed but ``check-sram-power``, as listed in ``sram-power``: the floorplan check (59.2%), the flow's last reports, the kept-edge check (9,672 pins), the X check, the scan shift of both levels in both revisions, flat timing in both revisions, the SLVT share and the summed static drop.
