Repeatable builds
=================

Run ``rebuild-b`` is a second build of commit ``bbd1f0a`` from a fresh clone with an empty build folder, by ``make gds-pg views-pg``, ``make gds-top`` and ``make OUTLINE=narrow gds-top`` with the default eight threads, while the two top sign-off runs went on beside it. It was compared stage by stage with the build that the sign-off runs of this commit judge, which had been made the same way in the project's own build folder.

.. list-table::
   :header-rows: 1

   * - level
     - compared
     - result
   * - partition
     - synthesized netlist, DEF of every stage, the SS, TT and FF views
     - byte for byte the same
   * - top, base
     - synthesized netlist, DEF of all eleven stages, final figures
     - byte for byte the same (final DEF ``41a24c22a46c...``)
   * - top, narrow
     - DEF of all eleven stages, final figures and clock balance report
     - byte for byte the same (final DEF ``c5d472fbfda1...``)
   * - GDS
     - merged layout of each level
     - differs only in the time stamps that the stream writer puts into the library header

The partition also gave the same sign-off figures on a new machine as on the old one (``pg-signoff-5`` against ``pg-signoff-4``), and the same synthesized netlist.

Every stage pins its thread count through the ``THREADS`` setting of the Makefile, global placement keeps its default seed, and no stage sets a time limit. The stages are therefore deterministic at a given thread count and input, and a build of a commit reproduces the layout that its sign-off judged, as long as ``THREADS`` is left at its default. The latency moves of 10 to 15 ps between earlier runs came with changed inputs, such as the partition rebuilt with new straps before the narrow outline's tree moved by 40.5 ps, and not from the tools. Builds at other thread counts have not been compared.

Hold margins
------------

The routed hold repair works to 15 ps (``hold_margin_routed``) against the router's own extraction. Sign-off's extraction gives less hold at the same ends: the narrow top's worst hold at FF is +15.0 ps in the flow's final report and +1.1 ps in ``top-signoff-narrow-3`` (``u_pg2`` into ``u_resolver.in_entry[51]``), a difference of 13.9 ps. The earlier top runs had measured up to 13 ps. The margin of 15 ps covers both, so sign-off hold is positive on the rebuilt layout at both outlines. The partition keeps its margin of 5 ps, with which ``pg-signoff-4`` and ``pg-signoff-5`` gave +5.3 ps.

Hand-off from the clean clone
-----------------------------

The clone of ``rebuild-b``, brought to commit ``f446f68``, then ran ``make handoff`` and ``make handoff OUTLINE=narrow`` as the README gives them. Neither redid a stage, since no input of a stage had changed since ``bbd1f0a``. They wrote 22 files and a manifest into each of ``build/handoff/base`` and ``build/handoff/narrow`` in 40 and 30 seconds, and the partition's files in both manifests carry the SHA-256 of the files in the project's own build (``0bd8a3a8...`` for its DEF). The constraint files source nothing. ``make signoff`` itself was not run in the clone.
