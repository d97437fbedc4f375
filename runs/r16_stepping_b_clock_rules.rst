Run 16: stepping B routed without the clock trees' spacing rule
================================================================

Run 16 is stepping B alone, ``make stepping-b-synth stepping-b`` in a fresh
clone of commit ba01a41, on run 15's stepping A (the same ``6_final.odb``
and ``6_final.v`` as runs 14 and 15, byte for byte). Its steps ran at the 4
threads that the Makefile now pins for them.

Cause
-----

On run 14, stepping B's wire check found 44 of stepping A's unchanged nets
(34 of them clock nets) changed more than 50.4 um from any changed net's new
wire. Most of the far differences were single vias at a clock buffer's
pin, moved by one track, in places that neither change comes near (for
example a clock net of lane 1's Farrow interpolator at x = 3690 um)::

    clknet_1_1_1_u_lane1.u_datapath.u_farrow.gclk_shadow
      A: Metal2 (3690.14, 701.72)-(3690.34, 720.10), Via1_YY at (3690.24, 701.82)
      B: Metal2 (3690.14, 702.14)-(3690.34, 720.10), Via1_YY at (3690.24, 702.24)

The held route leaves 102 markers, all against held metal at spare pins, and
the router on the whole database then opened its first iteration with 562.
To see where the rest came from, the router was run for two iterations on
stepping A's final database with no change at all (3 threads)::

    [INFO DRT-0199]   Number of violations = 233.
    [INFO DRT-0199]   Number of violations = 233.

All 233 are Metal Spacing markers, 161 on Metal1, 69 on Metal2 and 3 on
Metal3. In 150 of them a clock net meets ``VDD`` or ``VSS``, and the cells
under the markers are nearly all the tree's ``sg13g2_buf_16`` drivers (217
of the 233 cells found there). The tree's nets
carry the builder's non-default rule (wider spacing), which the pins of
those buffers do not keep on Metal1. The session that laid these wires
(``5_eco_fix``) ended with no marker, and sign-off holds these nets to the
LEF's spacing, so stepping A is clean. A new session counts them again,
and the whole-database route of stepping B cleared them over its
iterations by moving the clock nets' pin vias wherever they were.

Fix
---

Commit ba01a41: ``eco/route_b.tcl`` takes the non-default rule off the 221
nets that carry one before its whole-database routes and puts it back before
the database is saved, so stepping B keeps stepping A's clock nets as they
were, rule included. The same commit pins stepping B's steps to 4 threads
(``STEPB_THREADS``), since the router's result depends on the count and
``make signoff`` passes its own.

A first attempt, not kept: after the held route, the held nets named in its
markers were left movable (ordinary routed nets in the held session) and the
held route was run again. The markers grew with each pass instead of
falling, since each net so freed crowded its held neighbours::

    route B: pass 1 left 102 markers, 66 of them against held nets not yet movable
    route B: pass 2 left 189 markers, 103 of them against held nets not yet movable
    route B: pass 3 left 215 markers, 131 of them against held nets not yet movable

Trial on run 14's stepping A
----------------------------

The fix was tried first on run 14's ``5_change_b.odb`` at 3 threads::

    route B: non-default rules taken off 221 nets
    [INFO DRT-0199]   Number of violations = 135.
    [INFO DRT-0199]   Number of violations = 0.
    route B: detailed route of the whole database took 1233 s
    route B: 12 antenna violations
    route B: second detailed route took 1336 s
    route B: 0 antenna violations after the second route
    route B: non-default rules put back on 221 nets

    laid again near changed nets: 95 nets (6 of them clock nets), farthest difference 18.4 um from a changed wire (net41551), reach 50.4 um
    unchanged nets: 124288 keep their wires, 0 differ beyond the reach (0 of them clock nets)
    WIRES PASS

.. list-table::
   :header-rows: 1

   * - stepping B route
     - first iteration of the whole-database route
     - unchanged nets laid again within 50.4 um
     - beyond 50.4 um
   * - run 14 (rules kept)
     - 562 markers
     - 160 (45 clock)
     - 44 (34 clock)
   * - trial, run 14's A (rules off)
     - 135 markers
     - 95 (6 clock)
     - 0

Run 16
------

The same steps at 4 threads on run 15's stepping A took the same spares
(change (a): mux2 30, nor2 30, inv 36, nand2 36, flop 14, xor2 48; the
changed-net lists equal run 14's) and routed in 2,577 s::

    route B: route_held.tcl took 485 s
    route B: detailed route of the whole database took 1033 s
    route B: second detailed route took 1060 s
    route B: 0 antenna violations after the second route

    laid again near changed nets: 95 nets (6 of them clock nets), farthest difference 18.4 um from a changed wire (net41551), reach 50.4 um
    unchanged nets: 124288 keep their wires, 0 differ beyond the reach (0 of them clock nets)
    WIRES PASS

The wire check then failed all the same: ``openroad -python`` counts the
``SystemExit`` of a passing script as an error, so the check had never been
able to pass. Commit 2eb9294 ends a pass without it; the bad case (changed
nets unlisted, 468 nets beyond the reach) is still refused.

``signoff run signoff/quillback_dfe_b.toml --release -j 8``
(``build/signoff/quillback_dfe_b_release`` of the run 16 clone, 1,439 s)::

    PASS  frozen       7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  rtl          7 of 7 items passed
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS quillback_dfe_b: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - stepping B
     - run 15 (rules kept, 12 threads)
     - run 16 (rules off, 4 threads)
   * - setup, ``func``, slow
     - +0.0573 ns
     - +0.0575 ns
   * - hold, fast
     - +0.0439 ns
     - +0.0440 ns
   * - removal, ``shift``, fast
     - +0.236 ns
     - +0.236 ns
   * - change (a) stage slack, lane 0 / lane 1
     - +1.387 / +2.259 ns
     - +1.370 / +2.267 ns
   * - wire, vias
     - 6.5683 m, 813,947
     - 6.5684 m, 813,823
   * - unchanged nets beyond the reach
     - 44
     - 0

The front-end XOR of run 15's A and run 16's B is empty (5 layers identical)
and B's hand-off views pass 33 of 33 arcs. The spare reach after both
changes is unchanged (150.8 um from a free inverter) and stays in the
pending list.

Not done: stepping B with this routing step has not yet been built inside one
``make signoff``; run 16 ran its steps by ``make stepping-b-synth
stepping-b`` on run 15's stepping A, which every stage hash of that make
would keep.
