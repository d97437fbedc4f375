SHELL := /bin/bash
DESIGN := quillback_dfe
CONFIG := signoff/$(DESIGN).toml
NUM_THREADS ?= 8
export NUM_THREADS

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS := $(SRAM_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v

.PHONY: all ci vectors model-test lint bench function xcheck signoff own-checks clean

all: ci

# REFERENCE MODEL AND VECTORS
vectors:
	python3 model/gen_vectors.py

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

# CONTINUOUS INTEGRATION
ci: model-test
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
	$(MAKE) ci-flow
	signoff run $(CONFIG) --early build/$(DESIGN)/3_scan_stitch.odb --out build/signoff/ci_early
	$(MAKE) conformance-placed conformance-bad
	$(MAKE) xcheck

# FOUR-STATE RESET CHECK
xcheck: $(FLOW_NETLIST)
	python3 scripts/reset_xcheck.py $(FLOW_NETLIST) --workdir build/xcheck/netlist
	python3 scripts/reset_xcheck.py tests/cases/xcheck_bad/quillback_dfe.v --expect-fail --workdir build/xcheck/bad

# FULL SIGN-OFF
# Rebuilds the block from the checkout to GDS, runs the command on every check, then the project's own
# checks. Every step runs even when one before it fails, and the target fails if any did.
signoff: flow-gds
	@status=0; \
	signoff run $(CONFIG) --out build/signoff/$(DESIGN) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

clean:
	rm -rf build/$(DESIGN) build/signoff
