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
