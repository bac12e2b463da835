Integration notes for rasalhague-xbs
====================================

rasalhague-xbs is delivered as one hardened block, the top level ``xbs_top`` with eight copies of the port-group partition ``xbs_port_group`` inside. It comes in two revisions built from the same frozen RTL, the same synthesized netlist and the same partition layout: the base revision of 784 x 299 um and the narrow revision of 744 x 299 um, which gives the east neighbour a strip of 40 um along the east edge. Ports, cycles, registers and the visible behaviour of the resets are specified in the Interface of rasalhague-xbs. This document gives what chip integration needs beyond that.

Outline
-------

Cells flow from the ingress buffer on the south edge to the data crossbar on the north edge. The eight partitions stand in one row along the south edge, and the top's own logic lies in a band of 47 um along the north edge. The AXI4-Lite, clock, reset and test pins are on the west edge and the egress summary on the east edge, within the band.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - narrow
   * - outline
     - 784 x 299 um (234,416 um2)
     - 744 x 299 um (222,456 um2)
   * - east edge
     - x = 784 um
     - x = 744 um
   * - partition ``u_pgk``, 85 x 247.68 um
     - lower left corner at x = 12.096 + 91.008k um, y = 4.224 um
     - the same
   * - band of top logic
     - y = 252 to 299 um, full width
     - the same

The origin is the lower left corner of the block. The west, south and north edges and everything placed against them are the same in both revisions.

Pin plan
--------

Every signal pin lies on the block edge. The table gives the pins of each edge, which are the same in both revisions except for the x coordinate of the east pins.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - span (um)
     - content
   * - north
     - 4,352
     - M5
     - x = 13.2 to 728.2
     - crossbar beats of ports ``4k`` to ``4k+3`` straight above ``u_pgk``, crossbar selects and ``xbar_out_ready`` at the center (x = 351.5 to 394.3)
   * - south
     - 4,704
     - M5
     - x = 13.3 to 733.0
     - ingress pins of ports ``4k`` to ``4k+3`` straight below ``u_pgk``
   * - east
     - 480
     - M4 and M6, alternating
     - y = 252.5 to 298.5
     - egress summary
   * - west
     - 136
     - M4
     - y = 20.7 to 287.7
     - ``scan_in`` level with the scan pins of ``u_pg0`` (y = 20.7 to 235.4), then ``scan_out``, AXI4-Lite, ``axi_aclk``, ``scan_en``, ``test_mode``, ``axi_aresetn``, ``rst_n`` and ``clk`` (y = 263.3 to 287.7)

The pin plans are generated CSV files, one for each revision of the top and one for the partition: ``doc/pins/xbs_top_base.csv``, ``doc/pins/xbs_top_narrow.csv`` and ``doc/pins/xbs_port_group.csv``. ``make pin-plan`` writes them with ``checks/pin_plan.py`` from the final DEF of each level, and they are never edited by hand. Each row gives a pin's name, direction, edge, layer, the center of its shape in um and its position along the edge. The exact shapes are in the abstract LEF of each revision.

``make check-pins`` compares the final DEFs of the two revisions. It requires the north, south and west pins to be identical in name, layer, shape and coordinates, and every east pin to lie on the narrow east edge in the same order and on the same layer and shape as in the base revision. In the delivered layouts the east pins also keep their y coordinates, so they move 40 um west with the edge and nothing else changes.

Layers and through-routes
-------------------------

The block routes its signals on M1 to M7. The chip may route over the block on M7 only, in the stripes kept free for its through-routes. The stripes run north to south over the full height, 0.992 um wide every 3.072 um from x = 0, so they hold 16 of every 48 M7 tracks (the tracks at x = 0.016 + 0.064n um that fall within 0.016 to 0.976 um of each period). Their positions are the same in both revisions. The east edge cuts the last stripe to 0.640 um in the base revision and to 0.576 um in the narrow one.

.. list-table::
   :header-rows: 1

   * - revision
     - M7 stripes
     - free M7 tracks
   * - base
     - 256
     - 4,090 of 12,250
   * - narrow
     - 243
     - 3,881 of 11,625

The rest of M7 holds the block's signal wires and its M7 power straps. The abstract LEF of the top has no pin or obstruction in any stripe. M8 and M9 carry only the block's power mesh.

Power
-----

The block has one supply pair, VDD and VSS. Its mesh is vertical on M9 and horizontal on M8, with straps 1.6 um wide at a pitch of 25 um for each rail. The positions below hold in both revisions, counted from the west edge on M9 and from the south edge on M8.

.. list-table::
   :header-rows: 1

   * - rail
     - strap centers
     - M9 straps, base
     - M9 straps, narrow
     - M8 straps
   * - VSS
     - 6.08 + 25n um
     - 32
     - 30
     - 12
   * - VDD
     - 18.58 + 25n um
     - 31
     - 29
     - 12

The supply pins of the abstract are these M9 straps over the full height, and the chip's grid must land on them. The mesh feeds the M7 straps (0.544 um wide, 12.288 um pitch, placed between the reserved stripes), which carry the supply down to the partitions' M6 supply pins and to the band's M5 and M6 straps.

The grid assumes bumps 50 um apart for each rail, each a 16 um pad over every second M9 strap of its net, in rows 50 um apart from y = 25 um. Sign-off feeds each rail at five points along the strap under each pad (96 bumps per rail in the base revision, 90 in the narrow one, generated by ``make bumps`` from the final DEFs into ``signoff/xbs_top.base.bumps.toml`` and ``signoff/xbs_top.narrow.bumps.toml``). The chip's bumps must lie at least as close. The specification's static drop limit of 3% per rail is shared as 2.4% for the top and 0.6% for a partition, since the drops of the two levels add. The figures below are sign-off's static drop at the power of the sustained workload.

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - share
     - run
   * - top, base
     - 1.82%
     - 2.21%
     - 2.4%
     - ``release-1.7-top-base``
   * - top, narrow
     - 1.82%
     - 2.26%
     - 2.4%
     - ``release-1.7-top-narrow``
   * - partition
     - 0.43%
     - 0.50%
     - 0.6%
     - ``release-1.7-pg``

The top and a partition add up to 2.25% (VDD) and 2.71% (VSS) in the base revision and 2.25% and 2.76% in the narrow one, against 3%. Each partition draws 54.9 mW at TT on the sustained workload (``release-1.7-pg``), about 459 mW for the block with the top's own cells, SRAM power estimated as described under Estimates.

Clocks
------

``clk`` is the only clock input, on the west edge at y = 287.724 um on M4. Its tree runs east along the band, and each partition takes ``clk`` on its north edge. The partitions' registers are balanced to the band's registers after the tree. The insertion delay below runs from the ``clk`` pin to the clock pins of the top's registers, as the midpoint of early and late arrival with the 5% derates, in mode ``func``. It comes from the final flow reports of run ``release-1.7`` in each revision.

.. list-table::
   :header-rows: 1

   * - revision
     - corner
     - band registers, min / mean / max (ps)
     - partitions' registers, mean (ps)
     - band's port registers off its mean, at most (ps)
   * - base
     - SS
     - 524.3 / 537.1 / 561.9
     - 550.1
     - 19.8
   * - base
     - FF
     - 343.6 / 357.2 / 382.3
     - 367.4
     - 13.5
   * - narrow
     - SS
     - 555.9 / 572.0 / 585.3
     - 582.7
     - 13.1
   * - narrow
     - FF
     - 353.3 / 370.9 / 381.8
     - 382.0
     - 10.9

The port budgets count from the mean clock arrival at the block's registers, not from the ``clk`` pin. The chip's clock must therefore reach the ``clk`` pin earlier than the registers that talk to the block by the mean insertion delay of the revision and corner, or the difference must come out of the chip's own share of each budget. Note that the narrow revision's insertion delay is 34.9 ps longer at SS and 13.7 ps longer at FF than the base revision's.

The partitions' registers come about 11 to 13 ps (SS) and 10 to 11 ps (FF) after the band's in these reports, because the flow aims the band ahead of them by the difference that sign-off's extraction was measured to add. On sign-off's netlists and parasitics, timed flat, the band's register mean lies 3.2 ps (SS) and 4.8 ps (FF) ahead of the partitions' in the base revision, and 1.1 ps after (SS) and 3.9 ps ahead (FF) in the narrow one. Every partition copy of both revisions is within 10 ps of the band at both corners, the furthest 7.7 ps (base, FF, mode ``shift``).

``axi_aclk`` is a clock output on the west edge at y = 286.764 um on M4. The block divides ``clk`` by two with a clock gate that passes every second rising edge, and forwards the gate's output to the pin, so ``axi_aclk`` runs at 525 MHz (1.904 ns) and is synchronous to ``clk``. The AXI4-Lite master must be clocked by ``axi_aclk`` as received at the pin, never by a copy of ``clk``, because every ``axi_`` port is timed against that pin. The master's own clock tree from the pin to its registers comes out of its 950 ps. ``axi_aclk`` stops while both resets are asserted and can lose one edge when they meet (Interface, section "Both resets"). In scan shift ``scan_en`` opens the divider's gate and ``axi_aclk`` follows ``clk``.

Resets
------

Both resets are active low, may be asserted asynchronously at any time and may be released in either order. Each is released inside the block through a two-flop synchronizer and two further register stages in its own clock domain.

.. list-table::
   :header-rows: 1

   * - reset
     - synchronized to
     - after release
   * - ``rst_n``
     - ``clk``
     - the VOQ clear ends 72 cycles after release, and ``ing_cell_ready`` and ``ing_enq_ready`` stay 0 until then. ``axi_awready``, ``axi_wready`` and ``axi_arready`` stay 0 until 90 or 91 cycles after release
   * - ``axi_aresetn``
     - ``axi_aclk``
     - the AXI readies and response valids fall asynchronously with the pin, and the readies stay 0 for at least the first four ``axi_aclk`` edges after release

In mode ``func`` the wire from each reset pin to its synchronizer is bounded to 952 ps inside the block, and the reset pins have no hold check. The ingress buffer, the data crossbar and the egress reorder buffer must be reset together with ``rst_n``, because the cells in flight are lost. In scan test ``test_mode`` bypasses the synchronizers, and the tester drives both resets in step with ``clk``.

Port budgets
------------

The chip's share of each path is given as the external delay at the pin. The block's share is the period less that delay and the 30 ps setup uncertainty. The minimum external delay is 0 for every port, so the block's hold checks assume that an input changes no earlier than the block's clock edge at the mean arrival of its registers, and that an output need not hold past that edge. Every input is timed as driven by a ``BUFx4f_ASAP7_75t_L`` and every output as loaded by 10 fF, in both modes. Clock uncertainty is 30 ps for setup and 8 ps for hold, and cell and net delays are derated by 5% early and late.

In mode ``func`` ``clk`` runs at 0.952 ns, and ``test_mode`` and ``scan_en`` are held at 0.

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - outside, inputs (ps)
     - outside, outputs (ps)
   * - ``ing_``
     - ``clk``, registers' mean
     - 380
     - 380
   * - ``xbar_beat_``, ``xbar_sel_``
     - ``clk``, registers' mean
     - 
     - 525
   * - ``xbar_out_ready``
     - ``clk``, registers' mean
     - 475
     - 
   * - ``egr_``
     - ``clk``, registers' mean
     - 
     - 430
   * - ``axi_`` (1.904 ns)
     - ``axi_aclk`` at its pin
     - 950
     - 950
   * - ``scan_in``, ``scan_out``
     - ``clk``, registers' mean
     - 380.8 (40%)
     - 380.8 (40%)
   * - ``rst_n``, ``axi_aresetn``
     - asynchronous
     - 952 ps from the pin to the synchronizer, inside
     - 

In mode ``shift`` ``clk`` runs at 10 ns and ``test_mode`` is held at 1. Every input (``scan_en``, ``scan_in``, the resets, ``ing_``, ``xbar_out_ready`` and ``axi_``) and every output but ``axi_aclk`` is timed against ``clk`` at the registers' mean arrival with 4.0 ns (40%) outside. ``scan_en`` is timed rather than held, so the change from shift to capture is covered.

Test
----

Every flop of the block is on one of eight scan chains. Chain ``k`` enters at ``scan_in[k]``, passes through ``u_pg0`` to ``u_pg7`` (in on each partition's west edge, out on its east edge) and returns west through the band to ``scan_out[k]``. Each chain holds about 14,390 flops, 13,661 in the partitions and about 726 in the band. Chains 0, 1 and 2 pass through the three reset synchronizers (``rst_n`` on ``clk``, ``axi_aresetn`` on ``axi_aclk``, and ``axi_aresetn`` on ``clk`` for the divider), which lie in the middle of their chains. Every scan flop of the kit has an inverting output, so the polarity of each chain segment must be taken from the delivered netlist.

.. list-table::
   :header-rows: 1

   * - control
     - scan test
     - functional operation
   * - ``test_mode``
     - 1, bypasses the reset synchronizers
     - 0
   * - ``scan_en``
     - 1 to shift, 0 to capture, opens every clock gate while 1
     - 0

Shift is timed at 100 MHz, and every flop runs on ``clk`` while shifting. The chains are inserted after the floorplan, and the RTL ties ``scan_out`` to 0, so a simulation of the chip's RTL sees no chain.

Delivered views
---------------

``make handoff`` writes the views of the base revision into ``build/handoff/base/``, and ``make handoff OUTLINE=narrow`` those of the narrow revision into ``build/handoff/narrow/``. Both folders hold the same partition.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``xbs_top.odb``, ``xbs_top.def``
     - routed database of the top and its DEF
   * - ``xbs_top.gds``
     - GDS of the top merged with the partition's and the standard cells'
   * - ``xbs_top.lef``
     - abstract of the top, with the M7 stripes open
   * - ``xbs_top.v``
     - netlist of the top, the partitions as instances of ``xbs_port_group``
   * - ``xbs_top_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the top
   * - ``xbs_top_func.sdc``, ``xbs_top_shift.sdc``
     - constraints of each mode
   * - ``xbs_port_group.odb``, ``xbs_port_group.def``
     - routed database of the partition and its DEF
   * - ``xbs_port_group.lef``
     - abstract of the partition
   * - ``xbs_port_group_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views of the partition
   * - ``xbs_port_group.v``, ``xbs_port_group_SS.spef``, ``_TT.spef``, ``_FF.spef``, ``xbs_port_group_func.sdc``, ``xbs_port_group_shift.sdc``
     - netlist, parasitics and constraints of the partition
   * - ``manifest.txt``
     - SHA-256 and size of every file above

The databases can be read by the router only. The DEF beside each carries the same layout for other tools. The kit's extraction rules hold a single model, so the three SPEF files of a level come from one extraction and are identical. The SDC files stand alone and need none of the procedures that the project's constraints source from the sign-off installation. Their port budgets are resolved against the clock pin of the register nearest the mean arrival at every corner of this layout (``-reference_pin``), so they hold for that layout only. The partition's timing views are written one corner in each session, so that the fast view keeps its own clock-to-output, and without the constraints' input drivers, which a view would add to every arc. There is no timing view of the top. The chip times the block from its netlist and parasitics with the partition's views, or flat with the partition's netlist and parasitics as well.

The runs below judge the layouts and the partition's views from which these files are taken.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - result
   * - partition (both revisions)
     - ``release-1.7-pg``
     - SIGNOFF PASS, 28 groups
   * - top, base
     - ``release-1.7-top-base``
     - SIGNOFF PASS, 29 groups
   * - top, narrow
     - ``release-1.7-top-narrow``
     - SIGNOFF PASS, 29 groups

These are the runs of release 1.7 (commit ``866ccb3``). The files of releases 1.0 to 1.4 hold the RTL before the reset and matcher repair and must not be used; those of release 1.5 hold the repaired RTL in a partition over its utilization target, and those of release 1.6 a base revision whose ``scan_out[4]`` misses hold by 1.1 ps when timed flat.

The DEFs and the GDS are copies of the files that these runs read, and the partition's abstract and timing views are those that the top's runs read. Each database is the one that its DEF was written from. The netlists, parasitics, constraints and the top's abstract are written by ``make handoff`` from the same final databases and were not themselves read by sign-off.

Estimates
---------

The kit's SRAM macros (``fakeram7_128x64`` and ``fakeregfile_64x64``, 96 in the block) are placeholders. They have no layout, so the merged GDS holds them as empty cells, to be replaced by the chip's macros. Their timing views are typical only, and every corner times them with the typical view derated by 10% early and late, so the timing of every path through an SRAM is an estimate. Their power model charges a fixed 1.345 pJ on each clock edge whatever the access, plus leakage, so SRAM power is an estimate too. On it the sustained workload draws 2.77 mW per 128x64 against the specification's 2.0 mW and 2.87 mW per 64x64 against 2.5 mW (pending row ``sram-power``). The block's power and the static drop figures above rest on these estimates.

Every other item still open stands in ``signoff/pending`` with its figure.
