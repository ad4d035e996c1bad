# SETTINGS
HANDOFF_DIR := build/handoff
HANDOFF_TRIAL := $(HANDOFF_DIR)/trial
HANDOFF_GDS ?= $(BACKEND_DIR)/final_filled.gds
HANDOFF_THREADS ?= 2
HANDOFF_CPUS ?= 0-$(shell expr $(HANDOFF_THREADS) - 1)
HANDOFF_MODES := func shift bist
HANDOFF_CORNERS := slow_1p08V_125C fast_1p32V_m40C
HANDOFF_TECH_LEF := $(BACKEND_PLATFORM)/lef/sg13g2_tech.lef
HANDOFF_SUMS := $(HANDOFF_DIR)/sums
HANDOFF_ENV := FLOW_OUT=$(FLOW_DIR) BACKEND_OUT=$(BACKEND_DIR) HANDOFF_OUT=$(HANDOFF_DIR) HANDOFF_TRIAL=$(HANDOFF_TRIAL)
HANDOFF_OPENROAD := taskset -c $(HANDOFF_CPUS) openroad -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_TCL := flow/settings.tcl flow/handoff_settings.tcl

# A view is made again when the hash of its inputs changes, as in the flow: each view's .sum under sums/ is
# rewritten only then. The final database is hashed once for all views.
handoff_sum = mkdir -p $(dir $@) && sha256sum $(filter-out flow-always,$^) > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
HANDOFF_FINAL := $(HANDOFF_SUMS)/final.sum
# The sums that pattern rules make are kept: make would delete them as intermediate files, and each view would
# then be made again on the next call.
.PRECIOUS: $(foreach view,rxfp_%.spef rxfp_%.sdc rxfp_%.raw.lib rxfp_%.lib block_%.tsv top_%.tsv,$(HANDOFF_SUMS)/$(view).sum)

$(HANDOFF_SUMS)/final.sum: $(BACKEND_DIR)/finish.done $(BACKEND_DIR)/final.odb $(BACKEND_DIR)/final.spef flow-always
	@$(handoff_sum)

# The short corner name of each Liberty corner, as the OpenROAD scripts take it.
handoff_short = $(firstword $(subst _, ,$(1)))

handoff_log = $(HANDOFF_DIR)/logs/$(1).log
handoff_run = env $(HANDOFF_ENV) $(3) $(HANDOFF_OPENROAD) flow/$(1).tcl > $(call handoff_log,$(2)) 2>&1 || \
  { tail -20 $(call handoff_log,$(2)); exit 1; }

HANDOFF_VIEWS := $(HANDOFF_DIR)/rxfp.gds $(HANDOFF_DIR)/rxfp.lef $(HANDOFF_DIR)/rxfp.v $(HANDOFF_DIR)/rxfp_power.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rxfp_$(corner).lib $(HANDOFF_DIR)/rxfp_$(corner)_early.lib \
  $(HANDOFF_DIR)/rxfp_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/rxfp_$(mode).sdc) $(HANDOFF_DIR)/rxfp_pins.tsv

.PHONY: handoff handoff-check handoff-check-bad
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rxfp_$(corner).raw.lib)

handoff: $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/logs $(HANDOFF_TRIAL) $(HANDOFF_DIR)/trial_bad:
	mkdir -p $@

# LAYOUT, NETLISTS AND PARASITICS
# Copies, not links: the flow rewrites its files in place.
$(HANDOFF_SUMS)/rxfp.gds.sum: $(BACKEND_DIR)/gds.done $(HANDOFF_GDS) flow-always
	@$(handoff_sum)
$(HANDOFF_DIR)/rxfp.gds: $(HANDOFF_SUMS)/rxfp.gds.sum | $(HANDOFF_DIR)/logs
	cp $(HANDOFF_GDS) $@

$(HANDOFF_SUMS)/rxfp.v.sum: $(BACKEND_DIR)/finish.done $(BACKEND_DIR)/final.v flow-always
	@$(handoff_sum)
$(HANDOFF_DIR)/rxfp.v: $(HANDOFF_SUMS)/rxfp.v.sum | $(HANDOFF_DIR)/logs
	cp $(BACKEND_DIR)/final.v $@

$(HANDOFF_SUMS)/rxfp_power.v.sum: $(BACKEND_DIR)/finish.done $(BACKEND_DIR)/final_power.v flow-always
	@$(handoff_sum)
$(HANDOFF_DIR)/rxfp_power.v: $(HANDOFF_SUMS)/rxfp_power.v.sum | $(HANDOFF_DIR)/logs
	cp $(BACKEND_DIR)/final_power.v $@

# The flow extracts with one rule set at nominal; each corner's copy carries the corner's capacitance unit.
$(HANDOFF_SUMS)/rxfp_%.spef.sum: $(HANDOFF_FINAL) flow/handoff_spef.tcl $(HANDOFF_TCL) flow-always
	@$(handoff_sum)
$(HANDOFF_DIR)/rxfp_%.spef: $(HANDOFF_SUMS)/rxfp_%.spef.sum | $(HANDOFF_DIR)/logs
	$(call handoff_run,handoff_spef,spef_$*,HANDOFF_CORNER=$(call handoff_short,$*) HANDOFF_SPEF=$@)

# CONSTRAINTS
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rxfp_$(corner).spef)

$(HANDOFF_SUMS)/rxfp_%.sdc.sum: $(HANDOFF_FINAL) $(HANDOFF_SPEFS) $(BACKEND_SDC) flow/handoff_sdc.tcl $(HANDOFF_TCL) \
  flow-always
	@$(handoff_sum)
$(HANDOFF_DIR)/rxfp_%.sdc: $(HANDOFF_SUMS)/rxfp_%.sdc.sum | $(HANDOFF_DIR)/logs
	$(call handoff_run,handoff_sdc,sdc_$*,HANDOFF_MODE=$*)

# ABSTRACT
$(HANDOFF_SUMS)/rxfp.raw.lef.sum: $(HANDOFF_FINAL) flow/handoff_abstract.tcl flow-always
	@$(handoff_sum)
$(HANDOFF_DIR)/rxfp.raw.lef: $(HANDOFF_SUMS)/rxfp.raw.lef.sum | $(HANDOFF_DIR)/logs
	$(call handoff_run,handoff_abstract,abstract,)

$(HANDOFF_SUMS)/rxfp.lef.sum: $(HANDOFF_DIR)/rxfp.raw.lef scripts/handoff_lef.py flow-always
	@$(handoff_sum)
$(HANDOFF_DIR)/rxfp.lef: $(HANDOFF_SUMS)/rxfp.lef.sum
	python3 scripts/handoff_lef.py $(HANDOFF_DIR)/rxfp.raw.lef $(HANDOFF_TECH_LEF) $@

# TIMING MODELS
# One OpenROAD session a corner. The reference pins of the functional SDC are measured there too.
$(HANDOFF_SUMS)/rxfp_%.raw.lib.sum: $(HANDOFF_FINAL) $(HANDOFF_DIR)/rxfp_%.spef $(BACKEND_SDC) \
  $(HANDOFF_DIR)/rxfp_func.sdc flow/handoff_model.tcl $(HANDOFF_TCL) flow-always
	@$(handoff_sum)
$(HANDOFF_DIR)/rxfp_%.raw.lib: $(HANDOFF_SUMS)/rxfp_%.raw.lib.sum | $(HANDOFF_DIR)/logs
	$(call handoff_run,handoff_model,model_$*,HANDOFF_CORNER=$(call handoff_short,$*))

# The tool leaves out the derates, so every arc is replaced by the block's derated time measured in the same session.
# Liberty holds one delay a clock-to-output arc, so the late delays go to the library for max analysis and the
# early ones to the _early library for min analysis.
$(HANDOFF_SUMS)/rxfp_%.lib.sum: $(HANDOFF_DIR)/rxfp_%.raw.lib $(HANDOFF_DIR)/rxfp.lef $(HANDOFF_FINAL) \
  $(HANDOFF_DIR)/rxfp_func.sdc scripts/handoff_liberty.py flow-always
	@$(handoff_sum)
$(HANDOFF_DIR)/rxfp_%.lib: $(HANDOFF_SUMS)/rxfp_%.lib.sum
	python3 scripts/handoff_liberty.py $(HANDOFF_DIR)/rxfp_$*.raw.lib $(HANDOFF_DIR)/rxfp.lef $@ --early $(HANDOFF_DIR)/rxfp_$*_early.lib \
	  --source $(BACKEND_DIR)/final.odb --arcs $(HANDOFF_DIR)/rxfp_$*_arcs.tsv --sdc $(HANDOFF_DIR)/rxfp_func.sdc \
	  > $(call handoff_log,liberty_$*)

$(HANDOFF_DIR)/rxfp_%_early.lib: $(HANDOFF_DIR)/rxfp_%.lib
	test -s $@

# PIN ORDER
$(HANDOFF_SUMS)/rxfp_pins.tsv.sum: $(HANDOFF_FINAL) $(HANDOFF_DIR)/rxfp_func.sdc scripts/handoff_pins.py flow-always
	@$(handoff_sum)
$(HANDOFF_DIR)/rxfp_pins.tsv: $(HANDOFF_SUMS)/rxfp_pins.tsv.sum
	taskset -c $(HANDOFF_CPUS) $(FLOW_PYTHON) scripts/handoff_pins.py $(BACKEND_DIR)/final.odb \
	  $(HANDOFF_DIR)/rxfp_func.sdc $@ > $(call handoff_log,pins) 2>&1 || { cat $(call handoff_log,pins); exit 1; }

# TRIAL ASSEMBLY
# The block's own timing of its port paths, from its constraints on the final database, one session a corner.
$(HANDOFF_SUMS)/block_%.tsv.sum: $(HANDOFF_FINAL) $(HANDOFF_SPEFS) $(BACKEND_SDC) flow/handoff_block.tcl \
  $(HANDOFF_TCL) flow-always
	@$(handoff_sum)
$(HANDOFF_TRIAL)/block_%.tsv: $(HANDOFF_SUMS)/block_%.tsv.sum | $(HANDOFF_TRIAL) $(HANDOFF_DIR)/logs
	$(call handoff_run,handoff_block,block_$*,HANDOFF_CORNER=$*)

$(HANDOFF_SUMS)/top.v.sum: $(HANDOFF_DIR)/rxfp.lef $(HANDOFF_DIR)/rxfp_func.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rxfp_$(corner).lib) scripts/handoff_top.py flow-always
	@$(handoff_sum)
$(HANDOFF_TRIAL)/top.v: $(HANDOFF_SUMS)/top.v.sum | $(HANDOFF_TRIAL)
	python3 scripts/handoff_top.py $(HANDOFF_DIR)/rxfp.lef $(HANDOFF_DIR)/rxfp_func.sdc --netlist $@ \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF_DIR)/rxfp_$(corner)_clocks.tsv \
	  $(HANDOFF_TRIAL)/top_$(call handoff_short,$(corner)).sdc)

$(HANDOFF_SUMS)/top_%.tsv.sum: $(HANDOFF_TRIAL)/top.v $(HANDOFF_VIEWS) flow/handoff_trial.tcl $(HANDOFF_TCL) flow-always
	@$(handoff_sum)
$(HANDOFF_TRIAL)/top_%.tsv: $(HANDOFF_SUMS)/top_%.tsv.sum
	$(call handoff_run,handoff_trial,trial_$*,HANDOFF_CORNER=$* HANDOFF_LEF=$(HANDOFF_DIR)/rxfp.lef HANDOFF_PINS=lef_pins.tsv)

HANDOFF_CHECK_VIEWS := $(foreach view,$(HANDOFF_VIEWS),--view $(view))
# The GDS is current when each stage that led to it recorded the hashes of the present inputs.
HANDOFF_GDS_SUM := --sums $(BACKEND_DIR)/gds.sum $(BACKEND_DIR)/final.def flow/gds.py
ifeq ($(HANDOFF_GDS),$(BACKEND_DIR)/final_filled.gds)
HANDOFF_FILL_SUM := --sums $(BACKEND_DIR)/fill.sum $(BACKEND_DIR)/final.gds flow/fill.py
endif
HANDOFF_CHECK := python3 scripts/handoff_check.py --def $(BACKEND_DIR)/final.def --gds-source $(HANDOFF_GDS) \
  $(HANDOFF_FILL_SUM) --sdc $(HANDOFF_DIR)/rxfp_func.sdc \
  $(HANDOFF_CHECK_VIEWS) $(foreach corner,slow fast,--timing $(corner) $(HANDOFF_TRIAL)/block_$(corner).tsv \
  $(HANDOFF_TRIAL)/top_$(corner).tsv)

handoff-check: $(foreach corner,slow fast,$(HANDOFF_TRIAL)/block_$(corner).tsv $(HANDOFF_TRIAL)/top_$(corner).tsv)
	$(HANDOFF_CHECK) $(HANDOFF_GDS_SUM) --lef-pins $(HANDOFF_TRIAL)/lef_pins.tsv \
	  --output $(HANDOFF_TRIAL)/report.txt

# The check must fail on a LEF with one pin removed and one moved by a track, and on GDS stage hashes that
# record another DEF.
handoff-check-bad: $(foreach corner,slow fast,$(HANDOFF_TRIAL)/block_$(corner).tsv $(HANDOFF_TRIAL)/top_$(corner).tsv) \
  | $(HANDOFF_DIR)/trial_bad
	python3 scripts/handoff_lef.py $(HANDOFF_DIR)/rxfp.raw.lef $(HANDOFF_TECH_LEF) $(HANDOFF_DIR)/trial_bad/rxfp.lef \
	  --apply tests/cases/handoff_lef_bad.json
	$(call handoff_run,handoff_trial,trial_bad,HANDOFF_TRIAL=$(HANDOFF_DIR)/trial_bad \
	  HANDOFF_LEF=$(HANDOFF_DIR)/trial_bad/rxfp.lef HANDOFF_PINS=lef_pins.tsv)
	! $(HANDOFF_CHECK) --sums tests/cases/handoff_gds_bad.sum $(BACKEND_DIR)/final.def flow/gds.py \
	  --lef-pins $(HANDOFF_DIR)/trial_bad/lef_pins.tsv \
	  --output $(HANDOFF_DIR)/trial_bad/report.txt > /dev/null
	grep -q 'FAIL .* missing from the LEF: rx_data\[7\]' $(HANDOFF_DIR)/trial_bad/report.txt
	grep -q 'FAIL .* differ in direction, use, layer or shape: gfp_valid' $(HANDOFF_DIR)/trial_bad/report.txt
	grep -q 'FAIL .* is stale: tests/cases/handoff_gds_bad.sum records $(BACKEND_DIR)/final.def as' \
	  $(HANDOFF_DIR)/trial_bad/report.txt
	grep -q 'HANDOFF CHECK FAIL' $(HANDOFF_DIR)/trial_bad/report.txt
