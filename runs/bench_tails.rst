Bench: overtaking cells and the AXI turn
========================================

Two gaps of the bench were closed (run ``bench-tails``). No bench run reached the case in which a cell waits for its grant while 63 later cells of its VOQ are delivered, so the per-VOQ number guard was held only by the protocol model. The register interface takes a read and a write offered together in turn, but the Interface of rasalhague-xbs left that order free and no run checked it, which is why the sign-off's mutant of that turn survived. Every run below was made on a copy of the working tree at commit ``3447536`` in ``/var/cache/xbs-tails`` (``$T`` below), outside the repository. The RTL was not changed, and each faulty copy differs from it in one line, shown below.

Overtaking cells
----------------

``test=overtake`` follows port 5, VOQ 90 (output 22, class 2). The bench holds ``xbar_out_ready[22]`` at 0 except in ``c0`` of the slot after each send of the first cell of that VOQ, which it sees at beat 0. That cell is therefore nacked at every send. Once it is sent on a grant in every other slot, 68 later cells of the VOQ are enqueued. They go in the slots between, while the waiting cell is in flight and the output is ready, and 63 of them are delivered. The next request of the VOQ would then number a cell 0 again, which is the waiting cell's number.

At every dequeue request of the VOQ the run checks that the request does not take the waiting cell's number while that cell is unacknowledged. It also checks ``egr_seq`` of every delivered cell of the VOQ against its request order. After the 63rd delivery it waits 24 slots and requires the waiting cell still unacknowledged and sent again, with cells left in the VOQ. It then opens the output and requires the waiting cell to be delivered, with ``egr_resend`` set and number 0, before the remaining five cells follow. The other ports send uniform traffic to the other 31 outputs meanwhile. The run starts with the AXI reset released first, as ``test=reset_order`` does (see Bench list below). Lines of the run on the RTL:

.. code-block:: text

   cycle 208: port 5 serial 0 of VOQ 90 (number 0) nacked 4 times, now sent in every other slot
   cycle 829: 63 later cells delivered, last request at cycle 703, 5 cells held in VOQ 90 while serial 0 was nacked 12 more times
   cycle 841: serial 0 delivered at cycle 840 after 83 sends, with number 0
   BENCH PASS

In the copy ``$T/mut-guard`` the guard is removed from the port's dequeue enable (``rtl/xbs_port.sv``):

.. code-block:: diff

   -  assign deq_issue = deq_ready & ~entry_in_use;
   +  assign deq_issue = deq_ready;

``make bench`` on that copy passed every run except the new one:

.. code-block:: text

   FAIL test=overtake 647 ms (exit 1, /var/cache/xbs-tails/mut-guard/bench/test=overtake.log)
   BENCH FAIL cycle 711 port 5: dequeue of VOQ 90 gets number 0, which serial 0 still carries unacknowledged
   bench: 1 failed, 22566 ms in all

The AXI turn
------------

The rule that ``xbs_axi_slave`` follows is now stated under Registers in the Interface of rasalhague-xbs. When a read and a write are offered together, the kind not taken last goes first, so the two alternate. The AXI reset gives the turn to the read. A transfer is taken at the second ``axi_aclk`` edge after it is offered to an idle interface, or after the response before it is accepted, so a waiting transfer is taken after at most two others.

``test=registers`` now keeps a read and a write offered together until four of each are taken after a read, then three of each after a write, and then two of each right after an AXI reset of four edges, with a read taken just before that reset. Whenever the other kind is still waiting, the run checks that the kind with the turn was taken. It also checks that each transfer is taken within two edges of the response before it, or within 16 edges after the AXI reset, and checks each answer. The reads cover ``XBS_ID``, ``XBS_CONFIG``, a ``VOQ_NACKS`` read through a partition and ``NACK_COUNT``. The writes go to read-only registers and to ``NACK_COUNT`` without strobes, so no register changes. On the RTL the orders were ``WRWRWRWR``, ``RWRWRW`` and ``RWRW``.

The sign-off's mutant group on the unchanged sources (``--only mutants -j 2``, folder ``$T/so-mut-base``, 1,642 s) listed the same three survivors as the project's status table, the third being:

.. code-block:: text

   note: survivor 109 (control): rtl/xbs_axi_slave.sv:121: the value after 'READ_OFFER: begin' inverted, in the logic of u_axi_slave.last_read

The copy ``$T/mut-axi/survivor109`` implements it. An accepted read then leaves ``last_read`` at 0, so a read always goes ahead of a waiting write:

.. code-block:: diff

            if (arready && arvalid) begin
              state <= BUSY;
   -          last_read <= 1'b1;
   +          last_read <= 1'b0;

``make bench`` on that copy passed every run except ``test=registers``:

.. code-block:: text

   FAIL test=registers 3375 ms (exit 1, /var/cache/xbs-tails/mut-axi/survivor109/bench/test=registers.log)
   BENCH FAIL cycle 3881: read taken while a write waited with the turn (order R)
   bench: 1 failed, 23411 ms in all

Three more copies in ``$T/mut-axi`` were run with ``test=registers`` alone, and each failed it. With the write always first (``(!arvalid || 1'b1)`` for ``(!arvalid || last_read)``) it reported ``write taken while a read waited with the turn (order WW)``. With the read always first (``1'b0`` there) it reported ``read taken while a write waited with the turn (order R)``. With the reset of ``last_read`` removed it reported ``write taken while a read waited with the turn (order W)`` in the pair after the AXI reset. The copy with the read always first was also run through the whole list, and only ``test=registers`` failed.

The mutant group was run again on the changed bench (``-j 4``, folder ``$T/so-mut-final``, 1,017 s). It drew the same mutants and caught mutant 109 in ``test=registers``. The other two survivors remain.

.. list-table::
   :header-rows: 1

   * - mutant group
     - all modules
     - control logic
     - survivors
   * - unchanged sources
     - 29 of 30 caught, 1 equivalent
     - 18 of 20 caught, 2 equivalent
     - 23 (class-3 pick mask), 104 (port active term in the dequeue enable), 109 (AXI turn)
   * - with ``bench-tails``
     - 29 of 30 caught, 1 equivalent
     - 19 of 20 caught, 2 equivalent
     - 23, 104

Bench list
----------

The sign-off's design group admits at most twelve bench runs, and the top's list already held twelve. With ``test=overtake`` added as a thirteenth, ``--only design`` failed with ``fail bench/runs: 13 runs (at most 12)``, while ``--only bench`` passed all thirteen. ``test=reset_order`` was therefore taken out of the top's list in ``tb/bench.mk`` and ``designs/xbs_top.json``, and ``test=overtake`` starts the way it did, with the AXI reset released first. Every mutant that ``test=reset_order`` had caught in the first mutant run was caught in the second, by ``test=overtake`` or ``test=axi_reset``. The partition's design file still lists ``test=reset_order``, and the bench keeps it.

Run times
---------

Both lists were run back to back with ``make bench`` on the copy and on an unchanged copy, on a machine shared with other jobs (load average about 14 on 15 cores). Each list was also run once earlier at a lower load.

.. list-table::
   :header-rows: 1

   * - run
     - before (ms)
     - after (ms)
     - cycles before and after
   * - ``test=registers``
     - 3,794
     - 4,014
     - 4,121 and 4,373
   * - ``test=reset_order``
     - 416
     - not in the top's list
     - 361
   * - ``test=overtake``
     - 
     - 802
     - 901
   * - all twelve runs
     - 25,028
     - 26,031
     - 
   * - all twelve runs, lower load
     - 21,894
     - 22,242
     - 

The sign-off's bench group on the changed copy (``signoff run signoff/xbs_top.toml --only bench --out $T/so-bench -j 4``) passed, with 18.3 s of simulation over all runs against its 40 s:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 59 s
   figures: bench_cells_per_slot=32 bench_cycles=2509
   SIGNOFF PARTIAL xbs_top-base (not signed off): 1 passed; not run: lock, design, coverage, mutants, ...

``--only design`` on the same copy passed 14 of 14 items. ``--only coverage`` passed with 99.757% of lines (820 of 822) and 97.482% of branches (271 of 278), the figures of the status table, so taking ``test=reset_order`` out of the list lost no line or branch. The partition's bench group (``signoff run signoff/xbs_port_group.toml --only bench``), which runs the changed ``test=registers`` through ``u_pg0`` to ``u_pg7``, passed 15 of 15 items.

Not run
-------

Gate-level simulation of the two changed runs was not made, since the copy holds no netlists. That a core reset leaves the AXI turn as it was is read from the RTL and is not checked by any run. The new run exists at the top only, because the partition's list is full and is not changed here.

Pick order
----------

Survivor 23 is the comparison ``j >= pointer_q[c]`` in ``xbs_voq`` held at 1 for one output ``j`` of class 3 at port 11, so that this output counts as lying at or after the round-robin pointer wherever the pointer stands. The report does not name the output. The reference model already holds every dequeue to the pick order of the Interface of rasalhague-xbs (section "The VOQ pick"), but no run left a cell waiting below a pointer for the pick's 8 cycles while the round robin still had outputs above it. In copies of the sources with the comparison held at 1 for one output, chosen by a plusarg, 17 of the 31 outputs that can change anything survived the top's twelve runs. Output 31 changes nothing, since a 5-bit pointer never exceeds it.

``test=fast_ingress`` now ends in a phase (commit ``4a8f160``) in which each port sends one class at a time, two cells to each output in falling order, in four rounds that give every port each class. The bench keeps its own copy of each class pointer and records which outputs waited below it while a pick went at or after it. The phase fails unless every port and class had each of outputs 0 to 30 in that position, so that it covers every port, class and output and not only the one drawn. With it, all 31 outputs at port 11, class 3, were caught (outputs 0 to 3 by ``test=workload``, 4 to 30 by ``test=fast_ingress``), and so was one output drawn at random for each of the 32 ports:

::

   BENCH FAIL cycle 1143 port 11: dequeue of output 9 class 3 passes output 15 (pointer 15)

The phase was seen to fail on a short input: cut to 40 cells a round, it reported ``pick order: port 0 class 0 never passed output(s) 0 1 2 3 4 5 6 7 8 28 29 30 below its pointer``. ``test=fast_ingress`` went from 961 to 2,073 cycles, and the top's twelve runs from 20.9 to 22.2 s.

Survivor 104 holds the port's ``active`` term at 1 in its dequeue enable. ``active`` is low only while the port is in reset or clears its VOQ memory, and in those cycles the pick is never valid (the nonzero summary is reset and no VOQ update runs), while every register that the enable feeds is reset anyway. Copies with the change at the source line and at the one instance passed all thirteen runs, every output pin was equal to the unchanged design's in every cycle of ``test=core_reset`` and ``test=workload``, and the mutant's condition never arose in those runs. No bench check at the block's pins can see it, and none was added. It stays a survivor, since the mutant group's own prover did not decide it.

These runs were made outside the repository in copies of the bench and RTL, with ``make bench``. The sign-off's mutant group on the changed bench is part of the release run.
