Run 09 timing correlation
=========================

Run 09 met setup at the slow corner under the placement estimate (+0.005 ns
after the tree), read -1.316 ns with a TNS of -651.6 ns on the first global
route, and ended at -0.444 ns at sign-off. We timed its databases again, at 2
threads and read-only, to find where the estimates part from the extraction.
Nothing was rebuilt. The flow figures were reproduced exactly: +0.005 ns on
``4_cts.odb`` under the placement estimate, -1.316 ns (TNS -651.571 ns, 1,502
endpoints) on the same netlist after a fresh global route as ``5_grt.tcl``
makes it, and -0.444 ns (TNS -1.239 ns) on ``6_final.odb`` with its slow SPEF.

Same netlist, four sources of parasitics
----------------------------------------

The cleanest comparison times the final netlist under each estimate and
under its own extraction.

.. list-table::
   :header-rows: 1

   * - parasitics on the run 09 final netlist
     - WNS (ns)
     - TNS (ns)
     - failing
   * - placement estimate, platform values
     - -0.898
     - -3.885
     - 10
   * - global-route estimate, platform values
     - -0.940
     - -65.391
     - 515
   * - global-route estimate, fitted layer values (below)
     - -0.807
     - -14.179
     - 81
   * - extraction, as sign-off reads it
     - -0.444
     - -1.239
     - 8

Over the worst 427 endpoints the placement estimate is pessimistic by about
0.25 ns on ordinary paths and optimistic on the two classes that fail:
paths through the bank-to-macro channels (+0.34 ns in the median, +1.21 ns
at the 90th percentile) and the context engine's register-read mux (+0.35 ns
at the 90th percentile). The global-route estimate is pessimistic almost
everywhere, so most of the -1.316 ns at global route is the estimate, not the
design.

Causes
------

- Resistance. Metal2 to Metal5 all extract at about 0.44 ohm/um and the vias at
  20 ohm a cut. The platform's layer table gives 0.63 to 2.54 ohm/um and 2 ohm,
  and the placement estimate 2.07 ohm/um.
- Metal5 capacitance. The layer table gives 0.096 fF/um at the slow corner,
  the extraction 0.187. Nets over 500 um lie mostly on Metal4 and Metal5.
- Channel detours. The SRAMs block Metal1 to Metal4 and Metal5 runs east and
  west, so no wire crosses a macro north to south. A net between a cell in a
  channel and the band behind the dual-port macro goes round the macro's end.
  Nets with a pin over a channel routed 1.32 times their Steiner length, up
  to 3.7 times. The route ended with no overflow, so congestion is not the
  cause. Each channel still held 250 to 380 logic cells and 135 to 260
  buffers besides the read captures.
- The register-read mux. Its first level (``_301506_``, an ``a22oi_1``) sat in
  the lane 1 north channel and drove 181 fF over 722 um at a 2.324 ns slew,
  under the kit's 2.507 ns limit, so no repair touched it. The placement
  estimate saw 83 fF over 430 um.
- Delay cells. Six of the eight sign-off misses pass through delay cells
  (``fanout519xx``) that the routed repair used as fanout buffers; they carry
  -1.234 of the -1.239 ns TNS.

Per net, over 116,854 nets with the same driver and loads in both databases:

.. list-table::
   :header-rows: 1

   * - layer (nets of 50 um or more, 90% on one layer)
     - extracted R (ohm/um)
     - platform R
     - extracted C at slow (fF/um)
     - platform C at slow
   * - Metal2
     - 0.445
     - 2.535
     - 0.154
     - 0.189
   * - Metal3
     - 0.444
     - 1.543
     - 0.180
     - 0.205
   * - Metal4
     - 0.442
     - 0.631
     - 0.170
     - 0.186
   * - Metal5
     - 0.441
     - 0.684
     - 0.187
     - 0.096

Fixes taken into the flow
-------------------------

- The wire estimates of every stage use the fitted layer values, vias at
  20 ohm, and 0.68 ohm per Steiner micron for the placement estimate, whose
  capacitance the extraction matched within 1% (``flow/scripts/common.tcl``).
- Soft blockages cover every bank-to-macro channel from mouth to mouth
  during global placement, not only its mouths (``3_gpl.tcl``).
- The repairs before routing keep a setup margin of 0.25 ns, which covers the
  placement estimate's optimism on 90% of the worst endpoints (0.231 ns). The
  global-route repair keeps 0.1 ns.
- Delay cells are kept for hold repair in every stage.

Not taken, or not checked
-------------------------

- Placing each lane's ``reg_rdata`` registers and the last mux level beside
  its banks, and a repair pass on a global route in the tree stage, were not
  taken. The channel blockages are expected to keep the mux leaves out of the
  channels, which a later run must show.
- The fitted values were tried at the slow corner on the final netlist only.
  The clock tree, hold and the fast corner were not correlated.
- The global-route estimate doubles the capacitance of nets under 25 um
  (79,180 nets) although its guide length matches the Steiner length. The
  cause inside the estimator was not traced.
- The channel class was judged from pin boxes, so a long net that only passes
  a channel counts as a crossing.
- The port budgets take their reference register when the constraints are
  read. ``4_cts.tcl`` reads them after the placement estimate and picks another
  register than ``5_grt.tcl`` and ``6_final.tcl``, which costs the port paths
  0.13 ns between the two stages. The flow was left as it is.
