Integration notes for rasalhague-xbs
====================================

The block is delivered as the hardened top level ``xbs_top`` with its eight port-group partitions inside. The chip sees one macro with its abstract, timing views, netlist, parasitics, constraints and GDS. Ports, cycles, registers and resets are specified in the Interface of rasalhague-xbs. This document gives what the chip team needs beyond that.

Placement and outline
---------------------

The block is a rectangle of 784 x 299 um in the base revision and 744 x 299 um in the narrow one. The narrow revision gives up a strip of 40 um along the east edge. The ingress buffer must sit on the south side, the data crossbar on the north side, the AXI4-Lite master, clock source and scan controller on the west side, and the egress reorder buffer on the east side. North, south and west pins have the same coordinates in both revisions. The east pins keep their order and layers and move with the edge.

Crossbar beat pins on the north edge and ingress pins on the south edge sit straight above and below the partition pins they belong to, so the beats of port ``4k`` to ``4k+3`` leave above partition ``u_pgk``. The crossbar selects and ``xbar_out_ready`` are at the center of the north edge, around x = 373 um.

Layers and power
----------------

The block uses M1 to M7 for signals. One third of the M7 tracks over the whole outline is left free for the chip's through-routes, in stripes of 16 tracks in every 48 (0.992 um wide every 3.072 um, counted from the west edge). Over-the-block routes must use those stripes and nothing else on M7. M8 and M9 carry the block's power mesh and are not available to the chip. The block expects its supplies from bumps 50 um apart per rail, each a 16 um pad over the M9 mesh, and the static IR budget inside the block is 2.4% of the supply at the top level plus 0.6% inside a partition, out of the chip's 3%.

Clocks and resets
-----------------

``clk`` is the only clock input. ``axi_aclk`` is an output: the block divides ``clk`` by two and forwards the result to the AXI4-Lite master, and every ``axi_`` signal is timed against that pin. The master must therefore be clocked by ``axi_aclk`` and not by a copy of ``clk``.

``rst_n`` and ``axi_aresetn`` may be asserted asynchronously and may be released in either order. Each is synchronized inside the block. The ingress buffer, the crossbar and the egress reorder buffer must be reset together with ``rst_n``, because cells in flight are lost.

Timing budgets
--------------

The block's port budgets count from the mean clock arrival at the block's registers. The chip's side gets the remainder of the 952 ps period.

.. list-table::
   :header-rows: 1

   * - interface
     - outside the block, in
     - outside the block, out
   * - ``ing_``
     - 380 ps
     - 380 ps
   * - ``xbar_``
     - 475 ps
     - 525 ps
   * - ``egr_``
     - 
     - 430 ps
   * - ``axi_`` (against ``axi_aclk``, 1.904 ns)
     - 950 ps
     - 950 ps

Inputs are assumed to be driven by a buffer of the strength of ``BUFx4f_ASAP7_75t_L``, and each output to see 10 fF.

Test
----

``test_mode`` is 1 only in scan test, where it bypasses the reset synchronizers. ``scan_en`` selects shift and opens every clock gate. Eight chains run from ``scan_in[k]`` on the west edge through all eight partitions and back west through the band to ``scan_out[k]``, about 14,340 flops each. The chains invert at each scan flop of the kit. Shift is timed at 100 MHz.

Delivered views
---------------

``make`` writes, for each revision, the routed database and DEF, the GDS, the abstract LEF, the timing views for SS, TT and FF, the netlist, the parasitics and the constraints of each mode. The partition's views are written one corner in each session and without the driving-cell lines of the constraints, so that its fast view keeps its own clock-to-output.
