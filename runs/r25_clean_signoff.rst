Run 25: make signoff of main from a clean checkout
==================================================

The mended RTL with the final ECO's clock split (runs 23 and 24) built and
judged in one command, as the release needs.

How it was run
--------------

We cloned main at a407c77 into a fresh folder and ran
``make signoff NUM_THREADS=10``. While stepping A was being routed the clone
was moved to 45dc002, which removes the two ``hclk`` skew rows from the
pending list and changes nothing else; the list is read only by the
sign-off runs at the end. The target ran every step: stepping A to GDS,
stepping B's synthesis and layout with stepping A's sign-off beside it, then
stepping B's sign-off beside the own checks. CI ran beside the run on the
same machine for part of the time.

Every stage ran once. Stepping A's final database is byte for byte run 24's
(``6_final.odb``, sha256 ed12a0a4...), and so is stepping B's (c2fb33ff...);
the databases up to the second route were already identical to run 23's
(``5_eco_drt.odb``, 44f9a660...).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS at fast (ns)
     - time (s)
   * - 5_eco_drt
     - +0.202
     - +0.033
     - 2,756
   * - 5_eco_fix (round 1)
     - +0.202
     - -0.009
     - 1,564
   * - 5_eco_fix2 (round 2)
     - +0.221
     - +0.052
     - 907
   * - 5_eco_fix3 (round 3, passed on)
     - +0.221
     - +0.052
     - 139
   * - stepping B route (4 threads)
     -
     -
     - 3,091

Sign-off of stepping A
----------------------

::

    PASS  clocks       16 of 16 items passed, 1707 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS quillback_dfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The ``hclk`` port registers' skew at slow is 0.298 ns (0 of 179 over 0.6),
the ``clk_dsp`` one 0.259 ns. Setup +0.221 ns at slow (+1.615 typical,
+2.284 fast), hold +0.052 ns at fast (+0.077 typical and slow), ``shift``
setup +22.14 ns, clock slew 84.0 ps at typical, IR drop 0.100% on ``VDD``
and 0.095% on ``VSS``, power 159.99 mW (clock 38.07 mW), 6.34 m of wire,
no router, DRC, LVS or antenna fault, equivalence of 14,838 registers, the
RTL proof (15,355 of 15,487 next states proved, 64 random runs without a
difference), the bench's 12 runs, coverage 99.8% of lines and 99.5% of
branches, mutants 30 of 30 and 18 of 20 in control logic.

Own checks of stepping A
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - run 25
   * - conformance, floorplan and placed
     - pass, utilization 52.00%; the bad case is rejected
   * - four-state reset check
     - pass; the bad case is rejected
   * - spare coverage, placed and routed
     - pass, 6.48% routed, farthest cell 48.3 um from a spare of a kind;
       the bad case is rejected
   * - change (a) stage slack, routed, slow
     - pass, 4.841 ns lane 0, 4.599 ns lane 1; the bad case is rejected
   * - scan shift, routed netlist
     - pass, 16 chains, 15,829 scan flops; the bad case is rejected
   * - hand-off views and their 33 port arcs
     - pass; the bad case is rejected with 10 of 11 arcs failing, where it
       expects all 11 (``hwdata[0]`` hold 0.113 ns flat against 0.109 ns in
       the fast model), so ``handoff-check-bad`` fails as listed
   * - short-pulse race check
     - pass; the bad case fails as expected

Stepping B
----------

Stepping B's synthesis and its three steps took about 57 minutes (route
3,091 s at 4 threads). Its sign-off passed::

    PASS  frozen       7 of 7 items passed, 505 s
    PASS  mutants      2 of 2 items passed, 1454 s
            note: survivor 109 (control): build/quillback_dfe_b/src/rtl/context_engine.sv:327: u_lane0.u_datapath.u_cic.srst stuck at 0 in 'reg_mark[s] <= reg_mark[s-1]', in the logic of u_lane0.u_engine.reg_mark
    SIGNOFF PASS quillback_dfe_b: 30 passed; not applicable: lock, rebuilt, levels, faults

Setup +0.224 ns at slow (+1.615 typical, +2.284 fast), hold +0.052 ns at
fast, ``hclk`` port skew 0.297 ns and ``clk_dsp`` 0.258 ns at slow, power
160.10 mW, 6.38 m of wire, the RTL proof against the patched RTL (15,367 of
15,503 next states, the rest on 64 random runs), mutants 30 of 30 and 17 of
20 in control logic. Survivor 109 is the mutant that stepping A's draw proves
equivalent; on B's draw its proof stops at the command's time limit.

Own checks of stepping B: the front-end XOR of A and B is empty (Activ,
GatPoly, Cont, pSD and NWell identical, 37 s) and its bad case differs on
all 5 layers; the wire check passes (101 nets laid again within 18.0 um of a
changed wire, 107,024 unchanged) and its bad case fails on 464 nets; the
change (a) stage keeps +1.496 ns and +0.986 ns; the hand-off views pass 33
arcs. The reach of the free spares fails as on every stepping B (144.1 um
from a free ``nor2``, pending list).

The end of the run::

    own checks failed: handoff-check-bad spare-coverage-b
    make: *** [Makefile:101: signoff] Error 1

Both failures are the pending list's two own-check rows. The whole command
took 4 hours 26 minutes; no stage ran twice, so the pass-on copy of the
last final ECO round and the thread count of B's final stage no longer
rebuild anything.

Release bars
------------

After the run, ``signoff run --release -j 5`` on each stepping in the same
folder, side by side, gave SIGNOFF PASS on stepping A (29 checks, 2,145 s)
and on stepping B (30 checks, 2,274 s).

What is open
------------

- The two own-check rows of the pending list, as before.
