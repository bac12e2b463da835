Whole sign-off runs of the partition
====================================

``pg-signoff-1`` was the first whole ``signoff run signoff/xbs_port_group.toml -j 4 --record`` on the routed partition of 85 x 245.76 um (40,592 cells, the layout of ``pg-route-245``), in modes ``func`` and ``shift`` at every corner. It took 59 minutes. Every group that reads the RTL, the netlists, the layout or the timing passed, and two failed:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 3211 s
           fail drop/VDD: 0.65657 % (at most 0.6), 4.6 mV at rebuffer1844 (65.502, 231.39)
           fail drop/VSS: 0.80871 % (at most 0.6), 5.66 mV at _40053_ (65.934, 231.66)
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row xbs_port_group:record: remove the row
   figures: ... setup_slack_ns=0.10103 hold_slack_ns=0.007421 power_mw=55.054 ...
   SIGNOFF FAIL xbs_port_group-base (not signed off): 26 passed; failed: ir, record

The record row had been listed until the first run with ``--record`` wrote ``runs/signoff.csv``, and was removed. The drop map from the run's node voltages, binned at 5 um, showed the worst drop in one column at x = 60 to 70 um and y = 170 to 236 um, the shared channel between the retry SRAMs of ports 2 and 3 (about 5.6 mV against 1 to 2 mV elsewhere). The channel is 10.5 um wide and packs logic at 80% of its rows, but the core grid kept only one M5 strap pair in it, because pdngen drops the core straps that fall inside an SRAM's halo. The core M5 pitch went from 5.4 to 3.6 um, which leaves three pairs in each shared channel. The partition then routed with no router violation (run ``top-hold-0-b80`` in :doc:`top_hold`).

.. list-table::
   :header-rows: 1

   * - figure
     - ``pg-signoff-1``
   * - setup slack, worst over modes and corners
     - +101 ps
   * - hold slack, worst
     - +7.4 ps
   * - power, workload ``test=workload``, typical corner
     - 55.1 mW
   * - static drop, VDD and VSS
     - 0.66%, 0.81% (limit 0.6%)
   * - groups passed
     - 26 of 28 judged

The passing groups were lock, placement, size, structure, design, equiv, crossings, lvs, rtl, parasitics, electrical, slack, corners, grid, routing, macros, power, coverage, bench, gatesim, drc, mutants, exceptions, clocks, constrained and sdc. N/A: frozen, antenna (the kit has no antenna rules), rebuilt, levels, goals and faults.

``pg-signoff-2`` ran the same command on the partition of commit ``058ddf3`` (85 x 247.68 um, 44,435 cells, with the M5 straps at 3.6 um and the hold budgets on its straight pins). It took 76 minutes beside the top's run. VSS now passes and VDD is still 0.02% over:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 3777 s
           fail drop/VDD: 0.62071 % (at most 0.6), 4.34 mV at _51284_ (60.453, 187.65)
   figures: ... setup_slack_ns=0.098402 hold_slack_ns=0.007108 power_mw=56.363 ...
   SIGNOFF FAIL xbs_port_group-base (not signed off): 26 passed; failed: ir

.. list-table::
   :header-rows: 1

   * - figure
     - ``pg-signoff-1``
     - ``pg-signoff-2``
   * - setup slack, worst over modes and corners
     - +101 ps
     - +98.4 ps
   * - hold slack, worst
     - +7.4 ps
     - +7.1 ps
   * - power, workload ``test=workload``, typical corner
     - 55.1 mW
     - 56.4 mW
   * - static drop, VDD and VSS (limit 0.6%)
     - 0.66%, 0.81%
     - 0.62%, within
   * - groups failed
     - ir, record
     - ir

The worst VDD point now lies at the foot of the lower retry SRAM pair of port 2, next to the channel. The drop in that corner has not been worked on further, and it stays listed.

Rebuilt partition
-----------------

``pg-signoff-5`` is ``signoff run signoff/xbs_port_group.toml -j 8 --record`` at commit ``4a2a930``, on the partition rebuilt from an empty build folder on a new machine with eight threads. It ended in SIGNOFF PASS after 27 minutes, 28 groups passed, while the two top layouts were being built beside it. Every figure that it recorded is equal to that of ``pg-signoff-4`` (setup +83.5 ps, hold +5.3 ps, 56.2 mW, 44,207 cells), so ``runs/signoff.csv`` did not change. The views of this build also write the registers' mean clock arrival below the latest for each corner, which the top's clock balance reads:

.. list-table::
   :header-rows: 1

   * - corner
     - registers
     - mean arrival (ps)
     - latest (ps)
     - mean below latest (ps)
   * - SS
     - 13,621
     - 241.4
     - 251.8
     - 10.4
   * - TT
     - 13,621
     - 182.2
     - 190.3
     - 8.1
   * - FF
     - 13,621
     - 148.5
     - 157.1
     - 8.6
