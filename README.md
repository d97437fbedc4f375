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

![Placed layout](doc/placed.png)

Trial placement: lane 0 west (blue), lane 1 east (green), SRAMs grey, spare
clusters red, other cells (synthesized gates without a unit name) orange.
Picture from `scripts/layout_picture.py` of the detailed placement of run 04.

**Status: not signed off.** The design is at trial placement; routing, the
clock trees and a whole sign-off run are the next work (see Open items).

## Targets and measured results

Figures come from commit 0721d38: its CI rehearsal (run 03 in `runs/`:
synthesis through global placement and scan stitching, ideal clocks, and the
sign-off groups lock, design, bench, coverage, mutants and the early run), and
the repair and detailed placement of the same database (run 04). Nothing here
is routed yet.

| target (specification) | limit | measured | source |
|---|---|---|---|
| clk_dsp setup, `func`, slow corner, 5% OCV, 0.22 ns uncertainty | 0 ns after routing; -0.365 ns at trial placement | -0.031 ns at global placement (2 endpoints, TNS -0.041 ns); +0.021 ns after repair and detailed placement | runs 03, 04 |
| hclk setup, `func`, slow corner | 0 ns | +2.96 ns at global placement, +2.17 ns after detailed placement | runs 03, 04 |
| hold, fast corner | 0 ns | not judged yet; -0.28 ns with ideal clocks before the tree | run 03 |
| `shift` mode timing | 0 ns | not run | |
| burst length including the context swap | at most 18 cycles | 18 (`FIGURE burst_cycles`) | bench `workload` |
| accepted rate of the slower lane | at least 120 MS/s | 121.88 MS/s (`FIGURE lane_msps`) | bench `workload` |
| starting utilization | 52% | 51.92% (cells after scan replacement and macros over the core, spares aside) | run 03, conformance script |
| outline | 4:1 | 4384.8 x 1096.2 um core | run 03 floorplan |
| spare cells | at least 3% of cell area, each kind within 50 um | 8.7% of cell area, farthest point 47.8 um (placed) | run 03 `3_spares` |
| static IR drop per rail | at most 3% | not run | |
| cells (synthesized, buffers and ties aside) | at most 1.5 x 66,000 | 75,748 (60,954 logic, 14,794 flops) | run 03 synthesis |
| bench, coverage, mutants | pass | pass: 11 runs; coverage 90% lines and branches met; mutants 29 of 30 and 18 of 20 caught | `signoff run --only lock,design,bench,coverage,mutants` |
| front-end XOR of steppings A and B | empty | not run | |
| both steppings signed off | SIGNOFF PASS | not run | |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `quillback_dfe` |
| `tb/` | self-checking testbench (`quillback_dfe_tb`) and the four-state reset check bench |
| `model/` | bit-exact Python reference model, its self-test and the vector generator |
| `tests/cases/` | generated vectors (by `model/gen_vectors.py`) and the bad inputs of the project's own checks |
| `constraints/` | one SDC per mode: `func.sdc`, `shift.sdc` |
| `flow/` | synthesis settings and the project's OpenROAD stages after synthesis |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration and the specification's limits (no pending list yet: no whole sign-off run has been made) |
| `doc/` | plan (the specification), interface note, design review, integration notes |
| `runs/` | run table and run records |

## Use

Tools needed: the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3, and
the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every product and is not
committed.

| command | what it does |
|---|---|
| `make ci` | the test command run by CI: model self-test, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the conformance and reset checks |
| `make bench` | sign-off's bench group alone |
| `make vectors` | regenerate `tests/cases/*` from the model |
| `make flow-synth`, `make flow` | the flow up to synthesis, or through detailed placement |
| `make lint` | Verilator lint of the RTL |

## Open items

- Clock trees, routing, GDS and a whole `signoff run` of both modes are the
  next work; until then timing figures are at global placement with ideal
  clocks, and IR drop, DRC, LVS and the front-end XOR are not measured.
- The synthesized size (about 76,000 cells) is over twice the requirements'
  estimate of 33,000. Every allowed halfband length was tried (run 01); the
  multipliers and the double context sets need the cells, and no function was
  cut.
- Every flip-flop without a reset gets its own tie cell (16,792 ties, 7% of
  the standard-cell area).
- Three mutants survive the present draw: the first stage of the `clk_dsp`
  reset synchronizer never reset (the lanes then leave reset one edge earlier,
  and the interface note gives only an upper bound for the sweep), the reset
  value of the datapath's first-slot register inverted, and the input-slot
  flush of a disabled channel stuck off. They have no covering test yet.
- Stepping B (changes (a) and (b)) is not built; the spare groups for change
  (a) are placed.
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
- A trial global route of the detailed placement (run with a denser TopMetal1
  strap pitch than the committed one) found 30 overflowing spots, 20 on Metal5
  and 7 on Metal3, at both mouths of lane 0's north channel between `u_ctx0`
  and `u_ibuf`, and read -1.77 ns of setup with global-route parasitics before
  the clock tree. The flow has no soft blockages in channel mouths yet.
- The core grid has Metal5 straps only over the SRAMs; the logic rows are fed
  from Metal1 rails through stacked vias to the TopMetal1 straps. Its static
  drop has not been analysed.
