Run 17: release 1.1, first build of stepping A
==============================================

Run 17 is the first build of stepping A with the release 1.1 flow (commit
f8eb45a, RTL 20e8387), ``make flow-gds NUM_THREADS=12`` in a fresh clone.
Beside it, release 1.0 was rebuilt from a fresh clone of commit b0ba590 with
``make flow-gds NUM_THREADS=12`` (3 h 56 min, shared with the other runs);
its ``6_final.odb`` has the sha256 of run 15's (5fbffc78...), so its
figures below are release 1.0's. Release 1.1 recovers area and power that
release 1.0 spent on cells without a function: a tie cell for every tied pin,
a clock tree built of ``buf_16`` throughout, and hold cells on scan paths
between gated and free registers.

Release 1.0, by kind
--------------------

``make area-breakdown`` on release 1.0's final database (the rebuild of
b0ba590)::

    kind                  cells     area_um2   share
    logic                 61215       596426   27.3%
    flop                  14822       941396   43.2%
    clock gate               74         2283    0.1%
    clock-tree buffer      3981       168130    7.7%
    repair buffer         18958       139654    6.4%
    delay cell             4134        67507    3.1%
    tie                   16806       121971    5.6%
    spare                  6272       120723    5.5%
    spare tie              3136        22760    1.0%
    standard cells                   2180849
    clock-tree buffers by size: buf_16 3634, buf_8 39, buf_4 24, inverters 284
    clock sinks: 4352 flops behind 74 clock gates, 11502 on free branches

Sign-off's power check on that database (``signoff run --only power``,
2 threads, 25 minutes), read by the same script::

    power at typical with the bench activity
      total               197.86 mW
      clock                74.14 mW
      sequential           81.04 mW
      combinational        25.03 mW
      macro                17.66 mW

The clock-tree count takes every buffer and inverter reached from a clock
port through buffers, inverters and gates, so it holds the SRAM clock
buffers, the final ECO's clock-sink buffers and the tree builder's dummy
loads besides the tree (3,634 ``buf_16`` against the 3,572 of the tree
alone).

Clock tree
----------

The tree stage's log shows the cause::

    [INFO CTS-0050] Root buffer is sg13g2_buf_16.
    [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
    [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.
    [INFO CTS-0011]  Clock net "clk_dsp" for macros has 74 sinks.
    [INFO CTS-0011]  Clock net "clk_dsp_regs" for registers has 11227 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1569.0 um.

With only a buffer list the builder takes its strongest buffer for every
level. It builds the 74 clock gates a tree of their own, clustered up to
1.6 mm apart, and each gated branch apart, so a branch of 24 to 128 flops is
three levels deep against 21 for the free tree and arrives early.

The tree was built on release 1.0's placement (``3_dpl.odb`` of the
rebuild) with each change in turn, in a session that stops after the tree
(one ``openroad`` at 2 threads, placement parasitics, slow corner):

.. list-table::
   :header-rows: 1

   * - tree
     - clk_dsp tree buffers (um2)
     - insertion at slow, min to max (ns)
     - gated branch means about the mean (ns)
     - worst clock pin slew at slow (ns)
   * - release 1.0 settings
     - 164,644
     - 4.07 to 4.55
     - 
     - 
   * - ``buf_8`` trunk, ``buf_4`` leaves, buffers every 200 um, ``-balance_levels``
     - 89,840
     - 4.44 to 5.22
     - -0.208 to +0.501
     - 1.258 (a gate's clock pin)
   * - the same with a ``buf_8`` root, without ``-balance_levels``
     - 64,894
     - 4.40 to 5.54
     - -0.315 to +0.798
     - 1.254 (a gate's clock pin)
   * - and the gates clustered eight at a time within 200 um
     - 63,488
     - 3.42 to 4.49
     - -0.745 to +0.306
     - 0.252 (a gate's clock pin)

``-balance_levels`` made no difference once the gates were clustered. The
gate tree's clustering removed the slow gate clock pins; the early branches
remained. The tree stage therefore delays every branch that arrives more than
0.1 ns before the free tree with ``buf_8`` cells ahead of its gate, and then
sizes up every tree driver whose worst pin slew at slow is over 0.12 ns. The
whole tree stage with both passes, on the same placement (4 threads)::

    gated branches round 1: 74 branches, means -0.816 to +0.236 ns about the free tree at slow, 46 early given buffers
    gated branches round 2: 74 branches, means -0.079 to +0.236 ns about the free tree at slow, 0 early given buffers
    clock slew round 1: 143 drivers one size up
    clock slew round 2: 5 drivers one size up
    clock slew: 3431 tree nets, resized sg13g2_buf_16 90 sg13g2_buf_8 58, 28 still over 0.12 ns
    [INFO RSZ-0046] Found 2544 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 260 hold buffers.

.. list-table::
   :header-rows: 1

   * - tree stage on release 1.0's placement
     - release 1.0 (rebuild)
     - release 1.1 tree stage
   * - tree buffers and inverters
     - 3,969 (3,634 ``buf_16``), 167,955 um2
     - 3,824 (106 ``buf_16``, 1,898 ``buf_8``, 1,531 ``buf_4``), 73,863 um2
   * - hold repair: insertion points reported, delay cells in the stage's database
     - 3,499 for 3,189 endpoints; 3,496 delay cells
     - 260 for 2,544 endpoints; 2,163 delay cells
   * - setup WNS at slow after the stage
     - -0.036 ns (3 endpoints)
     - -0.010 ns (1 endpoint)
   * - hold WNS at fast after the stage
     - -0.021 ns (5 endpoints)
     - +0.030 ns
   * - SRAM clock lead on the mean register arrival, slow
     - 0.90 ns (``lane0.ctx0``)
     - 0.91 to 1.36 ns

The 28 nets still over 0.12 ns are nets that feed SRAM clock buffers up to
450 um away, at 0.13 to 0.22 ns with ``buf_16`` drivers. The final ECO's
clock-sink pass (0.15 ns at slow) is still behind them.

Ties and outline
----------------

The floorplan stage now builds the ties before it sizes the core, one for each
seven tied pins, the pins of each SRAM apart, and a tie for each port::

    tie lo: 2006 pins, 16 ports
    tie hi: 14800 pins, 0 ports
    sizing: cells 1602558 um2 (2427 tie cells), macros 788980 um2, core 4294.08 x 1073.52 um

After global placement each pool is split again by location::

    tie lo: 289 ties in 13 pools, pin spread (half perimeter) median 28.1 um, 99th percentile 47.6 um, largest 3312.4 um
    tie hi: 2122 ties in 13 pools, pin spread (half perimeter) median 55.8 um, 99th percentile 164.9 um, largest 367.2 um

The largest tie-low spread is in the pool of logic pins, which are few and
scattered over the die, so a group of seven takes pins far apart. Those nets
carry a constant and are not timed; they cost wire only. A first version
grouped all pins of a level together and cut at fixed counts of eight; SRAM
pins of the north and south rows then shared ties (99th percentile 1,260 um),
which led to the SRAM pools and the cut at the widest gap.

Conformance on run 17's floorplan and placed databases: utilization 51.88%
with scan flop areas, 4:1, every rule passed (the earlier trial of the same
floorplan in the working tree gave the same). The die is 4318.08 x 1097.52 um
(4.739e6 um2) against 4408.8 x 1120.2 um (4.939e6 um2), 4.0% less. The spare
check on the trial's placed database passed (991 clusters, farthest cell
48.2 um from a flop).

Scan chains
-----------

Chains are now cut from clusters of eight flops of one clock net, dealt into
bands, with each gated branch's clusters kept together. Chain lengths are
1,030 to 1,042 flops (hclk 275), and the estimated chain wire is 25 to 40 mm a
chain against 18 to 29 mm in release 1.0.

Run 17 tree stage
-----------------

On run 17's own placement the tree stage (924 s at 12 threads) gives::

    gated branches round 1: 74 branches, means -0.247 to +0.778 ns about the free tree at slow, 6 early given buffers
    gated branches round 2: 74 branches, means -0.072 to +0.778 ns about the free tree at slow, 0 early given buffers
    clock slew: 3155 tree nets, resized sg13g2_buf_16 81 sg13g2_buf_8 44, 26 still over 0.12 ns
    [INFO RSZ-0046] Found 4234 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 328 hold buffers.

and its tree report (``4_cts.tree``) reads::

    clk_dsp: 15538 flops, buffer levels 9 to 21
      buffers            3501      66198 um2   (101 buf_16, 1603 buf_8, 1501 buf_4, 296 inverters)
      slow  insertion min 4.138 mean 4.427 max 5.234 ns, skew 1.096 ns
            free tree 11186 flops, min 4.148 max 4.504 ns
            74 gated branches, 4352 flops, branch means -0.285 to +0.776 ns about the mean
    hclk: 275 flops, buffer levels 5 to 6
      buffers              59       1214 um2
      slow  insertion min 1.570 mean 1.875 max 2.431 ns, skew 0.861 ns
    worst clock pin slew 0.349 ns at u_bridge1.req_rdata\[17\]$_DFFE_PP_/CLK

.. list-table::
   :header-rows: 1

   * - after the tree stage
     - release 1.0 (rebuild)
     - run 17
   * - setup WNS, TNS at slow
     - -0.036 ns, -0.069 ns (3 endpoints)
     - -0.095 ns, -0.771 ns (16 endpoints)
   * - hold WNS at fast
     - -0.021 ns (5 endpoints)
     - +0.013 ns
   * - hold repair: insertion points reported, delay cells in the stage's database
     - 3,499; 3,496 delay cells
     - 328; 5,267 delay cells
   * - buffers and inverters, all kinds
     - 25,840, 357,520 um2
     - 26,981, 280,579 um2

Three things are left for the next build:

- On this placement the gated branches are late, not early: up to 0.78 ns
  after the free tree at slow. Delaying early branches does nothing for
  them. A late gate can be moved to a net of the tree above it that arrives
  earlier by its lateness. A first version of that move, tried on run 17's
  placement, stopped the stage with ``EST-0104`` (inconsistent parasitics
  state) at the next timing update after the pins were moved and is not in
  the flow.
- Three SRAM clock buffers of lane 0 tap one net
  (``clknet_1_0_4_clk_dsp``), which stays at 0.741 ns of slew at slow with a
  ``buf_16`` driver, and ``lane0.ctx2`` gets 0.655 ns of lead instead of
  about 1.0. Only 15 tree nets arrive in the lead window. Each SRAM needs
  its own tap, or a buffer at the tap point, rather than a stronger driver.
- The ``hclk`` tree has 0.861 ns of skew and 0.349 ns of slew at a flop of
  lane 1's bridge, which the final ECO's clock-sink pass would buffer.

Global route
------------

The first global route of run 17 (before its repair) has no overflow on any
layer, the SRAM channels included, on 4.3% less core area than release 1.0::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          323415        186255           57.59%             0 /  0 /  0
    Metal3          609567        313746           51.47%             0 /  0 /  0
    Metal4          813599        183866           22.60%             0 /  0 /  0
    Metal5         1022846        193702           18.94%             0 /  0 /  0
    Total          2769427        877569           31.69%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 8472787 um
    [INFO GRT-0014] Routed nets: 109937

Release 1.0's same route read 30.24% in total with no overflow, 8,488,735 um
of wire and 123,375 nets; the 13,400 fewer nets are the ties.

Timing at global route, before its repair, is much worse than release
1.0's at the same point (``5_grt_before_repair.rpt``):

.. list-table::
   :header-rows: 1

   * - global route, before repair
     - release 1.0 (rebuild)
     - run 17
   * - setup WNS, TNS at slow
     - -0.466 ns, -36.1 ns (362 endpoints)
     - -1.073 ns, -590.7 ns (1,282 endpoints)
   * - hold WNS at fast
     - -0.080 ns (53 endpoints)
     - -0.203 ns (229 endpoints)
   * - hold WNS at slow
     - -0.232 ns (35 endpoints)
     - -0.816 ns (439 endpoints)

The first rows of the setup and hold repairs' tables (lines cut at 170
characters) name the worst ends::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.028 |     -212.9 |     -594.2 |   1397 | u_lane0.u_loop_filter.g_correction\[0\].timing\[23\]$
            0 |       0 |       0 |            0 |    +0.0% |  -0.790 | -79.714 | u_lane0.u_datapath.u_timing.next_swapped[6]$_DFF_P_/SCD

The setup end is a register behind the loop filter's ``g_correction[0]``
gate, and a late launch branch loses setup on every path out of it; the tree
clocks gated branches up to 0.78 ns late here. The hold end is the scan input
of a register on the free tree (22 buffers from the port), and the flop
before it in its chain, ``u_lane0.u_datapath.u_timing.ctx_shadow[5]``, sits
behind the timing NCO's gate three buffers below it: a chain's step from a
gated block into the free tree, which the chain order allows twice for each
block. The clock arrivals at the two flops, and so why that step is
0.79 ns short of its hold at slow, were not read in this session. Run 17
goes on to detailed routing so that its routing and later stages are seen,
but its timing is not expected to close, and the next build starts from
these two paths.

After the stage's repairs (``5_grt.rpt``, 1,982 s):

.. list-table::
   :header-rows: 1

   * - global route, after repair
     - release 1.0 (rebuild)
     - run 17
   * - setup WNS, TNS at slow
     - -0.262 ns, -5.5 ns (61 endpoints)
     - -0.409 ns, -44.1 ns (287 endpoints)
   * - hold WNS at fast
     - +0.042 ns
     - +0.054 ns
   * - delay cells after the stage (insertion points reported by the tree and global-route stages)
     - 3,744 (3,499 + 249)
     - 5,720 (328 + 515)

Stage times at 12 threads, shared with the release 1.0 rebuild and a CI
rehearsal: floorplan 39 s, scan 24 s, grid 23 s, spares 79 s, global
placement 640 s, stitching 53 s, repair 320 s, detailed placement 243 s,
tree 924 s.

Detailed route and routed ECOs
------------------------------

The build went on in the same folder with ``make flow-gds NUM_THREADS=12``
(the flow stages from the detailed route on are those of commit f8eb45a;
before the final ECO the clone was brought to main, and the tree stage,
whose tree report had changed since, ran again and wrote a database equal
to the first, since the stages after it were not redone). Each stage's own
report (``5_*.rpt``, slow setup and fast hold on the stage's parasitics):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at slow
     - hold WNS at fast
     - hold insertion points
     - time (s)
   * - first detailed route (``5_drt``, extracted)
     - +1.034 ns
     - -0.248 ns (1,387 endpoints)
     -
     - 4,503
   * - shift repair and routed ECO (``5_eco_shift``, ``5_eco``)
     - +0.080 ns
     - +0.050 ns
     - 90 + 12
     - 269 + 271
   * - second detailed route (``5_eco_drt``)
     - -0.497 ns (7 endpoints)
     - +0.038 ns; ``hclk`` -0.000 ns (1 endpoint)
     -
     - 5,124

Both detailed routes end with no marker (``5_drt.drc`` and
``5_eco_drt.drc`` empty); release 1.0's second route read -0.030 ns (1
endpoint). The resizer's "Inserted N hold buffers" counts insertion
points, not cells: on run 17 a point often takes a chain of delay cells.
The databases hold 5,267 delay cells after the tree stage (328 points),
5,720 after global route and 5,822 after the routed ECO, against release
1.0's 3,496, 3,744 and 4,096, where each point took one cell. The cause is
the late gated branches: the tree stage's hold repair starts at -0.737 ns
and -656 ns of TNS (release 1.0: -0.923 ns, -255 ns), on scan and data
paths from free registers into registers behind a late gate, whose clock
comes up to 0.78 ns after the launch.

The final ECO (``5_eco_fix``) did not finish:

1. First run: setup repair reached +0.076 ns, then a fanout buffer's
   incremental global route stopped with ``GRT-0232`` (congestion too
   high), caught as ``EST-0165``, and the stage ended with ``EST-0104``
   (inconsistent parasitics state) at its hold repair. Release 1.0's
   final ECO had one fanout fix; run 17's has five drivers over the limit
   of 8, four of them clock roots with 16 loads each (the roots of three
   gated branches and an ``hclk`` leaf driver), which the tree stage left.
   Fix: the incremental route of this stage allows congestion, since the
   detailed route after it judges the wires (commit 239d558).
2. Second run: every repair passed (0 pins over slew or capacitance), but
   each 16-load root had handed 9 loads to one buffer, which was over the
   limit again (4 pins over max fanout), and the router crashed (signal 11
   in ``grt::GlobalRouter::removeNet``) when the stage destroyed the nets
   without wires to make them anew. Fix: a fanout split hands each buffer
   at most the limit, in as many buffers as it takes, and clock nets are
   not made anew (commit 6a9e28d).
3. Third run: no pin over the fanout limit, and the same crash in the same
   place, so not on a clock net. Fix: only nets that reach the stage
   without wires are made anew; nets made inside the incremental window
   are the incremental route's own (commit fed305f).

With that, the final ECO ran to the end (2,306 s): setup repair to +0.076 ns
on its estimate, nine left-over drivers buffered, five drivers over the
fanout limit split into nine buffers (0 pins over the limit after), hold
repair to +0.050 ns, no net without wires at the start, 95 nets made in the
window routed as made, and a detailed route and antenna pass with no marker
and no antenna violation. Its report (``5_eco_fix.rpt``, extracted)::

    setup at slow   clk_dsp  -0.146 ns  -0.314 ns  3 failing of 31523
    hold at fast    clk_dsp  +0.026 ns; hclk +0.028 ns

The final stage (``6_final``) then stopped on one slew miss in ``func``,
``u_lane0.u_ctx0.u_mem/A_DIN[11]`` at 0.61 ns against 0.60, so run 17 has
no ``6_final.odb``; the database it wrote before the check
(``6_final.part.odb``) is the one measured below. The three setup misses
are lane 1's ``reg_rdata[6]``, ``[7]`` and ``[2]`` (-0.146, -0.10,
-0.07 ns). The worst, timed on the final SPEF at slow (cut)::

    3.845    clock network delay (propagated), launch
    4.412 ^  u_lane1.u_engine.reg_pending_index[1]$_DFFE_PP_/Q
    5.496 v  fanout35073/X (sg13g2_buf_8)
    5.812 v  eco_fanout_935221/X (sg13g2_buf_4)      final ECO's fanout split
    6.437 v  place21728/X (sg13g2_buf_1)
    7.923 ^  _301406_/Y (sg13g2_a22oi_1)     slew 1.792 ns, 136 fF
    9.589 v  _301409_/Y (sg13g2_nand3_1)     slew 1.259 ns
   10.470 v  u_lane1.u_engine.reg_rdata[6]$_DFFE_PP_/D
    3.362    clock network delay (propagated), capture
  -0.146     slack (VIOLATED)

The launch comes 0.48 ns after the capture, and an ``a22oi_1`` drives
136 fF. The next ECO round has these to mend; it is not built.

``make area-breakdown`` on that database::

    kind                  cells     area_um2   share
    logic                 61215       596836   29.9%
    flop                  14822       941478   47.2%
    clock gate               74         2283    0.1%
    clock-tree buffer      3588        67819    3.4%
    repair buffer         18623       134953    6.8%
    delay cell             5847        95479    4.8%
    tie                    2411        17498    0.9%
    spare                  6026       115962    5.8%
    spare tie              3013        21867    1.1%
    standard cells                   1994174
    clock-tree buffers by size: 108 buf_16, 1622 buf_8, 1558 buf_4, 300 inverters

Sign-off's power check on it (``signoff run --only power -j 4`` in a clone
of main with the database linked as ``6_final.odb``, 415 s): total
161.25 mW (release 1.0: 197.86), clock 36.56 mW (74.14), sequential
80.27 mW (81.04), combinational 26.77 mW (25.03), macro 17.66 mW (17.66).

Against the recovery targets: clock-tree buffer area 67,819 um2 against at
most 108,250 (met), clock power 36.56 mW against at most 49.4 (met), ties
outside the spare clusters 2,411 against at most 2,500 (met), delay cells
5,847 against at most 2,067 (missed; release 1.0 4,134). The spare count
fell from 6,272 cells to 6,026 with the smaller core. None of these is a
sign-off figure: the database fails the final stage's slew check and setup.

Tree-stage trials on run 17's placement
---------------------------------------

Two changes to the tree stage were tried on run 17's ``3_dpl.odb`` outside
the flow (3 threads each; not built into a layout). The second is kept as
``flow/trials/4_cts_late_gates_sram_taps.patch``:

- **Late gates moved.** A gated branch more than 0.1 ns after the free tree
  has its gate's clock pin moved to the nearest net of the tree above the
  gates (within 300 um) that arrives earlier by the lateness, and a gate-tree
  buffer left without a load is taken out with the buffers above it that it
  leaves bare. The first version's ``EST-0104`` came from moving pins and
  inserting the early branches' buffers in one pass; with the moves, the
  removals and a parasitics estimate ahead of the insertions it runs. Round
  1 moved 47 gates and removed 13 bare buffers, round 2 moved 6; the
  branches then lie -0.113 to +0.122 ns about the free tree at slow
  (run 17: -0.072 to +0.778). After the stage's repairs: setup -0.097 ns at
  slow (run 17: -0.095), hold +0.027 ns at fast, and 1,773 delay cells in
  607 insertion points (run 17: 5,267 in 328); hold repair starts at
  -0.412 ns and -158 ns of TNS (run 17: -0.737 ns, -656 ns).
- **Late gates moved and SRAM clock buffers at the tap.** As above, and each
  SRAM clock buffer stands beside the tree pin nearest its macro instead of
  beside the macro, so the tree net carries one short stub and the buffer
  drives the wire to the macro. After the stage's repairs: setup +0.012 ns
  at slow, hold -0.035 ns at fast (1 endpoint), 1,673 delay cells in 126
  insertion points (hold repair from -0.382 ns, -119 ns of TNS); free tree
  4.160 to 4.514 ns, skew 0.402 ns at slow (run 17: 1.096), branch means
  -0.235 to +0.141 ns. The tapped nets' worst slews fall to 0.100 to
  0.212 ns except ``clknet_1_0_4_clk_dsp`` at 0.673 ns, whose own spread,
  not the taps, is the cause.

The second is the better start for the next build of stepping A; the
SRAM read paths, which bind setup, gain from the clock no longer waiting on
a loaded tree net.

Clock spacing markers in a fresh router session
-----------------------------------------------

Release 1.0's stepping B route took the clock trees' non-default rule off,
because a fresh router session on A's final database counted 233 Metal
Spacing markers at the trees' ``buf_16`` drivers while the session that laid
the wires ended clean (run 16). The cause was traced on the release 1.0
rebuild, each database read in a fresh session and routed for one iteration
(``detailed_route -droute_end_iter 1``, 3 threads):

.. list-table::
   :header-rows: 1

   * - database
     - Metal1
     - Metal2
     - Metal3
     - total
   * - ``5_drt.odb``
     - 248
     - 64
     - 2
     - 314
   * - ``6_final.odb`` (equal to ``5_eco_fix.odb`` byte for byte)
     - 161
     - 69
     - 3
     - 233
   * - ``6_final.odb``, rule taken off the nets
     - 0
     - 0
     - 0
     - 0

The same 221 nets carry a rule at every stage from the tree to the final
database (77 rules ``CTS_NDR_*``, default width, spacing doubled to 0.36 um
on Metal1 and 0.42 um on Metal2 to Metal5), so no stage drops or adds one.
Near pins the router lays a ruled net at the default spacing (a tapered
path) and writes that path without the rule; a session that reads the
database again checks those paths at the doubled spacing. Every marker lies
on such a path: 125 of the Metal1 markers are a ``buf_16`` output finger
alone, 0.25 um from the cell's own supply fingers, 36 are Via1 enclosures
beyond the pin, and the Metal2 and Metal3 markers are vias, wires and
minimum-area patches without the rule. The wire copy of the ECO stages keeps
the opcodes as written. The session that laid the wires leaves routed nets
alone in its first iterations and lays them again with tapers from the
fourth, so it ends clean, and the next read loses the taper again. The
markers are already there on the first routed database, so the cause is the
router's writing of tapered paths, not the ECO stages.

A rule that doubles the spacing only from Metal3 up (``create_ndr -name
clock_trunk -spacing {Metal1:Metal2 *1 Metal3:TopMetal2 *2} -width *1``, put
on the 221 nets in place of the builder's) left 3 Metal3 markers in a fresh
session on the same final database, all minimum-area patches, which the
router always writes without a rule. The rule therefore cannot be kept on
with no marker in a fresh session in this OpenROAD, and stepping B's route
keeps taking it off for its whole-database routes. The Metal3-and-up rule
has not been built into a layout, so its effect on routing and clock timing
is not known.
