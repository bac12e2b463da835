Reset and matcher repair
========================

Top-level simulation with legal input showed four faults in the frozen RTL of commit ``31d52c2``. Three concern the resets and the AXI interface, and one the lookahead matcher. They were repaired in the RTL (commits ``a7eacb8`` and ``2afb90a``), the bench gained checks that fail on the old RTL (commits ``f5a9b90`` and ``c98eb08``), and both revisions were laid out again from the new netlist by the same scripts. No ECO script was needed, because the flow rebuilds every level in minutes on this machine.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - repair
   * - After an AXI reset, ``axi_bvalid`` or ``axi_rvalid`` stayed 1 for two edges, and after a reset pulse of 1 to 3 cycles it was still 1 at the first edge after release, so a master could take a response for a transfer it never made. With both resets asserted the divider stopped ``axi_aclk`` before the interface was reset, and the response stayed on the pins, also after some power-ups.
     - The outputs were gated by the last of the two plain stages behind the synchronizer on ``axi_clk``, which falls only at the second edge after the pin.
     - The readies and response valids are also gated by the synchronizer's own output flop, which the pin clears asynchronously, so they fall before any edge and stay 0 until the state machine has been reset after the clock runs again.
   * - A VOQ register access that reached the register block while the partitions were in reset or clearing was sent, dropped by the partitions, and never answered, and every later VOQ register access then waited for ever, also after AXI resets.
     - ``start`` in ``xbs_reg_file`` did not look at ``core_ready``.
     - No command starts before ``core_ready``.
   * - A transfer taken at the edge at which a one-cycle core reset took the readies down went on to the register block, which was in reset or clearing: a VOQ access hung, and a local register was answered OKAY with its reset value.
     - The busy state answered SLVERR only if the synchronized request was still 0 at the next edge, and after a one-cycle pulse it is 1 again.
     - A transfer taken at an edge at which the synchronized core request is 0 is answered SLVERR with read data 0 at once and never sent to the register block.
   * - A cell twice nacked for an output from 16 to 31 was sent on its grant in slot ``s+4`` instead of ``s+5``.
     - ``xbs_tracker`` built each request byte from the live requests, and the answers of the previous slot arrive between the bytes of outputs 0 to 15 and those of 16 to 31.
     - All four bytes of a slot come from one copy of the requests taken in ``c-1``, 13 flops per port.

The first version of the AXI gate took the synchronizer's output after its test multiplexer, ``test_mode ? axi_aresetn : sync_q[1]``. Synthesis folded the raw pin into that multiplexer with a redundant term, which left a timed path from ``axi_aresetn`` to the AXI readies under the 952 ps bound on the reset inputs, against a 950 ps output budget. The flow's final report of the base top (commit ``a7eacb8``):

.. code-block:: text

   Startpoint: axi_aresetn (input port)
   Endpoint: axi_wready (output port clocked by axi_aclk)
                         952.0  952.0   max_delay
                        -950.0    2.0   output external delay
                              -140.7   slack (VIOLATED)

The gate now takes the flop output itself (commit ``2afb90a``), so the pin reaches the outputs only through the flop's asynchronous clear, which is not a timed arc.

Bench
-----

Both sign-off configurations allow twelve bench runs and list twelve, so the new checks run inside existing runs: the twice-nacked cells at the start of ``test=busy_output``, the AXI reset cases in ``test=axi_reset`` and the core reset pulses in ``test=core_reset``, and both reset runs now start with both resets asserted from time 0 and released in one order each. The bench on the RTL of ``31d52c2`` (built in ``build/bench-old`` from a copy of that RTL outside the repository) and on the repaired RTL:

.. list-table::
   :header-rows: 1

   * - run
     - RTL of ``31d52c2``
     - repaired RTL
   * - ``test=busy_output``
     - fails: ``grant slot: port 4 output 16 scheduled send in slot s+4 (slots 96 98 100), expected s+5``, and so for every cell to outputs 16 to 31
     - passes, every cell sent in ``s``, ``s+2`` and ``s+5``
   * - ``test=axi_reset``
     - fails: ``cycle 1343: AXI ready 000, response valid 10 at edge 2 of the AXI reset``
     - passes
   * - ``test=core_reset``
     - fails: ``cycle 4889: no VOQ_OCCUPANCY read response within 100 axi_aclk edges``
     - passes
   * - ``test=axi_reset`` and ``test=core_reset`` from all ones (``+verilator+rand+reset+1``)
     - both fail: ``cycle 8: AXI ready 111, response valid 10 while the AXI reset asserted in cycle 0 is held``
     - pass
   * - every run from all ones, and from random starts (seeds 1 and 3)
     - not run
     - pass

With the simulator's error limit raised, the old RTL failed 39 checks in the AXI reset cases and 23 in the core reset cases, among them ``read response valid with no read open`` at the first edge after a short AXI reset and ``XBS_ID read answered 58425301 00, expected SLVERR with data 0`` after a one-cycle core reset. The checks also hold the clear to end 72 cycles and the AXI readies to rise 90 or 91 cycles after a core reset is released. A simulation that starts with a reset already low runs no asynchronous clear before the first clock edge, so the reset runs judge the pins from cycle 8. The whole bench took 34.2 s on a loaded machine, against 27.2 s before.

Layouts
-------

The routed partition has 45,007 cells against 44,207 before (layouts of commit ``787e4ac``), and the routed tops 58,443 (base) and 58,277 (narrow) against 59,527 and 59,312, since the timing repair of the new netlists ends elsewhere. Figures of the flow's final reports of ``release-1.5``, at SS and FF in mode ``func``:

.. list-table::
   :header-rows: 1

   * - level
     - cells routed
     - setup SS (ps)
     - hold FF (ps)
   * - partition, repaired
     - 45,007
     - +83.8
     - +6.2
   * - base top, repaired
     - 58,443
     - +51.4
     - +15.0
   * - narrow top, repaired
     - 58,277
     - +47.7
     - +15.0

The pin plans in ``doc/pins`` and the bump feed points came out unchanged, and the kept-edge check passed on the new DEFs.

Sign-off
--------

``release-1.5`` is ``make signoff`` in a clean clone of commit ``6a9d3ee`` with an empty build cache, from 22:14 to 01:18 (184 minutes). The first part (partition, views, the top's netlist, both top layouts beside the partition's run) took 47 minutes, the two top runs side by side 7,740 s (base) and 7,818 s (narrow), and the own checks 7 minutes. The final DEFs equal those of the development build in ``build/`` by SHA-256. The command's verdict lines:

.. code-block:: text

   SIGNOFF PASS xbs_port_group-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xbs_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS xbs_top-narrow: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   make signoff: 184 minutes
   sign-off steps that failed:
     make signoff-checks

The own checks that failed were ``check-sram-power``, as listed in ``sram-power``, and ``check-floorplan`` on the partition's utilization, ``FAIL utilization 60.3% above 60.0%``, which commit ``6a9d3ee`` did not list. It was then listed as ``partition-utilization`` (commit ``d9ad5b6``) until release 1.6 brought the partition to 59.2% (record *Partition utilization after the repair*). Every other own check passed: flat setup +47.7 ps (base) and +38.5 ps (narrow), flat hold +2.3 ps and +2.1 ps, every partition copy within 6.5 ps of the band, the static drop summed to 2.26% and 2.67% (base) and 2.27% and 2.67% (narrow), 9,672 kept pins, and eight chains through 13,661 partition flops and 115,096 flops of the top.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (RTL of ``da0e830``)
     - release 1.5, base
     - release 1.5, narrow
   * - setup at SS, sign-off
     - +69.5 ps and +54.7 ps
     - +47.2 ps
     - +41.6 ps
   * - hold at FF, sign-off
     - +6.6 ps and +3.6 ps
     - +3.9 ps
     - +2.3 ps
   * - partition setup and hold
     - +83.5 ps, +5.3 ps
     - +83.9 ps, +5.9 ps
     - the same partition
   * - power at TT, workload
     - 470.0 mW and 469.7 mW
     - 472.6 mW
     - 472.2 mW
   * - drc markers in stock rules, not judged
     - 223,206 and 214,622
     - 218,350
     - 212,470
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The worst setup path of both top runs is now the scan input into the first partition (``scan_in[0]`` to ``u_pg0/scan_in[0]``), which runs against the 40% budget of the scan ports in both modes.

Surviving mutants
-----------------

``release-1.5-pg`` left mutants 1 and 16 of its draw over all modules and 95 of the control draw alive, and both top runs left 13 and 104. The bench after ``6a9d3ee`` catches 1, 16, 95 and 13, each seen to fail on a copy of the RTL that carries it:

.. list-table::
   :header-rows: 1

   * - mutant
     - check
     - line on the mutant
   * - 16, one step of the age chain stuck at 0 in port 1's scheduled pick
     - ``test=busy_output`` fills port 1's 13 entries for one closed output and opens it only after each send of the oldest, so every younger entry meets a grant beside entry 0 alone
     - ``grant train: port 1 output 10 sent serial 12 in slot 255, where the oldest serial 0 was due``
   * - 1, the held field of a register access inverted on its hold path too
     - ``test=core_reset`` reads both registers of a nacked VOQ of port 3 in the phase of ``axi_aclk`` in which the held field toggles
     - ``read of VOQ_OCCUPANCY[3][85] at 8ea8: data 00000003 resp 00, expected 00000000 resp 00``
   * - 95, the load enable of the held field inverted
     - ``test=axi_reset`` clears a ``VOQ_NACKS`` count with a write cut by an AXI reset right after its handshake, so the register block clears the address while the partition holds the request
     - ``read of VOQ_NACKS[0][78] cleared by a write taken before an AXI reset at 8274: data 00000004 resp 00, expected 00000000 resp 00``
   * - 13, a write offer left for a response without a handshake
     - ``test=core_reset`` offers writes so that one meets the ``axi_aclk`` edge at which a core reset takes the readies down
     - ``cycle 1807: write response valid with no write taken (resp 10)``

Mutant 104 holds a port's ``active`` term at 1 in its dequeue enable and changes no pin, as the record *Bench: overtaking cells and the AXI turn* argues. The check for mutant 95 rests on a rule that the Interface now states: a write taken before an AXI reset is applied all the same, except a ``VOQ_NACKS`` write that still waits for the answer to a read abandoned by an earlier AXI reset, which is lost.

The later bench
---------------

The bench checks of the surviving mutants came after ``release-1.5``. Since they change only the bench, the groups of sign-off that read it were run again with ``--only`` in the clone of ``release-1.5``, on its layouts and netlists, each with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - run
     - commit of the bench
     - groups
     - result
   * - ``final-bench-pg``
     - ``ce152f0``
     - bench, coverage, mutants and gatesim of the partition
     - all pass: 100% of lines, 99.39% of branches, mutants 30 of 30 and 20 of 20
   * - ``final-bench-top``
     - ``ce152f0``
     - bench, coverage, mutants and gatesim of the base top
     - all pass: 100% of lines, 98.61% of branches, mutants 29 of 30 (survivor 13) and 19 of 20 (survivor 104)
   * - ``final-gatesim-narrow``
     - ``ce152f0``
     - gatesim of the narrow top
     - passes
   * - ``final-mutants-top``
     - ``2f5552c``
     - mutants of the top
     - passes: 30 of 30 and 19 of 20, survivor 104

Mutant 13 outlived the first check of commit ``b9b182a``, which was seen to fail on a copy in which the response was raised along with the state. Sign-off mutates the state alone, so the interface goes to BUSY without a handshake and replays the last command once the readies come back. The writes offered as one-cycle core resets take the readies down, added in ``2f5552c``, show that replay as a response to a write that was never taken. The gate-level run of the narrow top and the bench and coverage of the top were not repeated on ``2f5552c``, whose only change to ``ce152f0`` is that check. ``make bench`` passes every run at the last commit, also from all ones and random starts for ``test=core_reset``.

The whole run ``release-1.6`` (commit ``ca143ab``) carries this bench at both levels, with the same coverage and mutant figures (record *Partition utilization after the repair*).
