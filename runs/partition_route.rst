Partition routing
=================

The partition was taken from placement to GDS at 85 x 240 um (run ``pg-route-240``). After the tree the worst hold at FF was -40.4 ps with 7,897 hold buffers capped by the repair limit, because the scan chains crossed clock branches. Re-ordering each chain by clock branch, keeping its flops and ports, brought the hold buffers to about 1,200. The 16 SRAM clock gates were left to the tree builder at first and came out as ICGx1 with 310 ps slew. They are now taken off the clock while the tree is built, sized to ICGx8DC and hung on the tree through a buffer each.

The lower VOQ memories stood off the M4 track grid, and the router found no access point for their pins (``[ERROR DRT-0073] No access point``). Both VOQ memories now stand on the 2.16 um macro grid, and the two retry rows, which abutted and left four M4 spacing markers, stand one grid step apart. The platform's global-route adjustment of 0.25 on every layer overflowed on 111 edges; per-layer adjustments (M2 0.3, M3 0, M4 0.1, M5 0, M6 0.05) gave no overflow, and detailed routing ended with no marker.

The first sign-off run of groups placement, routing, slack, clocks and electrical failed ``electrical`` with ``port_buffers: 98 ports meet logic with no buffer or pad between``. Port buffers after the chain re-ordering cleared it, and all five groups passed on that layout:

.. list-table::
   :header-rows: 1

   * - figure
     - ``pg-route-240``
   * - setup at SS, TT, FF
     - +71.0, +132.3, +163.0 ps
   * - hold at FF, SS, TT
     - +8.6, +21.8, +13.7 ps
   * - clock latency, skew, slew
     - 257 ps, 27.3 ps, 30.4 ps
   * - port register skew
     - 16.3 ps (at most 30)
   * - router violations
     - 0
   * - utilization
     - 60.27%

Utilization stood above the 60% target, and the per-VOQ number guard was still to come, so the partition grew to 85 x 245.76 um (run ``pg-route-245``). Its flow reports 58.5% utilization, setup +99 ps at SS, hold +6.5 ps at FF in both modes and no router violation. The sign-off groups were not run again on that layout, and drc, lvs, power, ir and the gate simulations have not been run on either.
