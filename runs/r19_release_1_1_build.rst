Run 19: release 1.1, stepping A with the tree stage of commit 238c6da
======================================================================

Run 19 is ``make signoff NUM_THREADS=12`` in a fresh clone of commit eff5558
with an empty build folder. The first nine stages (synthesis to detailed
placement) were run by ``make flow-gds NUM_THREADS=12`` in the same folder
minutes before, and ``make signoff`` took over from the tree stage. Before the
final ECO the clone was brought to commit cac26b3, which changes only the
final ECO and adds its second round; the stages before it are the same in
both commits.

Run 18 was the same tree stage built from run 17's placement in run 17's
folder. It was stopped in its first detailed route and its folder was not
kept. Its tree stage and global route read exactly as run 19's below (setup
-0.400 ns on 251 endpoints after global route, 1,936 delay cells), so run 19
repeats it from the RTL.

Tree stage
----------

The tree stage (303 s) moves the late gates and stands the SRAM clock
buffers at their taps, as in the trial on run 17's placement::

    gated branches round 1: 74 branches, means -0.247 to +0.778 ns about the free tree at slow, 6 early given buffers, 47 late moved, 13 bare buffers removed
    gated branches round 2: 74 branches, means -0.098 to +0.173 ns about the free tree at slow, 0 early given buffers, 6 late moved, 0 bare buffers removed
    clock slew: 3142 tree nets, resized sg13g2_buf_16 82 sg13g2_buf_8 51, 36 still over 0.12 ns
    [INFO RSZ-0046] Found 1617 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 126 hold buffers.

Its tree report (``4_cts.tree``)::

    clk_dsp: 15538 flops, buffer levels 9 to 21
      buffers            3488      65995 um2   (102 buf_16, 1598 buf_8, 1492 buf_4, 296 inverters)
      flops per driving net: 1:18, 2:28, 3:60, 4:423, 5:69, 6:335, 7:123, 8:1297
      slow  insertion min 4.133 mean 4.377 max 4.535 ns, skew 0.402 ns
            free tree 11186 flops, min 4.160 max 4.514 ns
            74 gated branches, 4352 flops, branch means -0.235 to +0.141 ns about the mean
            209 port registers, -0.097 to +0.145 ns about the mean
      fast  insertion min 2.034 mean 2.159 max 2.486 ns, skew 0.452 ns
    hclk: 275 flops, buffer levels 5 to 6
      buffers              59       1214 um2
      slow  insertion min 1.570 mean 1.875 max 2.431 ns, skew 0.861 ns
    worst clock pin slew 0.349 ns at u_bridge1.req_rdata\[17\]$_DFFE_PP_/CLK

After the stage: setup +0.012 ns at slow, hold -0.035 ns at fast on one
endpoint, 1,673 delay cells (run 17: -0.095 ns, +0.013 ns, 5,267).

Global route
------------

The global route (988 s with its repairs) has no overflow on any layer::

    Metal2          323415        184459           57.03%             0 /  0 /  0
    Metal3          609567        307839           50.50%             0 /  0 /  0
    Metal4          813599        177720           21.84%             0 /  0 /  0
    Metal5         1022846        189457           18.52%             0 /  0 /  0
    Total          2769427        859475           31.03%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 8288488 um

.. list-table::
   :header-rows: 1

   * - global route
     - run 17
     - run 19
   * - setup WNS, TNS at slow before repair
     - -1.073 ns, -590.7 ns (1,282 endpoints)
     - -1.003 ns, -266.8 ns (976 endpoints)
   * - hold WNS at fast, at slow before repair
     - -0.203 ns, -0.816 ns
     - -0.163 ns, -0.767 ns
   * - setup WNS, TNS at slow after repair
     - -0.409 ns, -44.1 ns (287 endpoints)
     - -0.400 ns, -40.0 ns (251 endpoints)
   * - hold WNS at fast, at slow after repair
     - +0.054 ns
     - +0.031 ns, +0.003 ns
   * - delay cells after the stage
     - 5,720
     - 1,936
   * - wire length
     - 8,472,787 um
     - 8,288,488 um

Detailed routes and final ECO
-----------------------------

Each stage's own report (slow setup and fast hold on the stage's
extraction, ``reports/5_*.rpt``):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at slow
     - hold WNS at fast; at slow
     - delay cells
     - time (s)
   * - first detailed route (``5_drt``)
     - +1.173 ns
     - -0.258 ns (655 endpoints); -0.495 ns
     - 1,936
     - 2,019
   * - shift repair and routed ECO (``5_eco_shift``, ``5_eco``)
     - +0.055 ns
     - +0.050 ns; +0.056 ns
     - 2,170
     - 145 + 142
   * - second detailed route (``5_eco_drt``)
     - +0.008 ns
     - +0.003 ns; +0.027 ns
     - 2,170
     - 2,348
   * - final ECO (``5_eco_fix``, commit cac26b3)
     - -0.015 ns (2 endpoints)
     - -0.029 ns (1); -0.027 ns (7)
     - 2,267
     - 1,219
   * - second round (``5_eco_fix2``)
     - -0.074 ns (16 endpoints)
     - +0.036 ns; +0.050 ns
     - 2,391
     - 1,217

Both detailed routes and both final ECO rounds end with no marker. The
first route ends with 2 antenna nets, which the later routes clear. The
first route's own report reads setup far better than the stages after it,
which was also seen on run 17 (+1.034 ns) and was not traced.

The first round of the final ECO found two pins over their limits and four
SRAM clock pins over the 0.15 ns threshold at slow::

    clock sinks: u_lane0.u_ctx0.u_mem/A_CLK on clkbuf_fix_4_net31550 at 0.205 ns of slew gets clkbuf_fix_1
    ...
    final ECO: 7 pins at 95% of their capacitance or slew limit or over it
    [INFO RSZ-0046] Found 93 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 97 hold buffers.

Its own route left setup, hold and one slew pin short, so the second round
ran::

    5_eco_fix2: repairing clk_dsp max at slow -0.015 ns, clk_dsp min at fast -0.029 ns, clk_dsp min at slow -0.027 ns, 1 slew, capacitance or fanout violations
    clock sinks: u_lane1.u_ctx3.u_mem/A_CLK on clkbuf_fix_3_net31596 at 0.158 ns of slew gets clkbuf_fix_1
    clock sinks: u_lane0.u_ctx0.u_mem/A_CLK on clkbuf_fix_1_net31594 at 0.174 ns of slew gets clkbuf_fix_2
    [INFO RSZ-0046] Found 121 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 124 hold buffers.

Two SRAM clock pins got a second buffer in series. The clock-sink pass
placed each buffer at the instance's origin, which for an SRAM is the
macro's corner, about 390 um from its clock pin (``u_lane0.u_ctx0.u_mem``:
origin at x = 271.2 um, ``A_CLK`` at x = 657.7 um), so the new buffer still
drives the long wire.

The final stage (118 s) passed its electrical check (0 pins over slew or
capacitance in ``func``), the shift check passed (hold +0.036 ns at fast),
and the largest SRAM output load is 11.0 fF. The 16 setup misses are all in
lane 0's loop filter, from ``it_step[0]`` into the integrators of channels 0
to 2. The worst, on the final extraction (cut)::

    4.122    clock network delay (propagated), launch
    4.564 ^  u_lane0.u_loop_filter.it_step[0]$_SDFF_PP0_/Q (sg13g2_sdfrbpq_2)
    8.760 ^  _250411_/Y (sg13g2_nand2_2)                 33 cells of adder
    9.535 ^  u_lane0.u_loop_filter.g_integrator[0].timing[0]$_DFF_P_/D
    2.782    clock network delay (propagated), capture
   -0.074    slack (VIOLATED)

The capture clock comes 1.34 ns before the launch. The gates of lane 0's
integrators 0 to 2 hang on a leaf (``clkbuf_leaf_4_clk_dsp``) of the early
SRAM branch (``clkbuf_1_0_4_clk_dsp``, which also feeds two SRAM clock
buffers) since the tree stage. The same two clock paths, on the tree
stage's placement estimate and on the final extraction:

.. list-table::
   :header-rows: 1

   * - clock path at slow
     - tree stage, estimate (ns)
     - final, extracted (ns)
   * - ``clk_dsp`` port wire to the free tree's root (``delaybuf_28``)
     - 0.626
     - 0.331
   * - ``clk_dsp`` port wire to the gate and SRAM tree's root (``clkbuf_0``)
     - 1.225
     - 0.399
   * - launch, a free-tree flop (``it_base[3]`` at the tree stage, ``it_step[0]`` final)
     - 4.650
     - 4.122
   * - capture, ``g_integrator[0].timing[0]``
     - 4.242
     - 2.782

The port's input net (four loads, 0.29 pF) is estimated 0.83 ns slower to
the gate tree's root than it extracts, and 0.30 ns slower to the free
tree's, so every branch under the gate tree arrives about 0.5 ns earlier
on the wires than the tree stage balanced it for, and this leaf more. The
launch side also carries a fanout buffer that the final ECO put under
``clkbuf_5_0_0_clk_dsp_regs`` (13 loads against 8), 0.246 ns.

Sign-off of run 19's stepping A
-------------------------------

``signoff run signoff/quillback_dfe.toml -j 6`` on the final database
(``build/signoff/quillback_dfe_r19``, 1,726 s)::

    FAIL  clocks       15 of 16 items passed, 1398 s
            fail port_skew/func/slow_1p08V_125C/clk_dsp: 0.59141 ns (at most 0.5), u_lane0.u_loop_filter.g_integrator[1].carrier[6]$_DFF_P_/CLK at 2.923, mean 3.515; 7 of 280 port registers over
    FAIL  slack        41 of 42 items passed, 574 s
            fail setup/func/slow_1p08V_125C: -0.073559 ns (at least 0), u_lane0.u_loop_filter.it_step[0]$_SDFF_PP0_/Q to u_lane0.u_loop_filter.g_integrator[0].timing[0]$_DFF_P_/D; 16 of 31999 endpoints miss, by 0.3477 ns in all
    FAIL  record       12 of 17 items passed, 0 s
    SIGNOFF FAIL quillback_dfe (not signed off): 26 passed; failed: slack, clocks, record; not applicable: lock, frozen, rebuilt, levels, faults

Sign-off's setup figure equals the flow's extraction to the picosecond.
The port skew fails on the same early branches. ``record`` compares the
figures with release 1.0's record (die, core and cell area, power and wire
length all changed), which a run with ``--record`` renews. Every other
check passed: electrical, DRC, LVS, antennas, routing, IR drop, power,
gate simulation, equivalence and the RTL proof among them. Its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 15)
     - run 19
   * - power at typical, bench activity
     - 197.88 mW
     - 158.92 mW
   * - clock power
     - 74.14 mW
     - 36.54 mW
   * - sequential, combinational, macro power
     - 81.04, 25.03, 17.66 mW
     - 80.55, 24.17, 17.66 mW
   * - clock slew at typical
     - 45.0 ps
     - 81.4 ps
   * - hold WNS at fast, typical, slow (``func``)
     - +0.049, +0.110, +0.204 ns
     - +0.036, +0.056, +0.050 ns
   * - setup WNS at slow, typical, fast (``func``)
     - +0.058, +1.62, +2.30 ns
     - -0.074, +1.433, +2.165 ns
   * - setup WNS at slow in ``shift``
     - +21.05 ns
     - +20.60 ns
   * - static IR drop
     - 0.19% (2.24 mV)
     - 0.086% (1.03 mV)
   * - wire length, vias
     - 6.53 m, 812,030
     - 6.38 m, 798,423
   * - cell area (sign-off)
     - 2.182e6 um2
     - 1.939e6 um2

``make area-breakdown`` on the final database::

    kind                  cells     area_um2   share
    logic                 61215       596395   30.8%
    flop                  14822       941452   48.6%
    clock gate               74         2283    0.1%
    clock-tree buffer      3584        67746    3.5%
    repair buffer         18746       135033    7.0%
    delay cell             2391        39044    2.0%
    tie                    2411        17498    0.9%
    spare                  6026       115962    6.0%
    spare tie              3013        21867    1.1%
    standard cells                   1937280
    clock-tree buffers by size: 109 buf_16, 1617 buf_8, 1558 buf_4, 300 inverters

Against the recovery targets: clock-tree buffer area 67,746 um2 (at most
108,250, met), clock power 36.54 mW (at most 49.4, met), ties outside the
spare clusters 2,411 (at most 2,500, met), delay cells 2,391 (at most
2,067, missed; run 17 had 5,847). None of these is signed off, since the
database fails sign-off.

Stepping B on run 19's A
------------------------

``make signoff`` went on to stepping B, whose change (a) stopped::

    Error: change_a.tcl, 174 change (a): 1 nets drive more than 8 loads: _059830_ (9)

In lane 1 both nets that compute ``kp_coarse[2]`` (``_059830_``, a
``nor2_1``, and ``net18817``, a ``buf_1``) drive 8 loads on this stepping
A, and the mapping took the nearest of them for the ``in_range`` mux. The
mapping now reads such a name through one spare inverter from a net of its
inverse with room, and takes nets with room before nets without delay
cells (commit 909be21)::

    kp_coarse[2] is read through spare_c248_inv (30.3 um from the driver of _059832_)
    change (a): no changed net drives more than 8 loads
    change (a) took: mux2 30, nor2 30, inv 55, nand2 36, flop 14, xor2 48
    change (b): no changed net drives more than 8 loads
    change (b) took: inv 5, nand2 25, nor2 25, mux2 6, flop 2

Stepping B was then built on run 19's stepping A with that fix, in a clone
of commit 909be21 (``make stepping-b`` with ``STEPPING_A_DB`` on run 19's
final database, B's steps at 4 threads): route B 2,273 s (the non-default
rule taken off 184 nets and put back, two whole-database routes of 871 and
875 s, 0 antenna violations after the second), and B's final stage passed
its electrical check. On that stepping B::

    laid again near changed nets: 123 nets (9 of them clock nets), farthest difference 14.7 um from a changed wire (clknet_3_1__leaf_u_lane1.u_loop_filter.g_proportional\[5\].u_gate.gclk), reach 50.4 um
    unchanged nets: 107373 keep their wires, 0 differ beyond the reach (0 of them clock nets)
    changed nets: 605 listed, 524 routed, 0 with pins and no wire
    WIRES PASS
    FRONT-END XOR PASS: 5 layers identical in 31 s

Sign-off was not run on that stepping B, since its stepping A does not pass.
