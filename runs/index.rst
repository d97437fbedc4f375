Quillback-DFE runs
==================

Every run that decided something, in order. Setup figures are at the slow
corner in ``func`` with 5% derate and 0.22 ns uncertainty; hold figures at the
fast corner. Before the clock tree all timing uses ideal clocks. Overflow and
DRC counts need routing and are not available before it.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS clk_dsp (ns)
     - TNS clk_dsp (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - standard-cell area (um2)
   * - 01 first synthesis
     - first full RTL, 23 and 19 taps
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1,460,091 (23 taps, flow synthesis)
   * - 02 first trial placement
     - first full RTL, 23 taps
     - repair after global placement
     - -2.448 (global placement), -4.095 (repair, scan_out budget fault)
     - -647.2, -724.5
     - -0.290
     - not run
     - not run
     - 1,933,096
   * - 03 placement after re-pipelining
     - re-pipelined, 19 taps
     - scan stitching after global placement
     - -0.031 (global placement)
     - -0.041
     - -0.284
     - not run
     - not run
     - 1,904,162

   * - 04 repair and detailed placement
     - re-pipelined, 19 taps
     - detailed placement
     - +0.021
     - 0
     - -0.292
     - not run
     - not run
     - 1,906,856
   * - 05 clock trees and the SRAM clock lead
     - re-pipelined, 19 taps
     - clock trees, repair at slow and fast
     - -0.079 (propagated clocks)
     - -0.328
     - +0.016
     - not run
     - not run
     - 2,138,887 (2,538 hold buffers)
   * - 06 first global route
     - re-pipelined, 19 taps
     - global route, stopped in its third round
     - not reached
     - not reached
     - not reached
     - 874 after 5 iterations (trial)
     - not run
     - as run 05
   * - 07 routed run, 60 um channels
     - KP_T shift ahead of the error register
     - GDS and every sign-off check
     - -1.218 (sign-off), -0.684 (flow extraction)
     - -24.91 (sign-off)
     - -0.0011 (sign-off)
     - 0
     - 0 router markers at sign-off, 2 antenna nets
     - 2,156,438 (fill aside)
   * - 08 repair on the routed design
     - as run 07
     - repair against extracted routing, second detailed route, GDS, sign-off groups
     - -0.866 (sign-off and flow)
     - -2.06
     - met at every corner (sign-off)
     - 0
     - 0 router markers, 2 antenna nets; drc result not kept (see its record)
     - 2,157,808 (fill aside)
   * - 09 register arrays kept, corner-scaled estimates
     - as run 07
     - GDS and a whole recorded sign-off run
     - -0.444 (sign-off and flow)
     - -1.24
     - met at every corner (sign-off, +0.036)
     - 0
     - 0 router markers, no antenna net; sign-off drc clean (main deck)
     - 2,183,464 (fill aside)
   * - 10 shift-mode repair, clock sinks, no delay cells as buffers
     - as run 07; restarted from run 09's detailed route
     - final stage, stopped by its own electrical check (14 violations in func); no GDS
     - -0.271, 1 endpoint (flow, extracted)
     - -0.271
     - +0.034 (flow, extracted)
     - 0
     - 0 router markers, no antenna net (flow)
     - 2,183,973 (fill aside)
   * - 11 fitted wire estimates, channel blockages, setup margins, final ECO
     - as run 07
     - GDS; whole sign-off: SIGNOFF PASS (29 passed)
     - +0.022 (sign-off); -0.262 at global route (run 09: -0.500)
     - 0
     - +0.024 at fast (sign-off)
     - 0
     - 0 router markers, no antenna net; sign-off drc clean (main deck)
     - 2,180,270 (fill aside)
   * - stepping B on run 09's spares
     - run 07 with both patches
     - GDS; sign-off frozen and rtl pass, equiv fails on hrdata[17:16]
     - -1.895 on the change (a) stage (flow, routed)
     - 
     - met on every rewired input (+0.216)
     - 
     - 0 router markers, 7 antenna nets
     - as run 09
   * - 12 ``make signoff`` from a clean checkout (``r12_clean_build.rst``)
     - 20e8387
     - stepping A final and sign-off; stepping B stopped at its final stage
     - -0.200 (sign-off)
     - -0.200
     - +0.016
     - 0
     - sign-off drc clean (main deck)
     - 2,180,323 (fill aside)
   * - 13 final ECO clock-sink buffers by ``insert_buffer``, stepping B held route (``r13_final_eco_clock_sinks.rst``)
     - 20e8387
     - stepping A final stage, then stopped; stepping B final stage and GDS
     - -0.209 (flow, extracted)
     - -0.209
     - +0.016
     - 0
     - 0 router markers
     - as run 12
   * - 14 clock-sink buffers before the second route, final ECO mended (``r14_release_build.rst``)
     - 20e8387
     - stepping A GDS and whole sign-off: SIGNOFF PASS (30 passed); stepping B GDS and whole sign-off
     - +0.058 (sign-off)
     - 0
     - +0.049 at fast (sign-off)
     - 0
     - 0 router markers, no antenna net; sign-off drc clean (main deck)
     - 2,180,849 (fill aside)
   * - 15 one ``make signoff`` from a clean checkout of 0b00fbc (``r15_clean_signoff.rst``)
     - 20e8387
     - both steppings to GDS and signed off: SIGNOFF PASS (A 30 passed, B 31); own checks pass but for the two pending items
     - +0.058 (sign-off)
     - 0
     - +0.049 at fast (sign-off)
     - 0
     - 0 router markers, no antenna net; sign-off drc clean (main deck)
     - as run 14 (same database)
   * - 16 stepping B routed without the clock trees' spacing rule (``r16_stepping_b_clock_rules.rst``)
     - 20e8387, with both change patches
     - stepping B on run 15's A, GDS and sign-off with the release bars: SIGNOFF PASS (31 passed)
     - +0.058 (sign-off)
     - 0
     - +0.044 at fast (sign-off)
     - 0
     - 0 router markers, no antenna net
     - as run 15 (spares reconnected only)
   * - 17 release 1.1, first build of stepping A (``r17_release_1_1_first_build.rst``)
     - 20e8387
     - stepping A with shared ties, sized clock tree and chains by clock net, routed twice with no marker; the final ECO ran on commit fed305f after three router faults were mended, and the final stage stopped on one SRAM input slew miss (0.61 ns against 0.60); release 1.0 rebuilt beside it byte for byte
     - -0.146 (final ECO, flow's extraction)
     - -0.314
     - +0.026 at fast (final ECO)
     - 0 (global route)
     - 0 (both detailed routes)
     - 1,994,174 after the final ECO (release 1.0: 2,180,849); clock power 36.56 mW of 161.25 mW (1.0: 74.14 of 197.86); 5,847 delay cells (1.0: 4,134)
   * - 18 release 1.1, tree stage with late gates moved and SRAM clock buffers at their taps (in ``r19_release_1_1_build.rst``)
     - 20e8387
     - tree stage and global route on run 17's placement, stopped in the first detailed route; figures equal run 19's to that point
     - -0.400 (global route)
     - -39.994
     - +0.031 at fast (global route)
     - 0
     - not reached
     - 1,936 delay cells after global route
   * - 19 release 1.1, ``make signoff`` from a fresh clone of eff5558 (``r19_release_1_1_build.rst``)
     - 20e8387
     - stepping A to GDS (final ECO in two rounds, commit cac26b3) and whole sign-off: SIGNOFF FAIL on setup, port skew and record; stepping B stopped in change (a) on a 9-load net, then built on this A with commit 909be21 (wire check and front-end XOR pass)
     - -0.074 (sign-off)
     - -0.348
     - +0.036 at fast (sign-off)
     - 0
     - 0 router markers; sign-off drc and lvs clean
     - 1,937,280; clock power 36.54 mW of 158.92 mW; 2,391 delay cells
   * - 20 release 1.1, final ECO with early gated branches delayed (``r20_final_eco_branches.rst``)
     - 20e8387
     - run 19's folder from the shift repair on, commits 9342635 to 90e711b; three final ECO rounds, then the final stage stopped on one fanout violation (an antenna diode on a net at the limit)
     - +0.151 (third final ECO round, flow's extraction)
     - 0
     - +0.051 at fast (third round)
     - 0
     - 0 router markers
     - 2,203 delay cells
   * - 21 release 1.1, final ECO with the fanout split mended, and sign-off of both steppings (``r21_release_1_1_signoff.rst``)
     - 20e8387
     - run 19's folder from the final ECO on, commit 1171200 (third round passed on); stepping A SIGNOFF PASS with ``--record`` and ``--release``; stepping B built on it, SIGNOFF PASS with ``--record`` and ``--release``
     - +0.112 (sign-off)
     - 0
     - +0.033 at fast (sign-off)
     - 0
     - 0 router markers; sign-off drc and lvs clean
     - 1,936,155; clock power 37.36 mW of 159.69 mW; 2,205 delay cells
   * - 22 release 1.1, ``make signoff`` from a fresh clone of f11a3d7 (``r21_release_1_1_signoff.rst``, What is open)
     - 20e8387
     - stepping A to GDS, byte for byte run 21's databases; did not finish, because the build machine was replaced while it built stepping B and its folder was lost
     - as run 21
     - 
     - as run 21
     - 
     - 
     - as run 21
   * - 23 the mended RTL laid out anew on the release 1.1 flow (``r23_rtl_mend_layout.rst``)
     - 20e8387 with the mend of cf54b4c
     - stepping A to GDS in a fresh clone (three final ECO rounds, the third passed on); sign-off of A: SIGNOFF FAIL on the ``hclk`` port skew (0.641 ns, a fanout split in the tree), 28 checks passed; stepping B built on it
     - +0.221 (sign-off)
     - 0
     - +0.051 at fast (sign-off)
     - 0
     - 0 router markers; sign-off drc and lvs clean
     - 1,926,290; 159.98 mW
   * - 24 the final ECO's tree net split by a copy of its driver (``r24_tree_split.rst``)
     - 20e8387 with the mend of cf54b4c
     - run 23's folder from the final ECO on, commit a407c77 (third round passed on); stepping A SIGNOFF PASS (29 checks), ``hclk`` port skew 0.298 ns; stepping B built on it
     - +0.221 (sign-off)
     - 0
     - +0.052 at fast (sign-off)
     - 0
     - 0 router markers; sign-off drc and lvs clean
     - 1,926,191; clock power 38.07 mW of 159.99 mW; 1,381 delay cells
   * - 25 ``make signoff`` of main from a fresh clone (``r25_clean_signoff.rst``)
     - 20e8387 with the mend of cf54b4c
     - every step, commit a407c77 moved to 45dc002 (pending list only); stepping A and B final databases byte for byte run 24's; SIGNOFF PASS on A (29 checks) and B (30 checks); own checks fail only on the pending list's two rows
     - +0.221 (A), +0.224 (B)
     - 0
     - +0.052 at fast (A and B)
     - 0
     - 0 router markers; sign-off drc and lvs clean
     - 1,926,191; 159.99 mW (A), 160.10 mW (B)

Each run has a record of the same number and title in this folder; the timing study of run 09 that decided
its changes is in ``r09_correlation.rst``, and stepping B's records are ``stepping_b_eco.rst`` and ``stepping_b_change_b.rst``.
