Run 08: repair on the routed design
===================================

Run 07's routed database (RTL of commit 20e8387) went through two new stages at
8 threads: ``5_eco`` repairs slew, capacitance, setup and hold against the
routed wires, and ``5_eco_drt`` routes the design again. ``6_final`` and the
GDS follow as before.

Extraction as sign-off extracts
-------------------------------

The flow's own extraction of run 07 read -0.684 ns of setup where sign-off read
-1.218 ns, on the same wires. The two SPEF files were identical but for the
date and one line: sign-off writes a copy for each corner with the capacitance
unit scaled,
``*C_UNIT 1.12 PF`` at the slow corner (max RC) and ``0.88 PF`` at the fast one
(min RC). Every wire load at slow is 12% higher than the flow had it, and on the
long nets whose slew already ran past 2 ns that was 0.5 ns of delay. The flow's
extraction (``extract.tcl``, in ``5_eco``, ``5_eco_drt`` and ``6_final``) now
writes the same two scaled copies and reads each at its corner. Loaded into the
flow, run 07 then read exactly what sign-off had read::

    before ECO: 50 pins over max slew, 40 pins over max capacitance
    setup at slow (propagated clocks)
      clk_dsp          -1.218    -24.910       55    31574
    hold (propagated clocks)
      clk_dsp          -0.001     -0.001        1    31574  at fast

The repair
----------

``5_eco`` reads the routed design with those parasitics, takes the fill out,
and runs ``repair_design``, setup repair with a 0.05 ns margin (with the
rebuffer chains taken out, as in every stage), and hold repair with its 0.05 ns
margin. Cells that the repairs left alone are locked during legalization, so
only new and resized cells move; every net whose pins or cells changed loses
its wires, and an incremental global route gives those nets new guides.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``repair_design``
     - 25 slew, 8 fanout and 41 capacitance misses found; 7 cells resized, 18
       buffers in 74 nets
   * - setup repair
     - -1.140 to -0.035 ns; 45 cells sized up and 39 pin swaps; no buffer
       (each buffering move failed, ``RSZ-0075``)
   * - hold repair
     - -0.001 to +0.050 ns with 59 hold buffers
   * - legalization
     - 77 cells added, 46 resized, 118,826 locked; largest move 28.6 um
   * - rerouted
     - 295 nets changed, 218 of them had wires

The detailed router and the old wires
-------------------------------------

An incremental detailed route of the changed nets was tried twice and did not
serve:

- The router stopped with ``DRT-1010`` on 56 nets whose wires it read as
  diagonal, none of them touched by the repair::

      [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3962.16, 846.34) end=(3962.4, 844.2), layer Metal2 on net net1646

  The 46 of them that a script matched by name each hold a path point with a
  wire extension, which the router wrote itself in run 07; the other 10 have
  escaped brackets in their names and were not matched.
- With the wires of all 3,959 nets that hold such a point taken out, the
  router's first pass found 908,808 markers (271,672 of them Metal2 minimum
  area and 297,803 Metal3 shorts) where run 07's first pass had found 28,340.
  The old wires were still misread, and the run was stopped.

``5_eco_drt`` therefore takes every signal wire out and routes the whole
design again from its global-route guides, with the fill in place, and then
repairs antennas and routes once more. That costs the time of a full detailed
route; the placement, the tree and the guides are those of the repair.

Results
-------

The second route reached no marker after 27 iterations, found 21 antenna
nets, placed 28 diodes and routed again to no marker; the stage took 6,508 s
(most of it the two routes), against 5,912 s for run 07's detailed route. The
flow's final extraction and sign-off now read the same slack.

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - run 08
   * - setup clk_dsp, func, slow (sign-off)
     - -1.218 ns, 55 endpoints, TNS -24.91 ns
     - -0.866 ns, 13 endpoints, TNS -2.06 ns
   * - setup clk_dsp, the flow's final extraction
     - -0.684 ns (capacitance unscaled)
     - -0.866 ns
   * - hold (sign-off, every corner, both modes)
     - -0.0011 ns on one endpoint at fast
     - met; worst +0.042 ns at fast
   * - pins over the slew limit at slow (sign-off)
     - 50, worst 4.47 ns
     - 28, worst 5.43 ns
   * - outputs over 300 fF at slow (sign-off, func and shift)
     - 41, worst 476.5 fF
     - 38 and 39, worst 397 fF (func) and 581 fF (shift)
   * - antenna nets (sign-off)
     - 2, ratios 211.8 and 259.5
     - 2, ratios 589.6 and 226.8
   * - largest SRAM output load at slow (limit 64 fF)
     - not read out
     - 10.0 fF
   * - utilization, standard cells and macros over the core
     - 
     - 61.31% (fill aside)

The repair reached -0.035 ns in its own estimate and the routed design read
-0.866 ns. The worst path shows why::

     3  164.3647    0.1335    0.2301    6.7722 v place34299/X (sg13g2_buf_8)
     8  233.3024    1.1976    1.0018    7.7741 v fanout47945/X (sg13g2_buf_1)
     5   23.3014    0.1449    0.4597    8.2337 v place34296/X (sg13g2_buf_1)
     1    3.7082    0.1489    0.0939    8.3276 ^ _256531_/Y (sg13g2_nand2_1)
     1  173.7025    3.0811    2.4895   10.8171 v _256554_/Y (sg13g2_nand4_1)
                    3.0839    0.0823   10.8994 v u_lane1.u_engine.bank_addr[21]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                       -0.8665   slack (VIOLATED)

``fanout47945`` is one of the 12 fanout buffers that this repair added. With
the routed parasitics read from SPEF the resizer had no wire estimate for a new
net (``EST-0027``), so it sized the buffer for its pins alone, and every
buffering move of the setup repair failed (``RSZ-0075``). The last gate, a
``nand4_1`` driving 174 fF to an address register beside its macro, is the kind
of net that the repair should have buffered and could only size. The slew and
capacitance misses left are on the same kind of net and on the ``cfg_d``
registers.

Sign-off groups on run 08, run side by side:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
   * - design, size, structure, bench, equiv, coverage, crossings, gatesim, mutants
     - pass (mutants 29 of 30 and 18 of 20; equiv 14,826 registers)
   * - rtl
     - fail as in run 07 (2,781 registers, 488 macro inputs); see the README
   * - parasitics, corners, placement
     - pass
   * - slack
     - fail: setup func slow only; the hold row of the pending list now fails
       because nothing fails under it, and was taken out
   * - electrical, antenna
     - fail, figures above
   * - clocks, sdc, constrained, exceptions
     - pass (clock latency 3.50 ns, skew 0.99 ns, clock slew 104 ps, port
       skew 0.38 ns)
   * - placement, macros, grid, power, routing, ir
     - pass (no router marker, open or short; 197 mW; drop 0.10%, 1.21 mV)
   * - lvs
     - pass, 11 of 11 items
   * - drc
     - not ended: its decks run at most four at a time and several take over
       two hours each on this GDS

The project's own checks on the routed design all pass: scan shift through all
16 chains (15 of 1,038 or 1,039 flip-flops, 1 of 275), spare coverage (5.99%
of cell area, farthest cell 41.7 um from a spare of each kind, 1,032 spare
flops in chains), and the change (a) stage slack with the slow-corner SPEF
(4.996 ns lane 0, 5.334 ns lane 1).

Not done in this run: a repair that can buffer on routed wires, a whole and
recorded sign-off run, and ``drc`` on run 08, which had not ended when this
record was written.

A whole sign-off run on run 08, with the kit's extra rule decks left out, was
made after this record and wrote ``runs/signoff.csv`` with ``--record`` (setup
-0.866 ns, hold +0.042 ns, 197 mW, 6.49 m of wire). Its log and report were
not kept, so its verdict and its ``drc`` result were never read. Run 09's
whole run replaced that file.
