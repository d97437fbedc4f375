Run 23: the mended RTL laid out anew
====================================

Three faults of the frozen RTL were mended in both steppings (plan, section
RTL freeze): the discard of a disabled channel's buffered samples, the keep
decision of a queued sample, and the level ahead of the ``dsp_ready``
synchronizer. The changes touch ``lane_input``, ``burst_scheduler``,
``settings_bridge``, ``dfe_lane`` and ``quillback_dfe``, and add 16 flip-flops
(14,838 against 14,822), so stepping A was laid out again on the release 1.1
flow and stepping B rebuilt on it by its two change scripts. No flow script,
constraint or setting changed.

How it was run
--------------

We cloned main at cf54b4c (the mended RTL) into a fresh folder and ran
``make flow-gds NUM_THREADS=10``. A first start on 11e752e was stopped in
global placement, because that mend still kept a sample that was taken
before a short disable and queued through it, and the queue's keep flag was
changed before the run restarted. When stepping A had
reached its GDS the clone was moved on to e7e1d13, which adds the tests, the
race check, stepping B's bench patch and documents and changes no input of a
stage: ``make flow-gds`` then ran no stage. The final round's pass-on copy
keeps its input's date (a known make defect), so its output was touched
before, to keep make from running that round again.

The steps that ``make signoff`` runs one after another were then run by hand,
side by side in the same folder: ``make stepping-b-synth stepping-b``, the
sign-off of stepping A (``signoff run -j 6``) and the own checks that need
stepping A alone, then the sign-off of stepping B and its own checks. This
is not the single ``make signoff`` that the release needs (see What is open).

Stepping A
----------

Every stage ran once. Timing from the stage reports (slow corner for setup,
fast for hold, ``clk_dsp``, flow's estimates before the route and the
in-session extraction after it):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - standard cells (um2)
     - time (s)
   * - 3_gpl (ideal clocks)
     - -0.177
     - -0.287
     - 1,796,343
     - 258
   * - 3_resize (ideal clocks)
     - +0.251
     - -0.290
     - 1,822,521
     - 147
   * - 4_cts
     - +0.104
     - +0.008
     - 1,916,074
     - 313
   * - 5_grt (overflow 0)
     - +0.023
     - +0.053
     - 1,923,028
     - 687
   * - 5_eco_drt
     - +0.202
     - +0.033
     - 1,924,271
     - 2,986
   * - 5_eco_fix (round 1)
     - +0.204
     - -0.008
     - 1,925,236
     - 1,588
   * - 5_eco_fix2 (round 2)
     - +0.221
     - +0.051
     - 1,926,290
     - 1,013
   * - 5_eco_fix3 (round 3, passed on)
     - +0.221
     - +0.051
     - 1,926,290
     - 185

The first final round split four clock nets over the fanout limit, for
example::

    final ECO: clkbuf_0_u_lane0.u_datapath.u_farrow.gclk_shadow/X hands its 8 farthest of 16 loads to a eco_fanout_1 buffer
    [INFO RSZ-0032] Inserted 23 hold buffers.
    after final ECO: 0 pins over max fanout

and the second round repaired the four hold endpoints that the first left at
-0.008 ns. The third round found nothing to do and passed the database on.
The whole flow took 3 hours 1 minute at 10 threads, with CI and the
testbench work running beside it.

Sign-off of stepping A
----------------------

``signoff run signoff/quillback_dfe.toml -j 6`` (1,995 s) ends in SIGNOFF
FAIL with 28 checks passed and one failed::

    FAIL  clocks       15 of 16 items passed, 1521 s
            fail port_skew/func/slow_1p08V_125C/hclk: 0.64072 ns (at most 0.6), u_bridge0.payload_wdata_q[30]$_DFFE_PP_/CLK at 2.213, mean 1.573; 10 of 179 port registers over
    PASS  record       17 of 17 items passed, 0 s

Everything else passes: setup +0.221 ns at slow (+1.616 typical, +2.285
fast), hold +0.051 ns at fast (+0.077 typical and slow), `shift` setup
+22.14 ns, the ``clk_dsp`` port skew 0.259 ns, clock slew 84.0 ps at
typical, IR drop 0.100% on ``VDD`` and 0.095% on ``VSS``, power 159.98 mW,
6.34 m of wire, DRC, LVS, antennas, routing, equivalence (14,838 registers),
the RTL proof (15,355 of 15,487 next states proved, 64 random runs without a
difference), the bench (12 runs), coverage (99.8% of lines, 99.5% of
branches), mutants (30 of 30, and 18 of 20 in control logic) and the
record, whose figures lie within 2% of run 21's.

The late port registers hang below one buffer of the final ECO. The first
round found ``clkbuf_3_5_1_hclk`` driving 9 loads, over the fanout limit of
8, and handed 3 of them to a new buffer on its own output net::

    final ECO: clkbuf_3_5_1_hclk/X hands its 3 farthest of 9 loads to a eco_fanout_7 buffer

so the leaf of ``u_bridge0``'s payload register is clocked through one stage
more than its neighbours (slow corner, extracted)::

     7    0.016    0.013    0.040   20.255 ^ clkbuf_3_5_1_hclk/X (sg13g2_buf_16)
     3    0.012    0.020    0.052   20.307 ^ eco_fanout_730718/X (sg13g2_buf_4)
     6    0.025    0.028    0.061   20.368 ^ clkbuf_leaf_32_hclk/X (sg13g2_buf_4)

(these lines are at the fast corner, where the same path is 0.259 ns from
the mean). Run 21 read 0.306 ns for the ``hclk`` port skew. The fix is in the split itself: a tree net over the fanout limit
must be split by a copy of its driver on the driver's own input net, so that
every sink keeps its number of stages to the root. That changes the final
ECO script and reruns its three rounds, stepping B and both sign-offs, about
three hours, and was not done in this run. The miss is in the pending list.

The own checks of stepping A
----------------------------

Each was run by ``make`` in the same folder, with its bad case:

.. list-table::
   :header-rows: 1

   * - check
     - run 23, stepping A
   * - conformance, floorplan and placed
     - pass, utilization 52.00%
   * - four-state reset check, synthesized netlist
     - pass
   * - spare coverage, placed and routed
     - pass, 6.48% routed, farthest cell 48.3 um from a spare of a kind
   * - change (a) stage slack, routed, extracted, slow
     - pass, 4.841 ns lane 0, 4.599 ns lane 1
   * - scan shift, routed netlist
     - pass, 16 chains
   * - hand-off views and their 33 port arcs
     - pass
   * - short-pulse race check (``make ready-race``)
     - pass, 54 first-stage corrections by the wire model
   * - bad cases
     - each rejected, except the hand-off check's, where 10 of 11 arcs fail
       as on run 21 (pending list)

The tests before and after the mend
-----------------------------------

The bench of e7e1d13 was built by Verilator on the RTL before the mend
(commit 803a2c4) and run with ``scripts/stepping_b_smoke.py``::

    short_events: FAIL (disable_short: buffered bursts ran after the enable in 32 of 63 rounds, first disable of 1 hclk cycles, offset 40: ...)
    enable_queued: FAIL (enable_queued: ch 2 output differs from a freshly enabled channel in 4 of 4 rounds, ...)
    dsp_pulse_short: pass

``dsp_pulse_short`` passes there because the race needs wire delay. With the
wire model (``make ready-race-bad``, the synchronizer fed from the lane's
sweep-done level as before the mend) it fails::

    BENCH FAIL: dsp_pulse_short: STATUS read DSP_READY as 1 during the sweep in 3 of 20 rounds, pulse at ns after hclk: 5 6 7;

On the mended RTL the sign-off bench passes its 12 runs, and
``make ready-race`` passes with 54 first-stage corrections by the model.

Stepping B
----------

``make stepping-b-synth stepping-b`` built stepping B on this stepping A in
62 minutes (route 3,288 s at 4 threads). ``signoff run
signoff/quillback_dfe_b.toml -j 6`` (2,140 s) ends in SIGNOFF FAIL with 29
checks passed, ``frozen`` included, and the same item failed, since B keeps
A's clock tree::

    fail port_skew/func/slow_1p08V_125C/hclk: 0.6516 ns (at most 0.6), u_bridge0.payload_wdata_q[30]$_DFFE_PP_/CLK at 2.236, mean 1.585; 10 of 181 port registers over

Setup +0.224 ns, hold +0.051 ns at fast, power 160.09 mW, record 17 of 17.
Its mutants catch 30 of 30 and 17 of 20 in control logic; the third control
survivor, besides stepping A's two, is the ``srst`` of the context engine's
register-mark pipeline stuck at 0, not yet answered with a test.

Own checks of stepping B: the front-end XOR of A and B is empty (Activ,
GatPoly, Cont, pSD and NWell identical) and refuses a moved cell; the wire
check passes (99 nets laid again within 18.0 um of a changed wire, none
beyond the 50.4 um reach) and refuses its bad case; the change (a) stage
keeps +1.493 ns and +0.961 ns; the hand-off views pass 33 arcs. The reach of
the free spares fails as in every stepping B so far (144.1 um, pending
list). ``make spare-coverage-b`` wrote B's final stage again while B's
sign-off ran (the known make defect); no check of that sign-off failed on
a missing or changed file.

What is open
------------

- The ``hclk`` port skew on both steppings, with the fix named above.
- One ``make signoff`` from a clean checkout of main, which this run is not.
- Stepping B's third control mutant survivor.
