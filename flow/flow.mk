# SETTINGS
FLOW_DIR := build/flow
FLOW_THREADS := 8
FLOW_OPENROAD := env FLOW_THREADS=$(FLOW_THREADS) openroad -no_init -threads $(FLOW_THREADS) -exit
FLOW_PYTHON := openroad -python
FLOW_RTL ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("files", [])))' 2>/dev/null),$(wildcard rtl/*.sv))
FLOW_RTL_FOUND = $(wildcard $(FLOW_RTL))
FLOW_SDC := $(wildcard constraints/*.sdc constraints/*.tcl)

# A stage reruns when the hash of its inputs changes. The .sum file is rewritten only then, so its time stamp
# stands for the content of the inputs and not for their last touch.
flow_sum = mkdir -p $(FLOW_DIR)/reports && sha256sum $(1) > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# An STA warning about an object that is not found means a constraint that matches nothing.
flow_unmatched = ! grep -E '\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(1)

# Wall time and peak memory of each stage go to reports/times.txt.
flow_time = /usr/bin/time -a -o $(FLOW_DIR)/reports/times.txt -f "$(1) %e s %M kB"

.PHONY: synth floorplan pdn gpl place place-congestion flow-check flow-check-bad flow-clean flow-always

synth: $(FLOW_DIR)/synth.done
floorplan: $(FLOW_DIR)/floorplan.done
pdn: $(FLOW_DIR)/pdn.done
gpl: $(FLOW_DIR)/gpl.done
place: $(FLOW_DIR)/place.done

# SYNTHESIS
# A file that design.json still lists after it was deleted is left out of the hash. Synthesis then stops on
# the missing module if the RTL still uses it.
$(FLOW_DIR)/synth.sum: flow-always
	@$(call flow_sum,flow/synth.tcl $(FLOW_RTL_FOUND))

$(FLOW_DIR)/synth.done: $(FLOW_DIR)/synth.sum
	$(call flow_time,synth) env FLOW_OUT=$(FLOW_DIR) FLOW_RTL="$(FLOW_RTL_FOUND)" yosys -c flow/synth.tcl \
	  > $(FLOW_DIR)/synth.log 2>&1 || \
	  { tail -20 $(FLOW_DIR)/synth.log; exit 1; }
	touch $@

# FLOORPLAN
$(FLOW_DIR)/floorplan.sum: $(FLOW_DIR)/synth.done flow-always
	@$(call flow_sum,flow/settings.tcl flow/floorplan.tcl $(FLOW_DIR)/synth.v)

$(FLOW_DIR)/floorplan.done: $(FLOW_DIR)/floorplan.sum
	$(call flow_time,floorplan) env FLOW_OUT=$(FLOW_DIR) $(FLOW_OPENROAD) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 || \
	  { tail -20 $(FLOW_DIR)/floorplan.log; exit 1; }
	$(FLOW_PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/floorplan.odb > $(FLOW_DIR)/reports/floorplan_check.txt 2>&1 || \
	  { cat $(FLOW_DIR)/reports/floorplan_check.txt; exit 1; }
	touch $@

# POWER GRID
$(FLOW_DIR)/pdn.sum: $(FLOW_DIR)/floorplan.done flow-always
	@$(call flow_sum,flow/settings.tcl flow/pdn.tcl flow/supply_pins.tcl $(FLOW_DIR)/floorplan.odb)

$(FLOW_DIR)/pdn.done: $(FLOW_DIR)/pdn.sum
	$(call flow_time,pdn) env FLOW_OUT=$(FLOW_DIR) $(FLOW_OPENROAD) flow/pdn.tcl > $(FLOW_DIR)/pdn.log 2>&1 || \
	  { tail -20 $(FLOW_DIR)/pdn.log; exit 1; }
	touch $@

# GLOBAL PLACEMENT AND LEGALISATION
$(FLOW_DIR)/gpl.sum: $(FLOW_DIR)/pdn.done flow-always
	@$(call flow_sum,flow/settings.tcl flow/fanout.tcl flow/place.tcl $(FLOW_SDC) $(FLOW_DIR)/pdn.odb)

$(FLOW_DIR)/gpl.done: $(FLOW_DIR)/gpl.sum $(FLOW_DIR)/check.sum
	$(call flow_time,gpl) env FLOW_OUT=$(FLOW_DIR) PLACE_STEP=global $(FLOW_OPENROAD) flow/place.tcl \
	  > $(FLOW_DIR)/gpl.log 2>&1 || { tail -20 $(FLOW_DIR)/gpl.log; exit 1; }
	@$(call flow_unmatched,$(FLOW_DIR)/gpl.log) || { echo "constraints match nothing, see $(FLOW_DIR)/gpl.log"; exit 1; }
	$(FLOW_PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/gpl.odb > $(FLOW_DIR)/reports/gpl_check.txt 2>&1 || \
	  { cat $(FLOW_DIR)/reports/gpl_check.txt; exit 1; }
	touch $@

# REPAIR, TIMING AND DETAILED PLACEMENT
$(FLOW_DIR)/place.sum: $(FLOW_DIR)/gpl.done flow-always
	@$(call flow_sum,flow/settings.tcl flow/fanout.tcl flow/place.tcl $(FLOW_SDC) $(FLOW_DIR)/gpl.odb)

$(FLOW_DIR)/place.done: $(FLOW_DIR)/place.sum
	$(call flow_time,place) env FLOW_OUT=$(FLOW_DIR) PLACE_STEP=repair $(FLOW_OPENROAD) flow/place.tcl \
	  > $(FLOW_DIR)/place.log 2>&1 || { tail -20 $(FLOW_DIR)/place.log; exit 1; }
	@$(call flow_unmatched,$(FLOW_DIR)/place.log) || { echo "constraints match nothing, see $(FLOW_DIR)/place.log"; exit 1; }
	$(FLOW_PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/place.odb > $(FLOW_DIR)/reports/place_check.txt 2>&1 || \
	  { cat $(FLOW_DIR)/reports/place_check.txt; exit 1; }
	touch $@

# GLOBAL ROUTING OF THE PLACEMENT
# Judges a floorplan or placement change at global routing, before scan and the tree: the router's overflow per
# layer in place_congestion.log, and the overflow per floorplan region in reports/place_congestion.txt.
place-congestion: $(FLOW_DIR)/place_congestion.done

$(FLOW_DIR)/place_congestion.sum: $(FLOW_DIR)/place.done flow-always
	@$(call flow_sum,flow/settings.tcl flow/place_congestion.tcl flow/congestion_regions.py $(FLOW_SDC) $(FLOW_DIR)/place.odb)

$(FLOW_DIR)/place_congestion.done: $(FLOW_DIR)/place_congestion.sum
	$(call flow_time,place_congestion) env FLOW_OUT=$(FLOW_DIR) $(FLOW_OPENROAD) flow/place_congestion.tcl \
	  > $(FLOW_DIR)/place_congestion.log 2>&1 || { tail -20 $(FLOW_DIR)/place_congestion.log; exit 1; }
	python3 flow/congestion_regions.py $(FLOW_DIR)/reports/place_congestion.rpt $(FLOW_DIR)/reports/floorplan.txt \
	  > $(FLOW_DIR)/reports/place_congestion.txt
	touch $@

$(FLOW_DIR)/check.sum: flow-always
	@$(call flow_sum,scripts/check_floorplan.py signoff/rxfp.limits.toml)

# CHECKS
flow-check: $(FLOW_DIR)/gpl.done
	$(FLOW_PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/gpl.odb

# The check must fail on a floorplan with a turned bank, a narrowed channel, a pin on the wrong edge and a pin on
# its own edge but in front of a macro, and on a placement with one cell of a pointer macro's pin behind it.
flow-check-bad: $(FLOW_DIR)/floorplan.done $(FLOW_DIR)/gpl.done
	! $(FLOW_PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/floorplan.odb --apply tests/cases/floorplan_bad.json \
	  > $(FLOW_DIR)/reports/floorplan_check_bad.txt 2>&1
	grep -q 'FLOORPLAN CHECK FAIL' $(FLOW_DIR)/reports/floorplan_check_bad.txt
	grep -q '^pin windows *FAIL .*pready at 1300' $(FLOW_DIR)/reports/floorplan_check_bad.txt
	! $(FLOW_PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/gpl.odb --apply tests/cases/pin_fronts_bad.json \
	  > $(FLOW_DIR)/reports/gpl_check_bad.txt 2>&1
	grep -q '^pin fronts *FAIL  1 of ' $(FLOW_DIR)/reports/gpl_check_bad.txt

flow-clean:
	rm -rf $(FLOW_DIR)/*.done $(FLOW_DIR)/*.sum $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.log $(FLOW_DIR)/synth.v $(FLOW_DIR)/reports
