Clock balance across the hierarchy
==================================

The tree builder takes each partition's clock pin as a sink with the insertion delay of its slow view, which is that of the partition's latest register. The partition's registers lie on average 10.4 ps below that at SS and 8.6 ps at FF (``xbs_port_group_SS.clock`` and ``_FF.clock``, written with the views of run ``pg-signoff-5``), and the builder itself lands the band's registers a few picoseconds early. After the tree of commit ``bbd1f0a`` the band's register mean was 9.2 ps ahead of the partitions' in the base outline and 18.7 ps ahead in the narrow one, at SS. The narrow outline's flat hold miss at ``scan_out[2..4]`` came from that lead.

Each stage of the top now writes ``reports/STAGE.balance``: the band's register mean at every scene, each partition's register mean (pin arrival, plus the view's ``max_clock_tree_path`` at the pin's slew, less the registers' mean below the latest) and the difference. The window is 10 ps for every partition copy at every scene, held by ``make check-flow`` on the final report and by the flat timing check on the extracted netlists.

Fix
---

The timing repair stage starts with two steps on the tree, both judged at SS and FF together by the larger of the two errors.

#. Each partition whose registers come more than 2 ps earlier than the latest partition's gets a slower buffer at its pin, by resizing the buffer that drives the pin alone or by a new buffer before the pin.
#. Each branch where the band's part of the tree leaves the trunk to the partitions (three in each outline) gets either a smaller cell at its root or a buffer before it, whichever leaves the smaller error, and then up to two more buffers while the error exceeds 2 ps.

Masters are the LVT and SLVT buffers from ``BUFx2`` to ``BUFx12f``. The tree builder's own insertion-delay handling stays as it is.

Results
-------

Offsets are the band's register mean less a partition copy's, the worst copy in brackets, in ps, from the flow's reports of commit ``bbd1f0a``.

.. list-table::
   :header-rows: 1

   * - outline, stage
     - SS
     - FF
   * - base, after the tree
     - -9.2 (-12.5)
     - not reported
   * - base, balanced
     - +2.1 (+3.2)
     - -1.4 (-5.5)
   * - base, final
     - +0.3 (+1.8)
     - -2.6 (-8.1)
   * - narrow, after the tree
     - -18.7 (-23.8)
     - not reported
   * - narrow, balanced
     - +5.9 (+11.4)
     - -8.6 (-13.1)
   * - narrow, final
     - +3.1 (+10.7)
     - -10.6 (-17.5)

The base outline holds the window at both corners. The narrow outline does not. Its partitions' clock pins hang about 25 ps deeper in the trunk than in the base outline (pin arrivals of 286 to 298 ps at SS against 265 to 274 ps), and that trunk is mostly wire, whose delay is the same at both corners under the one set of RC rules, while the band's branches are mostly cells, which speed up by a third at FF. A branch delay that is right at SS is therefore 14 ps short at FF, and every cell that the balance step can add moves both corners together. The step was run in three forms on these layouts: at SS alone, inside the tree stage (base global route -6.4 ps at FF, worst copy -11.7 ps; narrow not completed), at both corners on the band's branches alone (the narrow outline's largest branch 5.1 ps late at SS and 11.5 ps early at FF), and in the form above. None brings the narrow outline's FF offset within 10 ps, and the miss stays listed in the pending rows with its figure.

Flat check
----------

The flat timing check reads the netlists and SPEF files that the sign-off runs extracted and averages the clock arrival over every register of the band and of each partition copy. It shows the band later than the flow's reports do, in both outlines and at both corners:

.. list-table::
   :header-rows: 1

   * - outline
     - SS, flow
     - SS, flat
     - FF, flow
     - FF, flat
   * - base (``top-signoff-base-4``)
     - +0.3 (+1.8)
     - +12.0 (+14.3)
     - -2.6 (-8.1)
     - +6.1 (+14.7)
   * - narrow (``top-signoff-narrow-4``)
     - +3.1 (+10.7)
     - +15.4 (+21.3)
     - -10.6 (-17.5)
     - -1.9 (-9.2)

The difference is 12 ps at SS and 8.7 ps at FF in both outlines, so it is a bias between the router's extraction and sign-off's on the band's tree, with the partitions' own trees taken from their views in the flow and from their extracted netlists in the flat check. Flat setup and hold pass in both outlines at both corners (base hold +5.1 ps func and +4.5 ps shift, narrow +0.7 ps in both modes), so the narrow outline's hold miss at ``scan_out[2..4]`` is gone, but the offset misses its window of 10 ps. The next step is to aim the balance at the partitions' mean less these measured differences, and to judge it with the flat check. The layouts of this commit were not rebuilt for it, since each top sign-off run takes over three hours.

Not tried: repeaters on the trunk's long wires, which would make the partitions' side scale with the corner as the band's does, and moving the band's branches deeper into the trunk.

Aimed at sign-off
-----------------

Three changes followed from the flat check and from the arrivals along the tree, which were read on the final narrow layout of commit ``bbd1f0a`` at SS and FF with the router's extraction:

.. list-table::
   :header-rows: 1

   * - part of the clock path, narrow outline
     - SS (ps)
     - FF (ps)
     - FF / SS
   * - trunk wire, 100 um between two tree buffers
     - 18.8
     - 19.0
     - 1.01
   * - LVT tree buffer (``BUFx24``) or inverter (``INVx13``)
     - 16 to 42
     - 9 to 25
     - 0.53 to 0.60
   * - band branch below its root, LVT cells (three branches)
     - 315 to 320
     - 178 to 192
     - 0.56 to 0.60
   * - partition pin to its registers' mean (view)
     - 260
     - 161
     - 0.62
   * - band branch below its root, base outline, mostly SLVT cells
     - 295 to 299
     - 183 to 187
     - 0.61 to 0.63

#. The balance aims the band's register mean at the partitions' mean less the bias that the flat check measured (``balance_signoff_bias``, 12.0 ps at SS and 8.7 ps at FF), and its reports add the bias back, so that ``reports/STAGE.balance`` and ``check-flow`` give the offset that sign-off is expected to see.
#. The top's clock buffers and inverters are made SLVT after the tree (``balance_tree_vt``). Below their pins the partitions' registers come 0.62 times as late at FF as at SS, as the band's do behind SLVT cells, while behind LVT cells the band came only 0.57 times as late. That difference put the narrow outline's band 15 ps apart between the corners once balanced at SS. The swap touched 153 cells in the base outline and 422 in the narrow one.
#. Every partition pin gets a buffer of its own beside it, unless a buffer already drives it alone, and each of these drivers is sized so that its partition comes nearest the latest partition at its strongest driver. Where a driver weakened that far still misses by more than the tolerance, a second buffer goes at the pin and the driver keeps its size. The band's branches then get up to three buffers before a root is resized. A weak root or driver slows its branch by the slew of its load, which scales less with the corner than a buffer's delay does, and the first version had weakened the largest narrow branch to ``BUFx2`` (8.4 ps late at SS, 5.0 ps early at FF).

The flow's figures, band minus partitions with the sign-off bias added and the worst copy in brackets, in ps:

.. list-table::
   :header-rows: 1

   * - outline, stage
     - SS
     - FF
   * - base, balanced (bias only)
     - +2.3 (+3.7)
     - +3.2 (+7.1)
   * - narrow, balanced (bias only)
     - +4.5 (+9.9)
     - -6.6 (-9.5)
   * - base, balanced
     - -2.2 (-5.3)
     - +1.9 (+5.3)
   * - narrow, balanced
     - -2.3 (-3.4)
     - -2.7 (-6.3)
   * - base, final
     - -2.6 (-6.1)
     - +1.6 (+3.4)
   * - narrow, final
     - -1.9 (-4.5)
     - -2.8 (-7.9)

The layouts of commit ``688d4c6`` were extracted and timed by sign-off (``--only parasitics,slack,clocks``, folders ``xbs_top-base-bal`` and ``xbs_top-narrow-bal``, runs ``top-balance-base`` and ``top-balance-narrow``; the clocks group was stopped unfinished). Parasitics and slack passed in both outlines, with hold at +7.3 ps (base) and +4.9 ps (narrow) at FF in both modes, from the timing reports, against +6.7 ps and +1.1 ps before. The flat check on those netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - outline
     - SS, before
     - SS, now
     - FF, before
     - FF, now
     - flat hold, now
   * - base
     - +12.0 (+14.3)
     - -4.8 (-7.8)
     - +6.1 (+14.7)
     - -0.1 (-7.1)
     - +6.3 ps
   * - narrow
     - +15.4 (+21.3)
     - -4.4 (-9.1)
     - -1.9 (-9.2)
     - -4.7 (-12.4)
     - +3.8 ps

::

   PASS clock offset func SS: band mean 538.8 ps over 5741 registers, partitions' mean 543.2 ps, band minus partitions -4.4 ps, worst copy -9.1 ps (window 10 ps)
   FAIL clock offset func FF: band mean 365.4 ps over 5741 registers, partitions' mean 370.2 ps, band minus partitions -4.7 ps, worst copy -12.4 ps (window 10 ps)
   FAIL hold func FF: worst slack 3.8 ps, total 0.0 ps, 0 failing endpoints (propagated clocks), but the clock offset is over its window

The base outline is within the window at both corners, every copy included. In the narrow one the means are, but at FF the four east copies come 10 to 12 ps later than the band, against 2 ps or less for the west ones. The flow saw the same split at 5 to 6 ps. The east copies hang behind the trunk's longest nets (229 um into the east leaf buffers, 178 um in the west), and sign-off's extraction makes the band's offset to them larger by about 4 ps more than the bias allows for. The miss stays in the pending rows with its figure. Not tried: repeaters on the two longest trunk nets, which would shrink the wire that the extractions disagree on, and a bias per copy, which would follow one layout only.

Like with like
--------------

The narrow outline's release layout (commit ``d37e76b``, run ``release-top-narrow``) was timed again at SS and FF with the sign-off parasitics, with the router's extraction and with the placement estimate that the balance step uses, and the clock arrivals were read at every pin from the clock port down to each partition pin. Three findings:

#. The split between the copies is already in the flow's own figures. At the stage where the balance runs, the narrow outline's east copies came 4 to 8 ps later than the west ones at FF while the two sides met at SS. The east partitions hang behind more trunk wire (the east inverter pair alone spans 76 um more, and the net into the east leaf buffers runs 106 um out and 75 um back), and the west ones make up for it with weaker pin drivers. Wire delay is the same at both corners, while a cell's is 0.6 times as long at FF, so a driver chosen to meet at SS leaves the wire-heavy side late at FF. With one master per pin, the balance could only share that error between the corners.
#. The partitions' own trees add the same to every copy: flat, the registers of each copy lie 151 ps after its pin at FF, whatever its pin's slew. The partition's views keep their own corners, as they are written one corner a session: the fast view's clock-to-output at ``cfg_rsp_tag`` starts at 191 ps against 322 ps in the slow view, and its longest clock path at 162 to 183 ps against 258 to 301 ps.
#. Sign-off's parasitics put every clock pin of the top 10 to 14 ps later than the router's extraction at FF, and the east partition pins about 3.3 ps later again than the west ones. The difference sits on the long trunk nets (1.9 ps on the west net into the level-5 buffer and 3.6 ps on the east one).

Changes, in ``flow/xbs_top_balance.tcl`` and the timing repair stage:

#. Every partition pin gets a driver of its own, placed at a distance from its pin along the row (0, 15, 30, 45, 60 or 80 um, away from the net's source) as well as sized. The master sets a cell delay, which scales with the corner as the partitions' trees do, and the distance sets a wire delay, which does not, so a path with less trunk wire than another makes it up in wire and one with fewer cells in cells. The tree builder's own buffers are never moved.
#. The slow and fast targets are chosen for all partitions together: of the pairs of means that the trials give, the earliest that every partition comes within half the tolerance of. The earlier form took the latest mean of each corner on its own, which no single driver could meet at both.
#. The band's branches aim at the middle of the partitions' range rather than at their mean, since the window is judged on the worst copy.
#. Both steps run twice, since the band's buffers and resized roots change the load on the trunk that the partitions hang from.

The flow's figures, band minus each copy with the sign-off bias added, worst copy first and the range after it, in ps:

.. list-table::
   :header-rows: 1

   * - outline, stage
     - SS, before
     - SS, now
     - FF, before
     - FF, now
   * - base, balanced
     - -5.3
     - +1.3 (-1.1 to +1.3)
     - +5.3
     - +4.8 (+1.8 to +4.8)
   * - base, final
     - -6.1
     - -3.9 (-3.9 to +1.3)
     - +3.4
     - +4.1 (+1.0 to +4.1)
   * - narrow, balanced
     - -3.4
     - +2.9 (-1.7 to +2.9)
     - -6.3
     - -1.8 (-1.8 to 0.0)
   * - narrow, final
     - -4.5
     - -8.0 (-8.0 to +1.2)
     - -7.9
     - -5.8 (-5.8 to -1.1)

In the narrow outline the copy that ends latest is now a west one (``u_pg2``, whose driver stands 30 um from its pin), at SS, and the east copies stay within 3.3 ps at FF. The partition targets moved 13 to 18 ps later at SS, since the wire-heavy copies can only meet the others by adding cell delay too, and the band's branches got one or two buffers more. The tree's mean insertion delay at SS rose from 519 to 544 ps (base) and from 525 to 541 ps (narrow), and the top has 283 and 256 cells more. ``make check-flow`` passes in both outlines, setup at SS +65.3 ps (base) and +51.9 ps (narrow), hold +15.0 ps at FF in both.

The layouts were extracted and timed by sign-off (``--only parasitics,slack``, folders ``xbs_top-base-lwl`` and ``xbs_top-narrow-lwl``, runs ``top-like-base`` and ``top-like-narrow``): both groups passed in both outlines, setup +69.5 ps (base) and +54.7 ps (narrow), hold +6.6 ps and +3.6 ps. The flat check on those netlists and parasitics, band minus partitions with the worst copy in brackets:

.. list-table::
   :header-rows: 1

   * - outline
     - SS, before
     - SS, now
     - FF, before
     - FF, now
     - flat hold, now
   * - base
     - -4.8 (-7.8)
     - -2.9 (-8.1)
     - -0.1 (-7.1)
     - +3.9 (+6.3)
     - +5.5 ps
   * - narrow
     - -4.4 (-9.1)
     - -2.8 (-7.7)
     - -4.7 (-12.4)
     - -2.6 (-5.1)
     - +1.8 ps

::

   PASS clock offset func SS: band mean 555.0 ps over 5741 registers, partitions' mean 557.8 ps, band minus partitions -2.8 ps, worst copy -7.7 ps (window 10 ps)
   PASS clock offset func FF: band mean 373.3 ps over 5741 registers, partitions' mean 375.9 ps, band minus partitions -2.6 ps, worst copy -5.1 ps (window 10 ps)
   PASS hold func FF: worst slack 1.8 ps, total 0.0 ps, 0 failing endpoints (propagated clocks)

Every copy of both outlines now lies within the window at both corners and in both modes (shift: narrow -7.9 ps at SS, -5.3 ps at FF), and the pending row of the flat offset goes. The narrow east copies at FF moved from -10.8 to -12.4 ps to -1.0 to -4.0 ps. The latest copies are now the two whose drivers stand 30 and 45 um from their pins in the narrow outline (``u_pg2``, ``u_pg3``) and the 45 um one of the base outline (``u_pg2``, -8.1 ps at SS): the routed wire of a moved driver came out slower against the placement estimate than the trunk's did, so the wire knob has its own error of 2 to 3 ps. Flat hold in the narrow outline fell from +3.8 to +1.8 ps and flat setup from +67.0 to +43.3 ps, both still met; sign-off's own hold margin there fell from +4.9 to +3.6 ps.
