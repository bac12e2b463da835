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
   * - ``pg-signoff-1``
     - partition, 85 x 245.76 um, the layout of ``pg-route-245``
     - whole sign-off run, both modes, every corner
     - +101 (sign-off)
     - 0
     - +7.4 ps
     - none
     - 0
     - 7,894
     - :doc:`partition_signoff`
   * - ``top-hold-0`` to ``top-hold-0-b80``
     - top, 784 x 297 um, and the partition with hold budgets on its straight pins
     - GDS, eight runs with tree leads and partition budgets
     - +20 to +65 (flow, extracted)
     - 0
     - -32 to +26 ps at SS, -26 to -6 ps at FF
     - none
     - 0
     - 6,400 to 6,600
     - :doc:`top_hold`
   * - ``top-route-base``
     - top, 784 x 299 um, with the routed partition of 85 x 247.68 um
     - GDS, hold repair on the routed database
     - +55.5 (flow, extracted)
     - 0
     - +23.7 ps at SS, +15.0 ps at FF
     - none
     - 0
     - 6,507
     - :doc:`top_hold`
   * - ``top-route-narrow``
     - top, 744 x 299 um, the same netlist and partition
     - GDS, hold repair on the routed database
     - +90.1 (flow, extracted)
     - 0
     - +25.8 ps at SS, +15.0 ps at FF
     - none
     - 0
     - 6,557
     - :doc:`top_hold`
   * - ``pg-signoff-2``
     - partition, 85 x 247.68 um, commit ``058ddf3``
     - whole sign-off run, both modes, every corner
     - +98.4 (sign-off)
     - 0
     - +7.1 ps
     - none
     - 0
     - 8,234
     - :doc:`partition_signoff`
   * - ``top-signoff-base``
     - top, 784 x 299 um, commit ``058ddf3``
     - whole sign-off run, stopped after 112 minutes (clocks timed out); drc and ir run again alone
     - +60.6 (sign-off)
     - 0
     - +4.2 ps at FF
     - none
     - 0
     - 6,507
     - :doc:`top_signoff`
   * - ``top-signoff-narrow``
     - top, 744 x 299 um, commit ``058ddf3``
     - sign-off run stopped after 50 minutes
     - met (slack group passed)
     - 0
     - met (slack group passed)
     - none
     - not reached
     - 6,557
     - :doc:`top_signoff`
   * - ``pg-signoff-3``
     - partition, 85 x 247.68 um, M5 straps offset, commit ``5e9a2d1``
     - whole sign-off run, both modes, every corner
     - +83.5 (sign-off)
     - 0
     - +5.3 ps
     - none
     - 0
     - 8,233
     - :doc:`top_port_buffers`
   * - ``pg-signoff-4``
     - the same layout, commit ``cd4491b``
     - whole sign-off run: SIGNOFF PASS
     - +83.5 (sign-off)
     - 0
     - +5.3 ps
     - none
     - 0
     - 8,233
     - :doc:`top_port_buffers`
   * - ``pg-signoff-5``
     - the same layout rebuilt from a clean build folder on another machine, commit ``4a2a930``
     - whole sign-off run with ``-j 8``, 27 minutes: SIGNOFF PASS, figures equal to ``pg-signoff-4``
     - +83.5 (sign-off)
     - 0
     - +5.3 ps
     - none
     - 0
     - 8,233
     - :doc:`partition_signoff`
   * - ``bench-tails``
     - bench, ``test=overtake`` and the AXI turn in ``test=registers``, on the RTL and on faulty copies
     - bench runs and the sign-off's bench, design, coverage and mutants groups
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`bench_tails`
   * - ``top-route-base-2``
     - top, 784 x 299 um, port buffers, commit ``35abb3b``
     - GDS
     - +83.1 (flow, extracted)
     - 0
     - +15.0 ps at FF
     - none
     - 0
     - 7,367
     - :doc:`top_port_buffers`
   * - ``top-route-narrow-2``
     - top, 744 x 299 um, port buffers, commit ``35abb3b``
     - GDS
     - +52.4 (flow, extracted)
     - 0
     - +15.0 ps at FF
     - none
     - 0
     - 7,266
     - :doc:`top_port_buffers`
   * - ``top-signoff-base-2``
     - top, 784 x 299 um, layout of ``35abb3b``, run at ``bd8e502``
     - whole sign-off run, 3 h 24 min: 28 groups passed, levels failed (no partition report when the run began; passed when run alone afterwards); ir run again alone: 1.35% and 1.81%
     - +83.3 (sign-off)
     - 0
     - +4.6 ps
     - none
     - 0
     - 7,367
     - :doc:`top_signoff`
   * - ``top-signoff-narrow-2``
     - top, 744 x 299 um, layout of ``35abb3b``
     - sign-off run stopped after 89 minutes; the 20 groups that reported passed
     - +58.5 (sign-off reports)
     - 0
     - +1.2 ps at FF
     - none
     - not reached
     - 7,266
     - :doc:`top_signoff`

   * - ``top-balance``
     - top, both outlines, clock balance after the tree, commit ``bbd1f0a``
     - GDS
     - +42.3 base, +49.4 narrow (flow, extracted)
     - 0
     - +15.0 ps at FF (flow)
     - none
     - 0
     - 7,304 and 7,298
     - :doc:`clock_balance`
   * - ``rebuild-b``
     - both levels and outlines rebuilt from a fresh clone of ``bbd1f0a``
     - GDS
     - the same
     - 0
     - the same
     - none
     - 0
     - the same
     - :doc:`repeatable_builds`
   * - ``top-signoff-base-3``, ``top-signoff-narrow-3``
     - top, both outlines, layouts of ``bbd1f0a``
     - stopped: base by the kernel for lack of memory after 13 minutes, narrow after 52 minutes with 21 groups passed
     - 
     - 
     - +1.1 ps at FF (narrow)
     - 
     - 
     - 
     - :doc:`top_signoff`
   * - ``top-signoff-base-4``
     - top, 784 x 299 um, layout of ``bbd1f0a``, run at ``a7ab09f``
     - whole sign-off run, 2 h 21 min beside the narrow run: 28 groups passed, design failed on the bench's SRAM clock counters
     - +47.1 (sign-off)
     - 0
     - +6.7 ps
     - none
     - 0
     - 7,304
     - :doc:`top_signoff`
   * - ``top-signoff-narrow-4``
     - top, 744 x 299 um, layout of ``bbd1f0a``, run at ``7399a54``
     - whole sign-off run, 2 h 22 min: 28 groups passed, design failed as in the base run
     - +47.8 (sign-off)
     - 0
     - +1.1 ps
     - none
     - 0
     - 7,298
     - :doc:`top_signoff`
   * - ``top-bench-base``, ``top-bench-narrow``
     - the groups that read the bench, again on the bench without the counters, commit ``f446f68``
     - design, bench, coverage and gatesim passed in both outlines (SIGNOFF PARTIAL, as for any partial run); power and mutants not run again
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`top_signoff`
   * - ``sram-clocks-1``
     - SRAM clocks counted over the sustained workload, against the floor of the placeholder Liberty
     - bench run ``test=workload`` with the counters of ``checks/sram_clocks.sv``
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`sram_power`
   * - ``top-balance-base``, ``top-balance-narrow``
     - top in both outlines, balance aimed at sign-off's offsets, commit ``688d4c6``
     - routed; sign-off groups parasitics and slack passed (clocks stopped unfinished); flat check within 10 ps except the narrow outline's east copies at FF (-12.4 ps)
     - 
     - 0
     - +7.3 ps base, +4.9 ps narrow (sign-off reports)
     - none
     - 0
     - 7,291 and 7,315
     - :doc:`clock_balance`
   * - ``bench-pick-order``
     - bench with the pick-order phase, on copies of the sources with the pick-mask and dequeue mutants applied by hand
     - the 31 single-output forms of mutant 23 that change the pick at the drawn port caught, and one at each of the 32 ports; mutant 104 changes no pin
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`bench_tails`
   * - ``release-1.0``
     - ``make signoff`` in a clean checkout of ``d37e76b``, empty build folder
     - every level rebuilt, then the three runs below and the own checks, 151 minutes; every own check passed but the narrow flat offset and SRAM power
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`top_signoff`
   * - ``release-pg``
     - partition, 85 x 247.68 um, part of ``release-1.0``
     - whole sign-off run, ``-j 12``, 22 minutes: SIGNOFF PASS
     - +83.5 (sign-off)
     - 0
     - +5.3 ps
     - none
     - 0
     - 
     - :doc:`top_signoff`
   * - ``release-top-base``
     - top, 784 x 299 um, part of ``release-1.0``
     - whole sign-off run, ``-j 4``, 1 h 41 min: SIGNOFF PASS, 29 groups
     - +59.5 (sign-off)
     - 0
     - +7.3 ps
     - none
     - 0
     - 7,291
     - :doc:`top_signoff`
   * - ``release-top-narrow``
     - top, 744 x 299 um, part of ``release-1.0``
     - whole sign-off run, ``-j 4``, 1 h 46 min: SIGNOFF PASS, 29 groups
     - +78.1 (sign-off)
     - 0
     - +4.9 ps
     - none
     - 0
     - 7,315
     - :doc:`top_signoff`
   * - ``top-like-base``, ``top-like-narrow``
     - top in both outlines, partition drivers placed as well as sized, joint targets, band aimed at the middle, commit ``787e4ac``
     - routed; sign-off groups parasitics and slack passed; flat check within 10 ps at every copy, corner and mode in both outlines (worst -8.1 ps base, -7.9 ps narrow)
     - +69.5 base, +54.7 narrow (sign-off)
     - 0
     - +6.6 ps base, +3.6 ps narrow (sign-off)
     - none
     - 0
     - 7,335 and 7,311
     - :doc:`clock_balance`
   * - ``release-1.1``
     - ``make signoff`` in a clean checkout of ``787e4ac``, empty build folder
     - every level rebuilt (layouts equal to the development build's), then the three runs below and the own checks, 176 minutes; the base top run was stopped out of memory by a continuous-integration run started beside it and was repeated alone in the same checkout, then the own checks: all pass but SRAM power
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`top_signoff`
   * - ``release-1.1-pg``
     - partition, 85 x 247.68 um, part of ``release-1.1``
     - whole sign-off run, ``-j 12``: SIGNOFF PASS
     - +83.5 (sign-off)
     - 0
     - +5.3 ps
     - none
     - 0
     - 
     - :doc:`top_signoff`
   * - ``release-1.1-top-base``
     - top, 784 x 299 um, part of ``release-1.1`` (repeat)
     - whole sign-off run, ``-j 4``, 1 h 55 min: SIGNOFF PASS, 29 groups
     - +69.5 (sign-off)
     - 0
     - +6.6 ps
     - none
     - 0
     - 7,335
     - :doc:`top_signoff`
   * - ``release-1.1-top-narrow``
     - top, 744 x 299 um, part of ``release-1.1``
     - whole sign-off run, ``-j 4``, 1 h 59 min: SIGNOFF PASS, 29 groups
     - +54.7 (sign-off)
     - 0
     - +3.6 ps
     - none
     - 0
     - 7,311
     - :doc:`top_signoff`
   * - ``release-1.2``
     - ``make signoff`` in a clean checkout of ``d20ff05``, empty build folder, nothing else running
     - every level rebuilt (final DEFs equal to release 1.1's), then the three runs below and the own checks, 213 minutes, no step repeated: all pass but SRAM power
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`top_signoff`
   * - ``release-1.2-pg``
     - partition, 85 x 247.68 um, part of ``release-1.2``
     - whole sign-off run, ``-j 12``: SIGNOFF PASS
     - +83.5 (sign-off)
     - 0
     - +5.3 ps
     - none
     - 0
     - 
     - :doc:`top_signoff`
   * - ``release-1.2-top-base``
     - top, 784 x 299 um, part of ``release-1.2``
     - whole sign-off run, ``-j 4``, 2 h 30 min: SIGNOFF PASS, 29 groups
     - +69.5 (sign-off)
     - 0
     - +6.6 ps
     - none
     - 0
     - 7,335
     - :doc:`top_signoff`
   * - ``release-1.2-top-narrow``
     - top, 744 x 299 um, part of ``release-1.2``
     - whole sign-off run, ``-j 4``, 2 h 29 min: SIGNOFF PASS, 29 groups
     - +54.7 (sign-off)
     - 0
     - +3.6 ps
     - none
     - 0
     - 7,311
     - :doc:`top_signoff`
   * - ``release-1.3``
     - ``make signoff`` in a clean checkout of ``47b0a20`` on a machine laid anew, empty build cache, nothing else running, started in the first minute of a session
     - every level rebuilt (final DEFs equal to release 1.1's), then the three runs below and the own checks, 307 minutes, no step repeated: all pass but SRAM power; over the five hours by 7 minutes, each step 1.4 to 1.5 times as long as in ``release-1.2``
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`top_signoff`
   * - ``release-1.3-pg``
     - partition, 85 x 247.68 um, part of ``release-1.3``
     - whole sign-off run, ``-j 12``, 41 min: SIGNOFF PASS
     - +83.5 (sign-off)
     - 0
     - +5.3 ps
     - none
     - 0
     - 
     - :doc:`top_signoff`
   * - ``release-1.3-top-base``
     - top, 784 x 299 um, part of ``release-1.3``
     - whole sign-off run, ``-j 4``, 3 h 31 min: SIGNOFF PASS, 29 groups
     - +69.5 (sign-off)
     - 0
     - +6.6 ps
     - none
     - 0
     - 7,335
     - :doc:`top_signoff`
   * - ``release-1.3-top-narrow``
     - top, 744 x 299 um, part of ``release-1.3``
     - whole sign-off run, ``-j 4``, 3 h 32 min: SIGNOFF PASS, 29 groups
     - +54.7 (sign-off)
     - 0
     - +3.6 ps
     - none
     - 0
     - 7,311
     - :doc:`top_signoff`
   * - ``schedule-pg``
     - ``make signoff-pg`` at ``7a4a37f``, clean clone, empty build folder: both top layouts side by side beside the partition's run
     - same final DEFs at both levels and outlines; partition run SIGNOFF PASS in 46 min; the part 50 minutes against 85
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`top_signoff`
   * - ``release-1.4``
     - ``make signoff`` in a clean checkout of ``ef520b3`` (top layouts beside the partition's run), empty build cache, nothing else running, started in the first minute of a session
     - every level rebuilt (final DEFs equal to release 1.1's), then the three runs below and the own checks, 286 minutes, no step repeated: all pass but SRAM power; within the five hours
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`top_signoff`
   * - ``release-1.4-pg``
     - partition, 85 x 247.68 um, part of ``release-1.4``
     - whole sign-off run, ``-j 12``, beside both top layouts: SIGNOFF PASS
     - +83.5 (sign-off)
     - 0
     - +5.3 ps
     - none
     - 0
     - 
     - :doc:`top_signoff`
   * - ``release-1.4-top-base``
     - top, 784 x 299 um, part of ``release-1.4``
     - whole sign-off run, ``-j 4``, 3 h 49 min: SIGNOFF PASS, 29 groups
     - +69.5 (sign-off)
     - 0
     - +6.6 ps
     - none
     - 0
     - 7,335
     - :doc:`top_signoff`
   * - ``release-1.4-top-narrow``
     - top, 744 x 299 um, part of ``release-1.4``
     - whole sign-off run, ``-j 4``, 3 h 47 min: SIGNOFF PASS, 29 groups
     - +54.7 (sign-off)
     - 0
     - +3.6 ps
     - none
     - 0
     - 7,311
     - :doc:`top_signoff`
   * - ``repair-bench``
     - bench, RTL of ``31d52c2`` against the repaired RTL, in ``build/bench-old`` and ``build/bench-main``
     - the old RTL fails ``test=busy_output``, ``test=axi_reset`` and ``test=core_reset``, and both reset runs from all ones; the repaired RTL passes every run, also from all ones and random starts
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`reset_repair`
   * - ``repair-layout-1``
     - top, 784 x 299 um, RTL of ``a7eacb8``
     - flow to final: a path from ``axi_aresetn`` through the synchronizer's test multiplexer to ``axi_wready``
     - -140.7
     - -660
     - +15.5 ps
     - none
     - 
     - 7,342
     - :doc:`reset_repair`
   * - ``pg-util-trial``
     - partition, 85 x 247.68 um, request copy taken at the end of ``c2`` and no multiplexer (not committed)
     - flow to final: utilization 60.0%, within the target, but hold -0.3 ps at FF in the flow; not adopted
     - +87.4
     - 0
     - -0.3 ps
     - none
     - 
     - 
     - :doc:`partition_utilization`
   * - ``pg-hold-cells``
     - partition, 85 x 247.68 um, RTL of release 1.5, hold repair free to take the kit's delay cells (commit ``1b6ea8e``), with both top layouts on its views
     - flow to final at both levels: partition 59.11%, 3,445 hold cells against 5,312; the tops' worst path, the west scan port into ``u_pg0``, +14.3 ps (base) and +3.8 ps (narrow) in the flow; the sign-off run begun on these layouts was stopped
     - +54.1 (flow)
     - 0
     - +5.3 ps
     - none
     - 0
     - 8,099.7
     - :doc:`partition_utilization`
   * - ``pg-hold-cells-2``
     - partition, 85 x 247.68 um, as ``pg-hold-cells`` but the scan inputs padded with buffers alone (commit ``ca143ab``), with both top layouts on its views
     - flow to final at both levels: partition 59.22%, 43,309 cells; tops +48.8 ps (base) and +38.7 ps (narrow) at SS, hold +15.0 ps at FF; floorplan, flow and kept-edge checks pass
     - +69.8 (flow)
     - 0
     - +5.0 ps
     - none
     - 0
     - 8,120.7
     - :doc:`partition_utilization`
   * - ``release-1.5``
     - ``make signoff`` in a clean checkout of ``6a9d3ee`` (repaired RTL), empty build cache
     - every level rebuilt, then the three runs below and the own checks, 184 minutes, no step repeated: all sign-off runs pass; SRAM power and the partition's utilization (60.3%, not yet listed) fail
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`reset_repair`
   * - ``release-1.5-pg``
     - partition, 85 x 247.68 um, part of ``release-1.5``
     - whole sign-off run, ``-j 12``, beside both top layouts: SIGNOFF PASS, 28 groups
     - +83.9 (sign-off)
     - 0
     - +5.9 ps
     - none
     - 0
     - 8,336
     - :doc:`reset_repair`
   * - ``release-1.5-top-base``
     - top, 784 x 299 um, part of ``release-1.5``
     - whole sign-off run, ``-j 4``, 7,740 s: SIGNOFF PASS, 29 groups
     - +47.2 (sign-off)
     - 0
     - +3.9 ps
     - none
     - 0
     - 7,192
     - :doc:`reset_repair`
   * - ``release-1.5-top-narrow``
     - top, 744 x 299 um, part of ``release-1.5``
     - whole sign-off run, ``-j 4``, 7,818 s: SIGNOFF PASS, 29 groups
     - +41.6 (sign-off)
     - 0
     - +2.3 ps
     - none
     - 0
     - 7,184
     - :doc:`reset_repair`

   * - ``final-bench-pg``, ``final-bench-top``, ``final-gatesim-narrow``, ``final-mutants-top``
     - partition and tops of ``release-1.5``, sign-off's bench groups only, with the bench of ``ce152f0`` and ``2f5552c``
     - bench, coverage, mutants and gatesim pass at both levels, gatesim in the narrow revision; mutant 13 caught at ``2f5552c``
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`reset_repair`

   * - ``release-1.6``
     - ``make signoff`` in a clean checkout of ``ca143ab`` (partition hold repair in delay cells), empty build cache
     - every level rebuilt, then the three runs below and the own checks, 182 minutes, no step repeated: all sign-off runs pass; SRAM power fails as listed, and flat hold of the base revision fails by 1.1 ps at ``scan_out[4]`` in mode ``shift`` at FF
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`partition_utilization`
   * - ``release-1.6-pg``
     - partition, 85 x 247.68 um, part of ``release-1.6``
     - whole sign-off run, ``-j 12``, 2,494 s: SIGNOFF PASS, 28 groups; 59.2% of the core
     - +69.3 (sign-off)
     - 0
     - +6.8 ps
     - none
     - 0
     - 8,120.7
     - :doc:`partition_utilization`
   * - ``release-1.6-top-base``
     - top, 784 x 299 um, part of ``release-1.6``
     - whole sign-off run, ``-j 4``, 7,765 s: SIGNOFF PASS, 29 groups
     - +53.0 (sign-off)
     - 0
     - +8.5 ps
     - none
     - 0
     - 7,233
     - :doc:`partition_utilization`
   * - ``release-1.6-top-narrow``
     - top, 744 x 299 um, part of ``release-1.6``
     - whole sign-off run, ``-j 4``, 7,867 s: SIGNOFF PASS, 29 groups
     - +39.5 (sign-off)
     - 0
     - +4.3 ps
     - none
     - 0
     - 7,206
     - :doc:`partition_utilization`
   * - ``top-port-credit``
     - both tops on the partition of ``release-1.6``, the routed hold repair holding the band's outputs with at most 10 ps of reconvergence credit (commit ``866ccb3``); sign-off's ``parasitics`` and ``slack`` groups alone, then ``check-flat-timing``
     - flow to final in both revisions, 58,866 (base) and 58,183 (narrow) cells; sign-off slack +53.0 and +39.5 ps, hold +8.5 and +4.4 ps; flat hold +8.0 ps (base, both modes; worst output +14.2 ps, was -1.1 ps) and +6.4 ps (narrow)
     - +53.0 (sign-off)
     - 0
     - +8.5 ps
     - none
     - 0
     - 7,237
     - :doc:`partition_utilization`

   * - ``release-1.7``
     - ``make signoff`` in a clean checkout of ``866ccb3`` (the band's outputs held with at most 10 ps of reconvergence credit), empty build cache
     - every level rebuilt, then the three runs below and the own checks, 199 minutes, no step repeated: all sign-off runs pass; every own check passes but SRAM power, as listed
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`partition_utilization`
   * - ``release-1.7-pg``
     - partition, 85 x 247.68 um, part of ``release-1.7``
     - whole sign-off run, ``-j 12``, 2,542 s: SIGNOFF PASS, 28 groups; 59.2% of the core
     - +69.3 (sign-off)
     - 0
     - +6.8 ps
     - none
     - 0
     - 8,120.7
     - :doc:`partition_utilization`
   * - ``release-1.7-top-base``
     - top, 784 x 299 um, part of ``release-1.7``
     - whole sign-off run, ``-j 4``, 8,859 s: SIGNOFF PASS, 29 groups
     - +53.0 (sign-off)
     - 0
     - +8.5 ps
     - none
     - 0
     - 7,237
     - :doc:`partition_utilization`
   * - ``release-1.7-top-narrow``
     - top, 744 x 299 um, part of ``release-1.7``
     - whole sign-off run, ``-j 4``, 8,759 s: SIGNOFF PASS, 29 groups
     - +39.5 (sign-off)
     - 0
     - +4.4 ps
     - none
     - 0
     - 7,210
     - :doc:`partition_utilization`

The run ``own-checks`` held each of the project's own checks to broken and missing inputs and found two that passed a bad input, since fixed (:doc:`own_checks`). It judged the checks rather than a layout, so it has no row above.

``runs/signoff.csv`` is written by the sign-off command itself with ``--record``. It holds the figures of ``release-1.7-pg``, ``release-1.7-top-base`` and ``release-1.7-top-narrow``, the last run of each level and outline.
