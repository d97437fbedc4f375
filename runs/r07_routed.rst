Run 07: the routed design
=========================

The RTL of commit 20e8387 (the ``KP_T`` shift ahead of the error register) went
through the whole flow at 8 threads with the flow of commit 7e7b29b: 60 um
macro channels and gaps, rebuffer chains taken out after every setup repair,
the SRAM clock lead of run 05, and fill before detailed routing. This is the
first run that reached detailed routing and GDS.

Two faults of the flow were found and mended on the way, each a stage rerun:

- The setup repair after placement strung 127 ``rebuffer`` cells in series on
  side paths of the Farrow sums and left the worst one at -0.868 ns after
  detailed placement. Taken out again, the same database read -0.046 ns. Every
  setup repair is now followed by ``remove_rebuffer_chains`` and a repair pass
  without buffering; it took out 127 cells after placement, 303 after the tree
  and 86 at global route.
- ``detailed_route`` refused ``-bottom_routing_layer`` (``DRT-0509``); the
  layers now come from ``set_routing_layers``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS clk_dsp, slow (ns)
     - TNS (ns)
     - hold WNS fast (ns)
     - figure of the stage
     - run time
   * - repair and detailed placement (ideal clocks)
     - +0.005
     - 0
     - -0.289 (ideal clocks)
     - vectorless drop 1.48% ``VDD``, 0.88% ``VSS``
     - 247 s, 247 s
   * - clock trees and repair
     - -0.050
     - -0.356
     - +0.015
     - SRAM lead 0.93 to 1.17 ns; 1,502 hold buffers
     - 336 s
   * - global route and repair (global-route parasitics)
     - -0.520
     - -5.960
     - -0.034
     - overflow 0 on every layer; 14 diodes
     - 1,665 s
   * - detailed route
     - not timed
     - 
     - 
     - 2 spacing markers after 64 iterations; 37 antenna nets, then 57 diodes and a second route
     - 5,912 s in all, 49 min of it the first route
   * - final views, the flow's own extraction
     - -0.684
     - -5.581
     - +0.003
     - 22 failing endpoints; hold +0.120 ns at slow
     - 233 s

Global route found no overflow on any layer in 3.5 minutes, against the run 06
database that had not converged in 47::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          339459        187707           55.30%             0 /  0 /  0
    Metal3          640510        317457           49.56%             0 /  0 /  0
    Metal4          853314        169040           19.81%             0 /  0 /  0
    Metal5         1074672        200425           18.65%             0 /  0 /  0

Setup read -1.19 ns with global-route wires before repair, and repair brought
it to -0.49 ns. The worst path after the tree ran into a context-engine address
register placed at its macro, whose last gate drove 81 fF at a 1.47 ns slew.

Detailed routing ended after 64 iterations with two Metal3 spacing markers,
both at the west edge where the ``clk_dsp`` pin sits one track from
``hprot[0]`` and ``hprot[1]``::

    violation type: Metal Spacing
        srcs: net:clk_dsp net:hprot[0]
        bbox = (0.0000, 1105.9600) - (0.7200, 1106.1800) on Layer Metal3

Sign-off
--------

Every check of ``signoff`` was run on the final database and GDS, as group
runs side by side (``function,logic``, ``timing``, ``layout``, ``drc``,
``lvs``, ``project``, and ``bench,goals`` once more, since the goals need the
bench's figures in the same run). The verdicts that had come in when this
record was written:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - lock, design, size, bench, coverage, mutants, gatesim, equiv, structure, crossings
     - pass
     - bench figures 18 cycles and 121.88 MS/s; equiv 6 of 6 items
   * - rtl
     - fail
     - 2,781 of 15,011 registers and 488 of 3,456 macro inputs not proved
   * - placement, macros, grid, power, corners, parasitics
     - pass
     - 
   * - antenna
     - fail
     - 2 nets, ratios 211.8 and 259.5 against 200
   * - slack
     - fail
     - setup func slow -1.218 ns, 55 endpoints; hold fast -0.0011 ns on one endpoint in func and shift; 39 of 42 items pass
   * - electrical
     - fail
     - 50 pins over the slew limit at slow (worst 4.47 ns), up to 41 outputs over 300 fF
   * - goals
     - pass
     - in the ``bench,goals`` run
   * - lvs
     - pass
     - 11 of 11 items, 2,656 s
   * - routing, ir
     - pass
     - no router marker, open or short; wire 6.49 m, 804,840 vias; drop 0.10% (1.2 mV) at typical with the bench workload, 197 mW
   * - clocks, sdc, constrained, exceptions
     - pass
     - clock latency 3.51 ns, skew 0.99 ns, clock slew 104 ps, port skew 0.37 ns; 14 exceptions covering 750 endpoints

Setup slack by corner in ``func``: -1.218 ns slow, +1.538 ns typical,
+2.273 ns fast; ``shift`` has +18.3 ns at slow. Hold: +0.108 ns slow, +0.056 ns
typical and -0.0011 ns fast, in both modes.

Sign-off's router check found no marker where the flow's router had left two
spacing markers at the ``clk_dsp`` pin. Still running when this record was
written: ``drc``.

::

    FAIL  slack        39 of 42 items passed, 944 s
            fail setup/func/slow_1p08V_125C: -1.218 ns (at least 0), u_lane1.u_engine.record_head[0]$_SDFFE_PP0P_/Q to u_lane1.u_engine.bank_din[15]$_SDFF_PP0_/D; 55 of 32050 endpoints miss, by 24.91 ns in all

Sign-off reads setup 0.53 ns worse than the flow's own extraction. The worst
paths end at context-engine registers that sit at their macro, far from the
logic that feeds them, and the electrical misses are on the same kind of long
nets (``cfg_d`` outputs with up to 393 fF). The flow's last ``repair_design``
ran on global-route wires; the routed wires are longer. The next step is a
scripted repair stage on the routed database that reads extracted parasitics,
repairs slew, capacitance, setup and hold, and routes the changed nets again.

The project's own checks on the same design:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - conformance (floorplan and detailed placement)
     - pass: utilization 51.87%, aspect 4.000:1, farthest read capture flop 34.0 um from its pin
   * - spare coverage (routed)
     - pass: 6.00% of cell area, farthest cell 41.7 um from a spare of each kind, 1,032 spare flops in chains, 4 on hclk
   * - change (a) slack (routed, the flow's SPEF)
     - pass: 5.023 ns lane 0, 5.355 ns lane 1
   * - scan shift (routed netlist, Icarus)
     - pass: 16 chains of 1,038, 1,039 and 275 flip-flops

Not done in this run: stepping B and the front-end XOR, the hand-off views
other than GDS, netlist and DEF, and a recorded ``runs/signoff.csv``.
