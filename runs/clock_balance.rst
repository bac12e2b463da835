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
