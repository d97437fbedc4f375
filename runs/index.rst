Quillback-DFE runs
==================

Every run that decided something, in order. Setup figures are at the slow
corner in ``func`` with 5% derate and 0.22 ns uncertainty; hold figures at the
fast corner. Before the clock tree all timing uses ideal clocks. Overflow and
DRC counts need routing and are not available before it.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS clk_dsp (ns)
     - TNS clk_dsp (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - standard-cell area (um2)
   * - 01 first synthesis
     - first full RTL, 23 and 19 taps
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1,460,091 (23 taps, flow synthesis)
   * - 02 first trial placement
     - first full RTL, 23 taps
     - repair after global placement
     - -2.448 (global placement), -4.095 (repair, scan_out budget fault)
     - -647.2, -724.5
     - -0.290
     - not run
     - not run
     - 1,933,096
   * - 03 placement after re-pipelining
     - re-pipelined, 19 taps
     - scan stitching after global placement
     - -0.031 (global placement)
     - -0.041
     - -0.284
     - not run
     - not run
     - 1,904,162

   * - 04 repair and detailed placement
     - re-pipelined, 19 taps
     - detailed placement
     - +0.021
     - 0
     - -0.292
     - not run
     - not run
     - 1,906,856

Each run has a record of the same number and title in this folder.
