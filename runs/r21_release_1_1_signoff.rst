Run 21: release 1.1 stepping A and B to sign-off
================================================

Run 21 is ``make flow-gds NUM_THREADS=12`` in run 19's folder at commit
1171200, which changed only the final ECO's fanout split
(``flow/scripts/5_eco_fix.tcl``), so the make started at the first final
ECO round and took every earlier stage from runs 19 and 20. Run 20's final
stage had stopped on a net that its third round had split to 8 loads and
that the round's antenna repair then took to 9 with a diode. The split now
reads report lines whose slack column is empty (the form in which the
fourth trial round saw that net), leaves antenna diodes on their net, and
splits a net to one load under the limit, so that one diode added after the
route keeps it within 8.

Final ECO and final stage
-------------------------

The first round put 131 buffers ahead of 30 early gates, as on run 20,
handed 6 drivers to buffers for slew and capacitance, and split three
gated-branch roots at 16 loads and one tree buffer at 13::

    final ECO: clkbuf_0_u_lane0.u_datapath.u_farrow.gclk_shadow/X hands its 8 farthest of 16 loads to a eco_fanout_1 buffer
    final ECO: clkbuf_0_u_lane0.u_datapath.u_farrow.gclk_shadow/X hands its 3 farthest of 16 loads to a eco_fanout_2 buffer
    final ECO: clkbuf_5_0_0_clk_dsp_regs/X hands its 7 farthest of 13 loads to a eco_fanout_7 buffer

Each net now ends at 7 loads where run 20 left 8. The second round took
out 7 hold cells on setup-critical paths, made their 7 joined nets anew
inside the incremental window and added 26 hold buffers; its detailed route
ended with 0 markers. The third round found the second's extraction clean
and passed the database on as it was.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - setup WNS at slow (ns)
     - hold WNS at fast (ns)
   * - ``5_eco_fix`` (round 1)
     - 1,282
     - -0.260 (6 endpoints)
     - +0.002
   * - ``5_eco_fix2`` (round 2)
     - 827
     - +0.133
     - +0.033
   * - ``5_eco_fix3`` (round 3, passed on)
     - 139
     - +0.133
     - +0.033
   * - ``6_final``
     - 121
     - +0.133
     - +0.033 (+0.122 at slow)

The whole make took 2,456 s. The final stage's electrical check found no
pin over its slew, capacitance or fanout limit in ``func``, and its largest
SRAM output load is 10.9 fF. ``6_final.odb`` has sha256 ``b18ff2a4...``.

Sign-off of stepping A
----------------------

``signoff run signoff/quillback_dfe.toml --record -j 8`` on the final
database (``build/signoff/quillback_dfe_record``, 1,458 s)::

    PASS  slack        42 of 42 items passed, 499 s
    PASS  clocks       16 of 16 items passed, 778 s
    PASS  electrical   19 of 19 items passed, 489 s
    PASS  routing      6 of 6 items passed, 1144 s
    PASS  lvs          11 of 11 items passed, 1185 s
    PASS  ir           2 of 2 items passed, 1266 s
    PASS  drc          3 of 3 items passed, 1445 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS quillback_dfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The run was made in a clone without the locked limits beside it, so
``lock`` had nothing to compare (it is compared on main, below). The port
registers' skew, which failed on run 19 at 0.591 ns, is 0.407 ns at slow
(0 of 280 over 0.5 ns), and setup, -0.074 ns on run 19, is +0.112 ns.

Worst setup paths at slow and hold paths at fast, from sign-off's timing
reports (slack in ns)::

    func, setup, slow
      0.1124  out1_ready -> u_lane1.u_output.queue_count[2]
      0.1504  u_lane1.u_datapath.u_halfband.tree_pre[2][2] -> u_lane1.u_datapath.u_halfband.part_low[1][19]
      0.1621  u_lane1.u_engine.reg_pending_index[1] -> u_lane1.u_engine.reg_rdata[3]
      0.2562  out1_ready -> u_lane1.u_output.out_data[15]
      0.2572  out1_ready -> u_lane1.u_output.out_data[14]
    func, hold, fast
      0.0328  u_lane0.u_datapath.u_halfband.tree_pre[4][1] -> u_lane0.u_datapath.u_halfband.part_low[2][2]
      0.0372  u_lane0.u_engine.bank_din[152] -> u_lane0.u_engine.bank_din[155]
      0.0375  u_lane0.u_loop_filter.sum_it[17] -> u_lane0.u_loop_filter.sum_it[18]
      0.0387  spare_c256_flop -> u_lane0.u_loop_filter.sum_pt[2]
      0.0395  u_lane0.u_datapath.u_halfband.hist_i[18][5] -> u_lane0.u_datapath.u_halfband.hist_i[18][9]
    shift, setup, slow
     21.6101  dsp_rst_n -> u_lane1.u_loop_filter.g_gains[0].u_gate.u_icg
     21.6753  dsp_rst_n -> u_lane0.u_engine.record_outgoing_chan_q[1][2]
     21.6997  dsp_rst_n -> u_lane0.u_engine.record_chan_q[1][1]
     21.7049  dsp_rst_n -> u_lane0.u_engine.record_chan_q[1][0]
     21.7272  dsp_rst_n -> u_lane0.u_engine.record_outgoing_chan_q[1][0]
    shift, hold, fast
      0.0328  u_lane0.u_datapath.u_halfband.tree_pre[4][1] -> u_lane0.u_datapath.u_halfband.part_low[2][2]
      0.0372  u_lane0.u_engine.bank_din[152] -> u_lane0.u_engine.bank_din[155]
      0.0375  u_lane0.u_loop_filter.sum_it[17] -> u_lane0.u_loop_filter.sum_it[18]
      0.0387  spare_c256_flop -> u_lane0.u_loop_filter.sum_pt[2]
      0.0395  u_lane0.u_datapath.u_halfband.hist_i[18][5] -> u_lane0.u_datapath.u_halfband.hist_i[18][9]

The clock summary of the same run (``clocks``)::

    port_skew/func/slow_1p08V_125C/clk_dsp | 0.40741 ns (at most 0.5), spare_c971_flop/CLK at 4, mean 3.593; 0 of 280 port registers over
    port_skew/func/slow_1p08V_125C/hclk | 0.30617 ns (at most 0.6), u_bridge1.payload_wdata_q[15]$_DFFE_PP_/CLK at 1.785, mean 1.479
    slew/func/typ_1p20V_25C | 81.483 ps (at most 150), u_lane0.u_datapath.u_cic.delay_i[16]$_DFF_P_/CLK; 0 of 15813 pins over
    port_skew/func/fast_1p32V_m40C/clk_dsp | 0.14295 ns (at most 0.5), spare_c971_flop/CLK at 1.648, mean 1.505

The tree stage is run 19's, whose tree report (levels, buffers by size,
sinks per leaf, insertion delay and skew per gated branch) is in the run 19
record.

Release runs
------------

After each run with ``--record`` had renewed its rows of
``runs/signoff.csv``, ``signoff run ... --release`` was run on each stepping
in an output folder of its own (``quillback_dfe_release``, -j 6, 1,827 s;
``quillback_dfe_b_release``, -j 6, 2,120 s)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS quillback_dfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS quillback_dfe_b: 30 passed; not applicable: lock, rebuilt, levels, faults

``signoff run signoff/quillback_dfe.toml --only lock`` on main, where the
locked limits stand beside the project, passed (3 of 3 items).

Stepping B
----------

``make stepping-b-synth stepping-b NUM_THREADS=12`` with ``STEPPING_A_DB``
on a copy of run 21's final database (B's steps at 4 threads, 2,967 s in
all). The change scripts found room on this stepping A::

    kp_coarse[2] is read through spare_c248_inv (30.3 um from the driver of _059832_)
    change (a): no changed net drives more than 8 loads
    change (a) took: mux2 30, nor2 30, inv 55, nand2 36, flop 14, xor2 48
    change (b): no changed net drives more than 8 loads
    change (b) took: inv 5, nand2 25, nor2 25, mux2 6, flop 2

Route B (2,623 s) took the non-default rule off 184 nets and put it back;
its whole-database route took 984 s, and the second route left 0 antenna
violations. B's final stage took 153 s. Sign-off with ``--record``
(``quillback_dfe_b_record``, -j 6, 2,042 s) passed, ``frozen`` included
(ports, placement, base layers, pins, pin order, outline and clock tree
unchanged against A), and ``rtl`` proved B's final netlist against the
patched RTL (137 of 49,867 compare points rest on 20,000 random cycles)::

    setup/func/slow_1p08V_125C | 0.10981 ns (at least 0), out1_ready to u_lane1.u_output.queue_count[2]$_SDFF_PP0_/D
    hold/func/fast_1p32V_m40C | 0.031504 ns (at least 0), u_lane0.u_loop_filter.sum_it[17]$_DFF_P_/Q to u_lane0.u_loop_filter.sum_it[18]$_DFF_P_/SCD
    port_skew/func/slow_1p08V_125C/clk_dsp | 0.41301 ns (at most 0.5), spare_c971_flop/CLK at 4.01, mean 3.597; 0 of 280 port registers over
    SIGNOFF PASS quillback_dfe_b: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Own checks
----------

``make own-checks NUM_THREADS=12`` with ``STEPPING_A_DB`` on the copy of
A's final database ended with::

    own checks failed: handoff-check-bad spare-coverage-b

Every check of a specification target passed on 1.1:

.. list-table::
   :header-rows: 1

   * - check
     - result on run 21
   * - conformance (floorplan and placed design)
     - every rule passed, starting utilization 51.88% with scan flop areas
   * - four-state reset simulation
     - ``XCHECK PASS``
   * - scan shift on the routed netlist
     - ``SCAN SHIFT PASS``, 16 chains, 15,813 scan flops, 3,126 cycles
   * - spare coverage on A, placed and routed
     - pass; every cell within 48.6 um of a spare of each kind (routed), spares
       6.45% of the other cells' area, 991 spare flops in 16 chains
   * - change (a) stage slack on A (at least 4.5 ns)
     - 6.005 ns lane 0, 5.292 ns lane 1
   * - change (a) stage slack on B (not negative)
     - 1.182 ns lane 0, 2.187 ns lane 1
   * - front-end XOR of A and B
     - ``FRONT-END XOR PASS: 5 layers identical in 43 s``
   * - stepping B keeps A's other wires
     - ``WIRES PASS``; 107,316 nets keep their wires, 0 differ beyond the
       reach, 125 laid again within it (farthest 15.2 um), 524 of 605 listed
       nets routed
   * - hand-off arcs, A and B
     - ``HANDOFF CHECK PASS 33 arcs`` on each stepping's views

Each bad case failed as it must, except one. The hand-off check's bad case
(the fast model against slow flat timing) failed 10 of its 11 arcs, and its
expectation is that every arc fails::

    pass hwdata[0]      hold   hclk        0.114     0.115      1.2      44.8
    HANDOFF CHECK FAIL 10 of 11 arcs
    HANDOFF CHECK SELF-TEST FAIL: exit 1, 1 expected lines missing

On this layout the hold arc of ``hwdata[0]`` reads the same at slow and at
fast (release 1.0: -0.004 ns and 0.091 ns), so the bad input cannot fail on
it. The bad case stays as it is and the miss is in the pending list.
``spare-coverage-b`` fails as it did on release 1.0 (pending list): the
spares left free after both changes leave cells up to 250.6 um from a free
inverter (117.2 um xor2, 95.5 um flop), round the PT registers and
``ahb_regs`` whose clusters the changes used.

Two make defects showed in these checks without changing any result. The
third final ECO round passes its input on with ``file copy``, which keeps
the input's date, so ``5_eco_fix3.odb`` stays older than its stamp and every
make that needs A's final database ran that round again (5 times, 172 to
204 s each); the final database's checksum did not change. Stepping B's
final stage, built at 4 threads, was written again at 12 threads by the
spare check, with the same ``6_final.odb`` checksum (``820f9f9d...``).

Area and power against release 1.0
----------------------------------

``make area-breakdown`` on the final database, with the power groups of
the sign-off run above::

    kind                  cells     area_um2   share
    logic                 61215       596439   30.8%
    flop                  14822       941452   48.6%
    clock gate               74         2283    0.1%
    clock-tree buffer      3714        69633    3.6%
    repair buffer         18747       135015    7.0%
    delay cell             2205        36007    1.9%
    tie                    2411        17498    0.9%
    spare                  6026       115962    6.0%
    spare tie              3013        21867    1.1%
    standard cells                   1936155
    clock-tree buffers by size: 109 buf_16, 1617 buf_8, 1688 buf_4, 300 inverters
    clock sinks: 4352 flops behind 74 clock gates, 11461 on free branches

The clock-tree buffers include the 131 branch buffers and 7 fanout buffers
of the final ECO.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 15)
     - release 1.1 (run 21)
   * - die
     - 4408.8 x 1120.2 um, 4.939e6 um2
     - 4318.08 x 1097.52 um, 4.739e6 um2
   * - standard-cell area (fill aside)
     - 2,180,849 um2
     - 1,936,155 um2
   * - logic, flops, clock gates
     - 596,426, 941,396, 2,283 um2
     - 596,439, 941,452, 2,283 um2
   * - clock-tree buffers (target at most 108,250 um2)
     - 3,981, 168,130 um2
     - 3,714, 69,633 um2
   * - clock-tree buffers by size
     - 3,634 ``buf_16``, 39 ``buf_8``, 24 ``buf_4``, 284 inverters
     - 109 ``buf_16``, 1,617 ``buf_8``, 1,688 ``buf_4``, 300 inverters
   * - repair buffers
     - 18,958, 139,654 um2
     - 18,747, 135,015 um2
   * - delay cells (target at most 2,067)
     - 4,134, 67,507 um2
     - 2,205, 36,007 um2 (missed)
   * - ties outside the spare clusters (target at most 2,500)
     - 16,806, 121,971 um2
     - 2,411, 17,498 um2
   * - spares, spare ties
     - 6,272 and 3,136
     - 6,026 and 3,013
   * - power at typical, bench activity
     - 197.88 mW
     - 159.69 mW
   * - clock, sequential, combinational, macro power (clock target at most 49.4 mW)
     - 74.14, 81.04, 25.03, 17.66 mW
     - 37.36, 80.56, 24.12, 17.66 mW
   * - setup WNS at slow, typical, fast (``func``)
     - +0.058, +1.62, +2.30 ns
     - +0.112, +1.394, +2.138 ns
   * - hold WNS at fast, typical, slow (``func``)
     - +0.049, +0.110, +0.204 ns
     - +0.033, +0.068, +0.122 ns
   * - setup at slow and hold at fast in ``shift``
     - +21.05, +0.049 ns
     - +21.61, +0.033 ns
   * - clock slew at typical
     - 45.0 ps
     - 81.5 ps
   * - port registers' skew at slow, ``clk_dsp``
     - met
     - 0.407 ns (at most 0.5)
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.19%, 0.13%
     - 0.061% (0.73 mV), 0.068% (0.82 mV)
   * - global-route overflow, router markers, DRC
     - 0, 0, clean
     - 0, 0, clean
   * - wire length, vias
     - 6.53 m, 812,030
     - 6.38 m, 798,166

Four of the five recovery targets are met. Delay cells stay above the
target after three attempts (runs 17, 18 and 19, and 20 and 21), and the
row in the pending list gives the figure and its cause. The clock power of
the 11,461 free-running flops (the RTL has no gate for them) is part of the
37.36 mW, and the sequential group (80.56 mW) did not move, since the tree
changed only its buffers.

The layout of this stepping A is ``doc/routed_1_1.png``, drawn by
``make routed-picture`` from run 21's final GDS and DEF.

Hand-off views
--------------

``make handoff`` and ``make handoff-b`` wrote both steppings' views from
run 21's final databases (the manifest names the flow as ``1171200-dirty``,
since the run's folder held the renewed ``runs/signoff.csv`` then). The
integration notes give 1.1's figures beside 1.0's under Changes in release
1.1: the abstract has 335 signal pins on the north (68), south (136) and
west (131) edges and 113 TopMetal1 straps a net; the ``clk_dsp`` pin loads
its driver with 290.6 fF in the slow model and 240.4 fF in the fast one.

What is open
------------

- Release 1.1 is released by one ``make signoff`` from a clean checkout.
  Run 22 is that command on commit f11a3d7, which holds the record renewed
  here. Its stepping A stages rebuilt run 21's databases byte for byte, the
  final ``6_final.odb`` (sha256 ``b18ff2a4...``) and netlist included; its GDS
  differs from run 21's in the date fields of its records alone (1,938
  bytes, same length). Run 22 did not finish: the build machine was
  replaced while it built stepping B, and its folder, with its log, was lost.
  Its stepping B, sign-off and own checks have no result, so release 1.1 was
  never released.
- Delay cells (2,205 against at most 2,067) and the hand-off check's bad
  case are in the pending list, with stepping B's spare reach from 1.0.
- The two make defects above.
