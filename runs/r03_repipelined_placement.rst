Run 03: placement after re-pipelining
=====================================

The re-pipelined RTL at 19 taps was synthesized and placed with the same flow
settings as run 02. The figures below are from the CI rehearsal of commit
0721d38 (a clean checkout with an empty HOME, 8 threads, 22.5 minutes for the
whole CI), which ran synthesis, floorplan, scan replacement, grid, spares,
global placement and scan stitching. Two earlier runs of the same RTL with
small changes to the spare and SDC scripts read -0.238 and -0.069 ns at global
placement, so the figure moves by about 0.2 ns with placement noise.

.. list-table::
   :header-rows: 1

   * - figure
     - run 02
     - run 03
   * - flip-flops
     - 12,858
     - 14,794
   * - logic cells (buffers and ties aside)
     - 69,438
     - 60,954
   * - clock gates
     - 26
     - 74
   * - core (um)
     - 4324.3 x 1081.1
     - 4384.8 x 1096.2
   * - setup WNS at global placement, clk_dsp (ns)
     - -2.448
     - -0.031
   * - setup TNS at global placement, clk_dsp (ns)
     - -647.2
     - -0.041
   * - failing endpoints at global placement
     - 1,244
     - 2
   * - setup WNS, hclk (ns)
     - +3.338
     - +2.955
   * - hold WNS at the fast corner, ideal clocks (ns)
     - -0.286
     - -0.284

::

    3_gpl

    setup at slow (ideal clocks)
      group            wns_ns     tns_ns  failing endpoints
      clk_dsp          -0.031     -0.041        2    31534
      hclk              2.955      0.000        0      564
    hold (ideal clocks)
      clk_dsp          -0.284   -166.644     1199    31534  at fast

The scan stitching stage that follows reads +0.832 ns on clk_dsp with the
same ideal clocks; that figure has not been explained yet and is not used.

CI checks on this database: check_setup clean (no unconstrained endpoint),
macros fixed on grid inside the core with clear halos, every supply pin
connected; the early sign-off run passed constrained, exceptions and sdc; the
conformance script passed every rule (utilization 51.92% with scan flop
areas, aspect 4.000:1, 632 capture flops at most 23.4 um from their ``DOUT``
pins, 802 macro-input registers with no asynchronous reset). Before this, the
CI flow check had failed on change (a) spares left off the supply nets and on
unconstrained scan ports, both fixed in the commits that followed.

The placed slack is inside the 5% of the period (-0.365 ns) that the trial
netlist aims at. Hold misses with ideal clocks are expected before the tree and
are repaired after it.
