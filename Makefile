SHELL := /bin/bash
DESIGN := quillback_dfe
CONFIG := signoff/$(DESIGN).toml
NUM_THREADS ?= 8
export NUM_THREADS

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS := $(SRAM_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v

.PHONY: all ci vectors model-test lint bench function xcheck signoff own-checks spare-coverage-routed eco-slack-routed \
  scan-shift-routed scan-shift scan-shift-bad stepping-b-rtl stepping-b-lint stepping-b-smoke stepping-b-bench \
  stepping-b-bench-on-a stepping-b-synth \
  eco-cells eco-cells-bad clean

all: ci

# REFERENCE MODEL AND VECTORS
# Stepping B's cases are written after stepping A's, because their loss flags are read from them.
vectors:
	python3 model/gen_vectors.py
	python3 model/gen_vectors.py --stepping B

model-test:
	python3 model/test_model.py

# RTL
# The clock gate cell is linted as a black box with its Liberty pins.
lint:
	mkdir -p build/lint
	echo 'module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE); endmodule' > build/lint/sg13g2_slgcp_1.v
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module $(DESIGN) $(RTL) $(SRAM_MODELS) build/lint/sg13g2_slgcp_1.v > build/lint/lint.log 2>&1; status=$$?; grep -E "%(Error|Warning)" build/lint/lint.log | head -40; exit $$status

# SIGN-OFF GROUPS
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

include flow/Makefile.flow

# SCAN SHIFT
SCAN_DESIGN ?= $(FLOW_BUILD)/3_dpl.odb
SCAN_WORK ?= build/scan_shift

# Every chain shifts a pseudo-random sequence from scan_in to scan_out in Icarus, about 9 minutes.
# SCAN_DESIGN may name a later database or a netlist.
scan-shift: $(SCAN_DESIGN)
	python3 scripts/scan_shift.py $(SCAN_DESIGN) $(FLOW_REPORTS)/scan_chains.txt --workdir $(SCAN_WORK)/design

# The shift check must refuse a chain whose listing names a flop that the netlist bypasses.
scan-shift-bad:
	python3 scripts/scan_shift.py tests/cases/scan_bad/quillback_dfe.v tests/cases/scan_bad/scan_chains.txt \
	  --expect-fail tests/cases/scan_bad/expected.txt --workdir $(SCAN_WORK)/bad

# CONTINUOUS INTEGRATION
ci: model-test
	$(MAKE) stepping-b-rtl eco-cells eco-cells-bad stepping-b-bench stepping-b-bench-on-a
	$(MAKE) stepping-b-early
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
	$(MAKE) ci-flow
	signoff run $(CONFIG) --early build/$(DESIGN)/3_scan_stitch.odb --out build/signoff/ci_early
	$(MAKE) conformance-placed conformance-bad
	$(MAKE) spare-coverage-bad
	$(MAKE) eco-slack eco-slack-bad ECO_DB=$(FLOW_BUILD)/3_scan_stitch.odb
	$(MAKE) scan-shift-bad
	$(MAKE) ready-race ready-race-bad
	$(MAKE) xcheck

# SHORT-PULSE RACE CHECK
# The short-pulse test with 3 ns of wire on the inputs of both DSP_READY synchronizers, which
# zero-delay RTL simulation lacks. The bad case feeds the synchronizer from the lane's sweep-done
# level, and must fail.
RACE_WORK := build/ready_race
RACE_FILES = $(SRAM_MODELS) tb/ready_wire_model.sv tb/quillback_dfe_tb.sv

.PHONY: ready-race ready-race-bad
ready-race:
	python3 scripts/ready_race.py --workdir $(RACE_WORK)/design --files $(RTL) $(RACE_FILES)

ready-race-bad:
	$(call patched_copy,$(RACE_WORK)/bad_src,tests/cases/ready_race_bad/ready_direct.patch)
	python3 scripts/ready_race.py --workdir $(RACE_WORK)/bad --expect-fail "$$(cat tests/cases/ready_race_bad/expected.txt)" \
	  --files $(addprefix $(RACE_WORK)/bad_src/,$(RTL)) $(RACE_FILES)

# FOUR-STATE RESET CHECK
xcheck: $(FLOW_NETLIST)
	python3 scripts/reset_xcheck.py $(FLOW_NETLIST) --workdir build/xcheck/netlist
	python3 scripts/reset_xcheck.py tests/cases/xcheck_bad/quillback_dfe.v --expect-fail --workdir build/xcheck/bad

# FULL SIGN-OFF
# Rebuilds stepping A from the checkout to GDS and stepping B from A's final database, runs the command on
# each stepping, then the project's own checks. Every step runs even when one before it fails, and the
# target fails if any did. Stepping A's sign-off runs beside stepping B's build (4 threads), and stepping
# B's beside the own checks, each at SIGNOFF_JOBS jobs with its output in build/signoff/NAME.log; none of
# them writes what another reads.
SIGNOFF_JOBS ?= 6
signoff: flow-gds
	@mkdir -p build/signoff; status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/$(DESIGN) > build/signoff/$(DESIGN).log 2>&1 & a=$$!; \
	$(MAKE) stepping-b-synth || status=1; \
	$(MAKE) stepping-b || status=1; \
	wait $$a || status=1; tail -40 build/signoff/$(DESIGN).log; \
	signoff run signoff/$(DESIGN)_b.toml -j $(SIGNOFF_JOBS) --out build/signoff/$(DESIGN)_b \
	  > build/signoff/$(DESIGN)_b.log 2>&1 & b=$$!; \
	$(MAKE) own-checks || status=1; \
	wait $$b || status=1; tail -40 build/signoff/$(DESIGN)_b.log; \
	exit $$status

# The project's own checks, on the placed and the routed design; each also runs on its bad case.
OWN_CHECKS := conformance conformance-bad xcheck spare-coverage spare-coverage-routed spare-coverage-bad \
  eco-slack-routed eco-slack-bad scan-shift-routed scan-shift-bad handoff-check handoff-check-bad \
  ready-race ready-race-bad front-end-xor front-end-xor-bad spare-coverage-b eco-slack-b stepping-b-wires stepping-b-wires-bad handoff-check-b

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

spare-coverage-routed: $(FLOW_BUILD)/6_final.odb
	$(MAKE) --no-print-directory spare-coverage SPARE_DB=$<

eco-slack-routed: $(FLOW_BUILD)/6_final.odb
	$(MAKE) --no-print-directory eco-slack ECO_DB=$< ECO_SPEF=$(FLOW_BUILD)/6_final.slow.spef

scan-shift-routed: $(FLOW_BUILD)/6_final.odb
	$(MAKE) --no-print-directory scan-shift SCAN_DESIGN=$<

# FRONT-END XOR
# Stepping B is a metal-only respin, so every layer below Metal1 must be as stepping A drew it.
.PHONY: front-end-xor front-end-xor-bad
XOR_A ?= build/$(DESIGN)/6_final.gds
XOR_B ?= build/$(DESIGN)_b/6_final.gds
XOR_WORK ?= build/front_end_xor

front-end-xor:
	$(PYTHON_EXE) scripts/front_end_xor.py $(XOR_A) $(XOR_B)

# The XOR must refuse stepping A with one cell moved, and name exactly the layers the move changed.
front-end-xor-bad:
	@mkdir -p $(XOR_WORK)
	$(PYTHON_EXE) tests/cases/xor_bad/move_instance.py $(XOR_A) $(XOR_WORK)/moved.gds
	@! $(PYTHON_EXE) scripts/front_end_xor.py $(XOR_A) $(XOR_WORK)/moved.gds > $(XOR_WORK)/bad.log 2>&1 \
	  || { cat $(XOR_WORK)/bad.log; echo "front-end XOR passed a moved cell"; exit 1; }
	@cat $(XOR_WORK)/bad.log
	@grep -qF "layers differ ($$(cat tests/cases/xor_bad/expected.txt))" $(XOR_WORK)/bad.log \
	  || { echo "front-end XOR did not name the layers the move changed"; exit 1; }

# ROUTED PICTURE
.PHONY: routed-picture
PICTURE_GDS ?= build/$(DESIGN)/6_final.gds
PICTURE ?= doc/routed.png

routed-picture:
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURE_GDS) $(PICTURE) --def $(PICTURE_GDS:.gds=.def) \
	  --layer-properties $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp $(addprefix --lef ,$(SC_LEF) $(ADDITIONAL_LEFS))

# STEPPING B
# The change patches are applied to a copy of rtl/ and tb/, which stay as stepping A. A patch must apply
# with neither fuzz nor offset, because each maps onto spare cells for exactly the lines it names.
STEPB_BUILD := build/$(DESIGN)_b
STEPB_SRC := $(STEPB_BUILD)/src
STEPB_PATCHES := eco/change_a_rounding.patch eco/change_b_lock_loss.patch
STEPB_BENCH_PATCH := eco/bench_b.patch
STEPB_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design_b.json'))['files']))")

# $(call patched_copy,FOLDER,PATCHES) copies rtl/ and tb/ into FOLDER and applies PATCHES there.
define patched_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb $(1)/
	@for change in $(2); do \
	  patch -d $(1) -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch < $$change > $(1)/patch.log 2>&1; \
	  status=$$?; cat $(1)/patch.log; \
	  if [ $$status -ne 0 ] || grep -qiE 'offset|fuzz|reject|reversed' $(1)/patch.log; then \
	    rm -rf $(1); echo "$$change does not apply cleanly to rtl/"; exit 1; \
	  fi; \
	done
endef

stepping-b-rtl:
	$(call patched_copy,$(STEPB_SRC),$(STEPB_PATCHES) $(STEPB_BENCH_PATCH))
	@python3 -c "import json, sys; a = json.load(open('design.json')); b = json.load(open('design_b.json')); \
	  sys.exit(0 if b['files'] == ['$(STEPB_SRC)/' + name for name in a['files']] else 'design_b.json lists other files than design.json')"
	@for name in $(STEPB_RTL); do test -f $$name || { echo "$$name missing"; exit 1; }; done

# The patched RTL must lint with exactly stepping A's warnings, file paths and line numbers aside.
LINT_MESSAGES = grep -E "%(Error|Warning)" $(1) | sed -E -e 's\#$(STEPB_SRC)/\#\#' -e 's\#build/[a-z_]*/?lint/\#\#' -e 's/:[0-9]+:[0-9]+:/:/' | sort

stepping-b-lint: stepping-b-rtl lint
	mkdir -p $(STEPB_BUILD)/lint
	echo 'module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE); endmodule' > $(STEPB_BUILD)/lint/sg13g2_slgcp_1.v
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module $(DESIGN) $(STEPB_RTL) $(SRAM_MODELS) \
	  $(STEPB_BUILD)/lint/sg13g2_slgcp_1.v > $(STEPB_BUILD)/lint/lint.log 2>&1 || { tail -20 $(STEPB_BUILD)/lint/lint.log; exit 1; }
	@diff <($(call LINT_MESSAGES,build/lint/lint.log)) <($(call LINT_MESSAGES,$(STEPB_BUILD)/lint/lint.log)) \
	  || { echo "stepping B lints with other warnings than stepping A"; exit 1; }
	@echo "stepping B lint: $$(grep -c '%Warning' $(STEPB_BUILD)/lint/lint.log) warnings, the same as stepping A's"

# The stepping A bench on the patched RTL, about 15 minutes at two threads. Its vectors use KP_T of 10 or
# less, where both steppings compute the same terms, so the rounding patch alone must pass every test.
# With both patches a test may stop only at a STATUS read that differs in bits 16 and 17. The bench comes
# from tb/, because the patched copy holds stepping B's bench.
STEPB_SMOKE_TESTS ?= workload reset_dsp reset_hclk repeat alternate settings_in_reset byte_lanes reset_writeback \
  lock_status disabled_channels back_to_back short_events
STEPB_ROUNDING_SRC := $(STEPB_BUILD)/rounding_only

stepping-b-smoke: stepping-b-rtl
	$(call patched_copy,$(STEPB_ROUNDING_SRC),eco/change_a_rounding.patch)
	python3 scripts/stepping_b_smoke.py --src $(STEPB_ROUNDING_SRC) --workdir $(STEPB_BUILD)/smoke_rounding \
	  --files $(SRAM_MODELS) $(patsubst $(STEPB_SRC)/%,$(STEPB_ROUNDING_SRC)/%,$(STEPB_RTL)) --tests $(STEPB_SMOKE_TESTS)
	python3 scripts/stepping_b_smoke.py --src . --workdir $(STEPB_BUILD)/smoke --flags \
	  --files $(SRAM_MODELS) $(STEPB_RTL) --tests $(STEPB_SMOKE_TESTS)

# Stepping B's own bench on the patched RTL: the stepping A tests, adapted where STATUS bits 16 and 17
# differ, and the tests of both changes. About two minutes at two threads.
STEPB_NEW_TESTS := rounding lock_loss loss_same_cycle loss_resets
STEPB_BENCH_TESTS ?= $(STEPB_SMOKE_TESTS) $(STEPB_NEW_TESTS)
STEPB_ON_A := $(STEPB_BUILD)/bench_on_a

stepping-b-bench: stepping-b-rtl
	python3 scripts/stepping_b_bench.py --src $(STEPB_SRC) --workdir $(STEPB_BUILD)/bench \
	  --files $(SRAM_MODELS) $(STEPB_RTL) --tests $(STEPB_BENCH_TESTS)

# The same bench on stepping A's RTL, where each test of the changes must fail for the reason listed.
stepping-b-bench-on-a:
	$(call patched_copy,$(STEPB_ON_A),$(STEPB_BENCH_PATCH))
	python3 scripts/stepping_b_bench.py --src $(STEPB_ON_A) --workdir $(STEPB_BUILD)/bench_on_a_run \
	  --files $(SRAM_MODELS) $(patsubst $(STEPB_SRC)/%,$(STEPB_ON_A)/%,$(STEPB_RTL)) --tests $(STEPB_NEW_TESTS) \
	  --expect-fail tests/cases/b_on_a/expected.txt

# Each change's spare-cell list computes the model's stepping B function; each bad list must fail.
eco-cells:
	python3 scripts/eco_cells.py rounding eco/change_a_rounding.cells
	python3 scripts/eco_cells.py lock_loss eco/change_b_lock_loss.cells

eco-cells-bad:
	@mkdir -p build
	@for change in rounding lock_loss; do \
	  if python3 scripts/eco_cells.py $$change tests/cases/eco_cells_bad/$$change.cells > build/eco_cells_$$change.log 2>&1; then \
	    cat build/eco_cells_$$change.log; echo "eco cells passed the bad $$change list"; exit 1; \
	  fi; \
	  grep -E '^(FAIL|ECO)' build/eco_cells_$$change.log | head -4; \
	  grep -q "^FAIL $$(grep "^$$change:" tests/cases/eco_cells_bad/expected.txt | cut -d' ' -f2-)" build/eco_cells_$$change.log \
	    || { echo "eco cells failed the bad $$change list for another reason"; exit 1; }; \
	done

# Flow synthesis of the patched RTL in a build folder of its own.
stepping-b-synth: stepping-b-rtl
	$(MAKE) flow-synth FLOW_BUILD=$(abspath $(STEPB_BUILD)) VERILOG_FILES="$(abspath $(STEPB_RTL))"

# Stepping B's constraints against its synthesized netlist, for CI. Nothing is placed, so no taps are judged.
.PHONY: stepping-b-early
STEPB_NETLIST := $(STEPB_BUILD)/orfs/results/ihp-sg13g2/$(DESIGN)/base/1_2_yosys.v

stepping-b-early: stepping-b-synth
	signoff run signoff/$(DESIGN)_b.toml --early $(STEPB_NETLIST) --out build/signoff/ci_early_b

# STEPPING B LAYOUT
# Each change is a script on the database before it that reconnects spare cells and routes the changed nets
# globally. The routing step then lays their wires, and the flow's final stage writes B's views.
STEPPING_A_DB ?= build/$(DESIGN)/6_final.odb
STEPB_FLOW := $(abspath $(STEPB_BUILD))
STEPB_ENV = $(FLOW_ENV) REPORT_DIR='$(STEPB_FLOW)/reports'
STEPB_ECO_NETS := $(STEPB_FLOW)/reports/change_a.nets $(STEPB_FLOW)/reports/change_b.nets
STEPB_FINAL = FLOW_BUILD=$(STEPB_FLOW) FLOW_FINAL_IN=$(STEPB_FLOW)/5_route_b.odb NUM_THREADS=$(STEPB_THREADS)

# The router's result depends on its thread count, so stepping B's steps run at a count of their own and
# repeat exactly whatever NUM_THREADS the rest of the build uses.
STEPB_THREADS := 4
STEPB_STEPS := $(addprefix $(STEPB_BUILD)/,5_change_a.odb 5_change_b.odb 5_route_b.odb)
$(STEPB_STEPS): override NUM_THREADS = $(STEPB_THREADS)

# $(call eco_step,SCRIPT,INPUT,OUTPUT,SETTINGS) runs one step of stepping B in openroad.
define eco_step
	@mkdir -p $(STEPB_FLOW)/reports $(STEPB_FLOW)/logs
	@echo "$(notdir $(basename $(3))): openroad, $(NUM_THREADS) threads, log $(STEPB_FLOW)/logs/$(notdir $(basename $(3))).log"
	@rm -f $(3)
	@$(STEPB_ENV) STAGE_IN='$(abspath $(2))' STAGE_OUT='$(abspath $(3:.odb=.part.odb))' $(4) \
	  /usr/bin/time -f '$(notdir $(basename $(3))): %e s, %M KB peak' -o $(STEPB_FLOW)/logs/$(notdir $(basename $(3))).time \
	  $(FLOW_OPENROAD) $(1) > $(STEPB_FLOW)/logs/$(notdir $(basename $(3))).log 2>&1 \
	  || { tail -40 $(STEPB_FLOW)/logs/$(notdir $(basename $(3))).log; exit 1; }
	@mv $(3:.odb=.part.odb) $(3)
	@cat $(STEPB_FLOW)/logs/$(notdir $(basename $(3))).time
endef

$(STEPB_BUILD)/5_change_a.odb: $(STEPPING_A_DB) eco/change_a.tcl eco/spares.tcl eco/change_a_rounding.cells
	$(call eco_step,eco/change_a.tcl,$<,$@,ECO_CELLS=eco/change_a_rounding.cells)

$(STEPB_BUILD)/5_change_b.odb: $(STEPB_BUILD)/5_change_a.odb eco/change_b.tcl eco/spares.tcl eco/change_b_lock_loss.cells
	$(call eco_step,eco/change_b.tcl,$<,$@,ECO_CELLS=eco/change_b_lock_loss.cells)

$(STEPB_BUILD)/5_route_b.odb: $(STEPB_BUILD)/5_change_b.odb eco/route_b.tcl eco/hold_wires.tcl eco/route_held.tcl \
  eco/antenna_guides.tcl
	$(call eco_step,eco/route_b.tcl,$<,$@,ECO_NETS='$(STEPB_ECO_NETS)')

.PHONY: stepping-b stepping-b-changes
stepping-b-changes: $(STEPB_BUILD)/5_change_b.odb

# The final stage counts only the misses on nets that the changes made or rewired.
stepping-b: $(STEPB_BUILD)/5_route_b.odb
	$(MAKE) --no-print-directory $(STEPB_FLOW)/6_final.gds $(STEPB_FINAL) ECO_NETS='$(STEPB_ECO_NETS)'

# Reach of the spares that stepping B leaves free, and the setup slack of the change (a) stage, which the
# rounding increment must keep positive.
.PHONY: spare-coverage-b eco-slack-b

spare-coverage-b:
	$(MAKE) --no-print-directory spare-coverage $(STEPB_FINAL) SPARE_DB=$(STEPB_FLOW)/6_final.odb SPARE_FLAGS=--free

eco-slack-b:
	$(MAKE) --no-print-directory eco-slack $(STEPB_FINAL) ECO_DB=$(STEPB_FLOW)/6_final.odb \
	  ECO_SPEF=$(STEPB_FLOW)/6_final.slow.spef ECO_SLACK_MIN=0

# Stepping B's hand-off views, checked as stepping A's are.
.PHONY: handoff-b handoff-check-b
handoff-b:
	$(MAKE) --no-print-directory handoff HANDOFF_STEPPING=b

handoff-check-b:
	$(MAKE) --no-print-directory handoff-check HANDOFF_STEPPING=b

# Every net that the changes leave keeps stepping A's wires, and every changed net is routed. The router
# moves other wires where the new ones cross them, so a net may differ within one of its workers (7 gcells
# of 7.2 um) of a changed net's wire.
.PHONY: stepping-b-wires stepping-b-wires-bad
WIRE_REACH := 50.4

stepping-b-wires: $(STEPB_BUILD)/5_route_b.odb
	openroad -python -no_splash scripts/wire_compare.py $(STEPPING_A_DB) $< --changed $(STEPB_ECO_NETS) --reach $(WIRE_REACH) \
	  > $(STEPB_BUILD)/logs/wires.log 2>&1; status=$$?; grep -E '^(unchanged|changed|laid|FAIL|WIRES)' $(STEPB_BUILD)/logs/wires.log; \
	  exit $$status

# The comparison must refuse stepping B when the changed nets are not named, and for that reason.
stepping-b-wires-bad: $(STEPB_BUILD)/5_route_b.odb
	@! openroad -python -no_splash scripts/wire_compare.py $(STEPPING_A_DB) $< --reach $(WIRE_REACH) > $(STEPB_BUILD)/logs/wires_bad.log 2>&1 \
	  || { cat $(STEPB_BUILD)/logs/wires_bad.log; echo "wire comparison passed unnamed changes"; exit 1; }
	@grep -E '^(unchanged|FAIL differs|WIRES)' $(STEPB_BUILD)/logs/wires_bad.log | head -4
	@grep -q '^FAIL differs' $(STEPB_BUILD)/logs/wires_bad.log || { echo "wire comparison failed for another reason"; exit 1; }

clean:
	rm -rf build/$(DESIGN) build/$(DESIGN)_b build/signoff
