# SETTINGS
BACKEND_DIR := build/backend
BACKEND_THREADS ?= 8
BACKEND_CPUS ?= 0-$(shell expr $(BACKEND_THREADS) - 1)
BACKEND_SDC_FILE ?= constraints/func.sdc
BACKEND_ENV := FLOW_OUT=$(FLOW_DIR) BACKEND_OUT=$(BACKEND_DIR) BACKEND_THREADS=$(BACKEND_THREADS) \
  BACKEND_SDC=$(BACKEND_SDC_FILE)
BACKEND_OPENROAD := env $(BACKEND_ENV) taskset -c $(BACKEND_CPUS) openroad -no_init -threads $(BACKEND_THREADS) -exit
BACKEND_SDC := $(wildcard constraints/*.sdc constraints/*.tcl)
BACKEND_PDK := $(PDK_ROOT)/ihp-sg13g2
BACKEND_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
BACKEND_MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist

# A stage reruns when the hash of its inputs changes, as in the front of the flow.
backend_sum = mkdir -p $(BACKEND_DIR)/reports && sha256sum $(1) > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Wall time, peak memory and threads of each stage go to reports/times.txt.
backend_run = /usr/bin/time -a -o $(BACKEND_DIR)/reports/times.txt -f "$(1) %e s %M kB $(BACKEND_THREADS) threads" \
  $(BACKEND_OPENROAD) flow/$(1).tcl > $(BACKEND_DIR)/$(1).log 2>&1 || { tail -20 $(BACKEND_DIR)/$(1).log; exit 1; }

.PHONY: scan cts grt route eco postroute finish gds fill backend-check clock-sinks clock-depth layer-capacitance

scan: $(BACKEND_DIR)/scan.done
cts: $(BACKEND_DIR)/cts.done
grt: $(BACKEND_DIR)/grt.done
route: $(BACKEND_DIR)/route.done
eco: $(BACKEND_DIR)/eco.done
postroute: $(BACKEND_DIR)/postroute.done
finish: $(BACKEND_DIR)/finish.done
gds: $(BACKEND_DIR)/gds.done
fill: $(BACKEND_DIR)/fill.done

# SCAN STITCHING
$(BACKEND_DIR)/scan.sum: $(FLOW_DIR)/place.done flow-always
	@$(call backend_sum,flow/settings.tcl flow/scan.tcl $(BACKEND_SDC) $(FLOW_DIR)/place.odb)

$(BACKEND_DIR)/scan.done: $(BACKEND_DIR)/scan.sum
	$(call backend_run,scan)
	touch $@

# SPARE CELLS AND CLOCK TREES
$(BACKEND_DIR)/cts.sum: $(BACKEND_DIR)/scan.done flow-always
	@$(call backend_sum,flow/settings.tcl flow/fanout.tcl flow/cts.tcl $(BACKEND_SDC) $(BACKEND_DIR)/scan.odb)

$(BACKEND_DIR)/cts.done: $(BACKEND_DIR)/cts.sum
	$(call backend_run,cts)
	touch $@

# Each register clock pin's latency, place and clock gate, summed by gate for the early and late tails.
clock-sinks: $(BACKEND_DIR)/cts.done
	$(BACKEND_OPENROAD) flow/clock_sinks.tcl > $(BACKEND_DIR)/clock_sinks.log 2>&1 || \
	  { tail -20 $(BACKEND_DIR)/clock_sinks.log; exit 1; }
	python3 flow/clock_sinks.py $(BACKEND_DIR)/reports/clock_sinks.tsv | tee $(BACKEND_DIR)/reports/clock_sinks.txt

# Cells and delay buffers between each clock pin and its sinks, and the gates over the sinks that set the latency.
clock-depth: $(BACKEND_DIR)/cts.done
	openroad -python scripts/clock_depth.py $(BACKEND_DIR)/cts.odb > $(BACKEND_DIR)/reports/clock_depth.txt 2>&1 || \
	  { tail -20 $(BACKEND_DIR)/reports/clock_depth.txt; exit 1; }
	grep -v '^\[' $(BACKEND_DIR)/reports/clock_depth.txt

# GLOBAL ROUTING, REPAIR AND DECAP
$(BACKEND_DIR)/grt.sum: $(BACKEND_DIR)/cts.done flow-always
	@$(call backend_sum,flow/settings.tcl flow/repair.tcl flow/global_route.tcl $(BACKEND_SDC) \
	  $(BACKEND_DIR)/cts.odb)

$(BACKEND_DIR)/grt.done: $(BACKEND_DIR)/grt.sum
	$(call backend_run,global_route)
	touch $@

# DETAILED ROUTING, ANTENNAS AND FILL CELLS
$(BACKEND_DIR)/route.sum: $(BACKEND_DIR)/grt.done flow-always
	@$(call backend_sum,flow/settings.tcl flow/route.tcl $(BACKEND_DIR)/route_global.odb)

$(BACKEND_DIR)/route.done: $(BACKEND_DIR)/route.sum
	$(call backend_run,route)
	touch $@

# ECO ON THE ROUTED DATABASE
# Repair on extracted parasitics, a new global and detailed route of the whole block, and extraction again.
$(BACKEND_DIR)/eco.sum: $(BACKEND_DIR)/route.done flow-always
	@$(call backend_sum,flow/settings.tcl flow/repair.tcl flow/eco.tcl $(BACKEND_SDC) $(BACKEND_DIR)/route.odb)

$(BACKEND_DIR)/eco.done: $(BACKEND_DIR)/eco.sum
	$(call backend_run,eco)
	touch $@

# REPAIR ON THE ECO'S ROUTE
# Repair on the ECO route's extraction and a route of the changed nets alone, in four rounds, each in a
# session of its own on the database and extraction of the one before.
$(BACKEND_DIR)/postroute.sum: $(BACKEND_DIR)/eco.done flow-always
	@$(call backend_sum,flow/settings.tcl flow/repair.tcl flow/postroute.tcl flow/postroute_antenna.tcl \
	  $(BACKEND_SDC) $(BACKEND_DIR)/eco.odb)

# A round is two sessions: repair and the route of the changed nets, then the antenna step and extraction.
postroute_round = /usr/bin/time -a -o $(BACKEND_DIR)/reports/times.txt -f "postroute $(2) %e s %M kB $(BACKEND_THREADS) threads" \
  env POSTROUTE_INPUT=$(1) POSTROUTE_OUTPUT=$(2) $(BACKEND_OPENROAD) flow/postroute.tcl > $(BACKEND_DIR)/$(2).log 2>&1 || \
  { tail -20 $(BACKEND_DIR)/$(2).log; exit 1; }; \
  /usr/bin/time -a -o $(BACKEND_DIR)/reports/times.txt -f "postroute $(2) antenna step %e s %M kB $(BACKEND_THREADS) threads" \
  env POSTROUTE_OUTPUT=$(2) $(BACKEND_OPENROAD) flow/postroute_antenna.tcl > $(BACKEND_DIR)/$(2)_antenna.log 2>&1 || \
  { tail -20 $(BACKEND_DIR)/$(2)_antenna.log; exit 1; }

$(BACKEND_DIR)/postroute.done: $(BACKEND_DIR)/postroute.sum
	$(call postroute_round,eco,postroute_1)
	$(call postroute_round,postroute_1,postroute_2)
	$(call postroute_round,postroute_2,postroute_3)
	$(call postroute_round,postroute_3,postroute)
	touch $@

# FINAL DATABASE, DEF, NETLIST AND PARASITICS
$(BACKEND_DIR)/finish.sum: $(BACKEND_DIR)/postroute.done flow-always
	@$(call backend_sum,flow/settings.tcl flow/finish.tcl flow/supply_pins.tcl $(BACKEND_SDC) $(BACKEND_DIR)/postroute.odb)

$(BACKEND_DIR)/finish.done: $(BACKEND_DIR)/finish.sum
	$(call backend_run,finish)
	touch $@

# GDS
BACKEND_LEFS := $(BACKEND_PLATFORM)/lef/sg13g2_tech.lef $(BACKEND_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(BACKEND_MACROS),$(BACKEND_PDK)/libs.ref/sg13g2_sram/lef/$(macro).lef)
BACKEND_CELL_GDS := $(BACKEND_PLATFORM)/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(BACKEND_MACROS),$(BACKEND_PDK)/libs.ref/sg13g2_sram/gds/$(macro).gds)

$(BACKEND_DIR)/gds.sum: $(BACKEND_DIR)/finish.done flow-always
	@$(call backend_sum,flow/gds.py $(BACKEND_DIR)/final.def)

$(BACKEND_DIR)/gds.done: $(BACKEND_DIR)/gds.sum
	/usr/bin/time -a -o $(BACKEND_DIR)/reports/times.txt -f "gds %e s %M kB 1 thread" \
	  klayout -zz -r flow/gds.py -rd top=rxfp -rd def_file=$(BACKEND_DIR)/final.def \
	  -rd gds_file=$(BACKEND_DIR)/final.gds -rd tech_file=$(BACKEND_PLATFORM)/sg13g2.lyt \
	  -rd layer_map=$(BACKEND_PLATFORM)/sg13g2.map -rd lef_files="$(BACKEND_LEFS)" \
	  -rd cell_gds="$(BACKEND_CELL_GDS)" > $(BACKEND_DIR)/gds.log 2>&1 || { tail -20 $(BACKEND_DIR)/gds.log; exit 1; }
	touch $@

# METAL FILL
$(BACKEND_DIR)/fill.sum: $(BACKEND_DIR)/gds.done flow-always
	@$(call backend_sum,flow/fill.py flow/fill_merge.py $(BACKEND_DIR)/final.gds)

# One process a layer, side by side, then the fill of the four layers is added to the layout. One process for all
# four took 28 minutes on the sixth full pass (6 to 8 minutes a layer).
FILL_LAYERS := Metal2 Metal3 Metal4 Metal5
$(BACKEND_DIR)/fill.done: $(BACKEND_DIR)/fill.sum
	/usr/bin/time -a -o $(BACKEND_DIR)/reports/times.txt -f "fill %e s %M kB $(words $(FILL_LAYERS)) processes" \
	  bash -c 'for layer in $(FILL_LAYERS); do \
	    klayout -zz -r flow/fill.py -rd top=rxfp -rd layer=$$layer -rd gds_in=$(BACKEND_DIR)/final.gds \
	      -rd gds_out=$(BACKEND_DIR)/fill_$$layer.gds > $(BACKEND_DIR)/fill_$$layer.log 2>&1 & \
	  done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status' || \
	  { tail -n 5 $(foreach layer,$(FILL_LAYERS),$(BACKEND_DIR)/fill_$(layer).log); exit 1; }
	klayout -zz -r flow/fill_merge.py -rd gds_in=$(BACKEND_DIR)/final.gds \
	  -rd fills="$(foreach layer,$(FILL_LAYERS),$(BACKEND_DIR)/fill_$(layer).gds)" \
	  -rd gds_out=$(BACKEND_DIR)/final_filled.gds > $(BACKEND_DIR)/fill.log 2>&1 || { tail -20 $(BACKEND_DIR)/fill.log; exit 1; }
	touch $@

$(BACKEND_DIR)/final_filled.gds: $(BACKEND_DIR)/fill.done ;

# LAYER CAPACITANCE
# Each routing layer's capacitance fitted to the final database's extraction, the source of layer_capacitance in
# the settings.
layer-capacitance: $(BACKEND_DIR)/finish.done
	$(FLOW_PYTHON) scripts/fit_layer_capacitance.py $(BACKEND_DIR)/final.odb $(BACKEND_DIR)/final.spef \
	  | tee $(BACKEND_DIR)/reports/layer_capacitance.txt

# CHECKS
backend-check: $(BACKEND_DIR)/fill.done
	$(FLOW_PYTHON) scripts/check_spares.py $(BACKEND_DIR)/final.odb
	$(FLOW_PYTHON) scripts/check_decap.py $(BACKEND_DIR)/final.odb
	python3 scripts/scan_shift_sim.py --netlist $(BACKEND_DIR)/final.v --chains $(BACKEND_DIR)/scan_chains.tsv
	python3 scripts/xcheck_sim.py
