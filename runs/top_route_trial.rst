Top routing trial
=================

The top's stages after placement (clock tree balanced to the partitions' insertion delay from their views, repair at SS and FF in both modes, global and detailed routing, fill and GDS merge) were run once on the base outline with the views of the routed partition. The run reached a GDS with no router violation and setup met (+71 ps at SS), but hold is still negative:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - top cells, SLVT
     - 49,042, 1.0%
   * - setup at SS, FF
     - +71.2 ps, +218.3 ps
   * - hold at SS, FF (func), FF (shift)
     - -32.7 ps, -24.4 ps, -24.3 ps
   * - clock latency at SS, port register spread
     - 544 ps mean, 9.8 ps from the mean
   * - router violations
     - 0

The partitions' outputs into the band lost up to 20 ps of hold at the fast corner between global route and the extracted routes, so the next step is hold repair on the routed parasitics as a scripted stage. The narrow outline, sign-off groups on the routed top, drc, lvs, power and IR were not run. The figures come from the layout's own reports of this trial, not from a sign-off run, and the trial's later script changes are not part of the repository yet.
