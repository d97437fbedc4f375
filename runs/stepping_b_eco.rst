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
already compute its output. The first builds showed two faults of the change
(a) list, and the list was mended:

- The carry out of bit 12 drove 11 loads against Liberty's 8. It is now made
  by two nand2.
- Lane 0's ``KP_T`` bit 0 comes from an o21ai_1 with no other polarity in the
  netlist. With the three mux selects and a nor2 added it reached 2.62 ns of
  slew against 2.51 at the final stage, so the three muxes now read it
  through a spare inverter, with their data inputs swapped.

The list then takes 63 gates a lane. Any mux may also take the inverse of its
select with its data inputs swapped, where that polarity's net has fewer
loads (five muxes do so). Each script simulates the rewired logic again and
compares every rewired register input with the list's value (146 in each lane
of change (a), 4 in change (b)), and fails if a changed net drives more than 8
loads.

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
     - 20
     - 24
     - 1,020
   * - ``nor2_1``
     - 1,032
     - 24
     - 24
     - 984
   * - ``xor2_1``
     - 1,064
     - 26
     - 0
     - 1,038
   * - ``mux2_1``
     - 1,040
     - 34
     - 6
     - 1,000
   * - ``sdfrbpq_1``, ``clk_dsp``
     - 1,028
     - 4
     - 0
     - 1,024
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
     - 1,010
     - 93.2 um
     - 41.5 um
   * - nand2
     - 997
     - 126.7 um
     - 41.7 um
   * - nor2
     - 984
     - 125.9 um
     - 41.7 um
   * - xor2
     - 1,018
     - 97.0 um
     - 41.5 um
   * - mux2
     - 1,000
     - 95.8 um
     - 41.3 um
   * - flop
     - 1,026
     - 67.2 um
     - 41.7 um

Routing
-------

The routing step runs a plain detailed route on the patched database. It
reads stepping A's wires as the router wrote them, because nothing has
extracted the database, so its first passes lay only the 459 changed nets that
have pins and no wire, and the later ones mend markers where they are. The wire check (``make stepping-b-wires``) compares every other net's
drawn shapes with stepping A's.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - time, 3 threads
     - 4,617 s for the detailed route (27 min of it pin access), 4,730 s for
       the step
   * - markers
     - 1,523, 438, 392, 2, then 0
   * - nets of stepping A whose shapes changed
     - 199 of 124,790, 128 of them clock nets
   * - antenna violations
     - 7 nets (8 pins), all of them changed nets, cumulative ratios from 202
       to 568 against 200

The router lays stepping A's wires again where the new nets cross them, and
it does so on clock nets too. To keep every other wire, a scratch session held
every net but the changed ones as special wiring (124,644 nets, 1,544,700
shapes) and routed the changed nets alone. It stopped improving at 89 markers
(Metal2 spacing and shorts) after 12 passes and 44 minutes, and was given up.
The antennas were not mended. ``repair_antennas -jumper_only`` works on global
routes, and after the detailed route it found the nets and put in no jumper on
the first build, so the routing step now only reports them.

Final stage
-----------

The flow's final stage wrote B's views and GDS (323 s, GDS 39 s). With the
changed nets named (``ECO_NETS``) it counts only the misses on them:

- func, slow: 0 slew, capacitance or fanout violations on changed nets; the 26
  listed violators are stepping A's own (15 slew, 8 capacitance, 3 fanout);
- shift: 0 on changed nets, and no hold or removal miss at a changed endpoint.

On the first build the stage stopped on lane 0's ``KP_T`` bit 0 (2.62 ns of
slew against 2.51), which led to the inverter in the list.

Timing of change (a)
--------------------

``make eco-slack-b`` times the stage from the error register and the new
flip-flops to the PT registers at the slow corner, on the final SPEF. Both
stages of the change miss setup:

.. list-table::
   :header-rows: 1

   * - stage
     - stepping A
     - lane 0
     - lane 1
   * - error register to PT (the increment)
     - +4.891 / +4.823 ns
     - -1.033 ns
     - -1.895 ns
   * - error word to the round and sticky flip-flops
     - 
     - -1.046 ns
     - -2.972 ns

The increment's ripple is 16 gates of drive 1 between spares up to 100 um
apart, 0.30 to 0.70 ns a gate with 20 to 70 fF of wire each, about 7.3 ns from
clock to D against the 3.8 ns of the plan's estimate. The PT registers' gated
clock also arrives 0.6 ns before the error register's. Ahead of the round and
sticky flip-flops, lane 1's ``KP_T`` decode arrives 6.3 ns after the clock in
stepping A's own logic, which leaves 0.13 ns for the three spare gates, and
those drive 64 to 143 fF each (about 1 ns a gate). Neither stage can close by
placement alone. The lock-loss flags have 7.1 ns of slack. Hold on every
rewired register input is met (+0.216 ns worst, fast corner).

Sign-off
--------

``signoff validate signoff/quillback_dfe_b.toml`` accepts the configuration.
On B's final database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``frozen`` against run 09's ``6_final.odb``
     - PASS, 7 of 7 items (ports, placement, base layers, pins, pin order,
       outline, clock tree); no cell added, removed, resized or moved, so
       ``except`` is empty
   * - ``equiv`` against the synthesis of B's RTL
     - FAIL, 5 of 6 items: 14,826 of 14,828 registers proved, but the next
       states of ``u_regs.hrdata[16]`` and ``hrdata[17]`` differ
   * - ``rtl`` against B's RTL
     - PASS, 7 of 7 items; 134 of 49,837 points rest on random cycles (the
       derotator sums, as in stepping A), the ``hrdata`` bits are proved

The cause of the ``equiv`` difference was not found. The final netlist proves
equal to B's RTL, and a simulation of the logic in front of ``hrdata[18:15]``
in both netlists, over 4,096 random patterns with every ``STATUS`` read taken
and the state register either one-hot or free, found no difference. The
counterexamples that the check writes hold almost every register at 0, so a
state that the RTL cannot reach is the likely place; this is not shown.

Not done
--------

- Change (a) misses setup in both stages, and needs another form: a carry
  lookahead with fewer levels, or round and sticky bits taken from registered
  values. Stepping B cannot be signed off as it is.
- The 7 antenna nets are not mended.
- The 199 nets of stepping A that the router laid again were not timed apart
  from the whole design; the change (a) figures above include them.
- Stepping B's bench ran on its RTL only. Its routed netlist has no gate simulation, scan shift, DRC,
  LVS, front-end XOR or whole sign-off run.
- The routed database of the step (``5_route_b.odb``) was later deleted by a
  rebuild started in error, so ``make stepping-b`` lays it again (about 80
  minutes at 3 threads). B's final views and GDS are those of the build above,
  and the final stage's log was overwritten by a run without ``ECO_NETS``,
  which lists the same 26 violators as stepping A's own.
