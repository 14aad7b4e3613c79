NUM_CORES   ?= 8
FLOW_HOME   ?= /opt/orfs/flow
DESIGN_JSON ?= design.json
FLOW_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The router's result depends on its thread count, so the count is fixed.
ROUTE_CORES  ?= 12

# The detailed router keeps every worker of a batch (about a thousand on this die) until the batch ends. With
# the C library's allocator the freed batches stayed with the process, which grew past the machine's 48 GB
# at 8 and 14 threads. jemalloc hands them back, so the router runs under it.
ROUTE_MALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
FLOW_DIR     ?= build/flow
FLOW_RESULTS := $(FLOW_DIR)/results/asap7/lhotse_hme/base
FLOW_LOGS    := $(FLOW_DIR)/logs/asap7/lhotse_hme/base
FLOW_STAMPS  := $(FLOW_DIR)/stamps
FLOW_TESTS   := $(FLOW_DIR)/tests

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/design.mk \
  WORK_HOME=$(FLOW_DIR) DESIGN_JSON=$(DESIGN_JSON) NUM_CORES=$(NUM_CORES)
OPENROAD_PYTHON = openroad -no_splash -threads $(NUM_CORES) -python -exit

FLOW_SDC_FILES       := $(wildcard constraints/*.sdc)
FLOW_SYNTH_FILES     := flow/config.mk flow/design_files.py flow/synth_arrays.tcl $(FLOW_SDC_FILES)
FLOW_FLOORPLAN_FILES := flow/config.mk flow/pins.tcl flow/macros.tcl flow/macros_check.tcl flow/floorplan_post.tcl \
                        flow/endpoints.tcl flow/scan_replace.tcl flow/pdn.tcl flow/pdn_post.tcl $(FLOW_SDC_FILES)
FLOW_GLOBAL_FILES    := flow/config.mk $(FLOW_SDC_FILES)
FLOW_PLACE_FILES     := flow/config.mk flow/place_repair.tcl flow/place_check.tcl $(FLOW_SDC_FILES)
FLOW_CTS_FILES       := flow/cts.mk flow/cts_pre.tcl flow/scan_stitch.tcl flow/cts_post.tcl flow/clock_balance.tcl $(FLOW_SDC_FILES)
FLOW_ROUTE_FILES     := flow/route.mk flow/global_route_post.tcl $(FLOW_SDC_FILES)
FLOW_DETAIL_FILES    := flow/detail_route.mk flow/detail_route_pre.tcl
FLOW_ECO_FILES       := flow/eco.mk flow/eco.tcl flow/eco_timing.tcl flow/eco_repair.tcl
FLOW_FINAL_FILES     := flow/route.mk flow/detail_route.mk flow/final_pre.tcl $(FLOW_SDC_FILES)

.PHONY: synth floorplan place cts global-route route eco final gds ci-flow check-floorplan check-floorplan-fails check-flow-fails flow-inputs

# Each stage runs again when the hash of its inputs changes. The hash files are rewritten only then.
flow-inputs:

# BUMPS
$(FLOW_STAMPS)/bump.hash: flow-inputs
	@flow/hash_inputs.sh $@ flow/bump.py

$(FLOW_STAMPS)/bump.done: $(FLOW_STAMPS)/bump.hash
	$(FLOW_PYTHON) flow/bump.py $(FLOW_DIR)/bump
	touch $@

# SYNTHESIS
# Synthesis reads the bump LEF, and only the final GDS reads the bump GDS.
$(FLOW_STAMPS)/synth.hash: $(FLOW_STAMPS)/bump.done flow-inputs
	@test -f $(DESIGN_JSON) || { echo "flow: $(DESIGN_JSON) is missing"; exit 1; }
	@flow/hash_inputs.sh $@ $(DESIGN_JSON) $$(python3 flow/design_files.py $(DESIGN_JSON) files) $(FLOW_SYNTH_FILES) \
	  $(FLOW_DIR)/bump/hme_bump.lef

$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.hash
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

# Every mode's SDC is checked on the synthesized netlist before the floorplan takes it.
$(FLOW_STAMPS)/sdc_check.hash: $(FLOW_STAMPS)/synth.done flow-inputs
	@flow/hash_inputs.sh $@ $(FLOW_RESULTS)/1_synth.odb flow/check_sdc.tcl flow/endpoints.tcl $(FLOW_SDC_FILES)

$(FLOW_STAMPS)/sdc_check.done: $(FLOW_STAMPS)/sdc_check.hash
	for sdc in $(FLOW_SDC_FILES); do \
	  case $$sdc in */common.sdc|*/streams.sdc|*/scan.sdc) continue;; esac; \
	  $(ORFS) run RUN_SCRIPT=flow/check_sdc.tcl RUN_LOG_NAME_STEM=1_check_$$(basename $$sdc .sdc) CHECK_SDC=$$sdc CORNERS= || exit 1; \
	done
	touch $@

synth: $(FLOW_STAMPS)/sdc_check.done

# FLOORPLAN
$(FLOW_STAMPS)/floorplan.hash: $(FLOW_STAMPS)/sdc_check.done flow-inputs
	@flow/hash_inputs.sh $@ $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.sdc $(FLOW_DIR)/bump/hme_bump.lef $(FLOW_FLOORPLAN_FILES)

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.hash
	$(ORFS) do-floorplan
	touch $@

floorplan: $(FLOW_STAMPS)/floorplan.done

# PLACEMENT
$(FLOW_STAMPS)/global_place.hash: $(FLOW_STAMPS)/floorplan.done flow-inputs
	@flow/hash_inputs.sh $@ $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_GLOBAL_FILES)

$(FLOW_STAMPS)/global_place.done: $(FLOW_STAMPS)/global_place.hash
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(FLOW_STAMPS)/place.hash: $(FLOW_STAMPS)/global_place.done flow-inputs
	@flow/hash_inputs.sh $@ $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_PLACE_FILES)

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.hash
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@grep -E '^(tns|wns)' $(FLOW_LOGS)/3_5_place_dp.log
	touch $@

place: $(FLOW_STAMPS)/place.done

# CLOCK TREE
# Setup repair after the tree works on the worst 5% of the failing endpoints. On all 2,949 of them it ran
# 1,200 moves in a quarter of an hour and every endpoint still failed. The placement stages keep 100%.
$(FLOW_STAMPS)/cts.hash: $(FLOW_STAMPS)/place.done flow-inputs
	@flow/hash_inputs.sh $@ $(FLOW_RESULTS)/3_place.odb $(FLOW_CTS_FILES)

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.hash
	$(ORFS) do-cts SKIP_REPORT_METRICS=1 TNS_END_PERCENT=5
	touch $@

cts: $(FLOW_STAMPS)/cts.done

# ROUTING
$(FLOW_STAMPS)/global_route.hash: $(FLOW_STAMPS)/cts.done flow-inputs
	@flow/hash_inputs.sh $@ $(FLOW_RESULTS)/4_cts.odb $(FLOW_ROUTE_FILES)

$(FLOW_STAMPS)/global_route.done: $(FLOW_STAMPS)/global_route.hash
	$(ORFS) do-5_1_grt SKIP_REPORT_METRICS=1
	touch $@

global-route: $(FLOW_STAMPS)/global_route.done

$(FLOW_STAMPS)/route.hash: $(FLOW_STAMPS)/global_route.done flow-inputs
	@flow/hash_inputs.sh $@ $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_ROUTE_FILES) $(FLOW_DETAIL_FILES)

$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.hash
	@test -f $(ROUTE_MALLOC) || { echo "flow: $(ROUTE_MALLOC) is missing (Debian package libjemalloc2)"; exit 1; }
	LD_PRELOAD=$(ROUTE_MALLOC) $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc SKIP_REPORT_METRICS=1 NUM_CORES=$(ROUTE_CORES)
	touch $@

route: $(FLOW_STAMPS)/route.done

# ECO ON THE ROUTED DATABASE
# Setup, hold and slew repair on the extracted layout by flavour swaps alone, so that no net is routed again.
# The final stage takes its database.
$(FLOW_STAMPS)/eco.hash: $(FLOW_STAMPS)/route.done flow-inputs
	@flow/hash_inputs.sh $@ $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(FLOW_ECO_FILES)

$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/eco.hash
	LD_PRELOAD=$(ROUTE_MALLOC) $(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco NUM_CORES=$(ROUTE_CORES)
	LD_PRELOAD=$(ROUTE_MALLOC) $(ORFS) run RUN_SCRIPT=flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_5_eco_repair \
	  NUM_CORES=$(ROUTE_CORES) CORNERS="slow typ fast"
	touch $@

eco: $(FLOW_STAMPS)/eco.done

# FINAL DATABASE AND GDS
$(FLOW_STAMPS)/final.hash: $(FLOW_STAMPS)/eco.done $(FLOW_STAMPS)/bump.done flow-inputs
	@flow/hash_inputs.sh $@ $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_FINAL_FILES) $(FLOW_DIR)/bump/hme_bump.gds

$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.hash
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/6_1_fill.odb
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed
	$(ORFS) do-gds
	touch $@

final gds: $(FLOW_STAMPS)/final.done

# CHECKS
$(FLOW_DIR)/settings.txt: flow/config.mk
	$(ORFS) print-PLANNED_UTILIZATION print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER > $@

check-floorplan: $(FLOW_STAMPS)/global_place.done $(FLOW_DIR)/settings.txt
	$(OPENROAD_PYTHON) flow/check_floorplan.py --floorplan $(FLOW_RESULTS)/2_floorplan.odb \
	  --placed $(FLOW_RESULTS)/3_3_place_gp.odb --settings $(FLOW_DIR)/settings.txt --pending flow/floorplan.pending

ci-flow: check-floorplan

# The check must fail on a damaged copy of the placed database and on a missing one.
check-floorplan-fails: $(FLOW_STAMPS)/global_place.done $(FLOW_DIR)/settings.txt
	@mkdir -p $(FLOW_TESTS)
	DAMAGE_IN=$(FLOW_RESULTS)/3_3_place_gp.odb DAMAGE_OUT=$(FLOW_TESTS)/damaged.odb \
	  openroad -no_splash -threads $(NUM_CORES) -exit tests/flow/floorplan_damage.tcl
	! $(OPENROAD_PYTHON) flow/check_floorplan.py --floorplan $(FLOW_RESULTS)/2_floorplan.odb \
	  --placed $(FLOW_TESTS)/damaged.odb --settings $(FLOW_DIR)/settings.txt --pending flow/floorplan.pending \
	  > $(FLOW_TESTS)/damaged.log
	grep -q 'FAIL  pin_edges' $(FLOW_TESTS)/damaged.log
	grep -q 'FAIL  macro_orientation' $(FLOW_TESTS)/damaged.log
	grep -q 'FAIL  scan_flops' $(FLOW_TESTS)/damaged.log
	! $(OPENROAD_PYTHON) flow/check_floorplan.py --floorplan $(FLOW_TESTS)/missing.odb \
	  --placed $(FLOW_TESTS)/damaged.odb --settings $(FLOW_DIR)/settings.txt > $(FLOW_TESTS)/missing.log 2>&1
	grep -q 'missing' $(FLOW_TESTS)/missing.log
	@echo "check_floorplan fails as it should:"
	@cat $(FLOW_TESTS)/damaged.log

# The flow's own guards must stop on an SDC name that matches nothing, on an unconstrained endpoint in
# capture mode and on overlapping banks.
check-flow-fails: $(FLOW_STAMPS)/floorplan.done
	@mkdir -p $(FLOW_TESTS)
	! $(ORFS) run RUN_SCRIPT=flow/check_sdc.tcl RUN_LOG_NAME_STEM=test_unmatched CHECK_SDC=tests/flow/unmatched.sdc CORNERS=
	grep -q 'match nothing' $(FLOW_LOGS)/test_unmatched.log
	! $(ORFS) run RUN_SCRIPT=flow/check_sdc.tcl RUN_LOG_NAME_STEM=test_capture_gates_open \
	  CHECK_SDC=tests/flow/capture_gates_open.sdc CORNERS=
	grep -q 'endpoints are unconstrained' $(FLOW_LOGS)/test_capture_gates_open.log
	! DAMAGE_IN=$(FLOW_RESULTS)/2_2_floorplan_macro.odb openroad -no_splash -threads $(NUM_CORES) -exit \
	  tests/flow/macro_overlap.tcl > $(FLOW_TESTS)/macro_overlap.log 2>&1
	grep -q 'overlaps' $(FLOW_TESTS)/macro_overlap.log
	@echo "the SDC and macro guards stop as they should"

-include flow/handoff.mk
-include flow/checks.mk
