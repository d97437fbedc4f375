Run 04: repair and detailed placement
=====================================

The database of run 03 (commit 0721d38's RTL and constraints) went on through
the repair and detailed placement stages at 8 threads. The scan stitching
report of this run estimates placement parasitics before it times, which the
CI rehearsal's report did not do; its +0.832 ns there was read with no wire
load.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS clk_dsp (ns)
     - TNS clk_dsp (ns)
     - hclk WNS (ns)
     - hold WNS fast, ideal clocks (ns)
     - run time
   * - global placement
     - -0.031
     - -0.041
     - +2.955
     - -0.284
     - 503 s
   * - scan stitching
     - -0.046
     - -0.070
     - +2.954
     - -0.286
     - 22 s
   * - repair (repair_design, repair_timing at slow and fast)
     - +0.001
     - 0
     - +2.138
     - -0.285
     - 160 s
   * - detailed placement
     - +0.021
     - 0
     - +2.174
     - -0.292
     - 227 s

::

    3_dpl

    setup at slow (ideal clocks)
      group            wns_ns     tns_ns  failing endpoints
      clk_dsp           0.021      0.000        0    31549
      hclk              2.174      0.000        0      565

The detailed placement holds 117,081 standard cells (1,906,856 um2, 56.09% of
the core with the macros, spares, ties and repair buffers included). The
conformance script passed every rule on it, with the cells now legalized out of
the halos and the farthest read capture flop 115.4 um from its ``DOUT`` pin.

Not judged here: hold, which waits for the clock tree; routing congestion; any
corner other than slow for setup.
