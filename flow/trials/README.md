# Trials

Changes tried on a stage outside the flow, kept so that a result in a run record can be rebuilt. None is
part of the flow until it is applied to `flow/scripts/` and built into a layout.

- `4_cts_late_gates_sram_taps.patch`: the tree stage with late gated branches moved up the tree (gate
  clock pin to an earlier net of the tree above the gates, bare gate-tree buffers taken out) and each SRAM
  clock buffer standing at its tap. Run 17 record, "Tree-stage trials on run 17's placement": applied to
  `flow/scripts/4_cts.tcl` of commit 692e8c9 and run as the tree stage on run 17's `3_dpl.odb` with the
  stage's settings and 3 threads (`openroad -threads 3 -exit 4_cts.tcl` with the environment that
  `make -n flow-gds` prints for `4_cts`, `STAGE_OUT` and `REPORT_DIR` pointed elsewhere).
