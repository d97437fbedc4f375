Run 09: register arrays kept, corner-scaled estimates
=====================================================

Run 09 rebuilt the block from the RTL of commit 20e8387 with the flow of
commit 4567626, at 12 threads, from synthesis to GDS. It answers three misses
of run 08: the ``rtl`` proof, the setup and electrical misses on long routed
nets, and the second route's antennas.

Changes
-------

- Synthesis maps register arrays to flip-flops before the memory passes
  (``flow/scripts/synth_registers.tcl``). Left to those passes, the words of
  an array were widened and shared, so 2,781 flip-flops lost the element names
  that ``rtl`` pairs with the RTL, and 488 macro inputs with them. The sine
  tables stay memories and become ROM logic as before.
- Every wire estimate before routing scales the layer capacitance as
  sign-off's extraction does, by 1.12 at the slow corner and 0.88 at the fast
  one. Run 08 showed that the routed slack follows the scaled figure.
- ``repair_design`` keeps 20% slew and capacitance margins after placement
  and at global route, so that long nets leave the estimate with room.
- The repair on the routed design takes buffers from ``buf_4`` up. A net that
  it splits has no extracted wire, and run 08's worst path had a ``buf_1``
  that it sized for its pins alone driving 233 fF.
- The second route makes up to three antenna rounds.
- The west pin region is taken from each macro row alone.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup clk_dsp (ns)
     - TNS (ns)
     - hold (ns)
     - note
     - time
   * - synthesis
     -
     -
     -
     - 14,822 flip-flops (run 08: 14,826)
     - 293 s
   * - scan stitching after global placement (ideal clocks)
     - -0.217
     - -6.08
     - -0.288
     - 16 chains
     - 32 s
   * - repair after placement (ideal clocks)
     - +0.004
     - 0
     - -0.290
     - 120,874 cells, 56.75% of the core
     - 697 s
   * - clock trees and repair (propagated clocks)
     - +0.005
     - 0
     - +0.025
     -
     - 608 s
   * - global route, before its repair
     - -1.316
     - -651.6
     - -0.189
     - scaled capacitance
     -
   * - global route and repair
     - -0.500
     - -63.47
     - +0.050
     - overflow 0 on every layer; 774 hold buffers
     - 2,175 s
   * - detailed route
     -
     -
     -
     - no marker after the antenna round; 27 diodes
     - 4,079 s
   * - repair on the routed design, before it (extracted, scaled)
     - -0.799
     - -1.99
     - -0.011
     - 30 pins over max slew, 24 over max capacitance
     -
   * - repair on the routed design, its own estimate
     - +0.066
     - 0
     - +0.050
     - 35 buffers in 89 nets, 114 hold buffers, 27 cells resized
     - 357 s
   * - second route, three antenna rounds
     -
     -
     -
     - no marker; antenna nets 21, 4, 1, then 0; 51 diodes
     - 5,297 s
   * - final extraction
     - -0.444
     - -1.24
     - +0.036
     - 15 pins over max slew, 8 over max capacitance
     - 164 s

The route
---------

Global route found no overflow on any layer. Its repair, now on scaled wire
capacitance, started from -1.316 ns and 1,502 endpoints and ended at -0.500
ns, where run 07's global route had read -0.520 ns on unscaled capacitance::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          339459        189296           55.76%             0 /  0 /  0
    Metal3          640510        319371           49.86%             0 /  0 /  0
    Metal4          853314        170818           20.02%             0 /  0 /  0
    Metal5         1074672        197807           18.41%             0 /  0 /  0

The first detailed route read -0.799 ns on 7 endpoints with the extracted,
scaled parasitics, against -1.218 ns on 55 for run 07. The second route took
three antenna rounds to reach no antenna net in the flow's own check, where
run 08 had stopped after one with 2 nets left.

The worst path
--------------

The repair on the routed design took delay cells as fanout buffers, since
buffers below ``buf_4`` were kept out and the resizer sizes a new buffer for
its pins alone. Eight of them are in the final netlist; one sits on the worst
path of the sign-off run::

     7   73.0621    0.2557    0.5473    4.1978 ^ u_lane1.u_engine.reg_pending_index[1]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
     1    5.7191    0.0864    0.1542    4.3520 v _300513_/Y (sg13g2_nor2_1)
     2   67.5047    0.1087    0.2067    4.5587 v place38440/X (sg13g2_buf_4)
     8  159.0692    0.8204    0.9732    5.5319 v fanout51964/X (sg13g2_dlygate4sd2_1)
     6  113.8918    0.1744    0.4824    6.0142 v place38439/X (sg13g2_buf_4)
     ...
     1  181.1286    2.3236    1.9315    8.6221 ^ _301506_/Y (sg13g2_a22oi_1)
     ...
                                       -0.4435   slack (VIOLATED)

Another, ``fanout51963`` (``dlygate4sd3_1``), drives the largest capacitance
miss in ``func`` (392.7 fF at slow). The repair now keeps delay cells for its
hold pass alone (commit 0508935); that has not been through a layout yet.

Whole sign-off run
------------------

``signoff run signoff/quillback_dfe.toml -j 12 --record`` on the routed
design and its GDS ended with::

    SIGNOFF FAIL quillback_dfe (not signed off): 24 passed; failed: rtl, antenna, slack, clocks; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

and wrote ``runs/signoff.csv``. Three of the failures are rows of the pending
list of run 08 that no longer had anything failing under them::

    fail pending/nets: nothing fails under the pending row quillback_dfe:antenna:nets: remove the row
    fail pending/registers: nothing fails under the pending row quillback_dfe:rtl:registers: remove the row
    fail pending/macros: nothing fails under the pending row quillback_dfe:rtl:macros: remove the row

Two are new misses that were not listed yet::

    fail removal/shift/fast_1p32V_m40C: -0.022194 ns (at least 0), dsp_rst_n to u_dsp_reset.stage1_q$_DFF_PN0_/RESET_B; 2 of 163 endpoints miss, by 0.0442 ns in all
    fail slew/func/typ_1p20V_25C: 157.8 ps (at most 150), u_lane0.u_engine.bank_din[225]$_SDFF_PP0_/CLK; 2 of 15854 pins over

The pending list was then corrected, and ``antenna``, ``rtl``, ``slack``,
``clocks`` and ``electrical`` were judged again by a run of their own with the
new list. ``antenna`` and ``rtl`` passed, and ``slack``, ``clocks`` and
``electrical`` were open, each failing item under a row of the list::

    SIGNOFF PARTIAL quillback_dfe (not signed off): 2 passed; open: slack, clocks, electrical; not run: ...

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - run 09
   * - setup clk_dsp, func, slow (sign-off)
     - -0.866 ns, 13 endpoints, TNS -2.06 ns
     - -0.444 ns, 8 endpoints, TNS -1.24 ns
   * - setup at typical and fast
     - +1.46 ns, +2.23 ns
     - +1.53 ns, +2.23 ns
   * - hold, every corner and mode
     - met, +0.042 ns at fast
     - met, +0.036 ns at fast
   * - removal, shift, fast
     - met
     - -0.022 ns on 2 endpoints
   * - clock slew at typical (limit 150 ps)
     - met
     - 157.8 ps on 2 pins
   * - pins over the slew limit at slow
     - 28, worst 5.43 ns
     - 15, worst 7.42 ns
   * - outputs over 300 fF at slow, func and shift
     - 38 and 39, worst 397 and 581 fF
     - 8 and 9, worst 392.7 and 780.6 fF
   * - antenna nets
     - 2
     - 0
   * - ``rtl``: registers and macro inputs not proved
     - 2,781 and 488
     - 0 and 0 (125 of 49,819 compare points on random cycles)
   * - ``drc``
     - result not kept
     - clean, main deck (590 rules)
   * - ``lvs``
     - 11 of 11
     - 11 of 11
   * - cells, buffers and ties aside (``size``)
     - 75,577
     - 84,188
   * - power (bench workload, typical)
     - 197 mW
     - 198 mW
   * - static IR drop, VDD and VSS
     - 0.10%
     - 0.10% (1.19 and 1.17 mV)
   * - wire
     - 6.49 m
     - 6.51 m, 125,110 signal nets
   * - utilization, standard cells and macros over the core
     - 61.31%
     - 61.84% (fill aside)

The size check counts 84,188 cells against 75,577 on run 08, while the
synthesized total grew only from 174,564 to 175,452. The difference comes
with the new mapping of the register arrays; which cells moved between the
counted and the uncounted classes has not been looked into.

The project's own checks on run 09 all pass, and each rejected its bad case:
conformance on the detailed placement (utilization 51.93%, aspect 4.000:1,
632 read capture pins within 32.3 um of ``DOUT``), the four-state reset check
on the synthesized netlist, spare coverage on the placed and routed design
(6.72% and 5.92% of the other cells' area, farthest cell 41.7 um from a spare
of each kind, 1,032 spare flops in 16 chains), the change (a) stage slack on
the routed design with the slow-corner SPEF (4.891 ns lane 0, 4.823 ns lane
1), and the scan shift through all 16 chains of the routed netlist.

Not done in this run: a layout with the repair that keeps delay cells for
hold, a hold repair that reads the ``shift`` constraints, the kit's extra rule
decks, and stepping B.
