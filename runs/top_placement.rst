Top placement
=============

The top was placed with the partition's abstract and timing views written from the placed partition (``pg-place-13``), one corner a session, without the driving-cell lines. Its outline is the partition height plus the 4.032 um row offset and the 47 um band, 784 x 292 um for the base revision and 744 x 292 um for the narrow one, in place of the planned 261 um height.

The egress summary registers first settled near the resolver, and the placer then pushed the resolver east. An inclusive region of 40 um at the east end of the band for the egress registers alone improved the worst slack from +82.8 to +123.6 ps and the SLVT share from 3.3% to 0.7%. Fencing the resolver and matcher at the band center as well made timing worse (-70.5 ps, 15% SLVT), so those are left to the placer. A placement density of 0.30 in place of 0.45 cut the trial global-route overflow from 5,365 to 2,117 tracks for about the same slack (those trials used the 263.52 um partition). On the final floorplan a trial global route overflowed by 330 tracks on 322 gcell edges, at most 105% near x = 526 um in the band, with +37.5 ps estimated after it.

Scan then replaced the band's flops and stitched each chain after ``u_pg7`` back west through a strip of the band (726 or 725 band flops per chain, chains 0 and 1 through the reset synchronizers).

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - SLVT
     - WNS
     - TNS
   * - base, before scan
     - 47,751
     - 4.4%
     - +113.4 ps
     - 0
   * - ``top-place-base``
     - 48,853
     - 6.2%
     - +120.3 ps
     - 0
   * - ``top-place-narrow``
     - 47,959
     - 3.7%
     - +100.6 ps
     - 0

The worst base path runs from ``u_pg0/res_req_output`` across about 350 um of the band to the resolver's input register, about 330 ps of buffered wire and 355 ps of logic ahead of that register. Next come the matcher's grant logic and the ``xbar_sel_valid`` outputs. In mode ``shift`` the scan enable tree (201 buffers, 21 levels) meets the 10 ns period with 4.48 ns to spare, and hold before the clock tree is -3.5 ps at worst on no scan path.

Left open: the wires from ``u_pg7/scan_out[2]`` to ``[4]`` up to the band break the 320 ps slew limit in the narrow outline (up to 428 ps), because the partition's scan output drives at least 136 um. A stronger scan output driver in the partition or its scan outputs at the north end of its east edge would cure it. Global and detailed routing, the clock tree, and timing with extracted parasitics were not run.
