Quillback-DFE integration notes
===============================

These notes are for the top-level owner who places ``quillback_dfe``. They
state what the block expects of its surroundings and what it delivers. Ports,
word layouts and registers are in the Quillback-DFE interface note; the
function, floorplan and clocking are in the Quillback-DFE plan.

The figures below are those of release 1.0 (stepping A of run 15, stepping B
of run 16), which is the released state. Release 1.1 passed sign-off on each
stepping (run 21) and was never released. The design on main is release
1.1's flow with the RTL mended in three places, laid out as run 25. Both
steppings pass sign-off there, but it is not signed off while two own checks
of the pending list fail. What changes for the top level is listed under
Changes in release 1.1 and Changes of the mended RTL at the end.

Hand-off views
--------------

Each stepping is delivered with GDS, an abstract LEF, Liberty at the slow,
typical and fast corners, the final netlist with and without supply pins, SPEF
for each corner, and the SDC of each mode. Stepping B adds the two ECO scripts
that turn stepping A's routed database into stepping B.

``make handoff`` writes the views of one stepping from the folder that holds
its final database (``6_final.odb`` and the files the final stage writes beside
it). ``HANDOFF_STEPPING`` is ``a`` or ``b``, and ``HANDOFF_SOURCE`` names the
folder, by default ``build/quillback_dfe`` for A and ``build/quillback_dfe_b``
for B. The views go to ``build/handoff/<stepping>/`` with a manifest of their
checksums, the source folder and the flow's commit.

Both steppings are signed off, stepping A on run 15 and stepping B on run 16,
and ``make handoff`` writes each stepping's views from its own final database.
The figures in the sections below were measured on run 11's views of stepping
A unless a section names another run; run 15's views of stepping A and run
16's views of stepping B pass the same 33 port-arc comparisons
(``make handoff-check``, ``make handoff-check-b``).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
   * - layout
     - ``quillback_dfe.gds``
     - copy of the final stage's GDS
   * - abstract
     - ``quillback_dfe.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, then the TopMetal1
       obstruction cut around the supply pins (see Pins and layers)
   * - netlist
     - ``quillback_dfe.v``, ``quillback_dfe.pwr.v``
     - copies of the final netlist, without and with supply pins
   * - parasitics
     - ``quillback_dfe_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - copies of the final extraction (see Corners)
   * - constraints
     - ``quillback_dfe.func.sdc``, ``quillback_dfe.shift.sdc``
     - ``write_sdc`` after the mode's SDC is read on the final database, as the
       final stage reads it
   * - timing
     - ``quillback_dfe_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``write_timing_model`` in ``func``, one OpenROAD session per corner

``make handoff`` took about 330 s on run 11's database, from its first file to
the manifest, and its OpenROAD sessions 323 s of that. Most of it goes to the
six sessions for the Liberty models (74 to 82 s a corner, the slew session
included) and the two for the constraints (35 and 39 s). That run was made once
and its thread count is not recorded. On run 09 two runs with two threads gave
the same checksums for every view.

Corners
~~~~~~~

.. list-table::
   :header-rows: 1

   * - corner
     - libraries
     - SPEF
   * - slow
     - cells 1.08 V 125 C, SRAMs 1.08 V 125 C
     - extraction with the capacitance scaled by 1.12 (max RC)
   * - typ
     - cells 1.20 V 25 C, SRAMs 1.20 V 25 C (``TYP_LIB_FILES``)
     - the nominal extraction, unscaled
   * - fast
     - cells 1.32 V -40 C, SRAMs 1.32 V -55 C
     - extraction with the capacitance scaled by 0.88 (min RC)

The SPEF is one nominal extraction with the kit's pattern rules and two copies
whose capacitance unit is scaled for the slow and fast corners, as the block's
timing was judged. The extraction writes no typical copy, so the typical model
and the typical SPEF use the nominal extraction.

Constraints
~~~~~~~~~~~

The source constraints take each port budget from the mean clock arrival at
the block's registers through a helper that the top level does not have. The
written SDC gives every budget against the clock pin of one register of its
clock instead and needs nothing else. On run 11 these are
``u_lane1.u_datapath.cfg_bypass$_DFF_P_/CLK`` for the ``clk_dsp`` budgets and
``u_bridge0.payload_chan_q[1]$_DFFE_PP_/CLK`` for the ``hclk`` budgets, in both
modes. The ``func`` file is identical to the ``6_final.sdc`` of run 11. Because
the budgets refer to internal pins, the SDC serves an analysis of the block's
netlist and SPEF inside the top level. An analysis with the Liberty models
takes the models' arcs instead.

Liberty models
~~~~~~~~~~~~~~

The models are written in ``func`` (``scan_en`` and ``test_mode`` at 0), each
corner in an OpenROAD session of its own. ``write_timing_model`` takes the
clock-to-output delay as the latest arrival over every corner loaded. On run
11 a fast model written with the slow corner loaded as well (``-scene fast``)
gave 4.05 ns from ``clk_dsp`` to ``out0_data[0]`` at the table's smallest load
instead of 1.79 ns, while its setup and hold values were the fast ones, which
would hide hold misses at the top level.

``write_timing_model`` counts the delay of a port's driving cell into that
port's arcs, and the delay of a clock port's driving cell into every arc of
the clock. On run 11 at the slow corner the ``sg13g2_buf_4`` of the constraints
moved the ``clk_dsp`` arcs by 0.15 to 0.19 ns (0.185 ns on every
clock-to-output arc) and the ``hclk`` arcs by 0.12 to 0.15 ns. The top level
times its own driver into the pin again, so the models are written without
driving cells. Each input keeps the transition that its ``buf_4`` gave it at
sign-off instead (``clk_dsp`` 0.31 ns rising at slow on run 11), measured in a
session of its own before the model.

The models carry no derating and no clock uncertainty, so the 5% on-chip
variation that sign-off applied inside the block is not in them, and the top
level applies its own. Setup and hold are
single values for each input edge, clock-to-output is a table over the output
load, and each clock pin has its insertion delay as minimum and maximum clock
tree path arcs. Clock-to-output holds, for each output edge, the latest
arrival over every path to the output, so a hold check at the top level on an
output reached by several paths would take the latest of them. Every output is
driven by a register, and at the outputs checked below the model's earliest
arrival matches the flat one within 1.2 ps. Inputs that are constant in
``func`` (``scan_en``, ``test_mode``) and the unread inputs (``hprot``,
``hburst``, ``htrans[0]`` and bit 31 of ``inN_data`` and ``errN_data``) have no
arc. ``VDD`` and ``VSS`` appear as plain input pins without arcs, not as supply
pins.

Checks of the models
~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` compares port arcs of each model with flat timing of
the final netlist and the corner's SPEF in OpenSTA. Both sides get the clocks,
loads and mode pins of ``func``, no derating or uncertainty, and every input at
the transition the model was written with. The model is placed in a top
module with the same ports. An arc fails if it is missing on either side or
differs by more than 20 ps or 5% of the flat path's delay, whichever is
larger. Setup is the period less the setup slack with the input at the clock
edge, hold the negated hold slack, and late and early the latest and earliest
arrival at the output after the clock edge. On run 11 all 33 arcs pass:

.. list-table::
   :header-rows: 1

   * - arc
     - slow flat (ns)
     - slow diff (ps)
     - typ flat (ns)
     - typ diff (ps)
     - fast flat (ns)
     - fast diff (ps)
   * - ``in0_data[0]`` setup, ``clk_dsp``
     - -1.941
     - 0.0
     - -1.343
     - 0.0
     - -1.030
     - 0.0
   * - ``in0_data[0]`` hold, ``clk_dsp``
     - 2.170
     - 0.0
     - 1.487
     - 0.0
     - 1.116
     - 0.0
   * - ``err0_data[0]`` setup, ``clk_dsp``
     - -2.267
     - 0.0
     - -1.505
     - 0.0
     - -1.096
     - 0.0
   * - ``err0_data[0]`` hold, ``clk_dsp``
     - 2.380
     - 0.0
     - 1.576
     - 0.0
     - 1.132
     - 0.0
   * - ``out0_data[0]`` late, ``clk_dsp``
     - 4.238
     - -1.4
     - 2.706
     - -1.2
     - 1.861
     - -1.1
   * - ``out0_data[0]`` early, ``clk_dsp``
     - 4.201
     - -1.2
     - 2.680
     - -1.1
     - 1.848
     - -1.1
   * - ``err0_ready`` late, ``clk_dsp``
     - 4.437
     - -0.9
     - 2.819
     - -0.9
     - 1.928
     - -1.0
   * - ``hwdata[0]`` setup, ``hclk``
     - 0.558
     - 0.0
     - 0.274
     - 0.0
     - 0.124
     - 0.0
   * - ``hwdata[0]`` hold, ``hclk``
     - -0.004
     - 0.0
     - 0.061
     - 0.0
     - 0.091
     - 0.0
   * - ``hrdata[0]`` late, ``hclk``
     - 2.696
     - -0.2
     - 1.677
     - -0.3
     - 1.109
     - -0.4
   * - ``hrdata[0]`` early, ``hclk``
     - 2.591
     - -0.1
     - 1.604
     - -0.2
     - 1.075
     - -0.2

The driven context has not been run on run 11's views, so the figures of this
paragraph are run 09's. With a ``buf_4`` driving every input on both sides
instead (``HANDOFF_CHECK_CONTEXT=driven``), the model's clock arrives later
than the flat one by 32 ps at slow, 26 ps at typical and 20 ps at fast on
``clk_dsp``, and by 35, 27 and 22 ps on ``hclk``. The top level sees the clock
pin as one lumped capacitance (178 fF on ``clk_dsp`` at slow), where the flat
driver sees the resistive net behind the pin. The model is optimistic by that
amount for setup into the block and for hold out of it, and the top level
should keep that margin. In this context two fast arcs exceed the limit
(``err0_data[0]`` setup and hold, 20.4 and 20.3 ps against 20 ps).

``make handoff-check-bad`` compares the fast model with slow flat timing
(``tests/cases/handoff_bad``) and must fail on every arc. On run 11 it failed
all 11, by 0.095 to 2.51 ns.

Pins and layers
---------------

Every signal pin is a 0.2 x 0.72 um rectangle on the die edge, upright Metal2
on the north and south edges and Metal3 on the west edge. The east edge has no
pin. Positions are from the die's lower left corner (run 11).

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports and position
   * - north
     - Metal2
     - 68
     - lane 0 channelizer ports at x = 1078.5 to 1138.2 um, lane 1 at x = 3314.3
       to 3330.3 um
   * - south
     - Metal2
     - 136
     - lane 0 back-end ports (``out0_*``, ``err0_*``) at x = 1078.5 to 1138.2 um,
       lane 1 at x = 3270.6 to 3330.3 um
   * - west
     - Metal3
     - 131
     - AHB, clocks, resets and scan at y = 272.9 to 846.0 um

The abstract obstructs Metal1 to Metal5 over the whole block (4408.8 x 1120.2
um). ``write_abstract_lef -bloat_occupied_layers`` covers each layer in use
with the block's bounding box, which on run 11 ends 12 um short of the east
edge and on TopMetal1 covers the supply pins. The flow therefore replaces its
obstructions: Metal1 to Metal5 over the die, and TopMetal1 everywhere except
the supply straps and a clearance of the layer's spacing (1.64 um) around them,
as the kit's SRAM abstracts leave their supply pins open. Nothing of the block
is on TopMetal2. The same step checks that every port of the netlist has
exactly one pin, on its edge and layer, and that ``VDD`` and ``VSS`` are on
TopMetal1 alone. ``write_abstract_lef`` writes the supply pins from the grid's
own TopMetal1 pins, so none has to be added.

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

The insertion delays in the models run from the clock pin to the earliest and
latest clock pin in the tree, rising edge (run 11):

.. list-table::
   :header-rows: 1

   * - clock
     - slow (ns)
     - typ (ns)
     - fast (ns)
   * - ``clk_dsp``
     - 2.11 to 3.86
     - 1.37 to 2.49
     - 0.97 to 1.73
   * - ``hclk``
     - 1.10 to 1.18
     - 0.71 to 0.77
     - 0.49 to 0.55

In the models ``dsp_rst_n`` has a setup arc to ``clk_dsp`` and no hold arc,
since ``func`` times no hold from it. ``hresetn`` has setup and hold arcs to
``hclk``.

Scan
----

The block has 16 chains, 0 to 14 on ``clk_dsp`` (1,038 or 1,039 flip-flops
each) and 15 on ``hclk`` (275), with ``scan_in`` and ``scan_out`` on the west
edge. In shift both clocks run at 40 ns and ``scan_en`` and ``test_mode`` are 1.
Test mode routes ``dsp_rst_n`` around its synchronizer, so the tester controls
every reset. Each scan port keeps a quarter of its chain's period as its
budget, 10 ns in shift, and in ``func`` 1.823 ns on the ``clk_dsp`` chains and
5 ns on chain 15. The ``shift`` SDC gives the shift budgets; the Liberty models
are of ``func`` only, so shift timing at the top level uses the netlist and
SPEF with that SDC.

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
``VDD`` and ``VSS``), 2.2 um wide, one pair every 37.8 um. On run 11 the
abstract gives 115 straps a net, ``VSS`` from x = 49.7 um and ``VDD`` from
x = 54.1 um, each running from y = 11.1 um to 1107.8 um (31 of the ``VSS``
straps 0.4 um further at each end). TopMetal2 is left free for the top level. The
block's static IR-drop limit is 3% per rail, and its grid is designed for 2%.
The block's drop is judged with the supply fed only where the top level's
TopMetal2 straps are assumed to cross the block's TopMetal1 straps:

- horizontal TopMetal2 straps, 100 um apart for each net, ``VDD`` and ``VSS``
  alternating 50 um apart;
- the first ``VDD`` strap 25 um above the lower edge of the core (36.3 um above
  the die's lower edge), so 1,265 crossings a net.

At these feed points sign-off measured a static drop at the typical corner
with the bench workload (197.9 mW) of 0.19% on ``VDD`` (2.25 mV) and 0.13% on
``VSS`` (1.56 mV) on run 11. The larger is about 6% of the limit (36 mV at
1.20 V). A top level whose straps are farther
apart feeds the block through longer TopMetal1 runs and must report that extra
drop with its own, since the two drops add.

What the top level provides
---------------------------

- TopMetal2 straps over the block at least as dense as the assumed feed points,
  with a TopVia2 connection at every crossing of a TopMetal1 strap of the same
  net.
- Clock drivers no weaker than a ``sg13g2_buf_4``. The ``clk_dsp`` pin loads
  its driver with 187.5 fF in the slow model and 153.2 fF in the fast one,
  ``hclk`` with 148.5 fF and 122.5 fF (run 11).
- Metal fill and density. The flow places filler cells but no metal or
  active fill, and density was not checked at sign-off (run 11). The top level
  runs the kit's fill over the block and checks density on the whole chip. The TopMetal1 straps
  alone cover 11.6% of the block (4.4 um in 37.8 um), below the kit's 25%
  minimum, so TopMetal1 needs fill over the block at the layer's spacing from
  the straps.

Steppings
---------

Stepping A and stepping B share every base layer: stepping B changes only
metal and vias, using spare cells that stepping A already contains. The ports
are identical. Software that reads ``STATUS`` bits 16 and 17 as 0 works with
both steppings.

.. list-table::
   :header-rows: 1

   * - item
     - stepping A
     - stepping B
   * - ports, pins and supply straps
     - as above
     - identical
   * - ``STATUS`` bits 16 and 17
     - read 0
     - ``LANE0_LOSS`` and ``LANE1_LOSS``, sticky lock-loss flags, write 1 to
       clear
   * - proportional timing term in the loop filter (change (a))
     - truncates
     - rounds to nearest, ties to even
   * - views
     - run 15, stepping A's final database (equal to run 14's)
     - run 16, stepping B's final database

The changes reconnect spare cells inside the block, so B's port arcs, SPEF and
netlist can differ from A's although no pin moves. The top level takes B's
views from B's own ``make handoff``.

Changes in release 1.1
----------------------

Release 1.1 keeps the RTL, the ports, the pin layers and edges, the grid's
pitch and the constraints of release 1.0. It has a smaller die, since the tie
cells are shared before the core is sized, and a clock tree sized for its
loads. The figures are from run 21's hand-off views of stepping A
(``make handoff``), sign-off on that stepping, and the feed points that
``make feed-points`` writes from its grid.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1 (run 21)
   * - die
     - 4408.8 x 1120.2 um
     - 4318.08 x 1097.52 um
   * - lane 0 stream pins, north and south edges
     - x = 1078.5 to 1138.2 um
     - x = 1056.0 to 1115.5 um
   * - lane 1 stream pins, north and south edges
     - x = 3270.6 to 3330.3 um
     - x = 3202.6 to 3262.1 um
   * - west edge pins (AHB, clocks, resets, scan)
     - y = 272.9 to 846.0 um
     - y = 273.0 to 823.2 um
   * - TopMetal1 supply straps
     - 115 a net, ``VSS`` from x = 49.7 um, ``VDD`` from 54.1 um, y = 11.1 to 1107.8 um
     - 113 a net, same x and pitch (37.8 um), y = 10.7 to 1085.5 um
   * - assumed TopMetal2 feed points
     - 1,265 a net
     - 1,243 on ``VDD``, 1,130 on ``VSS`` (first ``VDD`` strap at y = 36.3 um)
   * - static IR drop at typical, bench workload
     - 0.19% ``VDD``, 0.13% ``VSS`` (197.9 mW)
     - 0.061% ``VDD`` (0.73 mV), 0.068% ``VSS`` (0.82 mV) (159.7 mW)
   * - ``clk_dsp`` pin load, slow and fast model
     - 187.5 and 153.2 fF
     - 290.6 and 240.4 fF
   * - ``hclk`` pin load, slow and fast model
     - 148.5 and 122.5 fF
     - 191.2 and 153.2 fF
   * - ``clk_dsp`` insertion delay, slow, typ, fast
     - 2.11 to 3.86, 1.37 to 2.49, 0.97 to 1.73 ns
     - 1.78 to 3.82, 1.18 to 2.41, 0.83 to 1.62 ns
   * - ``hclk`` insertion delay, slow, typ, fast
     - 1.10 to 1.18, 0.71 to 0.77, 0.49 to 0.55 ns
     - 1.14 to 1.59, 0.72 to 1.08, 0.49 to 0.77 ns
   * - model checks (``make handoff-check``)
     - 33 arcs pass
     - 33 arcs pass, largest difference 1.1 ps

In 1.1 the ``clk_dsp`` pin's net reaches the roots of two trees, one for the
free-running registers and one for the clock gates and SRAMs, and its load is
about 100 fF higher than in 1.0. The top level's clock driver must be sized
for the 1.1 figure. The port budgets still count from the mean arrival at the
port registers, whose spread about that mean is 0.407 ns at slow on
``clk_dsp`` (at most 0.5 ns) and 0.306 ns on ``hclk``. The stream pins moved
with the macros of the smaller die. The flat arcs of the 1.1 models at slow
are ``in0_data[0]`` setup -1.567 ns and hold 1.759 ns, ``err0_data[0]`` setup
-2.042 ns and hold 2.207 ns, ``out0_data[0]`` 4.224 to 4.268 ns after the
clock, ``hwdata[0]`` setup 1.115 ns and hold 0.114 ns, and ``hrdata[0]`` 2.455
to 2.562 ns.

Changes of the mended RTL
-------------------------

The mend changes no port, pin, layer or edge, and run 25 keeps release 1.1's
die (4318.08 x 1097.52 um). For software, ``CONTROL`` may now be written at
any time, and a write acts on samples taken from the fourth ``clk_dsp`` edge
after its data phase ends (see the interface note, Stream words). A
``dsp_rst_n`` pulse shorter than a ``clk_dsp`` cycle is allowed as before, and
``DSP_READY`` now stays 0 through the whole sweep after it.

On run 25 the hand-off views of both steppings agree with flat timing on all
33 port arcs, and the ``hclk`` port registers spread 0.298 ns about their mean
insertion delay at the slow corner (0.297 ns on stepping B), within the limit
of 0.6 ns. The ``hclk`` port paths themselves meet their budgets (sign-off
``slack`` passes in every mode and corner).
