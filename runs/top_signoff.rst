Sign-off runs of the top
========================

``top-signoff-base`` is ``signoff run signoff/xbs_top.toml -j 4 --record`` on the routed top of commit ``058ddf3`` in the base outline (784 x 299 um, 50,341 cells, eight partitions by their LEF, GDS and SS, TT and FF views), in modes ``func`` and ``shift`` at every corner. It ran beside the partition's second run and, for its first hour, beside the narrow outline's run. The pending list still held rows from before the top was routed, so each group that passed on its own reported ``nothing fails under the pending row``. Those rows have since been removed. The run was stopped after 112 minutes, when its drc had checked 121 of 474 windows at about two a minute. The groups that had reported by then:

.. list-table::
   :header-rows: 1

   * - result
     - groups
   * - passed
     - lock, size, structure, design, antenna (no rules in the kit), equiv, crossings, placement, rtl, bench, coverage, lvs, power, grid, macros, parasitics, corners, slack, gatesim, ir, routing
   * - open
     - electrical
   * - not finished
     - clocks and constrained (time-out), drc and levels (run again alone, below), mutants, sdc, exceptions, record

.. code-block:: text

   OPEN  electrical   12 of 13 items passed, 2002 s
           fail port_buffers: 8840 ports meet logic with no buffer or pad between: ing_cell_data[0], ...
   OPEN  clocks       0 of 1 items passed, 5858 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out);
           see .../timing/func/SS/audit.log
   ERROR constrained  0 of 1 items passed, 5858 s

The worst slacks of the run's timing reports:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at FF
   * - ``func``
     - +60.6 ps
     - +4.2 ps
   * - ``shift``
     - +4,330 ps
     - +4.2 ps

Sign-off's extraction read 11 ps less hold at FF than the router's own after the hold repair stage (+15.0 ps), which the stage's 15 ps margin was set for.

Diagnosis
---------

The port buffers fail on the nets that the top wires straight from a port to a partition pin. The partition buffers each of these pins inside, but the check sees the partition as a macro. The south ports have no row between them and the partitions, so a buffer there needs rows in the 3 um strip south of the row, with their own supply connection below the partitions' M6 pins. The crossbar beats cross the band and could take a buffer there, at the cost of about 25 ps of their 427 ps at the top.

Mutants needs only the sources, and the same group on the same RTL passed in the continuous integration run of commit ``058ddf3``. Drc and levels were run again alone on the same layout with twelve cores (folder ``xbs_top-base-drc``, 51 minutes). Drc passed, and levels stays open because the partition's own run ends in FAIL on its drop:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3058 s
           fail pending/*: nothing fails under the pending row xbs_top:drc: remove the row
           note: the deck ran on 474 of the die's 2370 windows; --seed draws others
           note: 221253 markers lie in 18 rules that stock blocks break too, and are not judged
   OPEN  levels       0 of 1 items passed, 0 s
           fail xbs_port_group: build/signoff/xbs_port_group-base/report.json says FAIL

The port audit behind clocks and constrained walks the top's ports one at a time, about 9,500 of them, and the slow ``func`` corner had reached 4,690 when the hour ran out. The top's configuration now sets patience to 8, which allows 160 minutes.

The top's power was judged before the partition's own run had written its power, so the partitions counted with no current of their own, and the passing static drop leaves out their 8 x 56.4 mW. In the narrow run, started later, each partition counted with the 56.36 mW of its run. The ir group was then run again alone (``--only ir``, folder ``xbs_top-base-ir``, 33 minutes), with each partition counting its run's 56.4 mW. It passed, and the own check adds the partition's drop:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1957 s
   PASS VDD: 1.158 + 0.621 = 1.779% of the supply (at most 3%)
   PASS VSS: 1.210 + 0.589 = 1.799% of the supply (at most 3%)

The worst top VSS point lies on ``u_pg3``'s supply pins, near the middle of the row.

``top-signoff-narrow``, the same command with ``-D variant=narrow`` on the narrow routed top, was stopped after 50 minutes to give the base run the cores. Up to then it had the same results: everything passed that had reported (lock, size, structure, design, equiv, crossings, bench, placement, grid, rtl, lvs, macros, coverage, parasitics, slack, corners, power), and electrical was open on the same 8,840 ports. The narrow outline's drc, ir, clocks, constrained, sdc, exceptions, gatesim and mutants were not reached.

Second runs, with the port buffers
----------------------------------

``top-signoff-base-2`` is ``signoff run signoff/xbs_top.toml -j 4 --record`` at commit ``bd8e502`` on the top routed at commit ``35abb3b`` (784 x 299 um, 58,931 cells, a buffer at every port that meets a partition pin, see :doc:`top_port_buffers`), with the partition of ``pg-signoff-4``. It took 3 hours 24 minutes beside the partition's fourth run and, for 89 minutes, the narrow run; the pending list held no top row. Its port audit, at patience 12, walked the 9,630 port paths before and after the exceptions in both modes in about 130 minutes. Result:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2010 s
   PASS  slack        39 of 39 items passed, 2012 s
   PASS  ir           2 of 2 items passed, 2971 s
   PASS  clocks, exceptions, constrained, sdc (port audit), routing, mutants
   PASS  drc          3 of 3 items passed, 12185 s
           note: the deck ran on 474 of the die's 2370 windows; --seed draws others
           note: 222314 markers lie in 16 rules that stock blocks break too, and are not judged
   FAIL  levels       0 of 1 items passed, 0 s
           fail xbs_port_group: no run of its own has judged this GDS; see 'signoff help levels'
   figures: ... setup_slack_ns=0.083262 hold_slack_ns=0.004644 timed_endpoints=49656 exceptions=5 excepted_endpoints=24
   SIGNOFF FAIL xbs_top-base (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The partition's GDS is the one that ``pg-signoff-4`` judged (the same SHA-256, ``02027aed...``), and that run ended in SIGNOFF PASS at 22:57. The top's run began at 21:15:07, 12 seconds after the partition's run, which empties its folder when it starts; the levels check evidently took the partition's verdict from what it found then. ``signoff run signoff/xbs_top.toml --only levels --out build/signoff/xbs_top-base-levels``, run after both had ended, passed (``PASS levels 1 of 1 items passed``). A whole run of the top started after the partition's run has ended is therefore the open step to a sign-off; ``make signoff`` runs them in that order.

Figures of the run: setup +83.3 ps (SS), hold +4.6 ps (shift at SS; +5.8 ps at FF), clock latency 537 ps, skew 26 ps, port registers within 15 ps of the mean (limit 47.6 ps), clock slew 33 ps at TT (limit 60), 20.35 mW for the top's own cells at TT on the sustained workload, coverage 99.76% of lines and 97.48% of branches, and the same three mutant survivors as before. The static drop is worst at crossbar beat port buffers in the band's top rows: VDD 1.34% at (494.1, 297.27) um and VSS 1.80% at (658.7, 297.54) um, against the top's 2.4%; with the partition's own 0.43% and 0.40% the own check sums 1.77% and 2.20% against 3%. Since the partition's run had not yet written its power when the top's power was judged, the ir group was run again alone once it had (``--only ir``, folder ``xbs_top-base-ir``, 39 minutes): VDD 1.35% and VSS 1.81%, within 0.01 point of the whole run's figures, which therefore stand.

``top-signoff-narrow-2``, the same command with ``-D variant=narrow`` on the narrow top routed at ``35abb3b`` (744 x 299 um, 58,566 cells), was started once memory allowed; a first start beside the other two runs was stopped by the kernel for lack of memory after 20 minutes (its Python process held 14 GB). It was stopped after 89 minutes so that the base run could finish its drc. Every group that had reported passed: lock, size, structure, design, equiv, crossings, rtl, placement, bench, power, coverage, grid, macros, lvs, parasitics, electrical, slack, corners, gatesim and ir (VDD 1.38%, VSS 1.77%). Its port audit had reached 5,185 of the 9,630 ports in ``func`` and 4,486 in ``shift`` before the exceptions; clocks, constrained, sdc, exceptions, routing, drc (109 of 474 windows), mutants and levels were not judged. Setup +58.5 ps and hold +1.2 ps at FF are read from its timing reports (``timing/func/SS/setup.rpt``, ``timing/*/FF/hold.rpt``); the run wrote no figures.

Balanced layouts
----------------

The layouts of commit ``bbd1f0a`` carry the clock balance of :doc:`clock_balance`. ``top-signoff-base-3`` and ``top-signoff-narrow-3`` started on them at 03:01, side by side with ``-j 4`` each, right after ``pg-signoff-5`` had ended, while a second build for :doc:`repeatable_builds` and a bench build went on beside them. The kernel stopped the base run for lack of memory after 13 minutes, and the narrow run was stopped after 52 minutes, when 21 groups had passed, so that both could start again on one commit. The narrow run's hold report gave +1.1 ps at FF, which the later run repeated.

``top-signoff-base-4`` (``signoff run signoff/xbs_top.toml -j 4 --record`` at commit ``a7ab09f``) and ``top-signoff-narrow-4`` (``-D variant=narrow``, commit ``7399a54``, two minutes later) then ran side by side with nothing else beside them, in 2 hours 21 minutes each. Their Python processes held up to 11 GB, and at least 11 GB of the 47 GB stayed free. The port audit took about 80 minutes in each, drc (474 and 450 windows on one core each) about 2 hours. Both ended in SIGNOFF FAIL on one item:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 66 s
         fail bench/inside: 3 places where the bench reaches inside the design: tb/xbs_tb.sv:77 bind fakeram7_128x64,
         tb/xbs_tb.sv:78 bind fakeregfile_64x64, tb/xbs_tb.sv:79 bind fakeregfile_64x64
   SIGNOFF FAIL xbs_top-base (not signed off): 28 passed; failed: design; not applicable: frozen, antenna, rebuilt, faults, record

The SRAM power check's clock counters had gone into the bench at commit ``f695c19`` as ``bind`` statements into the SRAM models, and the design group holds the bench to the design's ports. They now stand in ``checks/sram_clocks.sv``, which only the SRAM power check compiles into a bench build of its own, and the bench is again that of commit ``0bba579``. The groups that read the bench were run again on it (``--only design,bench,coverage,gatesim``, folders ``xbs_top-base-bench`` and ``xbs_top-narrow-bench``, about 10 minutes), and all four passed in both outlines (design 14 of 14 items). Power and mutants, which also run the bench, were not run again; the bench they ran differed from the fixed one only in the counters and in two waits for a falling clock edge around the measured window. Every other group passed in both runs, levels included, since the partition's run had ended before they began:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - narrow
   * - setup, worst over modes and corners
     - +47.1 ps
     - +47.8 ps
   * - hold, worst
     - +6.7 ps (FF)
     - +1.1 ps (FF)
   * - clock latency, skew, port registers off the mean
     - 548 ps, 26 ps, 13 ps
     - 585 ps, 31 ps, 18 ps
   * - power at TT, sustained workload, partitions included
     - 470.0 mW
     - 469.3 mW
   * - static drop at the bumps, VDD and VSS (top's share 2.4%)
     - 1.82%, 2.26%
     - 1.83%, 2.26%
   * - coverage, lines and branches
     - 99.76%, 97.48%
     - 99.76%, 97.48%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - drc
     - 0, 219,294 stock markers not judged
     - 0, 214,090 stock markers not judged

The synthesized netlists that both revisions start from are ``build/xbs_top/synth.v`` (SHA-256 ``d015c7a98f6bbf0f579caced76f04a86d0522fbba43cd26c34ca02d7f22683eb``) and ``build/xbs_port_group/synth.v`` (``8b10268b39026aee509e13c7f0da4dc60c37a8c69f3f6db4ee9252a8b9d56cb5``), the same in both runs' inputs. The equiv group of each run proved its final netlist equal to that synthesized netlist (5,162 of 5,162 outputs, 5,809 registers' next states, and every register's clock, reset and macro input, with ``scan_en`` = 0 and the scan outputs left out), and the rtl group the synthesized netlist equal to the RTL. The surviving mutants are 23 (a class-3 pick mask term in ``xbs_voq``) and 104 (the port's active term in its dequeue enable). The AXI turn mutant 109 is now caught by ``test=registers``.

Release run
-----------

``release-1.0`` is ``make signoff`` in a clean clone of commit ``d37e76b`` with an empty build folder, with nothing else heavy running beside it. It rebuilt the partition, its views and both top revisions (the layouts equal those of ``top-balance-base`` and ``top-balance-narrow``), ran the partition's whole run (``release-pg``, ``-j 12``, 22 minutes), then both top runs side by side at ``-j 4`` once the partition's had ended, then the own checks. The whole command took 151 minutes. At least 9 GB of the 47 GB stayed free while both top runs were active.

::

   SIGNOFF PASS xbs_port_group-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xbs_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS xbs_top-narrow: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   sign-off steps that failed:
     make check-flat-timing OUTLINE=narrow
     make check-sram-power
   make signoff: 151 minutes

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - narrow
   * - setup, SS
     - +59.5 ps
     - +78.1 ps
   * - hold, FF
     - +7.3 ps
     - +4.9 ps
   * - power on the sustained workload, TT
     - 470.1 mW
     - 469.8 mW
   * - static drop, VDD and VSS
     - 1.82% and 2.26%
     - 1.83% and 2.26%
   * - port registers off the clock mean, SS
     - 14.3 ps (at most 47.6)
     - 21.1 ps
   * - mutants, all modules and control
     - 30 of 30 (1 equivalent), 19 of 20 (2 equivalent)
     - the same
   * - coverage, lines and branches
     - 99.76% and 97.48%
     - the same
   * - drc
     - 0 beyond 222,536 stock markers, 474 windows
     - 0 beyond 215,387, 450 windows
   * - wall time
     - 1 h 41 min (drc last)
     - 1 h 46 min (drc last)

The pick-mask mutant is now caught in both outlines, and the one survivor is the dequeue enable's ``active`` term, which changes no pin (record "Bench: overtaking cells and the AXI turn"). The own checks passed on these layouts (floorplan, flow, pins, the four-state check, scan shift through every chain in both revisions, flat timing of the base revision, SLVT share, summed static drop), except the flat clock offset of the narrow revision at FF (worst copy -12.4 ps against 10 ps, see the record "Clock balance across the hierarchy") and SRAM power, which rests on the placeholder Liberty. ``make handoff`` and ``make handoff OUTLINE=narrow`` then built both revisions' views in the same checkout, 22 files and a manifest each.

Release 1.1
-----------

``release-1.1`` is ``make signoff`` in a clean clone of commit ``787e4ac`` with an empty build folder, the balance of the section "Like with like" of the record "Clock balance across the hierarchy" being the only change to the layouts since release 1.0. The rebuilt layouts equal those of ``top-like-base`` and ``top-like-narrow`` byte for byte (same SHA-256 of both final DEFs), and the partition's equals release 1.0's.

The partition's run (``release-1.1-pg``, ``-j 12``) ended in SIGNOFF PASS. Both top runs then started side by side at ``-j 4``. A run of the continuous integration, started by hand in another clone beside them to time it under load, took the machine's memory with them, and the kernel stopped the base run's sign-off process out of memory (``Killed`` in its log, ``oom-kill`` in the kernel's). The narrow run went on to SIGNOFF PASS (``release-1.1-top-narrow``, 1 hour 59 minutes). The base run was started again by hand, with the same ``make signoff-top-base`` in the same clone, while the narrow one was still running (``release-1.1-top-base``, 1 h 55 min), and the own checks were run again after it (``make signoff-checks``), since the first pass had found no report of the base run for the summed drop. ``make signoff`` itself therefore took 176 minutes and ended with the base top run and ``check-ir`` failed for that reason; with the base run and the checks repeated, every level and outline is signed off. Memory is the limit of this machine: two top runs hold 20 to 28 GB between them, and nothing heavy may run beside them.

::

   SIGNOFF PASS xbs_port_group-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xbs_top-narrow: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS xbs_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   sign-off steps that failed:
     make check-sram-power

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - narrow
   * - setup, SS
     - +69.5 ps
     - +54.7 ps
   * - hold, FF
     - +6.6 ps
     - +3.6 ps
   * - power on the sustained workload, TT
     - 470.0 mW
     - 469.7 mW
   * - static drop, VDD and VSS
     - 1.91% and 2.26%
     - 1.83% and 2.26%
   * - port registers off the clock mean, SS
     - 10.7 ps (at most 47.6)
     - 26.9 ps (at most 47.6)
   * - mutants, all modules and control
     - 30 of 30 (1 equivalent), 19 of 20 (2 equivalent)
     - 30 of 30 (1 equivalent), 19 of 20 (2 equivalent)
   * - coverage, lines and branches
     - 99.76% and 97.48%
     - 99.76% and 97.48%
   * - drc
     - 0 beyond 223,206 stock markers, 474 windows
     - 0 beyond 214,622 stock markers, 450 windows
   * - wall time
     - 1 h 55 min
     - 1 h 59 min (drc last)

Every own check passed on these layouts but SRAM power: floorplan, flow, pins (9,672 pins held), the four-state check (192 cycles), scan shift through every chain in both revisions, flat timing in both revisions (every copy within 10 ps, the worst -8.1 ps in the base and -7.9 ps in the narrow revision; flat hold +5.5 and +1.8 ps), SLVT share (top 2.30% and 1.63%) and the summed static drop. ``make handoff`` and ``make handoff OUTLINE=narrow`` built both revisions' views in the same checkout, 22 files and a manifest each.

Release 1.2
-----------

``release-1.2`` is ``make signoff`` in a clean clone of commit ``d20ff05`` with an empty build folder, started at 18:28 with nothing else running on the machine and left alone until it ended at 22:02 (213 minutes). Against ``787e4ac`` the commit changes documents and run records only. No step was repeated by hand. The three final DEFs have the same SHA-256 as those of ``release-1.1`` and of the development build (base top ``4b20c5b7...``, narrow top ``136826c6...``, partition ``0bd8a3a8...``), and the figures that the three runs wrote to ``runs/signoff.csv`` with ``--record`` are those already there, so the file came out unchanged.

The rebuild of the partition and of both tops and the partition's whole run (``release-1.2-pg``, ``-j 12``) took 57 minutes. The two top runs then ran side by side at ``-j 4``, with 30 GB of the machine's 47 GB in use at their peak: ``release-1.2-top-narrow`` in 8,967 s and ``release-1.2-top-base`` in 8,982 s, drc ending each (the mutants group ended at 6,725 and 7,147 s). The own checks then took 7 minutes. The command's last lines::

   SIGNOFF PASS xbs_port_group-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xbs_top-narrow: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS xbs_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FAILED: make check-sram-power
   sign-off steps that failed:
     make check-sram-power

``check-sram-power`` fails on the twelve SRAMs of the partition (2.769 mW per 128x64 against 2.0 mW, 2.867 mW per 64x64 against 2.5 mW, floor 2.955 mW), as listed in the pending row ``sram-power``; its lines on the clocked cycles pass (each 128x64 clocked 4 times a slot and each 64x64 clock pin twice, the floor at full rate). Every other own check passed: floorplan, flow, pins, the four-state check, scan shift through the eight chains of both revisions, flat timing in both revisions, SLVT share and the summed static drop.

The figures equal those of release 1.1 in every row of the section above: setup +69.5 ps (base) and +54.7 ps (narrow) at SS, hold +6.6 ps and +3.6 ps at FF, power 470.0 mW and 469.7 mW, static drop 1.91% and 2.26% (base) and 1.83% and 2.26% (narrow), port registers 10.7 ps and 26.9 ps off the clock mean at SS in ``func`` (at most 47.6 ps; 17.2 ps and 27.0 ps at worst over modes, corners and clocks, the run's ``port_skew_ns``), drc 0 beyond 223,206 and 214,622 stock markers, mutants 30 of 30 and 19 of 20, coverage 99.76% and 97.48%; the partition's setup +83.5 ps and hold +5.3 ps. Flat, the band lies -2.9 ps (SS) and +3.9 ps (FF) from the partitions in the base revision and -2.8 ps and -2.6 ps in the narrow one, every copy within the 10 ps window (worst -8.1 ps base, -7.9 ps narrow in shift), with flat hold +5.5 ps and +1.8 ps.

``make handoff`` and ``make handoff OUTLINE=narrow`` then built both revisions' views in the same clone. Their manifests list the same SHA-256 as release 1.1's for 21 of the 22 files of each revision. The merged GDS of the top has the same size, and differs only in the creation dates of its library and structure headers: with those date fields zeroed, both revisions' files hash alike (checked by a one-off script, not part of the project).

Release 1.3 on a new machine
----------------------------

``release-1.3`` is ``make signoff`` in a clean clone of commit ``47b0a20`` (documents and run records only, against ``d20ff05``) on a machine laid anew: its build cache was empty and it held nothing from earlier runs. It was started in the first minute of a session, at 23:00:49, with nothing else running, and left alone until it ended at 04:08:13: 307 minutes. No step was repeated. The three final DEFs again have the SHA-256 of release 1.1's (base top ``4b20c5b7...``, narrow top ``136826c6...``, partition ``0bd8a3a8...``), and ``runs/signoff.csv``, written again by the three runs with ``--record``, came out unchanged. The command's last lines::

   SIGNOFF PASS xbs_port_group-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xbs_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS xbs_top-narrow: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FAILED: make check-sram-power
   make signoff: 307 minutes
   sign-off steps that failed:
     make signoff-checks

Every figure equals release 1.2's: setup +69.5 ps (base) and +54.7 ps (narrow) at SS, hold +6.6 ps and +3.6 ps at FF, power 470.0 mW and 469.7 mW, drc 0 beyond 223,206 and 214,622 stock markers (474 and 450 windows), mutants 30 of 30 and 19 of 20 with survivor 104 in both outlines; the partition's setup +83.5 ps and hold +5.3 ps. The own checks gave what they gave in release 1.2: flat setup +69.4 ps and +43.3 ps, flat hold +5.5 ps and +1.8 ps, every partition copy within the 10 ps window (worst -8.1 ps base, -7.9 ps narrow), 9,672 kept pins, eight chains through all 13,609 partition and 114,680 top flops, SLVT 2.30% and 1.63%, summed drop 2.34% and 2.66% (base) and 2.26% and 2.66% (narrow); ``check-sram-power`` fails as listed in the pending row ``sram-power`` (2.769 mW and 2.867 mW against 2.0 and 2.5 mW, floor 2.955 mW). ``make handoff`` and ``make handoff OUTLINE=narrow`` then built 22 files and a manifest for each revision in the same clone in 103 seconds; the manifests give the final DEFs above.

The wall time is where this run differs. Each step took 1.4 to 1.5 times as long as in release 1.2, on the same kind of machine (15 cores, 47 GB, cores reading 2.0 GHz, no time stolen by the host in the one sample read, a load of eight processes whenever it was read):

.. list-table::
   :header-rows: 1

   * - step
     - ``release-1.2``
     - ``release-1.3``
   * - partition to GDS and views, both tops to GDS one after the other, the partition's run
     - 57 min
     - 85 min (4, 19.5, 20 and 41 min)
   * - both top runs side by side, ``-j 4``
     - 2 h 30 min
     - 3 h 31 min (base, 12,642 s) and 3 h 32 min (narrow, 12,743 s)
   * - own checks
     - 7 min
     - 10 min
   * - ``make signoff``
     - 213 min
     - 307 min

``make signoff`` therefore missed the five hours that it is allowed on this machine by 7 minutes. Two causes stand on the critical path. First, the two top layouts were built one after the other before the partition's run, which reads neither of them: 39 minutes. Second, drc ends each top run: its 474 and 450 windows run one core each in the run's four job slots, which the port audit (about 110 minutes for each mode, one core each) and the mutants share, so drc ended 3,129 s after the last other group (routing) in the base run and 2,666 s after it in the narrow one. Seven of the 15 cores stayed idle through the top runs, but memory, not cores, sets their job count: the two runs' sign-off processes alone held 22 GB, and the machine's use reached 31 GB in the samples taken, so more jobs for each run are not known to fit.

The first cause is removed: ``make signoff-pg`` now builds the top's netlist with the partition and lays out both outlines side by side beside the partition's run, as the continuous integration already does (section "Schedule" below). The second stays, listed in the README.

Schedule
--------

``schedule-pg`` is ``make signoff-pg`` at commit ``7a4a37f`` in a clean clone on the same machine, with an empty build folder and nothing else running, started at 04:08:58 right after ``release-1.3``: the first part of ``make signoff`` in its new order. The partition to GDS, its three views and the top's synthesized netlist took 4 minutes. The two top layouts then ran side by side beside the partition's run and ended at 04:41:51 (base) and 04:44:10 (narrow), 31 minutes for both, against 39.5 minutes one after the other; each layout's timing repair took 25 minutes instead of 15 under the shared load. Both final DEFs and the partition's have the SHA-256 of release 1.1's, so the order changes no result. The partition's run, slowed by the layouts beside it, ended in SIGNOFF PASS after 2,738 s (46 minutes, against 41) with the same figures (setup +83.5 ps, hold +5.3 ps), and ``runs/signoff.csv`` came out unchanged. The part ended after 50 minutes, against 85 in ``release-1.3``.

With the top runs and the own checks as long as in ``release-1.3`` (3 h 32 min and 10 min), ``make signoff`` would take about 272 minutes on this machine; that sum is an estimate, since the whole command has not been run in the new order.

Release 1.4
-----------

``release-1.4`` is ``make signoff`` in a clean clone of commit ``ef520b3`` (the order of ``7a4a37f``, and documents and run records) on the machine of ``release-1.3``, with an empty build cache. It was started in the first minute of a session, at 05:35:24, with nothing else running, and left alone until it ended at 10:21:55: 286 minutes (17,195 s), within the five hours. No step was repeated. The three final DEFs again have the SHA-256 of release 1.1's (base top ``4b20c5b7...``, narrow top ``136826c6...``, partition ``0bd8a3a8...``), and ``runs/signoff.csv``, written again by the three runs with ``--record``, came out unchanged. The command's last lines::

   SIGNOFF PASS xbs_port_group-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xbs_top-narrow: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS xbs_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FAILED: make check-sram-power
   make signoff: 286 minutes
   sign-off steps that failed:
     make signoff-checks

Every figure equals release 1.3's: setup +69.5 ps (base) and +54.7 ps (narrow) at SS, hold +6.6 ps and +3.6 ps at FF, mutants with survivor 104 in both outlines, drc 0 beyond 223,206 stock markers in the base revision; the partition's setup +83.5 ps and hold +5.3 ps. The own checks: flat setup +69.4 ps and +43.3 ps, flat hold +5.5 ps and +1.8 ps, every partition copy within the 10 ps window (worst -8.1 ps base, -7.9 ps narrow), 9,672 kept pins, eight chains through all 13,609 partition and 114,680 top flops; ``check-sram-power`` fails as listed in the pending row ``sram-power`` (2.769 mW and 2.867 mW against 2.0 and 2.5 mW, floor 2.955 mW). ``make handoff`` and ``make handoff OUTLINE=narrow`` then built 22 files and a manifest for each revision in the same clone. Against ``release-1.3``'s manifests, 21 of the 22 files of each revision have the same SHA-256; the merged GDS of the top has the same size and another hash, as its creation dates differ (not checked field by field in this run).

.. list-table::
   :header-rows: 1

   * - step
     - ``release-1.3``
     - ``release-1.4``
   * - partition to GDS and views, the top's netlist, both top layouts and the partition's run
     - 85 min (top layouts one after the other before the partition's run)
     - 48 min (05:35:24 to 06:23:06; top layouts side by side beside the partition's run, ended 06:07:07 and 06:09:19)
   * - both top runs side by side, ``-j 4``
     - 3 h 31 min (base, 12,642 s) and 3 h 32 min (narrow, 12,743 s)
     - 3 h 49 min (base, 13,726 s) and 3 h 47 min (narrow, 13,602 s)
   * - own checks
     - 10 min
     - 10 min
   * - ``make signoff``
     - 307 min
     - 286 min

The first part took 48 minutes, near the 50 of ``schedule-pg``. Each top run took about 1,000 s longer than in ``release-1.3``, on the same machine with nothing else running, so the whole command took 286 minutes, not the 272 estimated; the cause of that spread was not found. drc again ended each top run: 3,110 s after routing, the last other group, in the base run (routing at 10,616 s, drc at 13,726 s) and 2,922 s after it in the narrow one (10,680 s and 13,602 s). It stays the long pole, and the margin to the five hours is 14 minutes.

Release 1.5
-----------

``release-1.5`` signed off the repaired RTL in both revisions (commit ``6a9d3ee``, 184 minutes, SIGNOFF PASS at the partition and at both tops). Its verdict lines, figures and step times are in the record *Reset and matcher repair*, section "Sign-off".

Release 1.6
-----------

``release-1.6`` signed off the partition with its hold repair in delay cells and both top layouts on its views (commit ``ca143ab``, 182 minutes, SIGNOFF PASS at the partition and at both tops; the own flat timing check fails by 1.1 ps at ``scan_out[4]`` in mode ``shift``). Its verdict lines, figures and step times are in the record *Partition utilization after the repair*, section "Sign-off".
