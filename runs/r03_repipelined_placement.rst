Run 03: placement after re-pipelining
=====================================

The re-pipelined RTL at 19 taps was synthesized and placed with the same flow
settings as run 02.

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
     - -0.238
   * - setup TNS at global placement, clk_dsp (ns)
     - -647.2
     - -7.3
   * - failing endpoints at global placement
     - 1,244
     - 52
   * - hold WNS at the fast corner, ideal clocks (ns)
     - -0.286
     - -0.283

::

    3_gpl   setup at slow (ideal clocks)
      clk_dsp          -0.238     -7.336       52    31533
      hclk              3.188      0.000        0      564

The placed slack is inside the 5% of the period (-0.365 ns) that the trial
netlist aims at. Hold misses with ideal clocks are expected before the tree and
are repaired after it.
