Run 14: both steppings from one build
=====================================

Run 14 continues run 13 in the same clone and build folder. With commits
ca68d75 to 5147a28 pulled in, ``make signoff NUM_THREADS=12`` took every
stage up to the routed ECO (``5_eco``) from run 13 by its input hash and built
the rest again. The final ECO stopped twice on the way, and each stop was
mended in that stage's script before the next start (see Final ECO). Once
stepping A's GDS was written, ``make stepping-b NUM_THREADS=10`` and stepping
A's sign-off (``-j 5``) were started side by side by hand, in place of the
make's serial order, to save time; stepping B's sign-off and the project's
own checks followed in the same way. The flow's commands and inputs are those
of ``make signoff``.

Stepping A
----------

Setup for ``clk_dsp`` at the slow corner in ``func``, hold at the fast
corner, from the flow's stage reports (extracted wires from the first
detailed route on):

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - time
   * - global route, after its repair (as runs 12 and 13)
     - -0.262, TNS -5.55
     - +0.042
     - 643 s
   * - routed ECO, with the clock-sink buffers now here
     - +0.116
     - +0.050
     - 136 s
   * - second detailed route, extracted
     - -0.030, 1 endpoint (run 13: -0.037)
     - +0.021
     - 2,457 s (beside another job)
   * - final ECO, extracted
     - +0.058
     - +0.049
     - 732 s
   * - final stage
     - +0.058, hclk +3.389
     - +0.049
     - 114 s

The routed ECO gave the two long-net clock sinks of run 13 their buffers
(``u_lane1.u_datapath.u_cic.u_gate_comb.u_icg/CLK`` at 0.449 ns of slew,
lane 0's halfband gate 1 at 0.219 ns), so the second route laid their wires
and the final ECO saw the CIC comb path on extracted wires: -0.030 ns, which
its setup repair took to +0.058 ns by sizing one cell up. The final stage's
utilization is 61.79% (2,180,849 um2 of standard cells).

Final ECO
---------

The first start stopped in ``repair_design`` before its first repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place35565/X' and net 'net35565' at grid (2638800, 464400): found route to 1 pins, expected 2

It stopped the same way with pin swaps turned off in the setup repair, so
that was not the cause. The stage now reports the stop and goes on, since its
left-over driver passes buffer every driver still over a limit. The next
start reached the final stage, which then stopped on one pin::

    u_lane0.u_ctx0.u_mem/A_DIN[45]          0.60    0.62   -0.02 (VIOLATED)

The pin was over its slew limit on the extracted wires at the start of the
final ECO but under it by the repairs' estimates when the left-over pass
looked. That pass now also takes the violators of the stage's opening report
and every pin within 5% of its slew or capacitance limit. On the third start
it found three such pins and gave four drivers buffers (the SRAM input's
driver twice, since the second look found the first new buffer as its
driver), and the final stage passed its electrical check in both modes.

Sign-off of stepping A (``build/signoff/quillback_dfe``, ``-j 5``, 31 minutes)::

    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS quillback_dfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

- setup/func/slow +0.0578 ns (the CIC comb path above), hold/func/fast
  +0.0492 ns, removal/shift/fast +0.233 ns;
- worst slew 0.555 ns against 0.595 on ``u_lane0.u_ctx3.u_mem/A_DIN[37]`` at
  slow;
- IR drop 0.187% on ``VDD`` (2.24 mV) and 0.129% on ``VSS``; clock slew
  45.0 ps at typical;
- ``rtl`` rests on random simulation for 121 of 49,819 compare points, and one
  control mutant survives (the first-slot register's reset value, see the
  README's Open items).

Stepping B
----------

``make stepping-b NUM_THREADS=10`` on run 14's stepping A. The change scripts
took the same spares as on run 12 and 13 (change (a): mux2 30, nor2 30,
inv 36, nand2 36, flop 14, xor2 48; change (b): inv 5, nand2 25, nor2 25,
mux2 6, flop 2), and each simulated its rewired register inputs against its
cell list (151 a lane for change (a), 4 for change (b)). The routing step::

    route B: 614 changed nets, 538 nets with loads and no wires
    route B: hold_wires.tcl took 26 s
    route B: route_held.tcl took 244 s
    route B: 538 nets take their wires from the held route, 0 are left to the router
    route B: detailed route of the whole database took 548 s
    route B: 12 antenna violations
    route B: second detailed route took about 560 s (5_route_b 1,387 s in all)
    route B: 0 antenna violations after the second route

B's final stage passed its electrical check (0 slew, capacitance or fanout
violations in ``func``), and the shift check and GDS followed.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - conformance, and its bad case
     - pass (utilization 51.93%, capture flops within 32.4 um of ``DOUT``)
   * - four-state reset, and its bad case
     - pass
   * - spare coverage, placed and routed, and its bad case
     - pass: 6.74% placed, 5.93% routed, farthest cell 43.1 um from a spare
       of each kind
   * - change (a) stage slack on A, and its bad case
     - pass: 4.918 ns lane 0, 4.858 ns lane 1
   * - scan shift through 16 chains, and its bad case
     - pass (15,854 scan flops)
   * - front-end XOR of A and B below Metal1
     - pass: Activ, GatPoly, Cont, pSD and NWell identical (34 s)
   * - stepping B wires
     - fail: 44 unchanged nets (34 clock nets) differ beyond the reach, 160
       within it; 630 listed nets, 538 routed, none with pins and no wire
   * - spare coverage left on B
     - fail on reach, listed as pending: the free spares leave cells up to
       150.8 um from a free inverter (999 inv, 996 nand2, 977 nor2, 1,009
       xor2, 1,002 mux2 and 1,016 flops left)
   * - change (a) stage slack on B
     - pass: +1.387 ns lane 0, +2.259 ns lane 1 at the PT registers
   * - stepping B wires, bad case (changed nets unlisted)
     - pass (refused)
   * - hand-off views of A, and the bad case
     - pass: 33 of 33 port arcs within tolerance; the bad case fails on 11
       of 11

Sign-off of stepping B (``build/signoff/quillback_dfe_b``, ``-j 6
--record``)::

    PASS  frozen       7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        42 of 42 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS quillback_dfe_b: 30 passed; not applicable: rebuilt, levels, faults, record

- setup/func/slow +0.0573 ns on the CIC comb path of stepping A, hold at fast
  +0.0439 ns, removal/shift/fast +0.236 ns;
- ``rtl``: B's final netlist against the patched RTL, 15,363 of 15,485
  registers' next states proved and the rest (122 of 49,867 compare points,
  derotator sums) on 64 random runs of 20,000 cycles;
- ``equiv``: 14,838 of 14,838 registers against B's synthesized netlist;
- IR drop and clock slew as stepping A (0.187% and 45.0 ps).

Stepping B's hand-off check ended after the record above was written: 33 of
33 port arcs of B's models within tolerance.

Release bars. ``signoff run --release`` was run on each stepping of this run
after the sign-off runs above, at ``-j 3``::

    A  build/signoff/quillback_dfe_release    SIGNOFF PASS quillback_dfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    B  build/signoff/quillback_dfe_b_release  SIGNOFF PASS quillback_dfe_b: 31 passed; not applicable: rebuilt, levels, faults
       A took 46 min 52 s, B 3,073 s

Stepping A's release run was made on the checkout of 5147a28, whose pending
list still held the front-end XOR row; stepping B's on the checkout of
0b00fbc. In both, ``record`` compared the figures with ``runs/signoff.csv``
and passed.
