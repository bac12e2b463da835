SRAM power floor on the placeholder Liberty
===========================================

The kit's SRAM Liberty is a placeholder. It charges a fixed energy on every rise and every fall of an SRAM clock pin, whatever the access, and has no power that depends on the enables. The figures below were read from the two Liberty files of the platform.

.. list-table::
   :header-rows: 1

   * - macro
     - clock pins
     - energy per edge (rise, fall)
     - leakage
   * - ``fakeram7_128x64``
     - ``clk``
     - 1.345 pJ, 1.345 pJ
     - 128.9 uW
   * - ``fakeregfile_64x64``
     - ``rclk``, ``wclk``
     - 1.345 pJ, 1.345 pJ each
     - 128.9 uW

A clocked cycle therefore costs 2.690 pJ at each pin, and at 0.952 ns a pin clocked in every cycle draws 2.826 mW. The only lever the RTL has is the clock gate in front of each pin.

Floor at full rate
------------------

A slot is four cycles, and at full rate every port sends one cell in every slot. The send unit enables both retry SRAMs of its port for the four cycles of the retry window whenever it sends. Each SRAM holds 64 bits of each of the four beats, so a new cell is written (the write-through copy) and a resend is read as four words in each SRAM. Each retry SRAM must therefore be clocked in four cycles of every slot, which is every cycle.

The VOQ memory reads a count in one cycle and writes it back in the next, with the read and write pins gated apart. At full rate a port makes one dequeue and one enqueue per slot, and every cell is delivered on its first send, so no nack count moves. Each clock pin of the 64x64 must be clocked in two cycles of every slot. The sweep that clears the counts after a reset is outside the slot count.

.. list-table::
   :header-rows: 1

   * - SRAM
     - clocked cycles per slot
     - clock pins
     - with leakage
     - budget
   * - 128x64 retry copy
     - 4 on ``clk``
     - 2.826 mW
     - 2.955 mW
     - 2.0 mW
   * - 64x64 VOQ counts
     - 2 on ``rclk``, 2 on ``wclk``
     - 2.826 mW
     - 2.955 mW
     - 2.5 mW

Both floors lie above their budgets. The budgets would allow at most 2.65 clocked cycles per slot on a 128x64 and 3.36 pin cycles per slot on a 64x64, where the function needs 4 on each. Over one partition the floor is 12 x 2.955 = 35.5 mW against 26 mW of budgets.

Measured clocks
---------------

A counter bound to each clock pin of the macro models (now ``checks/sram_clocks.sv``, which only the SRAM power check compiles into a bench build of its own, since sign-off's design group fails a bench that binds into the design) counts its rising edges over the 512 measured slots of the sustained workload (``test=workload``, 2,048 cycles). The counts start and stop on a falling clock edge, so the window holds whole cycles. The run ``sram-clocks-1`` was made on the repository at commit ``99f6754`` (the RTL of the freeze) with that addition, and printed:

.. code-block:: text

   FIGURE cells_per_slot 32.00
   SRAM clocks fakeram7_128x64 clk: 64 pins clocked in 2048 to 2048 of 2048 cycles, most at xbs_tb.dut.u_pg0.g_port[0].u_port.u_send.u_copy_high.u_macro.u_clk_count
   SRAM clocks fakeregfile_64x64 rclk: 32 pins clocked in 1024 to 1024 of 2048 cycles, most at xbs_tb.dut.u_pg0.g_port[0].u_port.u_voq.u_memory.u_macro.u_rclk_count
   SRAM clocks fakeregfile_64x64 wclk: 32 pins clocked in 1024 to 1024 of 2048 cycles, most at xbs_tb.dut.u_pg0.g_port[0].u_port.u_voq.u_memory.u_macro.u_wclk_count

Every SRAM of the block is clocked exactly at the floor: 4.00 cycles per slot on each of the 64 retry SRAMs and 2.00 on each of the 64 VOQ clock pins. No SRAM sees a clocked cycle beyond what the function needs, so the clock gates leave nothing to remove. The other twelve bench runs passed with the addition, and the workload's output is unchanged apart from the three new lines (the same counts were first taken at commit ``3447536``).

Sign-off figures
----------------

The partition's sign-off runs ``pg-signoff-2``, ``pg-signoff-4`` and ``pg-signoff-5`` give 2.769 mW per 128x64 and 2.867 mW per 64x64, below the floor. A second count over the whole workload run, from time zero to its end (run ``sram-clocks-whole`` at commit ``3447536``, 2,509 cycles, a local variant of the same addition that was not kept), explains most of the gap. Start-up and drain leave the SRAMs idle in part of the run.

.. list-table::
   :header-rows: 1

   * - SRAM
     - clocked cycles in 2,509
     - clock pins and leakage from these counts
     - sign-off
   * - 128x64
     - 2,344
     - 2.769 mW
     - 2.769 mW
   * - 64x64
     - 1,172 read, 1,236 write (64 of them the sweep)
     - 2.841 mW
     - 2.867 mW

The power run of ``pg-signoff-5`` simulated the same 2,509 cycles, and the 128x64 figure is reproduced exactly, so the power run averages the whole workload. In its table the 64x64 draws 2.738 mW internal and 0.2 uW switching, the energy of about 23 clocked pin cycles more than these counts give. That difference was not traced. The sign-off figures are thus averages over a run in which the retry SRAMs are clocked in 93.4% of the cycles, and the floor, not those figures, is what a port draws while it runs at full rate.

Check
-----

``make check-sram-power`` now runs the workload on the testbench, reads its ``SRAM clocks`` lines, the two Liberty files and the clock period of the partition's design file, and prints the floor and the measured clocked cycles per slot beside the sign-off figures. It fails when any pin is clocked more often than the floor, when one is clocked less often at full rate, when the workload is below 32 cells per slot, and when an input is missing or cannot be parsed, and it still fails on the budgets as before. It was run through make on the sign-off folder of ``pg-signoff-5``, and on a made-up folder in the same shape with figures within budget. Broken inputs were given to the script with the command line of the rule.

.. list-table::
   :header-rows: 1

   * - input
     - lines printed
     - exit
   * - ``pg-signoff-5``
     - three ``PASS`` lines on the clocks, twelve ``FAIL ... (at most 2 mW, floor 2.955 mW, estimate)``
     - 2 (make)
   * - made-up figures within budget
     - three ``PASS`` lines on the clocks, twelve ``PASS``
     - 0
   * - workload log with one 128x64 at 2,052 cycles
     - ``FAIL fakeram7_128x64 clk: clocked 4.000 to 4.008 times per slot ...``, ``4 clocked cycles beyond the floor at ...``
     - 1
   * - workload log with one ``wclk`` at 1,030 cycles, one ``rclk`` at 1,000
     - ``FAIL fakeregfile_64x64 wclk: clocked 2.000 to 2.012 times per slot ...``, ``FAIL fakeregfile_64x64 rclk: clocked 1.953 to 2.000 ...``
     - 1
   * - a copy of the RTL whose VOQ read gate is enabled in every cycle, through make
     - ``FAIL fakeregfile_64x64 rclk: clocked 4.000 to 4.000 times per slot ...``, ``1024 clocked cycles beyond the floor at ...``
     - 2 (make)
   * - workload log of the testbench without the addition
     - ``FAIL ... reports no clocks of fakeram7_128x64 clk``
     - 1
   * - log with ``cycle`` for ``cycles``, with no ``rclk`` line, with 56 pins, at 31.50 cells per slot, ending in ``BENCH FAIL``, missing
     - ``FAIL ... cannot parse ...``, ``reports no clocks of fakeregfile_64x64 rclk``, ``counted on 56 pins (64 in the block)``, ``31.50 cells per slot``, ``is not a passing bench run``, ``missing input``
     - 1
   * - Liberty with a ``when`` on the clock power, cut off, with ``n/a`` in a table, left out, missing, of another cell
     - ``FAIL ... charges its edges by condition``, ``a group is not closed``, ``rise_power values are not numbers``, ``no liberty of fakeregfile_64x64``, ``missing input``, ``is not the liberty of an SRAM``
     - 1
   * - design file missing, no run folder, run folder missing
     - ``FAIL missing input ...``, ``FAIL give the sign-off run folder``, ``FAIL missing input .../report.json``
     - 1

What rests on the placeholder
-----------------------------

The clocked cycles per slot follow from the RTL and hold for any macro. Every figure in mW, the floor above the budgets included, rests on the placeholder's fixed 1.345 pJ per edge and its 128.9 uW of leakage. A real macro that charges a read, a write and a gated cycle differently would move all of them, and the check refuses a Liberty whose clock power has a condition until its floor is redone for it.

Not done
--------

The testbench addition was compiled with a synthesized partition netlist in place of the partition's RTL. That run, in a set-up made for this test only, stopped in the bench's own check at slot 12 (output 0 took no cell) before the measured slots, and was not traced. The same set-up without the addition was not finished.

With the counters in ``checks/sram_clocks.sv`` (commit ``f446f68``), ``make check-sram-power`` gave the same counts: every 128x64 clocked in 2,048 of 2,048 cycles and every ``rclk`` and ``wclk`` in 1,024, against the partition's run ``pg-signoff-5``.
