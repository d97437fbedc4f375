Run 20: final ECO with early gated branches delayed
===================================================

Run 20 is ``make flow-gds NUM_THREADS=12`` in run 19's folder, brought to
each commit below in turn, so that it starts from run 19's first detailed
route. Run 19's stepping A failed sign-off on setup and on the port
registers' skew, both from gated branches that come out early on the
extracted wires (run 19 record). The changes, in the order they were
made:

- a slow clock sink's buffer stands at its pin, not at the instance's
  origin (for an SRAM, 390 um away), and later rounds of the final ECO
  repair hold only when it is short; a third round (commit 9342635);
- a gated branch more than 0.25 ns before the free tree on the extracted
  wires gets buffers in series ahead of its gate (commit 569b5e7);
- hold cells on setup-critical paths, which the tree stage's early
  branches had needed, are taken out before the incremental route
  (commits c6f3279, 66fecc1), the buffers are counted at the delay measured
  on the wires (commit 84190bf), and a resizer stop on a net with a partial
  global route is reported instead of ending the stage (commit 90e711b).

The change to the clock-sink buffer (in ``flow/scripts/eco.tcl``) reran
the stages from the shift repair on. Each of the later commits changed the
final ECO only and was taken in before the round it names.

Stages before the final ECO
---------------------------

The shift repair and the routed ECO read as on run 19 (setup +0.055 ns,
hold +0.050 ns at fast, 2,170 delay cells, 186 s and 164 s). The second
detailed route (2,245 s) reads setup +0.139 ns at slow and hold +0.032 ns
at fast (run 19: +0.008 and +0.003 ns), with the SRAM clock-sink buffers
of the routed ECO now at their pins.

Final ECO
---------

Two first rounds did not reach their end:

1. With the branch buffers counted at 0.1 ns, the first round delayed 31
   branches with 180 buffers and then stopped in its hold-cell removal
   inside the incremental route::

       hold cells on paths under the setup margin: 2 taken out
       [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

   The removal had never found a cell on a 1.1 layout before.
2. Without the removal, the round ran to its end at setup -0.325 ns on 6
   endpoints. The worst path starts in lane 0's timing NCO branch, which
   its 10 buffers had delayed by 1.36 ns (0.134 to 0.139 ns a buffer, not
   0.1), through two hold cells (1.29 ns) that the branch needed while it
   was early. The second round then stopped in its setup repair::

       [ERROR RSZ-0074] Failed to build tree from global routes for pin '_208528_/X' and net '_132059_' at grid (1285200, 363600): found route to 1 pins, expected 2

The rounds were then run again from the second detailed route with the
buffers counted at 0.135 ns and the hold cells taken out before the
incremental route starts:

.. list-table::
   :header-rows: 1

   * - round
     - what it did
     - setup WNS at slow
     - hold WNS at fast
     - delay cells
   * - first (``5_eco_fix``, 1,220 s)
     - 131 buffers ahead of 30 early gates; 6 drivers given buffers; 14 hold insertion points
     - -0.261 ns (6 endpoints)
     - +0.002 ns
     - 2,181
   * - second (``5_eco_fix2``, 1,214 s)
     - 7 hold cells on setup paths taken out and their nets made anew; 29 hold insertion points
     - +0.150 ns
     - +0.051 ns (+0.167 ns at slow)
     - 2,203
   * - third (``5_eco_fix3``)
     - one driver over the fanout limit (``fanout31775``, a buffer of the second round's setup repair, 10 loads) split; ``repair_design`` stopped on ``RSZ-0074``, reported; no hold repair
     - +0.151 ns
     - +0.051 ns (+0.167 ns at slow)
     - 2,203

After the third round the flow's extraction meets setup and hold at both
corners, and the early branches are gone from the worst paths. The final
stage then stopped on one fanout violation::

    fanout31775/X                             8      9        (VIOLATED)
    Error: 6_final.tcl, 75 6_final: 1 slew, capacitance or fanout violations left in func, listed in 6_final.electrical

The net's nine loads are four logic inputs, the fanout split's new buffer
and four antenna diodes (``sg13g2_antennanp``), three from earlier routes
and one that the third round's own antenna pass added after its fanout
split. The split counts diodes as loads and may hand them to the new
buffer, and nothing splits again after the antenna pass. So run 20 has no
final database and no sign-off run. The next change is to move logic loads
only and to check the fanout once more after the antenna pass.

Delay cells fall from run 19's 2,391 to 2,203 with the branches
balanced, still above the target of 2,067.
