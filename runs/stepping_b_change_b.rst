Stepping B: change (b) equivalence and antenna routing on run 09
================================================================

This build came before the present form of change (a) (see the stepping B
record, ``stepping_b_eco.rst``), so its change (a) is the earlier ripple form
and its slack figures for change (a) are those of that form. It settled the
equivalence of change (b) and the antenna nets of the routing step.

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
   * - ``state_error_first``
     - the state flip-flop whose Q is that D
   * - ``state_settings_wait``
     - of the two state flip-flops left, the one whose D reads ``haddr[10]``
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
     - 25
     - 1,019
   * - ``nor2_1``
     - 1,032
     - 24
     - 25
     - 983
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
extracted the database, so its first passes lay only the 463 changed nets that
have pins and no wire, and the later ones mend markers where they are. The
wire check (``make stepping-b-wires``) compares every other net's drawn shapes
with stepping A's.

The router lays stepping A's wires again where the new nets cross them, and
it does so on clock nets too. To keep every other wire, a scratch session held
every net but the changed ones as special wiring (124,644 nets, 1,544,700
shapes) and routed the changed nets alone. It stopped improving at 89 markers
(Metal2 spacing and shorts) after 12 passes and 44 minutes, and was given up.

Antennas
~~~~~~~~

The first build left 7 changed nets above the antenna rule (cumulative ratios
202 to 568 against 200). Every driver of the kit has more than 0.16 um2 of
diffusion, so a layer is safe once the driver is joined, and a violation is a
long run on Metal2 or Metal3 that reaches a gate before the driver does.
``repair_antennas -jumper_only`` cannot mend them, because it puts in jumpers
only while no net of the design has detailed wires.

The step therefore puts the jumpers into the guides itself. For each changed
net it estimates the cumulative ratio of every gate from the guides, and where
that passes 100 it moves each Metal2 or Metal3 run longer than one cell two
layers up. The cells at the run's ends and where another guide meets it keep
the lower layer and the one between, for the via stack. Nets driven from a
port are left alone when the jumpers do not lower their estimate. The router
does not keep to the guides' layers, so after the detailed route each net that
still breaks the rule loses its wires and is laid once more on jumper guides.

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - second route
   * - nets laid
     - 463 (20 of them on jumper guides)
     - 5, all on jumper guides
   * - detailed route, 3 threads
     - 3,741 s (22 min pin access)
     - 3,317 s (22 min pin access)
   * - markers after each pass
     - 1,371, 442, 393, 3, then 0
     - 239, 202, 201, 2, then 0
   * - antenna violations (``check_antennas``)
     - 5 nets, 6 pins
     - 0

None of the 20 nets with jumpers broke the rule. The 5 left after the first
route had low estimates (3 to 35, and 148 for the port net ``haddr[0]``), so
the router had left their guides' layers:

.. list-table::
   :header-rows: 1

   * - net
     - worst pin, layer
     - cumulative ratio
   * - ``net38833`` (change (a))
     - ``place38832/A``, Metal3
     - 496.7
   * - ``g_enable_sync[0].u_sync.d`` (``enable_q[0]``)
     - ``spare_c515_nand/A``, Metal4
     - 371.4
   * - ``_059354_`` (a net of stepping A, laid again)
     - ``place36824/A``, Metal3
     - 360.3
   * - ``haddr[0]`` (port)
     - ``spare_c1029_nor/A``, Metal4
     - 224.1
   * - ``_059318_`` (``hrdata_d[16]``)
     - ``spare_c569_mux/A1``, Metal3
     - 213.9

For this record the second route started from the first route's database, as
the step does when it reaches the antenna check. The whole step on a fresh
database therefore takes about two hours at 3 threads.

Final stage
-----------

The flow's final stage wrote B's views and GDS (212 s, GDS 25 s, on the
database of the second route). With the changed nets named (``ECO_NETS``) it
counts only the misses on them:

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

The whole sign-off ran on B's final database from the second route
(``signoff run signoff/quillback_dfe_b.toml -j 3 --out build/signoff/b_r09``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``design``, ``size``, ``structure``
     - PASS, 14, 2 and 7 items
   * - ``equiv`` against the synthesis of B's RTL
     - PASS, 6 of 6 items (414 s)
   * - ``bench``
     - PASS, 15 of 15 items
   * - ``placement``, ``frozen`` against run 09's ``6_final.odb``
     - PASS, 3 and 7 items
   * - ``antenna``
     - PASS
   * - ``coverage``
     - PASS, 3 of 3 items
   * - ``lvs``
     - PASS, 11 of 11 items (2,068 s), the SRAMs as black boxes
   * - ``crossings``
     - PASS, 8 of 8 items
   * - ``drc``
     - PASS, 3 of 3 items, without the kit's extra decks and density, the
       SRAMs as black boxes
   * - ``gatesim``
     - PASS, 22 of 22 items
   * - ``grid``
     - PASS, 7 of 7 items
   * - ``rtl`` against B's RTL
     - PASS, 7 of 7 items; 134 of 49,837 points rest on random cycles (the
       derotator sums, as in stepping A)
   * - ``power``, ``parasitics``, ``corners``, ``macros``
     - PASS, 4, 3, 12 and 11 items
   * - ``routing``, ``mutants``, ``ir``, ``goals``
     - PASS, 6, 2, 2 and 5 items
   * - ``sdc``, ``constrained``, ``exceptions``
     - PASS, 21, 19 and 3 items
   * - ``clocks``
     - FAIL, 14 of 16 items: clock slew of 157.8 ps against 150 at the
       typical corner, at ``u_lane0.u_engine.bank_din[225]`` (2 of 15,854 pins)
   * - ``record``
     - ERROR, ``runs/signoff.csv`` has no row for ``quillback_dfe_b``
   * - ``slack``
     - FAIL, 40 of 42 items: setup in func at the slow corner, -2.885 ns from
       ``u_lane1.error_word[30]`` to a change (a) flip-flop, 179 of 32,046
       endpoints; removal in shift at the fast corner, -0.022 ns from
       ``dsp_rst_n`` to ``u_dsp_reset.stage1_q``, 2 of 165 endpoints
   * - ``electrical``
     - FAIL, 3 of 19 items: 15 slew and 8 capacitance pins at the slow corner
       in func (worst ``_291458_/A2``, 7.42 ns), and in shift also
       ``_249967_/Y`` with a fanout of 9 and 781 fF

The final stage counts the same 15 slew and 8 capacitance pins in func, all on
nets that the changes left as they were. Whether the shift-mode pin of
``_249967_`` and the removal miss of ``u_dsp_reset`` are stepping A's own was
not checked, and neither was whether the clock slew miss comes from the
clock wires that the two routes laid again. The run took 89 minutes and ended
SIGNOFF FAIL, with 26 checks passed and ``slack``, ``clocks``, ``electrical``
and ``record`` failed.

``make stepping-b-early`` holds B's constraints to the limits on its
synthesized netlist for CI. It took 111 s with synthesis up to date and ended
SIGNOFF PARTIAL, with ``sdc`` (21 items), ``constrained`` (19) and
``exceptions`` (3) passing and ``placement`` not applicable to a netlist.

Equivalence of change (b)
-------------------------

The first build failed ``equiv`` on ``u_regs.hrdata[16]`` and ``hrdata[17]``
(14,826 of 14,828 registers proved). The check compares each register's next
state with every register free, so the five state flip-flops of ``ahb_regs``
may hold any code, not only the one-hot codes that the transfer state machine
reaches. In the synthesized netlist a read loads ``hrdata`` only while
ERROR_FIRST (``state_q[3]``) and SETTINGS_WAIT (``state_q[4]``) are low. The
first list loaded the loss flag on every STATUS read in IDLE or ERROR_LAST,
whatever the other flip-flops held. The two agree in every one-hot code and
differ only where two flip-flops are set, such as IDLE with SETTINGS_WAIT
during a STATUS read. The IDLE flip-flop is held inverted, so a counterexample
with almost every register at 0 already has IDLE set, and one more state bit
makes two.

The check's counterexamples (``equiv/abc.cases``) name no inputs, so we
extracted the cone of each bit from both netlists, with the registers as free
inputs, and compared them with Yosys's SAT solver:

.. list-table::
   :header-rows: 1

   * - next state of ``hrdata[16]`` and ``hrdata[17]``
     - result
   * - first list against the synthesis of B's RTL
     - differ, for example with IDLE and SETTINGS_WAIT set, a halfword read
       of STATUS at offset 2, the loss flag at 0 and ``hrdata[16]`` at 1
   * - the same, at most one state flip-flop set
     - equal
   * - first list with its read gated by ``state_q[3]`` and ``state_q[4]``
     - equal in every code

Random patterns rarely combine a two-hot code with a STATUS read, which is why
the earlier simulation saw nothing, and ``rtl`` passes because it maps the
RTL's binary state onto the one-hot flip-flops. The list now reads
``state_error_first`` and ``state_settings_wait``, with a nor2 of the two and
a nand2 that gates the read, and the two muxes take the read's inverse with
their data inputs swapped. ``make eco-cells`` still passes (1,048,576 cases,
0 wrong), and ``equiv`` passes 6 of 6 items on the change database (131 s).

Not done
--------

- Change (a) misses setup in both stages, and needs another form: a carry
  lookahead with fewer levels, or round and sticky bits taken from registered
  values. Stepping B cannot be signed off as it is.
- The change (a) slack above, the coverage of free spares and the count of
  stepping A's nets that the router laid again are those of the first build.
  ``make eco-slack-b``, ``spare-coverage-b`` and ``stepping-b-wires`` were not
  run on this one, whose two routes moved other wires again.
- The routing step takes about two hours at 3 threads when the second route
  is needed. The jumper estimate missed all 5 nets that the second route
  mended, and one of them was a net of stepping A.
