Quillback-DFE integration notes
===============================

These notes are for the top-level owner who places ``quillback_dfe``. They
state what the block expects of its surroundings and what it delivers. Ports,
word layouts and registers are in the Quillback-DFE interface note; the
function, floorplan and clocking are in the Quillback-DFE plan.

Hand-off views
--------------

Each stepping is delivered with GDS, LEF, Liberty at the slow, typical and fast
corners (each written in an OpenROAD session of its own, so that no view takes
another corner's delays), the final netlist, SPEF for each corner, and the SDC
of each mode. Stepping B adds the two ECO scripts that turn stepping A's routed
database into stepping B. ``make views`` builds them from a clean checkout.
At the present state of the block only the GDS, the final netlist, the DEF,
the SDC and the SPEF are written (by the flow's final stage); LEF and Liberty
are not built yet (see the README). The SPEF comes as one nominal extraction
with the kit's pattern rules and two copies whose capacitance unit is scaled,
by 1.12 for the slow corner (max RC) and by 0.88 for the fast one (min RC),
as the block's timing was judged.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - expectation
   * - ``clk_dsp``
     - 137.12 MHz (7.293 ns), driven through at most a ``sg13g2_buf_4`` equivalent; the block's tree adds its own insertion delay, and port budgets count from the mean arrival at the block's registers
   * - ``hclk``
     - 50 MHz, asynchronous to ``clk_dsp``
   * - ``dsp_rst_n``
     - asynchronous assertion; released through a synchronizer inside the block; no timing relation to ``clk_dsp`` is required
   * - ``hresetn``
     - released synchronously to ``hclk`` by the AHB system; timed inside the block with the 10 ns AHB budget, so the top must deliver it within that budget
   * - ``scan_en``, ``test_mode``
     - 0 in functional use; 1 in scan shift, where both clocks run at 25 MHz

Port budgets
------------

The block meets the specification's budgets against the mean clock arrival at
its port registers: 2.9 ns into the channelizer inputs, 3.6 ns into the error
returns and ``outN_ready``, 3.3 ns for every output to the back end and the
channelizer, and 10 ns each way on AHB. Every input is loaded by one register
near its pin and every output is driven by a register. The channelizer ports
sit on the north edge, the back-end ports on the south edge, and AHB, clocks,
resets and scan on the west edge, each lane's stream pins over the gap between
its two context banks.

Power
-----

The supply pins are the TopMetal1 vertical straps of the block's grid (nets
``VDD`` and ``VSS``), 2.2 um wide, one pair every 37.8 um. TopMetal2 is left
free for the top level. The block's static IR-drop limit is 3% per rail, and
its grid is designed for 2%. The block's drop is judged with the supply fed
only where the top level's TopMetal2 straps are assumed to cross the block's
TopMetal1 straps:

- horizontal TopMetal2 straps, 100 um apart for each net, ``VDD`` and ``VSS``
  alternating 50 um apart;
- the first ``VDD`` strap 25 um above the lower edge of the core (36.3 um above
  the die's lower edge), so 1,265 crossings a net.

A top level whose straps are farther apart feeds the block through longer
TopMetal1 runs and must report that extra drop with its own, since the two
drops add.

Steppings
---------

Stepping A and stepping B share every base layer: stepping B changes only
metal and vias, using spare cells that stepping A already contains. Stepping B
adds the rounding of change (a) in the loop filter and the lock-loss flags of
change (b) at ``STATUS`` bits 16 and 17. Software that reads ``STATUS`` bits 16
and 17 as 0 works with both steppings.
