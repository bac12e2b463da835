Partition sizing
================

The first synthesis of the partition at the planned 20 retry entries gave 38,515 cells (14,645 registers, 6,803 um2 of cells), 13% above the planned 34,000. The registers set the count: 6,144 staging beat flops, 3,072 flops of per-VOQ cell numbers, and 1,536 flops of input, beat stage and beat port registers, each flop with the inverter that the kit's single-output flop needs.

Synthesis at other sizes, from the same RTL and script:

.. list-table::
   :header-rows: 1

   * - retry entries
     - cells
     - registers
     - area with SRAMs (um2)
   * - 10
     - 32,809
     - 13,225
     - 
   * - 11
     - 33,111
     - 13,349
     - 
   * - 12
     - 33,550
     - 13,477
     - 9,706
   * - 13
     - 34,228
     - 13,609
     - 9,797
   * - 14
     - 34,422
     - 13,745
     - 9,873
   * - 20
     - 38,515
     - 14,645
     - 10,472

Thirteen entries come nearest the planned 34,000 cells and were chosen. The cells then take 6,128 um2, close to the plan's first estimate of 6,000 um2.

The outline follows from 60% utilization. Scan replacement added 1,068 um2 at 20 entries, about 990 um2 at 13. With 10% growth over the scan netlist for the clock tree and repair, 89 um2 of taps and 3,826 um2 of SRAM footprint, the content is about 11,750 um2, so the core needs about 19,600 um2. The core is 82.8 um wide, because eight partitions and their channels must fit in the narrow outline, so the partition became 85 x 240 um in place of the planned 85 x 210 um.

.. list-table::
   :header-rows: 1

   * - run
     - outline
     - cells placed
     - utilization
     - WNS
   * - ``pg-trial-20``
     - 85 x 263.52 um
     - 40,471
     - 55.7%
     - +135 ps
   * - ``pg-place-13``
     - 85 x 240 um
     - 35,734
     - 57.2%
     - +163 ps

The worst placed paths of ``pg-place-13`` are register to output port (``res_req_output``, ``mat_req_bits``, ``cfg_rsp_data``), set by the scan flop's clock-to-output and an output inverter against the partition's output budget, and the VOQ memory's read-modify-write from its read data back to its write port. SLVT cells are 0.3% of the total. The clock tree and hold repair have not been run, so the 10% growth allowance is still an estimate.
