Run 11: fitted wire estimates and the final ECO
===============================================

Run 11 is a full build of the frozen RTL (commit 20e8387) with the changes
that the timing study of run 09 called for (``r09_correlation.rst``): wire
estimates fitted on run 09's extraction, soft blockages over every
bank-to-macro channel, setup margins of 0.25 ns before routing and 0.1 ns at
global route, and delay cells kept for hold repair in every stage. It was
built in three steps:

- synthesis through the second detailed route (``5_eco_drt``) at 12 threads
  with the flow of commit 60be503;
- the final ECO stage (``5_eco_fix``, new), the final stage, the shift check
  and the GDS at 8 threads with the flow of commit 1474f4b;
- the routing of four nets that those stages had left open
  (``make route-open-nets``), then the final stage, the shift check and the GDS
  again from its result (``FLOW_FINAL_IN``), at 12 threads with the flow of
  commit d20b7d8.

Commit b833980 moves the start of ``5_eco``'s incremental global route ahead
of its clock-sink buffers, and commit d20b7d8 makes the final ECO route such
nets itself, so a build from the later commit should take neither the open
nets nor the extra step. Run 11's earlier stages were not built again with
them.

Stages
------

Setup figures are for ``clk_dsp`` at the slow corner in ``func``, hold at
the fast corner. Up to the global route they rest on the fitted estimates,
after it on the flow's extraction (OpenRCX with the kit's rules, capacitance
scaled by 1.12 at slow and 0.88 at fast), which matched sign-off's setup
figure on run 09.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - note
     - time
   * - global placement
     - -0.349, TNS -14.9
     - 
     - utilization 56.11%
     - 1,186 s
   * - repair after placement
     - +0.244
     - 
     - margin 0.25 ns
     - 505 s
   * - clock tree and its repair
     - -0.036, 3 endpoints
     - -0.021, 5 endpoints
     - utilization 61.40%
     - 2,034 s
   * - global route, before its repair
     - -0.466, TNS -36.1 (run 09: -1.316, TNS -651.6)
     - -0.080
     - overflow 0
     - 
   * - global route, after its repair
     - -0.262, TNS -5.55 (run 09: -0.500, TNS -63.5)
     - +0.042
     - 249 hold buffers (run 09: 774)
     - 2,006 s
   * - first detailed route, extracted
     - +0.116
     - +0.007
     - 0 markers; 0 slew and 1 capacitance pins over in ``func``, 10 and 3 in ``shift``
     - 8,743 s
   * - shift and func repairs
     - +0.116
     - +0.050
     - 326 cells added; 648 nets changed
     - 593 s
   * - second detailed route, extracted
     - -0.030, 1 endpoint
     - +0.045
     - 0 markers, no antenna; 1 capacitance pin (0.30 pF at its limit) and 1 buffer with 11 loads, in both modes
     - 4,740 s to its save
   * - final ECO, extracted
     - +0.022
     - +0.024
     - 0 slew, capacitance or fanout pins over in either mode; 0 markers, no antenna
     - 4,998 s
   * - final stage and shift check
     - +0.022
     - +0.024 (``shift``: +0.024, removal +0.210)
     - 0 pins over in ``func`` and ``shift``; largest SRAM output load 10.9 fF
     - 216 s

The setup gap that run 09 showed between the estimates and the extraction is
mostly gone: the global route read -0.466 ns before its repair where run 09
read -1.316 ns, and the first detailed route came out at +0.116 ns, against
run 09's -0.444 ns at sign-off. The worst paths at global route were lane 1's
loop filter carrier correction from ``sum_pc[1]``; after extraction they keep
+0.10 ns.

The second detailed route
-------------------------

The second route still lays every signal net afresh from its guides, so it
moves wires that the repairs had judged. It left one endpoint at -0.030 ns
(``u_lane0.u_engine.bank_mask[135]`` from ``record_head[0]``), one bank
register at its capacitance limit and one placement buffer with 11 loads::

    place36774/X                              8     11     -3 (VIOLATED)
    u_lane1.u_engine.cfg_d[13]$_DFF_P_/Q    0.30    0.30   -0.00 (VIOLATED)

The register drives four loads 700 um away round the input buffer macro,
through 0.29 pF of wire. ``repair_design`` counted it among 28 capacitance
misses within its 20% margin and left it as it was.

A fresh timing of the second route at the typical corner, which the flow
does not load, found two clock gates over sign-off's 150 ps clock-pin slew:

.. list-table::
   :header-rows: 1

   * - clock pin
     - typical
     - slow
     - net
   * - ``u_lane1.u_datapath.u_cic.u_gate_comb.u_icg/CLK``
     - 380 ps
     - 446 ps
     - ``clknet_leaf_8_clk_dsp``: a buf_16 at x = 1,693 um driving the gate at
       x = 3,524 um and two SRAM clock buffers beyond it
   * - ``u_lane0.u_datapath.u_halfband.g_gate[1].u_gate.u_icg/CLK``
     - 154 ps
     - 217 ps
     - ``delaynet_38_clk_dsp``, 350 um to the gate

The tree builder left the first gate 1.8 mm from its leaf buffer, and the
SRAM clock hook-up then chose that net for two macros because the gate's pin
lay near them. The hook-up measures its distance to the nearest pin of a
net, not to its driver.

The final ECO
-------------

``5_eco_fix`` repairs the routed design once more and routes only what it
changes:

- Every clock sink over 0.15 ns of slew at the slow corner gets a buf_4 of
  its own beside it. The two gates above were the only sinks over it.
- Setup repair comes before ``repair_design``, so that buffers which the
  setup repair adds are held to the fanout limit.
- A driver still over its slew or capacitance limit after ``repair_design``
  hands its loads to a buf_4 beside it, and a driver over the fanout limit
  hands its farthest loads to a buf_4 at their centre.
- The extraction reorders every wire of the database and drops the router's
  patches, and this router then reads some turns as diagonal segments
  (``DRT-1010``). Every net that the ECO left alone therefore gets back the
  router's own wires from the stage's input database, and the detailed route
  lays only the changed nets.

The stage's own lines::

    clock sinks: u_lane0.u_datapath.u_halfband.g_gate[1].u_gate.u_icg/CLK on delaynet_38_clk_dsp at 0.217 ns of slew gets clkbuf_fix_1
    clock sinks: u_lane1.u_datapath.u_cic.u_gate_comb.u_icg/CLK on clknet_leaf_8_clk_dsp at 0.446 ns of slew gets clkbuf_fix_2
    final ECO: u_lane1.u_engine.cfg_d[13]$_DFF_P_/Q hands its 4 loads to a eco_fix_1 buffer
    after final ECO: 0 pins over max slew, 0 pins over max capacitance
    after final ECO: 0 pins over max fanout
    final ECO repairs: 71 cells added, 1 cells resized, 120338 locked
    final ECO: 124424 nets keep the router's wires, 0 more lose theirs

``repair_design`` mended the 11-load buffer itself once the setup repair ran
ahead of it, so the fanout rule found nothing to do. The hold repair found
87 endpoints under its 0.05 ns margin and put in 63 buffers; which of them
the later clocks of the two buffered gates caused was not traced.

.. list-table:: Detailed routing in the final ECO (8 threads)
   :header-rows: 1

   * - call
     - pin access
     - markers by pass
     - elapsed
   * - changed nets
     - 8 min 15 s
     - 717, 414, 424, 6, 0
     - 24 min
   * - antenna round 1 (2 nets, 3 diodes)
     - 8 min 31 s
     - 57, 4, 0
     - 22 min
   * - antenna round 2 (1 net, ``delaynet_38_clk_dsp``, 1 diode)
     - 8 min 42 s
     - 50, 2, 0
     - 19 min

Each call does pin access again for every instance, which is a third of the
stage. The net of the second antenna round is the clock net that lost a
gate to its new buffer, so it was routed again.

Against the second route, the final ECO took setup from -0.030 ns to
+0.022 ns and hold at fast from +0.045 ns to +0.024 ns, and left no pin over
a limit in either mode. The standard-cell area is 2,180,270 um2 at 61.77%
utilization (second route: 2,179,094 um2).

Open clock nets
---------------

The first whole sign-off run on this final (before the fix below) ended with
SIGNOFF FAIL on three checks, all for the same four nets::

    fail opens: 4 of 124719 signal nets open: clkbuf_sink_8_net (spare_c60_flop/CLK on Metal1 at 2271.318 43.215 um does not reach clkbuf_sink_8/X), ...
    fail slow_1p08V_125C: 4 of 124571 loaded nets have no or partial parasitics (unrouted or open?): clkbuf_sink_8_net, clkbuf_sink_7_net, clkbuf_sink_6_net, clkbuf_sink_2_net

``lvs`` reported the same four nets in two pieces each. Every other check
passed, among them ``slack`` (setup +0.022 ns, hold +0.024 ns), ``clocks``,
``electrical``, ``drc``, ``antenna`` and ``goals`` (the die area included).

The four nets join registers to the leaf buffers that ``5_eco`` gave them.
``5_eco`` made those buffers before it started the incremental global route,
so their output nets got no guides, and the detailed router skips a net
without guides without a word. The other six nets of such buffers were
routed; why they had guides was not traced (legalization may have moved their
buffers inside the incremental window). Run 10 gave 13 registers such buffers
and never reached sign-off, so the fault went unseen there.

``5_eco`` now starts the incremental global route before it makes any cell.
The final ECO was then run again with a rule that joined one pin of each
unrouted net again, and a check after routing. The incremental global route
gave those nets no guides, and the stage stopped on its new check::

    Error: 5_eco_fix.tcl, 183 final ECO: 4 nets left without wires, first clkbuf_sink_8_net

On the second route's database, a net made anew inside the incremental
window got 5 guides where the rejoined one got none. The final ECO now makes
every net without a wire anew before its global route ends and keeps the
check, and ``route-open-nets`` does the same on a final database. Since a
whole final ECO takes 83 minutes, run 11's first final database was mended
with ``route-open-nets`` and its final views written again from the result.

``make route-open-nets`` on the first final database (12 threads, 1,245 s)::

    open nets: 4 nets without wires made anew for routing: clkbuf_sink_8_net, clkbuf_sink_7_net, clkbuf_sink_6_net, clkbuf_sink_2_net

Pin access took 8 minutes. The router's first three passes held 234
markers each, and the fourth cleared them; no antenna violation followed. A
fresh detailed route of a routed database found 194 to 304 spacing markers
beside clock nets under the tree's non-default rule in an earlier study, all
legal by the kit's deck, so these are likely the same kind; they were not
traced here. The final stage then wrote the views again from the result
(191 s) with the same figures: setup +0.022 ns, hold +0.024 ns at fast, no
pin over a limit in ``func`` or ``shift``.

Sign-off
--------

``signoff run signoff/quillback_dfe.toml -j 10 --record`` on the mended
final database and its GDS ended with::

    SIGNOFF PASS quillback_dfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 09
     - run 11
   * - setup clk_dsp, ``func``, slow
     - -0.444 ns, 8 endpoints, TNS -1.24 ns
     - +0.022 ns (``u_lane1.u_datapath.u_cic.acc_i_shadow[0]`` to ``acc_i[16]``), no endpoint failing
   * - setup at typical and fast
     - +1.53 ns, +2.23 ns
     - +1.57 ns, +2.26 ns
   * - hold, every corner and mode
     - +0.036 ns at fast
     - +0.024 ns at fast (a spare flop's scan output to a halfband register)
   * - removal, ``shift``, fast
     - -0.022 ns on 2 endpoints
     - +0.227 ns
   * - clock slew at typical (limit 150 ps)
     - 157.8 ps on 2 pins
     - 45.1 ps
   * - pins over slew, capacitance or fanout
     - 15, 8 and 9 in the two modes
     - none; worst slew 0.587 ns against 0.595 on an SRAM input at slow
   * - routing, LVS, DRC (main deck), antennas
     - clean
     - clean; 6.53 m of wire, 812,043 vias
   * - static IR drop, typical, bench workload
     - 0.10% on each rail at 198.0 mW
     - 0.19% on ``VDD``, 0.13% on ``VSS`` at 197.9 mW
   * - die area (goal 4.94e6 um2)
     - 4.939e6 um2, not judged
     - 4.939e6 um2, passes

The project's own checks on this final database (``make own-checks`` items,
each with its bad case) all passed: floorplan and scan conformance, the
four-state reset check, spare coverage placed (6.74%, farthest 41.7 um) and
routed (5.93%, farthest 43.1 um), the change (a) stage slack (4.932 and
4.879 ns against 4.5), the scan shift of all 16 chains, and the hand-off
views of stepping A (33 of 33 arcs within 1.4 ps of flat timing). The
front-end XOR has no stepping B to compare against and was run only on its
bad case, which it fails as it must.

What was not checked
--------------------

- No build of the present flow has run from a clean checkout. Run 11 took
  three flow commits, and a build from the last one would place the sink
  buffers' nets inside the incremental global route and need neither the
  open-net step nor its four-net repair.
- The final ECO's 63 hold buffers were not traced to their cause, nor the 234
  markers that the open-net route found in its first passes.
- The kit's extra DRC decks and density are not run by the sign-off
  configuration.
- The balance of the gated clock branches, and a scan chain order that
  follows the clock leaves, were not looked at again; both bear on the
  tree's hold buffers.
- Stepping B was not built on this database.
