# Quillback-DFE

Quillback-DFE is the timing and carrier recovery front end of a DVB-C2 cable
monitoring demodulator. Two lanes each take a 32-bit stream of complex samples
from the channelizer, process six channels in 16-sample bursts (CIC and
halfband decimation, a piecewise-parabolic Farrow interpolator driven by a
timing NCO, carrier derotation, and a PI loop pair per channel closed by error
words from the back end) and send the resampled samples south. Settings and
lock status are on AHB-Lite. The block is closed flat in IHP SG13G2 at
137.12 MHz with 12 SRAMs, taped out as stepping A with spare cells and respun
metal-only as stepping B.

![Routed layout](doc/routed.png)

The routed block (4408.8 x 1120.2 um die), drawn from its GDS with the kit's
layer colours by `scripts/layout_picture.py`: the context banks against the
north and south edges, the dual-port macros 60 um inside them, lane 0 west and
lane 1 mirrored east. Run 08.

**Status: not signed off.** The block has been taken through synthesis, placement, clock
trees, routing and GDS (run 07), then repaired against its extracted routing
and routed again (run 08). Every check of `signoff` but `drc` has reported on
run 08, as group runs; `drc` was still running when these figures were written,
and no whole run has been recorded yet. The misses stand in `signoff/pending`,
each with its figure: setup at the slow corner on 13 endpoints, slew and
capacitance on long routed nets, two antenna nets and the `rtl` proof, whose
cause is now known.
The RTL is frozen at commit 20e8387 (see the plan, section RTL freeze).

## Targets and measured results

Figures are from run 08 (`runs/`), the routed design of the RTL of commit
20e8387 built at 8 threads and repaired on its routing, unless the source column
says otherwise. Timing figures are sign-off's; the flow's own extraction now
reads the same (see the run 08 record).

| target (specification) | limit | measured | source |
|---|---|---|---|
| clk_dsp setup, `func`, slow corner, 5% OCV, 0.22 ns uncertainty | 0 ns | -0.866 ns, 13 of 32,050 endpoints, TNS -2.06 ns (run 07: -1.218 ns, 55 endpoints); +1.46 ns typical, +2.23 ns fast | sign-off `slack`, run 08 |
| hold, every corner, both modes | 0 ns | met at every corner in both modes: +0.042 ns fast, +0.085 ns typical, +0.136 ns slow | sign-off `slack`, run 08 |
| hclk setup, `func`, slow corner | 0 ns | +2.77 ns (flow) | run 08 |
| `shift` mode timing (25 MHz) | 0 ns | setup +17.8 ns at slow, hold +0.042 ns at fast | sign-off `slack`, run 08 |
| burst length including the context swap | at most 18 cycles | 18 (`FIGURE burst_cycles`) | bench `workload`, sign-off `goals` |
| accepted rate of the slower lane | at least 120 MS/s | 121.88 MS/s (`FIGURE lane_msps`) | bench `workload`, sign-off `goals` |
| starting utilization | 52% | 51.87% (cells after scan replacement and macros over the core, spares aside) | conformance script, run 07 floorplan |
| outline | 4:1 | 4384.8 x 1096.2 um core, 4408.8 x 1120.2 um die | run 07 |
| spare cells | at least 3% of cell area, every cell within 50 um of each kind | 5.99% of the other cells' area, farthest cell 41.7 um from a spare of each kind (routed) | spare check, run 08 |
| change (a) stage slack (plan) | at least 4.5 ns | 5.00 ns lane 0, 5.33 ns lane 1 (routed, extracted, slow-corner capacitance) | change (a) slack script, run 08 |
| static IR drop per rail | at most 3% (2% design target) | 0.10% (1.21 mV) on `VSS` and 0.09% on `VDD` at the typical corner with the bench workload (197 mW), fed at the 1,265 assumed TopMetal2 crossings a net; 1.48% `VDD`, 0.88% `VSS` vectorless at slow at placement, fed at every TopMetal1 pin | sign-off `ir`, run 08; run 07 `3_dpl` |
| routing | no marker | no marker, open or short (123,292 signal nets, 6.49 m of wire, 804,968 vias); the flow's router also ended with no marker | sign-off `routing`, run 08 |
| antennas | none | 2 nets, ratios 589.6 and 226.8 against 200, both on Metal3 | sign-off `antenna`, run 08 |
| DRC and LVS | clean | LVS clean (11 of 11 items); DRC not finished on run 07 or run 08 when this table was written (the kit's deck and seven further decks run at most four at a time, and several take over two hours each) | sign-off `lvs`, run 08; `drc` |
| cells (synthesized, buffers and ties aside) | at most 1.5 x 66,000 | 75,577 (60,751 logic, 14,826 flops) | sign-off `size` |
| bench, gate simulation, coverage, mutants | pass | pass: 11 runs; coverage 99.8% of lines and 99.5% of branches; mutants 29 of 30 and 18 of 20 caught; gate simulation of the synthesized and final netlists passes (22 items) | sign-off `function` group, run 08 |
| equivalence, final netlist against synthesis | proved | proved (6 of 6 items, 14,826 registers) | sign-off `equiv`, run 08 |
| final netlist against the RTL | proved | not proved, see Open items | sign-off `rtl` |
| scan shift through every chain | all 16 chains | all 16 chains shift (15 of 1,038 or 1,039 flip-flops on clk_dsp, 1 of 275 on hclk) | scan shift script, run 08 routed netlist |
| SRAM output load | at most 64 fF (Liberty) | 10.0 fF largest of 768 outputs, at slow | `6_final` report, run 08 |
| front-end XOR of steppings A and B | empty | not run: stepping B is not built | |
| both steppings signed off | SIGNOFF PASS | not signed off | |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `quillback_dfe` |
| `tb/` | self-checking testbench (`quillback_dfe_tb`), the four-state reset bench and the scan shift bench |
| `model/` | bit-exact Python reference model, its self-test and the vector generator |
| `tests/cases/` | generated vectors (by `model/gen_vectors.py`) and the bad inputs of the project's own checks |
| `constraints/` | one SDC per mode: `func.sdc`, `shift.sdc` |
| `flow/` | synthesis settings and the project's OpenROAD stages after synthesis, through GDS |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, the specification's limits, the feed points for the drop analysis (generated by `make feed-points`) and the pending list |
| `doc/` | plan (the specification), interface note, design review, integration notes |
| `runs/` | run table and run records |

## Use

Tools needed: the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with
numpy, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every product and
is not committed.

| command | what it does |
|---|---|
| `make ci` | the test command run by CI: model self-test, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, the conformance, change (a) slack and reset checks, and the bad cases of the spare and scan checks |
| `make signoff` | the whole flow from a clean checkout to GDS, `signoff run` on every check, then `make own-checks` |
| `make own-checks` | the project's own checks on the placed and routed design, each with its bad case |
| `make flow`, `make flow-placed` | the flow through GDS, or through detailed placement |
| `make bench` | sign-off's bench group alone |
| `make vectors` | regenerate `tests/cases/*` from the model |
| `make feed-points` | regenerate the sign-off feed points from the power grid |
| `make lint` | Verilator lint of the RTL |

## The project's own checks

The `signoff` command judges everything it measures. These scripts cover what
it does not; each is seen to fail on its bad case in `tests/cases/`.

| check | script | judged on | bad case |
|---|---|---|---|
| floorplan and scan conformance: utilization 52% +/- 2, outline 4:1, macro rows, halos, pin sides, routing layers, read capture flops within 150 um of `DOUT`, no asynchronous reset behind a macro input | `scripts/conformance.py` | global placement (CI), detailed placement | `conformance_bad` |
| four-state reset: no control output unknown after reset (Icarus) | `scripts/reset_xcheck.py` | synthesized netlist | `xcheck_bad` |
| scan shift through all 16 chains (Icarus, kit models) | `scripts/scan_shift.py` | routed netlist | `scan_bad` |
| spare coverage: at least 3% of cell area, every cell within 50 um of each kind, spare flops on clock leaves and in chains, change (a) groups | `scripts/spare_coverage.py` | detailed placement, routed design | `spares_bad` |
| change (a) stage slack of at least 4.5 ns at the slow corner | `flow/scripts/eco_slack.tcl` | global placement (CI), routed design with extracted parasitics | `eco_slack_bad` |

## Open items

- The block is not signed off, and no whole sign-off run has been recorded
  (`runs/signoff.csv` does not exist). Run 08 was judged as group runs; every
  miss stands in `signoff/pending` with its figure, and `drc` had not ended.
- The repair stage on the routed design (`5_eco`) sizes cells and adds hold
  buffers, but its setup and slew repair could not insert buffers: with the
  routed parasitics read from SPEF, the resizer has no wire estimate for a new
  net (`EST-0027`, then `RSZ-0075` on every buffering move). The setup and
  electrical misses of run 08 are all long routed nets from a weak gate to a
  register beside its macro or from a `cfg_d` register, which is what
  buffering would mend. The repairs before routing missed the same nets:
  on run 07's routed design, global-route estimates read -0.53 ns and 8 pins
  over the slew limit where the extraction read -1.22 ns and 50. The flow's
  estimates take the nominal capacitance, while sign-off's slow corner takes
  1.12 times it. Slow-corner estimates scaled the same way, and slew and
  capacitance margins in those repairs, are the next things to try.
- This OpenROAD's detailed router misreads the routed wires of a database
  (`DRT-1010` on 56 nets, then 908,808 markers in its first pass with those
  nets cleared), so `5_eco_drt` routes every signal net again from its
  guides. A repair on the routed design therefore costs a full detailed route
  (about 100 minutes at 8 threads) and changes every wire.
- Sign-off's `rtl` check does not prove the final netlist against the RTL:
  2,781 of 15,011 registers and 488 of 3,456 macro inputs are not proved on
  run 07 and run 08, while `equiv` and `gatesim` pass. The cause is in
  synthesis: the memory passes widen and share the words of the RTL's register
  arrays (24 in each lane) before they become flip-flops, so the flip-flops
  lose the RTL's element names (`queue_sample[1][9]` comes out as
  `queue_sample[0][40]`), and a width reduction merges lane 1's `srst_q` bit
  into lane 0's. Mapping the arrays to flip-flops before those passes
  (`memory_collect` and `memory_map` on the arrays, the sine ROMs left out, in
  a synthesis hook) made `rtl` prove every item on a trial netlist taken to
  scan replacement (15,346 of 15,469 registers proved, the rest settled by 64
  random runs; 3,456 of 3,456 macro inputs), with `equiv` passing, for 888
  more cells (+0.42% area). It is not in the flow yet, since it changes the
  netlist and needs a new layout run.
- The tree builder balances the gated branches only coarsely: registers behind
  some of the 74 clock gates are clocked up to about 0.7 ns before the free
  ones (run 05), which costs setup on paths into them and hold buffers on
  scan links. The tree stage added 1,502 hold buffers; of the endpoints that
  its repair log samples, 190 of 237 are scan inputs (`SCD`). A chain order
  that follows the tree's leaves would need fewer and has not been tried.
- OpenROAD's setup repair strings long chains of `rebuffer` cells on side
  paths; the flow takes out every chain of more than three after each repair.
- The synthesized size (75,577 cells, buffers and ties aside) is over twice the
  requirements' estimate of 33,000. Every allowed halfband length was tried
  (run 01); the multipliers and the double context sets need the cells, and
  no function was cut.
- Every flip-flop without a reset gets its own tie cell (16,808 ties, 6% of
  the standard-cell area).
- Three mutants survive the present draw: the first stage of the `clk_dsp`
  reset synchronizer never reset (the lanes then leave reset one edge earlier,
  and the interface note gives only an upper bound for the sweep), the reset
  value of the datapath's first-slot register inverted, and the input-slot
  flush of a disabled channel stuck off. They have no covering test yet.
- Stepping B (changes (a) and (b)) is not built; the spare groups for change
  (a) are placed, and the change (a) stage keeps 5.00 ns of routed slack.
- The settings bridge raises no request until the acknowledge has read 0 on
  two consecutive `hclk` cycles after `hresetn`. That keeps a stale
  acknowledge out only while three `clk_dsp` cycles are shorter than about two
  `hclk` cycles, which the specified clocks meet with a wide margin; a bench
  run at a 63 ns `clk_dsp` showed the failure.
- Bursts of 16 always leave the CIC and halfband phases at 0, so the swap of
  those phase registers is never exercised by traffic.
- Icarus cannot compile `rtl/context_engine.sv` (variable bank indices in
  packed arrays), so the four-state reset check runs on the synthesized
  netlist, not on the RTL.
- The scan shift check runs with a 0.1 ns delay on every flip-flop's output and
  no other delays, so it shows the chains' order and connection, not their
  hold timing, which sign-off's `shift` mode judges.
- The pin placer put `clk_dsp`, `hprot[1:0]`, `scan_in[0]` and a few other
  west pins near the north end of the west edge, above the logic band that
  their constraint names. The cause is in `constrain_pins`: it takes the band
  from the lowest bottom and the highest top of all twelve macros rather than
  of the north and south rows, so the region runs from 1,107 um down to 11 um,
  the whole west edge. Found by reading; the fix moves pins and waits for the
  next run from the floorplan. Run 07's router left two Metal3 spacing
  markers there, between `clk_dsp` and `hprot[1:0]`; run 08's second route
  left none.
- The hand-off views (LEF, Liberty for each corner, SPEF, SDC) are not built
  by the Makefile yet; the GDS, the final netlist and the final DEF are.
