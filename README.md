# Quillback-DFE

Quillback-DFE is the timing and carrier recovery front end of a DVB-C2 cable
monitoring demodulator. Two lanes each take a 32-bit stream of complex samples
from the channelizer, process six channels in 16-sample bursts (CIC and
halfband decimation, a piecewise-parabolic Farrow interpolator driven by a
timing NCO, carrier derotation, and a PI loop pair per channel closed by error
words from the back end) and send the resampled samples south. Settings and
lock status are on AHB-Lite. The block is built flat in IHP SG13G2 for
137.12 MHz with 12 SRAMs, to be taped out as stepping A with spare cells and
respun metal-only as stepping B.

![Routed layout](doc/routed_run25.png)

The routed block (4318.08 x 1097.52 um die) of main (run 25), drawn by
`make routed-picture`: the routed layers below Metal5, faded, under the SRAM
macros (grey, labelled), the regions of the units by the placement of their
named cells, and the spare clusters (red dots). The context banks lie against
the north and south edges with the dual-port macros 60 um inside them, lane 0
west and lane 1 mirrored east. Release 1.0's layout is in `doc/routed.png`.

## Releases

**Release 1.0** is commit b0ba590 (RTL of commit 20e8387), the signed-off
state of the block before the RTL was mended. It is rebuilt and judged from a clean clone by

    git checkout b0ba590 && make signoff NUM_THREADS=12

Run 15 (`runs/r15_clean_signoff.rst`) is that command on commit 0b00fbc,
whose stepping A stages equal b0ba590's: SIGNOFF PASS on stepping A (30
checks, `record` included) and on stepping B (31 checks, with `frozen`
against A's final database and `rtl` proving B's final netlist against the
patched RTL). Stepping A's final database is byte for byte run 14's.
Stepping B's routing step was then changed (commit ba01a41) to keep the
clock trees' wires, and run 16 (`runs/r16_stepping_b_clock_rules.rst`)
rebuilt B on run 15's A with it: `signoff run --release` gives SIGNOFF PASS
(31 checks), the wire check passes, and the front-end XOR of A and B is
empty. `signoff run --release` gives SIGNOFF PASS on stepping A of run 15
(30 checks). One item is open in the pending list (the reach of the spares
that B leaves free).

**Release 1.1** (power and area recovery in the physical design, RTL
unchanged) was never released. Both of its steppings passed sign-off on run
21, each in its own run, and its one `make signoff` from a clean checkout
(run 22, commit f11a3d7) was lost with its build folder before it ended.
Its flow is main's flow.

**Main** holds the release 1.1 flow with the RTL mended in three places
after the freeze (see the plan, section RTL freeze): a disable of any length
discards a channel's buffered samples, a sample is kept only if its channel
stays enabled from the edge that takes it until it leaves the input queue,
and the level ahead of the `DSP_READY` synchronizer is a register that the
`clk_dsp` reset clears at once. The final ECO now splits a clock tree net
over the fanout limit by a copy of its driver (plan, section Clock). Run 25
(`runs/r25_clean_signoff.rst`) is one `make signoff NUM_THREADS=10` from a
fresh clone of main at 45dc002: SIGNOFF PASS on stepping A (29 checks) and
on stepping B (30 checks, with `frozen` against A's final database), the
front-end XOR of A and B empty, and B's wire check passed. Every own check
of a specification target passes; the two own-check items in the pending
list (the hand-off check's bad case and the reach of the spares that B
leaves free) fail as before, so the target itself ends with a failing
status.
Main's figures stand in their own table below.

## Targets and measured results, release 1.0

Figures for stepping A are from run 15 (`runs/r15_clean_signoff.rst`), whose
database equals run 14's, and for stepping B from run 16
(`runs/r16_stepping_b_clock_rules.rst`), each from the whole sign-off run on
that stepping unless the source column says otherwise.

| target (specification) | limit | stepping A, run 15 | stepping B, run 16 | source |
|---|---|---|---|---|
| clk_dsp setup, `func`, slow corner, 5% OCV, 0.22 ns uncertainty | 0 ns | +0.058 ns, no endpoint failing; +1.62 ns typical, +2.30 ns fast | +0.058 ns, no endpoint failing; +1.62 ns typical, +2.30 ns fast | sign-off `slack` |
| hold, every corner, both modes | 0 ns | met: +0.049 ns fast, +0.110 ns typical, +0.204 ns slow | met: +0.044 ns fast, +0.108 ns typical, +0.204 ns slow | sign-off `slack` |
| recovery and removal, every corner, both modes | 0 ns | met; removal +0.233 ns in `shift` at fast (`dsp_rst_n` to its synchronizer), +0.292 ns in `func` at fast | met; removal +0.236 ns in `shift` at fast, +0.290 ns in `func` at fast | sign-off `slack` |
| hclk setup, `func`, slow corner | 0 ns | +3.389 ns (flow) | met (sign-off `slack`, 42 of 42 items) | `6_final` |
| `shift` mode timing (25 MHz) | 0 ns | setup +21.05 ns at slow, hold +0.049 ns at fast | met; removal +0.236 ns in `shift` at fast, +0.290 ns in `func` at fast | sign-off `slack` |
| burst length including the context swap | at most 18 cycles | 18 (`FIGURE burst_cycles`) | 18 | bench `workload`, sign-off `goals` |
| accepted rate of the slower lane | at least 120 MS/s | 121.88 MS/s (`FIGURE lane_msps`) | 121.88 MS/s | bench `workload`, sign-off `goals` |
| starting utilization | 52% | 51.93% (cells after scan replacement and macros over the core, spares aside) | as A | conformance script, floorplan |
| outline | 4:1; die at most 4.94e6 um2 (the specification's goal from RTL freeze) | 4384.8 x 1096.2 um core, 4408.8 x 1120.2 um die (4.939e6 um2) | as A (`frozen`) | sign-off `goals` |
| spare cells | at least 3% of cell area, every cell within 50 um of each kind | 5.93% of the other cells' area, farthest cell 43.1 um from a spare of each kind (routed); 6.74% placed | free spares after both changes: 999 inv, 996 nand2, 977 nor2, 1,009 xor2, 1,002 mux2, 1,016 flops; reach from the free ones fails where the changes emptied clusters (farthest cell 150.8 um from a free inv), see the pending list | spare check |
| change (a) stage slack | at least 4.5 ns in A (plan), not negative in B | 4.92 ns lane 0, 4.86 ns lane 1 (routed, extracted, slow) | +1.370 ns lane 0, +2.267 ns lane 1 at the PT registers (routed, extracted, slow) | change (a) slack script |
| static IR drop per rail | at most 3% (2% design target) | 0.19% (2.24 mV) on `VDD`, 0.13% (1.55 mV) on `VSS` at typical with the bench workload (197.9 mW), fed at the assumed TopMetal2 crossings | 0.19% on `VDD`, 0.13% on `VSS` (198.0 mW) | sign-off `ir` |
| clock slew | at most 150 ps at typical | 45.0 ps worst clock pin at typical | 45.0 ps | sign-off `clocks` |
| routing | no marker, no open | none (6.53 m of wire, 812,030 vias) | none (6.57 m of wire, 813,823 vias) | sign-off `routing` |
| antennas | none | none | none | sign-off `antenna` |
| DRC and LVS | clean | DRC clean on the kit's main deck (the extra decks and density not run, see Open items); LVS clean | as A | sign-off `drc`, `lvs` |
| cells (synthesized, buffers and ties aside) | at most 1.5 x 66,000 | 84,188; 175,452 in all | 84,040 of the patched RTL; 175,293 in all | sign-off `size` |
| bench, gate simulation, coverage, mutants | pass | pass: 15 bench items; coverage 99.8% of lines, 99.5% of branches; mutants 100% and 19 of 20 control mutants caught; gate simulation of the synthesized and final netlists (22 items) | pass: 15 bench items on B's bench; coverage 99.8% of lines, 99.5% of branches; mutants 100% and 19 of 20 control mutants; gate simulation (22 items) | sign-off |
| equivalence, final netlist against synthesis | proved | proved (6 of 6 items, 14,822 registers) | proved against B's synthesized netlist (14,838 registers) | sign-off `equiv` |
| final netlist against the RTL | proved | proved, with 121 of 49,819 compare points resting on 20,000 random cycles | proved against the patched RTL, with 122 of 49,867 compare points resting on 20,000 random cycles | sign-off `rtl` |
| scan shift through every chain | all 16 chains | all 16 chains shift (15,854 scan flops) | - | scan shift script, routed netlist |
| slew, capacitance and fanout | Liberty's limits (fanout 8) | met in both modes at every corner; worst slew 0.555 ns against 0.595 on an SRAM input at slow | met; worst slew 0.555 ns against 0.595 as A | sign-off `electrical` |
| front-end XOR of steppings A and B | empty | empty: Activ, GatPoly, Cont, pSD and NWell identical between A's GDS of run 15 and B's of run 16 | | `make front-end-xor` |
| stepping B keeps stepping A's other wires (project rule for the metal-only ECO) | none beyond 50.4 um of a changed wire | - | none beyond the reach; 95 laid again within it (farthest 18.4 um) | `make stepping-b-wires` |
| both steppings signed off | SIGNOFF PASS | SIGNOFF PASS (30 checks) | SIGNOFF PASS (30 checks, `frozen` against A's final database included) | sign-off |
| release bars | SIGNOFF PASS with `--release` | SIGNOFF PASS (30 checks) | SIGNOFF PASS (31 checks) | `signoff run --release` |

## Main: targets and measured results (run 25)

Run 25 is one `make signoff NUM_THREADS=10` in a fresh clone of commit
a407c77, moved to 45dc002 (the pending list alone) while stepping A was
routed, before any step that reads that list. Its stepping A and B final
databases are byte for byte those of run 24, which reran run 23's final ECO
rounds with the same scripts. Release 1.1's stepping A of run 21 stands
beside it; release 1.0's figures are in the table above. Sign-off figures
are from `signoff run` on each stepping, the rest from the own checks of the
same run, and the area breakdown from `make area-breakdown` on run 24's
identical database.

| figure | target | 1.1 A, run 21 | main A, run 25 | main B, run 25 | source |
|---|---|---|---|---|---|
| die | at most 4.94e6 um2, 4:1 | 4318.08 x 1097.52 um (4.739e6 um2) | 4318.08 x 1097.52 um (4.739e6 um2) | as A (`frozen`) | sign-off `goals` |
| starting utilization (floorplan) | 52% | 51.88% | 52.00% | as A | conformance script |
| setup WNS, `func`, slow, typical, fast | 0 ns | +0.112, +1.394, +2.138 ns | +0.221, +1.615, +2.284 ns | +0.224, +1.615, +2.284 ns | sign-off `slack` |
| hold WNS, fast, typical, slow (`func`; `shift` the same) | 0 ns | +0.033, +0.068, +0.122 ns | +0.052, +0.077, +0.077 ns | +0.052, +0.078, +0.080 ns | sign-off `slack` |
| `shift` setup at slow | 0 ns | +21.61 ns | +22.14 ns | +22.13 ns | sign-off `slack` |
| port registers' skew at slow, `clk_dsp` and `hclk` | 0.5 and 0.6 ns | 0.407, 0.306 ns | 0.259, 0.298 ns | 0.258, 0.297 ns | sign-off `clocks` |
| clock slew at typical | at most 150 ps | 81.5 ps | 84.0 ps | 84.0 ps | sign-off `clocks` |
| static IR drop, `VDD` and `VSS` | at most 3% | 0.061%, 0.068% | 0.100%, 0.095% | 0.100%, 0.095% | sign-off `ir` |
| power at typical, bench workload | | 159.69 mW | 159.99 mW | 160.10 mW | sign-off `power` |
| clock power | at most 49.4 mW (release 1.1) | 37.36 mW | 38.07 mW | | `make area-breakdown` |
| clock-tree buffers and inverters | at most 108,250 um2 (release 1.1) | 3,714, 69,633 um2 | 3,730, 71,184 um2 (107 `buf_16`) | | `make area-breakdown` |
| delay cells | at most 2,067 (release 1.1) | 2,205 | 1,381 | | `make area-breakdown` |
| tie cells outside the spare clusters | at most 2,500 | 2,411 | 2,413 | | `make area-breakdown` |
| standard-cell area (fill aside) | | 1,936,155 um2 | 1,926,191 um2 | | `make area-breakdown` |
| wire length | | 6.38 m | 6.34 m | 6.38 m | sign-off `routing` |
| routing, antennas, DRC, LVS, electrical | clean | clean | clean | clean | sign-off |
| equivalence and RTL proof | proved | proved | proved (14,838 registers; 15,355 of 15,487 next states against the RTL, the rest on 64 random runs) | proved against the patched RTL (14,854 registers; 15,367 of 15,503 next states, the rest on 64 random runs) | sign-off `equiv`, `rtl` |
| bench, coverage, mutants | pass | pass | pass: 12 runs; 99.8% of lines, 99.5% of branches; 30 of 30 and 18 of 20 control mutants | pass: 12 runs of B's bench; 99.8%, 99.6%; 30 of 30 and 17 of 20 control mutants | sign-off |
| spare coverage (routed) | at least 3%, 50 um to each kind | 6.45%, 48.6 um | 6.48%, 48.3 um | free spares reach 144.1 um (pending list) | spare check |
| change (a) stage slack | at least 4.5 ns (A), not negative (B) | met | 4.841, 4.599 ns | +1.496, +0.986 ns | change (a) slack script |
| scan shift, routed netlist | all 16 chains | pass | pass | | scan shift script |
| front-end XOR of A and B | empty | empty | | empty (Activ, GatPoly, Cont, pSD, NWell) | `make front-end-xor` |
| sign-off | SIGNOFF PASS | PASS | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks, `frozen` included) | `signoff run` |
| release bars | SIGNOFF PASS with `--release` | PASS | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks) | `signoff run --release`, run 25's folder |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `quillback_dfe` |
| `tb/` | self-checking testbench (`quillback_dfe_tb`), the four-state reset bench and the scan shift bench |
| `model/` | bit-exact Python reference model, its self-test and the vector generator |
| `tests/cases/` | generated vectors (by `model/gen_vectors.py`) and the bad inputs of the project's own checks |
| `constraints/` | one SDC per mode: `func.sdc`, `shift.sdc` |
| `flow/` | synthesis settings and the project's OpenROAD stages after synthesis, through GDS; `flow/trials/` keeps stage changes tried outside the flow |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, the specification's limits, the feed points for the drop analysis (generated by `make feed-points`) and the pending list |
| `doc/` | plan (the specification), interface note, design review, integration notes |
| `eco/` | stepping B: one RTL patch and one spare-cell list for each change |
| `runs/` | run table and run records |

## Use

Tools needed: the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with
numpy, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every product and
is not committed.

| command | what it does |
|---|---|
| `make ci` | the test command run by CI: model self-test, stepping B's patched copy and spare-cell lists with their bad case, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, the conformance, change (a) slack and reset checks, and the bad cases of the spare and scan checks |
| `make signoff` | the whole flow from a clean checkout to GDS and stepping B on it, `signoff run` on each stepping and `make own-checks` (A's sign-off beside B's build, B's beside the own checks; logs in `build/signoff/NAME.log`) |
| `make own-checks` | the project's own checks on the placed and routed design, each with its bad case |
| `make flow`, `make flow-placed` | the flow through GDS, or through detailed placement |
| `make bench` | sign-off's bench group alone |
| `make vectors` | regenerate `tests/cases/*` from the model |
| `make feed-points` | regenerate the sign-off feed points from the power grid |
| `make area-breakdown` | standard-cell area by kind (logic, flops, clock gates, clock-tree buffers by size, repair buffers, delay cells, ties, spares and their ties) on a database (`BREAKDOWN_DB`, default the final one), with the power groups of a sign-off report of it (`BREAKDOWN_SIGNOFF`) |
| `make lint` | Verilator lint of the RTL |
| `make stepping-b-rtl` | stepping B's RTL: `rtl/` and `tb/` copied under `build/quillback_dfe_b/src` with the two change patches of `eco/` applied; fails if a patch needs fuzz or an offset |
| `make stepping-b-lint` | Verilator lint of stepping B's RTL, which must give stepping A's warnings and no others |
| `make stepping-b-smoke` | the stepping A bench on the rounding patch alone and on both patches (about 15 minutes at two threads) |
| `make stepping-b-synth` | the flow's synthesis of stepping B's RTL in `build/quillback_dfe_b` |
| `make stepping-b-bench`, `make stepping-b-bench-on-a` | stepping B's bench on its RTL, and its new tests on stepping A's RTL, where each must fail |
| `make handoff`, `make handoff-check` | the hand-off views of one stepping (`HANDOFF_STEPPING`, `HANDOFF_SOURCE`) in `build/handoff/`, and their port arcs against flat timing |
| `make front-end-xor` | KLayout XOR of stepping A's and stepping B's GDS on every layer below Metal1 |
| `make routed-picture` | the README picture from a routed GDS and DEF |
| `make stepping-b` | stepping B's layout in `build/quillback_dfe_b`: `eco/change_a.tcl` and `eco/change_b.tcl` on stepping A's final database (`STEPPING_A_DB`, default `build/quillback_dfe/6_final.odb`), the routing step `eco/route_b.tcl` (the changed nets laid against stepping A's other wires held as fixed metal, in sessions of their own run by `eco/hold_wires.tcl` and `eco/route_held.tcl`, then the router on the whole database, with the clock trees' non-default rule taken off, to clear the markers left), then the flow's final stage and GDS; its steps run at 4 threads (`STEPB_THREADS`) whatever `NUM_THREADS` is |
| `make stepping-b-early` | `signoff run --early` on stepping B's synthesized patched netlist |
| `make route-open-nets` | routes nets that reach a final database without wires, then `make flow-gds FLOW_FINAL_IN=build/quillback_dfe/6_open.odb` writes the final views from it (used once, on run 11) |
| `make stepping-b-wires` | every net that stepping B does not list keeps stepping A's wires, except shapes laid again within one detailed-route worker (`WIRE_REACH`, 50.4 um) of a listed net's new wire, and every listed net is routed |
| `make ready-race`, `make ready-race-bad` | the short-pulse race check and its bad case (about 9 minutes each, mostly the Verilator build) |
| `make spare-coverage-b`, `make eco-slack-b` | reach of the spares that stepping B leaves free, and the setup slack of its change (a) stage, which must not be negative |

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
| front-end XOR of two GDS files on every layer that the kit's layer table lists below Metal1 | `scripts/front_end_xor.py` | stepping A against stepping B | `xor_bad` (one spare inverter moved) |
| hand-off Liberty arcs against flat timing of the same paths, within 20 ps or 5% | `scripts/handoff_check.py` | hand-off views of a routed stepping | `handoff_bad` (fast model against slow timing) |
| stepping B spare-cell lists compute the reference model's rounding and loss-flag rules (every `KP_T`, error and `srst`; 1,048,576 random cycles) | `scripts/eco_cells.py` | `eco/*.cells` (CI) | `eco_cells_bad` |
| stepping B keeps stepping A's wires on every net that its changes do not list, beyond 50.4 um of a changed net's new wire, and routes every listed net | `scripts/wire_compare.py` | stepping B's routed database | stepping B with its changed nets unlisted |
| short `dsp_rst_n` pulses against `hclk` with 3 ns of wire on the inputs of both `DSP_READY` synchronizers (the bench run `dsp_pulse_short` with the wire model `tb/ready_wire_model.sv`): every transfer ends, `DSP_READY` never reads 1 in the sweep, and the model changed the first stage at least once | `scripts/ready_race.py` | RTL (CI) | `ready_race_bad` (synchronizer fed by the lane's sweep-done level) |

## Open items

Main (the mended RTL on the release 1.1 flow):

- `make signoff` ends with a failing status while the two own checks in the
  pending list fail (the hand-off check's bad case and the free spares'
  reach on stepping B); both sign-off runs pass.
- The short-pulse race of `dsp_rst_n` shows only with wire delay, so
  `dsp_pulse_short` runs twice: in the sign-off bench without delay (it
  catches a ready register that is not held by `srst`), and in
  `make ready-race` with 3 ns on both synchronizer inputs, which the sign-off
  bench may not model because it must not reach inside the design. The race
  check and its bad case take about 9 minutes each, mostly the Verilator
  build, and CI now takes about 40 minutes.
- Stepping B's draw leaves three control mutants (17 of 20 caught, the bar
  is 14): the two of stepping A and one in the context engine's register
  marks (`srst` of the mark pipeline stuck at 0). The command judges that
  mutant equivalent on stepping A's draw, where its proof ends; on B's, whose
  context engine is A's, the proof stops at its time limit and the mutant
  counts as surviving. A two-cycle `srst` (the shortest that the reset
  synchronizer gives) can leave a register mark that the mutant raises one
  cycle after the reset. The proof on A finds no difference at the ports,
  so no test was written.
- A new mutant survives the draw (18 of 20 control mutants caught): the keep
  flag of a sample leaving the port register directly, stuck at keep. A
  sample of a disabled channel then reaches its slot, which the discard of
  that cycle clears, and the buffer word that it writes is index 0 of the
  next slot to read, which no burst reads before it is written again. The one
  sample it keeps is one taken at the edge where the synchronized enable
  rises, which the interface note leaves free. By this reasoning no test
  that the interface note supports can tell it from the design, so none was
  written; no lockstep simulation has checked the reasoning.
- The new tests have known limits: `enable_queued` compares a channel's
  output with the same 32 samples sent to a freshly reset channel of the same
  design, so it catches the queued sample and not a fault common to both
  runs; `disable_short` infers from the output counts that the waiting bursts
  were held, and at a gap of 6 `hclk` cycles only 1 of 9 rounds failed on the
  unmended RTL; `dsp_pulse_short` starts every pulse 2.0 ns after a `clk_dsp`
  edge, and only phases 5 to 7 ns after `hclk` showed the fault.
- The settings wait bound in the interface note is the 32 `hclk` cycles
  proposed for it; a count through the handshake gives 17 at worst, and no
  bench run measures it.
- The hand-off check's bad case (the fast model against slow flat timing)
  expects every arc to fail; on run 21's views 10 of 11 fail, since the
  hold arc of `hwdata[0]` reads 0.114 ns at slow and 0.115 ns at fast (0.113
  and 0.109 ns on run 25). The check rejects the input, and the miss stands
  in the pending list.
- `duplicates` lists the gated-branch measure of the final ECO
  (`flow/scripts/5_eco_fix.tcl`) against the tree stage's
  (`flow/scripts/4_cts.tcl`), and the tree stage's two walks of the upper
  tree. They are to be merged into the common script with the next change
  to the tree stage, which reruns every stage after it.
- A few tie-low groups of the sparse logic pins span far (largest half
  perimeter 3,312 um on run 17).
- The clock spacing markers that a fresh router session finds come from
  the router's tapered paths near pins (run 17 record); stepping B's route
  still takes the trees' non-default rule off and puts it back.

Release 1.0:

- Run 15 is one `make signoff` of commit 0b00fbc. The commits after it
  change stepping B's routing step, the B thread count and the wire check's
  exit, not stepping A's stages; stepping B of the present commit was built
  by run 16 on run 15's A, not yet inside one `make signoff`.
- Stepping B's whole-database route runs without the clock trees'
  non-default rule (double spacing), which a fresh router session finds
  broken at 233 places on stepping A's final database, at the pins of the
  trees' `buf_16` drivers, though the session that laid those wires ended
  clean. Sign-off holds these nets to the LEF's spacing. The cause is given
  in the run 17 record.
- The spares left free after both changes no longer reach every cell within
  50 um (farthest cell 150.8 um from a free inverter, near the loop filters'
  PT registers and `ahb_regs`). The specification sets the 50 um rule for
  stepping A, where it is met; the figure for a further respin stands in the
  pending list.
- The final ECO's `repair_design` stops on run 14's database with `RSZ-0074`
  (a net whose incremental global route reaches one of its two pins). The
  stage reports it and relies on its own left-over driver passes, which met
  every limit on that run.
- The final ECO's left-over pass hands a driver's loads to a buffer once per
  net name, so a pin listed twice (from the opening report and from the
  near-limit report) can get two buffers in series: on run 14 the driver of
  `u_lane0.u_ctx0.u_mem/A_DIN[45]` got two. The 1.1 flow skips every pin of
  a net already handed (commit f8eb45a); release 1.0 keeps the double buffer.
- `flow/scripts/3_gpl.tcl` passes its list of stray read buffers to
  `remove_buffers` as one argument, which with two or more names matches none
  and strips every buffer. Every run so far found no stray buffer there
  (run 14: 0 removed), so no layout was affected. Release 1.0 keeps the
  call as it was; the 1.1 flow expands the list (commit f8eb45a).
- The repair stage on the routed design (`5_eco`) reads the routed parasitics
  from SPEF, so the resizer has no wire estimate for a net that it creates
  (`EST-0027`) and sizes new buffers for their pins alone. Run 08 showed a
  `buf_1` so placed driving 233 fF; run 09 kept buffers below `buf_4` out,
  and the resizer then took delay cells as fanout buffers. Every stage now
  keeps delay cells for hold repair alone (run 10 for the routed repair).
- This OpenROAD holds a second mode in one session only in part: with the
  `shift` constraints read into a mode of their own, the `func` scenes reported
  no paths. The routed repair therefore runs in `shift` first, in a session of
  its own (`5_eco_shift`), and the final shift check (`6_shift`) likewise.
- The typical corner is not timed by the flow, so the clock slew limit at
  typical is judged by sign-off alone. The final ECO gives a clock sink over
  0.15 ns of slew at the slow corner a buffer of its own, a threshold taken
  from the ratio of slow to typical slew on run 11's two worst clock pins.
- The wire estimates before routing are fitted on run 09's extraction
  (`runs/r09_correlation.rst`); they were tried at the slow corner on one
  netlist, and the clock wires, hold and the fast corner were not correlated.
- The extraction reorders every wire of a database and drops the router's
  minimum-area patches, and this OpenROAD's detailed router then reads some
  turns as diagonal segments (`DRT-1010`). The repair stages extract in
  session, so the second detailed route (`5_eco_drt`) still lays every signal
  net afresh from its guides (about 79 minutes at 12 threads on run 11). The
  final ECO (`5_eco_fix`) copies the router's own wires back from its input
  database and routes only the nets it changed; on run 11 it took 83 minutes
  at 8 threads, a third of it pin access, which the router repeats for every
  call (the changed nets and two antenna rounds). Two later rounds
  (`5_eco_fix2`, `5_eco_fix3`) run the same script on the database of the
  round before and pass it on unchanged when its extraction meets setup and
  hold at both corners and every slew, capacitance and fanout limit. A later
  round repairs hold only when hold is short.
- `drc` runs the kit's main deck only. The extra rule decks are left out in
  the sign-off configuration: on run 07 four of them ended clean and two had
  not ended after more than two hours. Density is not checked by the command.
- The `rtl` proof rests on random simulation for 121 of 49,819 compare points
  (derotator sums) on run 11, which the check reports as not a full proof.
- The tree builder balances the gated branches only coarsely: registers behind
  some of the 74 clock gates are clocked up to about 0.7 ns before the free
  ones (run 05), which costs setup on paths into them and hold buffers on
  scan links. The tree stage added 1,502 hold buffers; of the endpoints that
  its repair log samples, 190 of 237 are scan inputs (`SCD`). A chain order
  that follows the tree's leaves would need fewer and has not been tried.
- OpenROAD's setup repair strings long chains of `rebuffer` cells on side
  paths; the flow takes out every chain of more than three after each repair.
- The synthesized size (84,188 cells, buffers and ties aside) is over twice the
  requirements' estimate of 33,000. Every allowed halfband length was tried
  (run 01); the multipliers and the double context sets need the cells, and
  no function was cut.
- Every flip-flop without a reset gets its own tie cell (16,806 ties, 6% of
  the standard-cell area).
- One mutant survives the present draw (CI's run on the present main: 30 of
  30 and 19 of 20 caught): the reset value of lane 0's first-slot register
  inverted. After each reset it sends one empty first-slot marker down the
  datapath while the 24-cycle sweep runs, and the first burst after a reset
  has no outgoing channel, so nothing it swaps is ever written back or
  output. A lockstep simulation of the real and the mutated design over all
  eleven bench runs found no difference at a port or a bank write, so no test
  is written for it. The interface note now gives the reset release as exactly
  28 `clk_dsp` edges (25 in test mode), which kills the mutant of the
  synchronizer's first stage, and the bench flushes a part burst on every
  channel, which kills the flush mutant.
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
- The west pins now lie between 273 um and 846 um from the south edge, inside
  the logic band (run 09); `constrain_pins` takes the band from the north and
  south macro rows separately. Runs 07 and 08 had placed some of them above
  the band.
- `make handoff` writes stepping A's views from its final database (GDS,
  abstract LEF, Liberty at the three corners, netlists, SPEF, SDC by mode),
  and `make handoff-check` compares 11 port arcs of each model with flat
  timing. On run 09 every arc was within 1.2 ps under the conditions the models
  were written with; with a `buf_4` driving every input, two arcs at fast are
  20.3 and 20.4 ps off, because the top level sees the clock pin as one lumped
  capacitance (see the integration notes). The models carry no on-chip
  variation and cover `func` only. On runs 15 (A) and 16 (B), 33 of 33 arcs of each
  stepping's models were within tolerance.
