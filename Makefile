SHELL := /bin/bash
# A check piped into tee must still fail the recipe.
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := ci

include flow/flow.mk
-include flow/backend.mk
-include flow/handoff.mk

SIGNOFF_CONFIG := signoff/rxfp.toml
SIGNOFF_JOBS := 12
# The whole run on the routed design: at 12 jobs, with the kit's extra rule decks, its deck and LVS jobs beside the
# sign-off process (18 GB) overran the machine's 47 GB and the kernel ended it. Without the extra decks, 8 jobs
# ended in 2 h 45 min (run fourth-full-pass), filling the 47 GB and 2.8 GB of a 16 GB swap file at the peak.
SIGNOFF_FULL_JOBS := 8
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

.PHONY: lint reference model bench function early ci ci-function ci-flow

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# CONSTRAINTS ON THE PLACED DESIGN
early: gpl
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/gpl.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# CONTINUOUS INTEGRATION
# The function checks and the flow share no file, so they run side by side on the CI machine's 15 cores. The
# function checks take more than twice as long, so they get 13 sign-off jobs and the flow 2 threads. Each
# part's wall time goes to build/ci/times.txt.
CI_FUNCTION_JOBS := 13
CI_FLOW_THREADS := 2
ci_time = /usr/bin/time -a -o build/ci/times.txt -f "$(1) %e s"

ci:
	rm -rf build/ci && mkdir -p build/ci
	$(call ci_time,reference) $(MAKE) reference
	$(call ci_time,lint) $(MAKE) lint
	status=0; $(MAKE) -j 2 --output-sync=target ci-function ci-flow || status=1; \
	  cat build/ci/times.txt $(FLOW_DIR)/reports/times.txt; exit $$status

build/ci:
	mkdir -p $@

ci-function: | build/ci
	$(call ci_time,function) $(MAKE) function SIGNOFF_JOBS=$(CI_FUNCTION_JOBS)

ci-flow: | build/ci
	$(call ci_time,gpl) $(MAKE) gpl FLOW_THREADS=$(CI_FLOW_THREADS)
	$(call ci_time,early) $(MAKE) early FLOW_THREADS=$(CI_FLOW_THREADS) SIGNOFF_JOBS=$(CI_FLOW_THREADS)
	$(call ci_time,flow-check-bad) $(MAKE) flow-check-bad

# WHOLE SIGN-OFF
# Every stage to GDS, the sign-off command in every mode, then the project's own checks on the final views.
# Each own check is its own target and is also run once on an input that must fail. make -k runs every check
# whatever the others give, and the recipe fails if the sign-off command or any check failed.
OWN_CHECKS := own-floorplan own-spares own-decap own-shift own-xcheck own-loopback
OWN_CHECKS_BAD := own-spares-bad own-decap-bad own-shift-bad own-xcheck-bad own-loopback-bad

.PHONY: signoff own-checks own-checks-bad $(OWN_CHECKS) $(OWN_CHECKS_BAD)

signoff: fill
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_FULL_JOBS) --out build/signoff/full || status=1; \
	  $(MAKE) -k own-checks own-checks-bad || status=1; exit $$status

own-checks: $(OWN_CHECKS)
own-checks-bad: $(OWN_CHECKS_BAD)

build/own:
	mkdir -p build/own

own-floorplan: $(BACKEND_DIR)/gds.done | build/own
	$(FLOW_PYTHON) scripts/check_floorplan.py $(BACKEND_DIR)/final.odb --require-chains | tee build/own/floorplan.txt

own-spares: $(BACKEND_DIR)/gds.done | build/own
	$(FLOW_PYTHON) scripts/check_spares.py $(BACKEND_DIR)/final.odb | tee build/own/spares.txt

own-decap: $(BACKEND_DIR)/gds.done | build/own
	$(FLOW_PYTHON) scripts/check_decap.py $(BACKEND_DIR)/final.odb | tee build/own/decap.txt

own-shift: $(BACKEND_DIR)/gds.done | build/own
	python3 scripts/scan_shift_sim.py --netlist $(BACKEND_DIR)/final.v --chains $(BACKEND_DIR)/scan_chains.tsv \
	  --work build/own/shift | tee build/own/shift.txt

own-xcheck: | build/own
	python3 scripts/xcheck_sim.py --work build/own/xcheck | tee build/own/xcheck.txt

own-loopback: $(BACKEND_DIR)/gds.done | build/own
	python3 scripts/check_loopback.py $(BACKEND_DIR)/final.v | tee build/own/loopback.txt

own-spares-bad: $(BACKEND_DIR)/gds.done | build/own
	! $(FLOW_PYTHON) scripts/check_spares.py $(FLOW_DIR)/place.odb > build/own/spares_bad.txt

own-decap-bad: $(BACKEND_DIR)/gds.done | build/own
	! $(FLOW_PYTHON) scripts/check_decap.py $(FLOW_DIR)/place.odb > build/own/decap_bad.txt

own-shift-bad: $(BACKEND_DIR)/gds.done | build/own
	! python3 scripts/scan_shift_sim.py --netlist $(BACKEND_DIR)/final.v --chains $(BACKEND_DIR)/scan_chains.tsv \
	  --work build/own/shift_bad --shorten 1 > build/own/shift_bad.txt

own-xcheck-bad: | build/own
	! python3 scripts/xcheck_sim.py --work build/own/xcheck_bad --no-reset > build/own/xcheck_bad.txt

own-loopback-bad: | build/own
	! python3 scripts/check_loopback.py tests/cases/loopback_bad.v > build/own/loopback_bad.txt

# LAYOUT PICTURE
# doc/layout.png is generated from a database by these two scripts: make picture PICTURE_DB=build/flow/place.odb.
# PICTURE_CONGESTION, a global router's congestion report, adds its overflowing gcells in red.
PICTURE_DB ?= $(BACKEND_DIR)/final.odb
PICTURE_CONGESTION ?= $(BACKEND_DIR)/reports/route_congestion.rpt

.PHONY: picture

picture:
	mkdir -p build/picture
	$(FLOW_PYTHON) scripts/layout_boxes.py $(PICTURE_DB) build/picture/boxes.txt $(PICTURE_CONGESTION)
	$$PYTHON_EXE scripts/layout_picture.py build/picture/boxes.txt doc/layout.png
