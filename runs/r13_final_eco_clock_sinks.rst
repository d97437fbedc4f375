Run 13: the final ECO's clock-sink buffers and stepping B's held route
======================================================================

Run 13 is ``make signoff NUM_THREADS=12`` in a fresh clone of commit 00daa3c
with an empty build folder. Commits 553f872 to 966b148 were pulled into the
clone while the second detailed route ran, so the final ECO and stepping B's
routing ran with them. The stages before the final ECO gave run 12's figures
to the last digit (global route -0.466 ns before its repair and -0.262 ns
after it, TNS -5.55 ns). The run was stopped at the start of stepping A's
sign-off, once stepping A's final stage had shown a setup miss.

Stepping A
----------

Commit 553f872 changed the final ECO (``5_eco_fix``) in three ways: the
clock-sink buffers are put in with ``insert_buffer`` inside the incremental
global route, hold cells on paths left under the setup margin are taken out
after the setup repair, and a driver at 95% of its capacitance limit is
handed a buffer. The final ECO's log::

    clock sinks: u_lane1.u_datapath.u_cic.u_gate_comb.u_icg/CLK on clknet_leaf_8_clk_dsp at 0.440 ns of slew gets clkbuf_fix_2
       0* | ... |   -0.037 | ... | u_lane0.u_engine.bank_mask\[135\]$_SDFF_PP1_/D
    final | ... |    0.096 | ... | u_lane1.u_loop_filter.g_correction\[4\].carrier\[17\]$_DFF_P_/D
    hold cells on paths under the setup margin: 0 taken out
    final ECO: u_lane1.u_engine.cfg_d[251]$_DFF_P_/Q hands its 3 loads to a eco_fix_2 buffer

The capacitance pin that run 12 missed by 0.8 fF now drives a buffer. The
setup miss stayed: the final stage read -0.209 ns on one endpoint, the path of
run 12 (``u_lane1.u_datapath.u_cic.acc_i_shadow[0]`` to ``acc_i[16]``)::

     6    0.570    0.083    0.221    1.984 ^ clkbuf_leaf_8_clk_dsp/X (sg13g2_buf_16)
     1    0.007    0.083    0.908    2.892 ^ clkbuf_fix_251373/X (sg13g2_buf_4)
     1    0.017    0.123    0.231    3.123 ^ u_lane1.u_datapath.u_cic.u_gate_comb.u_icg/GCLK (sg13g2_slgcp_1)
     1    0.009    0.085    0.693    4.730 v hold51352/X (sg13g2_dlygate4sd3_1)
     1    0.010    0.094    0.708   10.395 v hold51379/X (sg13g2_dlygate4sd3_1)
                                    -0.209   slack (VIOLATED)

The repair timed the new clock wires by global-route estimate, and the worst
endpoint it saw was another one at -0.037 ns, so this path read better than
-0.037 ns to it, 0.17 ns or more better than extraction. The hold cells on
the path were for that reason not under the setup margin when the new step
looked for them. The tree builder clocks this gate from a leaf 2 mm away to
balance its gated branch, so the buffer's 0.9 ns is wire delay on that leaf.

Fix (commits ca68d75 and ce103b1): the routed ECO before the second detailed
route (``5_eco``) gives long-net clock sinks their buffers, so the second route
lays their wires and the final ECO times them, and the hold-cell step, on
extracted wires. The final ECO keeps the same step for any sink that the
second route leaves over the limit. Run 14 is the build with it.

Stepping B
----------

Commit 966b148 lays stepping B's changed nets against stepping A's other
wires held as fixed metal: every other routed net of the database becomes a
special net with its wires as special shapes, the design is written as DEF,
and a session read from that DEF routes the nets without wires (a session on
the database itself crashed in ``updateDbAccessPoints`` on a small test
layout). Their wires are copied back, and the router then runs on the whole
database to clear the markers left next to held metal. On run 13's stepping A
(12 threads)::

    route B: 614 changed nets, 538 nets with loads and no wires
    route B: hold_wires.tcl took 23 s
    route B: route_held.tcl took 202 s
    route B: 538 nets take their wires from the held route, 0 are left to the router
    route B: detailed route of the whole database took 532 s
    route B: 7 antenna violations
    route B: second detailed route took 371 s
    route B: 0 antenna violations after the second route

B's final stage passed its electrical check on the extracted wires (0 slew,
capacitance or fanout violations), where run 12's stopped on four pins at
3.00 ns of slew. That cause was not traced and did not come back.

The wire check was run on a rebuild of the same routing step at 8 threads
(make rebuilt it in a copy of the build folder, whose scripts were newer than
its database)::

    laid again near changed nets: 153 nets (43 of them clock nets), farthest difference 47.8 um from a changed wire (_061594_), reach 50.4 um
    unchanged nets: 124152 keep their wires, 46 differ beyond the reach (34 of them clock nets)
    changed nets: 630 listed, 538 routed, 0 with pins and no wire
    WIRES FAIL

Run 12's routing step, which let the router lay the changed nets among
stepping A's movable wires, left 512 nets beyond the reach (65 clock nets).
Which of the two later routes on the whole database (the marker repair or the
antenna re-lay of seven nets) moves the 46 was not measured. Laying the
antenna nets again in the held session too is the next step.

Sign-off of this stepping B, judged in a copy of the build folder against
run 13's stepping A, is given in run 14's record with the run that replaced
it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13
   * - stepping A setup, final stage (flow, extracted)
     - -0.200, 1 endpoint
     - -0.209, 1 endpoint
   * - stepping A hold at fast (flow)
     - +0.016
     - +0.016
   * - capacitance over the limit (sign-off, run 12; flow, run 13)
     - 1 pin, 300.8 fF
     - 0 (the pin drives a buffer)
   * - stepping B final stage
     - stopped, 4 slew pins
     - passed
   * - unchanged nets differing beyond the reach
     - 512 (65 clock)
     - 46 (34 clock), 8-thread rebuild
