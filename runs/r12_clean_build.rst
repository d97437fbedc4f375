Run 12: ``make signoff`` from a clean checkout
==============================================

Run 12 is ``make signoff NUM_THREADS=12`` in a fresh clone of commit ddf36df
(frozen RTL 20e8387), with an empty build folder. It ended with exit status 2
after 162 minutes (log lines quoted below). It is the first build of the
present flow end to end; run 11's stages were built with three flow commits.

Stepping A
----------

Setup for ``clk_dsp`` at the slow corner in ``func``, hold at the fast corner,
from the flow's stage reports:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - time
   * - clock tree
     - -0.036, 3 endpoints
     - -0.021, 5 endpoints
     - 685 s
   * - global route, before and after its repair
     - -0.466 (TNS -36.1), then -0.262 (TNS -5.55)
     - -0.080, then +0.042
     - 535 s
   * - first detailed route
     - +1.187 (stage report)
     - -0.217 (stage report)
     - 1,454 s
   * - shift and func repairs
     - +0.116
     - +0.050
     - 139 s and 125 s
   * - second detailed route, extracted
     - -0.037, 1 endpoint
     - +0.043
     - 1,561 s
   * - final ECO, extracted
     - -0.200, 1 endpoint
     - +0.016
     - 1,090 s
   * - final stage and shift check
     - -0.200, 1 endpoint
     - +0.016 (``shift`` removal and hold met at both corners)
     - 107 s

The stages up to the second detailed route give run 11's figures (run 11:
-0.466, -0.262, +0.116 and -0.030 ns). The final ECO is where they part.

Sign-off of stepping A (``build/signoff/quillback_dfe``)::

    FAIL  electrical   17 of 19 items passed
    FAIL  slack        41 of 42 items passed
    FAIL  record       16 of 17 items passed
    SIGNOFF FAIL quillback_dfe (not signed off): 27 passed; failed: slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

- ``slack``: setup/func/slow -0.20042 ns, ``u_lane1.u_datapath.u_cic.acc_i_shadow[0]``
  to ``u_lane1.u_datapath.u_cic.acc_i[16]``, 1 of 32,040 endpoints.
- ``electrical``: capacitance in ``func`` and ``shift`` at slow, 1 pin,
  ``u_lane1.u_engine.cfg_d[251]/Q`` at 300.8 fF against 300 (the flow's
  extraction put it under its limit).
- ``record``: the setup figure differs from run 11's recorded +0.022 ns.

Cause of the setup miss, from sign-off's path report: the final ECO gave the
clock pin of ``u_lane1.u_datapath.u_cic.u_gate_comb.u_icg`` a buffer of its
own (``clkbuf_fix_2``, ``sg13g2_buf_4``) for 0.440 ns of slew at slow on
``clknet_leaf_8_clk_dsp`` (565 fF, 6 loads). The buffer stands beside the
sink, so the long wire still comes before it, and the launch clock of the CIC
comb branch arrives 0.90 ns after the leaf buffer's output. The path also
carries two hold delay cells (``hold51352``, 0.69 ns, and ``hold51376``,
0.71 ns). Not tried yet: a buffer part way along the long clock wire rather
than beside the sink, and a capacitance margin in the final ECO.

Stepping B
----------

``make stepping-b`` ran change (a) (mux2 30, nor2 30, inv 36, nand2 36,
flop 14, xor2 48; 451 nets changed), change (b) and the routing step
(812 s). B's final stage stopped::

    6_final: 0 slew, capacitance or fanout violations on nets that the ECO left as they were
    Error: 6_final.tcl, 75 6_final: 4 slew, capacitance or fanout violations left in func, listed in 6_final.electrical

The four pins (``_292218_/A``, ``spare_c520_nand/B``, ``_303604_/A``,
``_292216_/Y``) read 3.00 ns of slew against 2.51; their cause was not
traced. With no final database, ``make signoff`` skipped B's synthesis, and
B's sign-off and B's own checks found no files. The wire check on B's routed
database reported::

    unchanged nets: 124211 keep their wires, 512 differ beyond the reach (65 of them clock nets)
    WIRES FAIL

Own checks
----------

``make own-checks`` failed on ``front-end-xor``, ``spare-coverage-b``,
``eco-slack-b``, ``stepping-b-wires`` and ``handoff-check-b``, all of which
need stepping B's final database or GDS. Stepping A's own checks passed.
