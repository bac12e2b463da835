Top hold at the straight ports
==============================

The routing trial of the top met setup but missed hold at SS and FF. Rebuilt with the routed hold repair stage (``route-repair-top``), the misses stayed where they were, because every failing end was a partition input on a net that runs straight from a south port to the partition pin (``ing_cell_data``, ``ing_enq_*``). Those nets have no row beside them and are left untouched by repair. Their budget counts from the mean clock arrival of the band's registers, while the partition's port registers are clocked from its own pin.

.. code-block:: text

   u_pg5/ing_cell_data[311] (xbs_port_group)  537.30  505.11  -32.18 (VIOLATED)   func_SS
   u_pg3/ing_cell_data[7] (xbs_port_group)    352.72  327.87  -24.85 (VIOLATED)   func_FF

Diagnosis
---------

The crossbar beats are the mirror case: they leave the partitions and run straight to the north ports, so they want the partitions clocked late where the ingress pins want them early. The clock paths to the band's registers and to a partition pin part after about 100 ps at FF, so the 5% derates and the 8 ps uncertainty put about 30 ps between the two, and the band's tree, which runs through clock gates, scales from SS to FF by 0.71 against 0.63 for the partition's. A lead that balances the two sides at SS is therefore about 50 ps at FF. The runs below moved the partitions' clock pins ahead of the band with pin latencies that the tree builder builds as skew, and gave the partition hold budgets on its straight pins.

.. list-table::
   :header-rows: 1

   * - run
     - partition lead at the tree (ps)
     - partition hold budget (ps)
     - partition cells, use
     - top hold SS / FF (ps)
     - failing ends
   * - ``top-hold-0``
     - -12 to -23
     - none
     - 40,592, 58.5%
     - -32.2 / -24.8
     - ingress inputs
   * - ``top-hold-40``
     - +15 to +20
     - none
     - 40,592, 58.5%
     - +0.7 / -13.8
     - ingress inputs
   * - ``top-hold-60``
     - +39 to +43
     - none
     - 40,592, 58.5%
     - -17.0 / -21.4
     - crossbar beats
   * - ``top-hold-40-b25``
     - +9 to +18
     - -25 ingress in, -30 all outputs
     - 42,867, 59.6%
     - +16.2 / -9.0
     - crossbar beats
   * - ``top-hold-40-b40``
     - +23 to +27
     - -40 ingress in, -50 all outputs
     - 45,597, 60.6%
     - +10.3 / -25.8
     - crossbar beats
   * - ``top-hold-0-b40``
     - -23 to -25
     - -40 ingress
     - 42,250, 59.4%
     - +0.1 / -21.0
     - ingress inputs
   * - ``top-hold-0-b80``
     - -24 to -33
     - -80 ingress in, -40 ingress out
     - 44,027, 59.8% (247.68 um tall)
     - +26.3 / -6.1
     - ``u_pg0/scan_in[3]``
   * - ``top-route-base``
     - -14 to -30
     - as above, and -80 on the scan inputs
     - 44,435, 59.8%
     - +23.7 / +15.0
     - none

A lead of 70 ps came out at 53 to 61 ps and stopped at the tree's balance check. Letting the crossbar beats take port buffers and repair in the band (lead 40) stopped timing repair at its buffer limit, after 16,011 hold buffers on 7,460 ends. The budgets of ``top-hold-40-b40`` took the partition over its 60% and its setup slack down to +30 ps. The tree's lead also moved by up to 10 ps from one run to the next for the same setting.

With no lead the crossbar beats kept +11 ps at FF. The ingress pins at FF then needed about 70 ps of hold margin inside the partition, of which a budget of -40 ps bought nothing, because the partition's input paths already met it with 8 ps to spare. The tree is therefore built without a lead, and the partition keeps a hold budget of -80 ps on its ingress inputs and -40 ps on its ingress outputs. That took it to 60.2% at 245.76 um, so it grew to 85 x 247.68 um (59.8%) and the outline to 784 x 299 um. The last miss was the scan input of ``u_pg0``, which also runs straight from a west port, and the scan inputs took the same budget. The base and narrow outlines then routed with positive hold in every mode, and the hold repair stage on the routed database lifted the fast corner from +5.3 to +15.0 ps.

.. code-block:: text

   9_detail_route   setup_wns_func_SS_ns 0.0555  hold_wns_func_SS_ns 0.0169  hold_wns_func_FF_ns 0.0053
   10_route_repair  setup_wns_func_SS_ns 0.0555  hold_wns_func_SS_ns 0.0237  hold_wns_func_FF_ns 0.0150

The straight ports still have no buffer at the top, which sign-off's electrical check fails (see :doc:`top_signoff`).

The figures are the layout's own reports after routing and extraction, at the corner and mode named, from runs on commit ``7920710`` with the changes described here. ``top-route-base`` is commit ``058ddf3``, and its narrow twin ``top-route-narrow`` routed at +90.1 ps setup and +15.0 ps hold.
