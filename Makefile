SHELL := /bin/bash
DESIGN := quillback_dfe
CONFIG := signoff/$(DESIGN).toml
NUM_THREADS ?= 8
export NUM_THREADS

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: all ci vectors model-test lint bench function early conformance signoff clean

all: ci

# REFERENCE MODEL AND VECTORS
vectors:
	python3 model/gen_vectors.py

model-test:
	python3 model/test_model.py

# RTL
lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module $(DESIGN) $(RTL) $(SRAM_MODELS) $(CELL_MODELS) 2>&1 | tee build/lint.log | grep -E "%Error" && exit 1 || true

# SIGN-OFF GROUPS
bench:
	signoff run $(CONFIG) --only lock,design,bench

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants

include flow/Makefile.flow

# CONTINUOUS INTEGRATION
ci: model-test
	signoff run $(CONFIG) --only lock,design,bench,mutants
	$(MAKE) ci-flow
	signoff run $(CONFIG) --early build/$(DESIGN)/3_gpl.odb
	$(MAKE) conformance

clean:
	rm -rf build/$(DESIGN) build/signoff
