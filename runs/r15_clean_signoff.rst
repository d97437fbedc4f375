Run 15: one make signoff from a clean checkout
==============================================

Run 15 is ``make signoff NUM_THREADS=12`` in a fresh clone of commit 0b00fbc
with an empty build folder, started at 22:37 UTC and left alone to its end,
3 h 36 min later (``make signoff: 12964.47 s``). It rebuilt stepping A from
the RTL to GDS, stepping B from A's final database, ran the command on each
stepping, then every one of the project's own checks.

Result
------

- Stepping A: ``SIGNOFF PASS quillback_dfe: 30 passed; not applicable:
  frozen, rebuilt, levels, faults`` (``build/signoff/quillback_dfe``,
  ``-j 12``). ``record`` compared 17 figures with ``runs/signoff.csv`` and
  passed.
- Stepping B: ``SIGNOFF PASS quillback_dfe_b: 31 passed; not applicable:
  rebuilt, levels, faults`` (``build/signoff/quillback_dfe_b``).
- Own checks: ``own checks failed: spare-coverage-b stepping-b-wires``,
  both in the pending list of this commit. Every other check and every bad
  case passed, so the make ended with status 2.

Stepping A's ``6_final.odb`` and ``6_final.v`` are byte for byte those of
run 14 (sha256 ``5fbffc78...`` and ``a0887d31...``), so every figure of
stepping A equals run 14's. The GDS differs only in its file (the time
stamp that the writer puts in it). Stepping B's steps ran at 12 threads here
and at 10 on run 14, and B's sign-off figures came out the same to the last
digit (setup +0.057332 ns, hold +0.043906 ns), as did B's wire check (44
nets beyond the reach, 34 of them clock nets) and its change (a) slack
(+1.387 ns lane 0).

Stage times, at 12 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis, floorplan, grid, scan
     - 150, 16, 11, 11
   * - global placement, repair, detailed placement, spares, stitching
     - 358, 113, 131, 33, 21
   * - clock tree
     - 671
   * - global route with repair
     - 704
   * - first detailed route
     - 1,795
   * - routed ECO, shift repair, second detailed route, final ECO
     - 156, 171, 1,722, 738
   * - final stage, GDS
     - 139, 13
   * - stepping B: synthesis, change (a), change (b), routing, final stage, GDS
     - 77, 35, 37, 1,228, 122, 21
   * - sign-off A, sign-off B
     - 1,343 and 1,533 (last check to end)

Own checks of stepping A, as on run 14: utilization 51.93%, read capture
flops within 32.4 um of ``DOUT``, reset X-check, spares 6.74% placed and
5.93% routed with every cell within 50 um of each kind, change (a) slack
4.918 ns (lane 0) and 4.858 ns (lane 1), scan shift through 16 chains,
hand-off views 33 of 33 arcs; front-end XOR of A and B empty.

``signoff run --release`` is not part of ``make signoff``; it was run after
it on this run's stepping A (``build/signoff/quillback_dfe_release``,
``-j 8``, 1,404 s)::

    SIGNOFF PASS quillback_dfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

For stepping B with the present routing step see run 16.
