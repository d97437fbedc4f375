Stepping B: both changes on run 09's spare cells
================================================

Stepping B was made from run 09's final database (``6_final.odb``) by the two
change scripts, ``eco/change_a.tcl`` and ``eco/change_b.tcl``, each of which
maps its cell list onto spare cells, and by the routing step
``eco/route_b.tcl``. Every step ran at 3 threads (``make stepping-b``).

Mapping
-------

Each gate of a list takes the nearest free spare of its kind to an ideal
point. The ideal points come from averaging every gate over the nets it joins,
with the drivers and loads of stepping A held fixed, so a chain of gates
spreads evenly between its inputs and the register it feeds. Nets of stepping
A are found by register name where the register keeps it. The others are
traced from registers: the script simulates the logic behind the loop filter's
(or the register block's) registers on 4,096 random patterns and takes the
nets whose values equal the RTL function of those registers.

.. list-table:: Names of the cell lists that run 09's netlist lacks
   :header-rows: 1

   * - name
     - found as
   * - ``err_timing``, ``err_chan``
     - the lane's ``error_word`` register (bits 13 to 0, 30 to 28)
   * - ``kp``, ``kp_fine``, ``kp_coarse``
     - traced: 1 to 3 nets each, lane 0 ``kp[0]`` on ``_069376_``
   * - ``srst``, ``srst_n``
     - traced: 105 and 28 nets in lane 0
   * - ``index_q``
     - the ``req_index`` register, which the RTL assigns from ``index_q``
   * - ``strobe[2]``, ``take_n``, ``status_n``, ``page``
     - traced: 1 or 2 nets each
   * - ``state_error_last``
     - the state flip-flop whose D is another state flip-flop's Q
   * - ``state_idle``
     - no net: the state register is one-hot, and ``IDLE`` (``_DFF_PN1_``)
       is held inverted

The nor2 that reads ``state_idle`` is left out, because four nets of run 09
already compute its output.

The change (a) list takes 83 gates and 7 flip-flops a lane. Its round-up
decisions read ``err_timing[4:0]`` and its enable reads the shifter's decodes
and ``srst``. The list's cells are placed by the first net of each name they
read, so change (a) orders a name's nets by their distance from the lane's PT
registers. By load count the first ``srst`` net of lane 1 was driven about
1 mm away, and the enable's mux2 took a spare on the way to it. Any mux may
also take the inverse of its select with its data inputs swapped, where that
polarity's net has fewer loads. Four do so: the mux2 on the decodes in both
lanes, lane 0's mux2 on ``srst`` and one round-up decision of lane 1. Each
script simulates the rewired logic again and compares every
rewired register input with the list's value (151 in each lane of change (a),
4 in change (b)), and fails if a changed net drives more than 8 loads.

Spares
------

.. list-table::
   :header-rows: 1

   * - kind
     - placed
     - change (a)
     - change (b)
     - left
   * - ``inv_1``
     - 1,040
     - 22
     - 5
     - 1,013
   * - ``nand2_1``
     - 1,064
     - 36
     - 24
     - 1,004
   * - ``nor2_1``
     - 1,032
     - 30
     - 24
     - 978
   * - ``xor2_1``
     - 1,064
     - 48
     - 0
     - 1,016
   * - ``mux2_1``
     - 1,040
     - 30
     - 6
     - 1,004
   * - ``sdfrbpq_1``, ``clk_dsp``
     - 1,028
     - 14
     - 0
     - 1,014
   * - ``sdfrbpq_1``, ``hclk``
     - 4
     - 0
     - 2
     - 2

Coverage left is measured over the free cluster spares alone
(``scripts/spare_coverage.py --free`` on B's final database, as ``make
spare-coverage-b`` runs it). Clocks and chains still pass. Reach fails where
the changes emptied the clusters round the PT registers and ``ahb_regs``:

.. list-table::
   :header-rows: 1

   * - kind
     - free cluster spares
     - farthest cell, stepping B
     - stepping A
   * - inv
     - 1,012
     - 95.3 um
     - 41.5 um
   * - nand2
     - 993
     - 126.7 um
     - 41.7 um
   * - nor2
     - 978
     - 139.1 um
     - 41.7 um
   * - xor2
     - 1,011
     - 125.5 um
     - 41.5 um
   * - mux2
     - 1,004
     - 117.4 um
     - 41.3 um
   * - flop
     - 1,016
     - 90.8 um
     - 41.7 um

Routing
-------

The routing step runs a plain detailed route on the patched database. It
reads stepping A's wires as the router wrote them, because nothing has
extracted the database, so its first passes lay only the 506 changed nets that
have pins and no wire, and the later ones mend markers where they are. The
wire check (``make stepping-b-wires``) compares every other net's drawn shapes
with stepping A's.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - time, 3 threads
     - 3,871 s for the step, 21 min of it pin access
   * - markers
     - 1,438, 477, 414, 5, 1, 1, then 0
   * - nets of stepping A whose shapes changed
     - 202 of 124,762, 126 of them clock nets
   * - antenna violations
     - 3 nets (3 pins), cumulative ratios 227 to 360 against 200: one net of
       change (b) and two that neither change lists

The router lays stepping A's wires again where the new nets cross them, and
it does so on clock nets too. An earlier build of both changes tried to keep
every other wire: a scratch session held every net but the changed ones as
special wiring and routed the changed nets alone. It stopped improving at 89
markers (Metal2 spacing and shorts) after 12 passes and 44 minutes, and was
given up. The antennas were not mended. ``repair_antennas -jumper_only`` works
on global routes, and after the detailed route it put in no jumper, so the
routing step only reports them.

Final stage
-----------

The flow's final stage wrote B's views and GDS (223 s). With the changed nets
named (``ECO_NETS``) it counts only the misses on them:

- func, slow: 0 slew, capacitance or fanout violations on changed nets; the 26
  listed violators are stepping A's own (15 slew pins, 8 capacitance);
- shift: 0 slew, capacitance or fanout violations, and no hold or removal miss
  (clk_dsp +0.036 ns at fast);
- setup of the whole design at slow: -0.443 ns on 8 endpoints, all of them
  stepping A's own (A's extraction gives -0.444 ns on 8).

Timing of change (a)
--------------------

Change (a) has two stages in each lane. The decision stage ends at the seven
new flip-flops and starts anywhere in stepping A, so it is timed from every
start point. The increment stage runs from the error register and the new
flip-flops to the PT registers. Both were first judged on the database that
the change script writes, with stepping A's extraction for every net the
change leaves and the placement estimate for the changed nets (a scratch
session, not a make target). The routed figures come from B's final
extraction at the slow corner:

- ``make eco-slack-b`` for the increment stage (``word_`` to ``pt[``);
- ``make eco-slack-b ECO_FROM= ECO_TO='word_(round_up_|kp_bit|rounds)'`` for
  the decision stage, where an empty ``ECO_FROM`` takes every start point.

.. list-table:: Setup slack at the slow corner
   :header-rows: 1

   * - stage
     - lane
     - stepping A
     - earlier form, routed
     - this form, estimated
     - this form, routed
   * - increment, to the PT registers
     - 0
     - +4.891 ns
     - -1.033 ns
     - +1.762 ns
     - +1.820 ns
   * - increment, to the PT registers
     - 1
     - +4.823 ns
     - -1.895 ns
     - +1.729 ns
     - +2.214 ns
   * - decision, to the new flip-flops
     - 0
     -
     - -1.046 ns
     - +1.605 ns
     - +1.734 ns
   * - decision, to the new flip-flops
     - 1
     -
     - -2.972 ns
     - +1.428 ns
     - +1.556 ns

The worst routed increment path of lane 0 runs from ``word_pt[1]`` through
the tree to bit 9 (``ones_n[0]``, ``ones[4]``, ``ones_n[8]``, ``carry[8]``,
``carry_n[9]``, the xor2), six spare gates of 0.43 to 1.02 ns with 18 to 76 fF
each. Lane 1's runs from ``word_pt[5]`` to bit 17 through the carry out.
Paths from the new flip-flops through the pick keep +1.914 ns (lane 0) and
+2.532 ns (lane 1), with ``ECO_FROM='word_(round_up_|kp_bit|rounds)'``. In
both lanes the decision stage's worst path ends at
``word_rounds``: stepping A's ``KP_T`` decode arrives 7.9 to 8.1 ns after the
clock edge at the port, and the two mux2 of the enable add about 0.55 ns. The
other six flip-flops keep at least 3.0 ns.

Hold at the fast corner, from the same session on B's final extraction, is
met on every rewired input: +0.233 ns (lane 0) and +0.269 ns (lane 1) at the
PT registers, +0.177 and +0.086 ns at the new flip-flops, where
``word_kp_bit1`` takes ``KP_T`` bit 1 with no spare gate between.

Sign-off
--------

On B's final database of this build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``frozen`` against run 09's ``6_final.odb``
     - PASS, 7 of 7 items (ports, placement, base layers, pins, pin order,
       outline, clock tree), 242 s
   * - ``rtl`` against B's RTL
     - PASS, 7 of 7 items, 838 s; 129 of 49,867 points rest on random cycles
       (the derotator sums, as in stepping A), none of them in the loop filter
   * - ``equiv`` against the synthesis of B's RTL (``make stepping-b-synth``,
       140 s)
     - FAIL, 5 of 6 items, 228 s: 14,836 of 14,838 registers proved, but the
       next states of ``u_regs.hrdata[16]`` and ``hrdata[17]`` differ, as on
       the earlier build

So the seven new flip-flops of each lane and the PT registers behind the
spare gates prove equal to the patched RTL and to its synthesis. The other
checks were not run on this build. The cause of the ``hrdata`` difference was
not found. The counterexamples that the check writes hold almost every
register at 0, so a state that the RTL cannot reach is the likely place; this
is not shown.

Not done
--------

- Sign-off ran only ``frozen``, ``rtl`` and ``equiv`` on this build. The
  ``equiv`` difference on ``hrdata[17:16]`` and the antenna nets were settled
  on a separate build with the earlier change (a), recorded in
  ``stepping_b_change_b.rst``: the change (b) list now gates its ``STATUS``
  read as synthesis does, and the routing step adds jumper guides. No build
  holds both the present change (a) and the mended change (b) yet.
- The 3 antenna nets of this build are not mended on it.
- The router laid 202 of stepping A's nets again, 126 of them clock nets, so
  ``make stepping-b-wires`` fails. They were not timed apart from the whole
  design; the figures above include them. The check now merges collinear
  split segments and reports a net whose every differing shape lies within one
  detailed-route worker (7 gcells of 7.2 um, 50.4 um) of a changed net's new
  wire as laid again near changed nets. Run on a later build of both changes
  on run 09's database (205 of stepping A's nets laid again), it put 120 nets
  (57 of them clock nets) within that reach and 85 (58 clock nets) beyond it,
  the farthest 551 um from any changed wire (``clknet_3_6_3_clk_dsp_regs``,
  moved from Metal2 to Metal4), so it still fails there. The sign-off tool's
  notes (``signoff help closing``, section ECOs) record the same behaviour:
  the router moves neighbours and clock trunks, and neither a FIXED wire type
  nor dont_touch holds them.
- Spare reach after both changes fails on every kind, 90.8 to 139.1 um
  against 50, worse than the earlier build (67.2 to 126.7 um) because change
  (a) now takes 180 spares where it took 130.
- Stepping B's bench ran on its RTL only. Its routed netlist has no gate
  simulation, scan shift, DRC, LVS or front-end XOR run.
- A mutant whose enable ignores ``srst`` passes the bench (``rounding``,
  ``reset_dsp``, ``settings_in_reset``, ``reset_writeback``). It differs only
  in the first cycle of a reset, when the gains still hold their old value and
  PT may take one LSB; the next cycle clears PT again, so no port shows it as
  long as ``srst`` lasts two cycles or more.
