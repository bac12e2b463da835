Runs
====

One row per run that decided something. Slacks are at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty, before the clock tree (ideal clocks), in mode ``func``. Hold is not judged before the clock tree. Overflow comes from a trial global route where one was made. Router violations are the detailed router's own count.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - ``pg-trial-20``
     - partition, 85 x 263.52 um, 20 entries
     - detailed placement
     - +135
     - 0
     - not judged
     - not run
     - not run
     - 8,134
     - :doc:`partition_sizing`
   * - ``pg-sizing``
     - partition, 10 to 14 entries
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 5,980 to 6,200
     - :doc:`partition_sizing`
   * - ``pg-place-13``
     - partition, 85 x 240 um, 13 entries
     - detailed placement
     - +163
     - 0
     - not judged
     - not run
     - not run
     - 7,342
     - :doc:`partition_sizing`
   * - ``top-place-base``
     - top, 784 x 292 um
     - detailed placement with scan
     - +120
     - 0
     - not judged
     - 330 tracks on 322 gcell edges (trial, before scan)
     - not run
     - 6,448
     - :doc:`top_placement`
   * - ``top-place-narrow``
     - top, 744 x 292 um
     - detailed placement with scan
     - +101
     - 0
     - not judged
     - not run
     - not run
     - 6,282
     - :doc:`top_placement`
   * - ``pg-route-240``
     - partition, 85 x 240 um, before the number guard
     - GDS, sign-off groups placement, routing, slack, clocks, electrical
     - +71 (sign-off, extracted)
     - 0
     - +8.6 ps at FF
     - none
     - 0
     - 7,948
     - :doc:`partition_route`
   * - ``pg-route-245``
     - partition, 85 x 245.76 um, with the number guard
     - GDS and views
     - +99 (flow, extracted)
     - 0
     - +6.5 ps at FF
     - none
     - 0
     - 7,894
     - :doc:`partition_route`
   * - ``top-route-trial``
     - top, 784 x 297 um, with the routed partition's views
     - GDS, trial of the stages still being brought up
     - +71 (flow, extracted)
     - 0
     - -33 ps at SS, -24 ps at FF (TNS -25 and -14 ps)
     - none reported
     - 0
     - 6,438
     - :doc:`top_route_trial`

The run ``own-checks`` held each of the project's own checks to broken and missing inputs and found two that passed a bad input, since fixed (:doc:`own_checks`). It judged the checks rather than a layout, so it has no row above.
