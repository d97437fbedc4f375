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
lane 1 mirrored east. Run 07.

**Status: not signed off.** The block has been taken through synthesis, placement, clock
trees, routing and GDS (run 07), and every check of `signoff` was started on
it; all but `drc` have reported. The misses stand in `signoff/pending`, each with its figure; the largest
are setup at the slow corner, slew and capacitance on long routed nets, two
antenna nets and the `rtl` proof.
The RTL is frozen at commit 20e8387 (see the plan, section RTL freeze).

## Targets and measured results

Figures are from run 07 (`runs/`), the routed design of the RTL of commit
20e8387 built at 8 threads, unless the source column says otherwise. Timing
figures marked "flow" are the flow's own extraction in its final stage;
sign-off's own figures are in `build/signoff/` of the run and summarised in the
run record.

| target (specification) | limit | measured | source |
|---|---|---|---|
| clk_dsp setup, `func`, slow corner, 5% OCV, 0.22 ns uncertainty | 0 ns | -0.684 ns, 22 endpoints, TNS -5.58 ns (flow); sign-off: -1.218 ns, 55 of 32,050 endpoints, TNS -24.91 ns (+1.54 ns typical, +2.27 ns fast) | run 07 |
| hold, fast and slow corners | 0 ns | +0.003 ns fast, +0.120 ns slow (flow); sign-off: -0.0011 ns on one endpoint at fast, met at slow and typical | run 07 |
| hclk setup, `func`, slow corner | 0 ns | +2.59 ns (flow) | run 07 |
| `shift` mode timing (25 MHz) | 0 ns | setup +18.3 ns at slow; hold -0.0011 ns on one endpoint at fast (sign-off) | run 07 |
| burst length including the context swap | at most 18 cycles | 18 (`FIGURE burst_cycles`) | bench `workload`, sign-off `goals` |
| accepted rate of the slower lane | at least 120 MS/s | 121.88 MS/s (`FIGURE lane_msps`) | bench `workload`, sign-off `goals` |
| starting utilization | 52% | 51.87% (cells after scan replacement and macros over the core, spares aside) | conformance script, run 07 floorplan |
| outline | 4:1 | 4384.8 x 1096.2 um core, 4408.8 x 1120.2 um die | run 07 |
| spare cells | at least 3% of cell area, every cell within 50 um of each kind | 6.00% of the other cells' area, farthest cell 41.7 um from a spare of each kind (routed and detailed placement) | spare check, run 07 |
| change (a) stage slack (plan) | at least 4.5 ns | 5.02 ns lane 0, 5.36 ns lane 1 (routed, extracted) | change (a) slack script, run 07 |
| static IR drop per rail | at most 3% (2% design target) | 0.10% (1.2 mV) at the typical corner with the bench workload (197 mW), fed at the 1,265 assumed TopMetal2 crossings a net; 1.48% `VDD`, 0.88% `VSS` vectorless at slow at placement, fed at every TopMetal1 pin | sign-off `ir`; run 07 `3_dpl` |
| routing | no marker | sign-off `routing` passes (no marker, no open or short); the flow's router had left 2 Metal3 spacing markers at the `clk_dsp` pin; overflow 0 at global route | run 07 |
| antennas | none | 2 nets after two repair rounds (flow's check); sign-off `antenna`: the same 2 nets, ratios 211.8 and 259.5 against 200 | run 07 |
| DRC and LVS | clean | LVS clean (11 of 11 items); DRC still running when this table was written | sign-off `drc`, `lvs` |
| cells (synthesized, buffers and ties aside) | at most 1.5 x 66,000 | 75,577 (60,751 logic, 14,826 flops) | sign-off `size` |
| bench, gate simulation, coverage, mutants | pass | pass: 11 runs; coverage 90% lines and branches met; mutants 29 of 30 and 18 of 20 caught; gate simulation of the synthesized and final netlists passes | sign-off `function` group |
| equivalence, final netlist against synthesis | proved | proved (6 of 6 items) | sign-off `equiv` |
| final netlist against the RTL | proved | not proved, see Open items | sign-off `rtl` |
| scan shift through every chain | all 16 chains | all 16 chains shift (15 of 1,038 or 1,039 flip-flops on clk_dsp, 1 of 275 on hclk) | scan shift script, routed netlist |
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

- The block is not signed off. Every miss of the whole sign-off run (run 07)
  stands in `signoff/pending` with its figure; closing them is the next work,
  by a scripted ECO stage on the routed database for the timing misses.
- Sign-off's `rtl` check does not prove the final netlist against the RTL:
  on the routed netlist of run 07, 2,781 of 15,011 registers are not proved
  (2,360 without a matched partner, 421 whose next state differed in the
  random runs, 237 undecided), and 488 of 3,456 macro inputs. `equiv` (final
  netlist against the synthesized one) and
  `gatesim` (the bench on both netlists, 22 items) pass, so the gap lies
  between the RTL as sign-off reads it and the synthesized netlist, or in
  register matching; the cause has not been found.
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
  (a) are placed, and the change (a) stage keeps 5.02 ns of routed slack.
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
  their constraint names; the cause is not found. The flow's router reported
  two Metal3 spacing markers there, between `clk_dsp` and `hprot[1:0]`, which
  sign-off's own router check does not report.
- The hand-off views (LEF, Liberty for each corner, SPEF, SDC) are not built
  by the Makefile yet; the GDS, the final netlist and the final DEF are.
