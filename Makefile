SHELL := /bin/bash
.DEFAULT_GOAL := ci

include flow/flow.mk
-include flow/backend.mk

SIGNOFF_CONFIG := signoff/rxfp.toml
SIGNOFF_JOBS := 12
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

.PHONY: lint reference model bench function early ci

# RTL LINT
lint:
	mkdir -p build/lint
	printf 'module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);\nendmodule\n' > build/lint/cell_stub.v
	verilator --lint-only -Wno-fatal -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-MULTITOP -DFUNCTIONAL \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  build/lint/cell_stub.v $(RTL) --top-module rxfp > build/lint/lint.log 2>&1
	! grep -A3 -E '^%(Warning|Error)[^:]*: rtl/' build/lint/lint.log

# REFERENCE MODEL
reference:
	python3 -m pytest -q tests

# PROTOCOL MODELS (outside CI)
model:
	$(MAKE) -C model/murphi

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# CONSTRAINTS ON THE PLACED DESIGN
early: gpl
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/gpl.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# CONTINUOUS INTEGRATION
ci: reference lint function gpl early
	$(MAKE) flow-check-bad
