Run 01: first synthesis and the halfband length
===============================================

The full RTL (both lanes, 12 SRAMs, ``HB_TAPS`` = 23) was synthesized twice:
once by the flow's synthesis stage (OpenROAD-flow-scripts, ``ABC_AREA`` = 1,
slow Liberty) and once by plain Yosys (``synth``, ``dfflibmap`` and ``abc``
against the slow Liberty, flattened) at 23 and at 19 taps.

.. list-table::
   :header-rows: 1

   * - synthesis
     - HB_TAPS
     - cells (buffers and ties aside)
     - flip-flops
     - standard-cell area (um2)
   * - flow (ABC area script)
     - 23
     - 82,296 (69,438 logic, 12,858 flops)
     - 12,858
     - 1,460,091 with 107,804 of tie cells
   * - Yosys, default ABC script
     - 23
     - 76,632
     - 12,794
     - 1,295,481
   * - Yosys, default ABC script
     - 19
     - 73,253
     - 12,208
     - 1,236,055

By unit (Yosys, one lane's datapath, 23 taps): halfband 7,445, Farrow 7,970,
derotator 6,158, timing NCO 2,094, carrier NCO 1,494, CIC 1,296, loop filter
5,929. The multipliers dominate: the library has no full-adder cell, so each
partial-product bit costs about six cells. The double context sets account for
most of the 6,100 flip-flops of a lane.

Every allowed halfband length exceeds the planned 33,000 cells, so ``HB_TAPS``
is set to 19, the length nearest the plan. The planned size is corrected to
about 73,000 to 82,000 cells, within the specification's ceiling of 1.5 times
66,000 logic cells for the synthesized netlist. No function was removed.

Each flip-flop without a reset is mapped to ``sg13g2_dfrbpq_1`` with its own
tie cell (14,854 ties, 7% of the standard-cell area). This is left as it is
for the trial placement and is an open point for the first full pass.
