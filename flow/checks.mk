CHECKS_OPENROAD = openroad -no_splash -threads $(NUM_CORES) -exit
CHECKS_VIEWS    := PLATFORM_DIR TC_VOLTAGE TC_NLDM_LIB_FILES WC_NLDM_LIB_FILES BC_NLDM_LIB_FILES ADDITIONAL_LIBS \
                   PLANNED_UTILIZATION MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER

IR_DIR     := build/ir
IR_TESTS   := $(IR_DIR)/tests
LAYOUT_DIR := build/layout_checks

.PHONY: ir-maps ir-dev-power ir-fails layout-checks layout-checks-fails power-sources layout-picture pin-picture

# The kit's view lists and flow settings, as the ORFS makefile resolves them.
$(IR_DIR)/views.txt $(LAYOUT_DIR)/views.txt: $(wildcard flow/config.mk flow/design.mk flow/finish.mk)
	@mkdir -p $(@D)
	$(ORFS) $(addprefix print-,$(CHECKS_VIEWS)) > $@

# IR MAPS
IR_ODB      ?= $(FLOW_RESULTS)/6_final.odb
IR_POWER    ?= build/signoff/full/power/instances.tsv
IR_SCALE    ?= 1.25
IR_NETS     ?= VDD VSS
IR_DEV_ODB  ?= $(FLOW_RESULTS)/3_place.odb
IR_DEV_POWER = $(IR_DIR)/dev/instances.tsv
IR_DEV_CONNECTED = $(IR_DIR)/dev/placed.odb

# Arguments: power table, scale, nets, output folder
ir_map = IR_ODB=$(IR_ODB) IR_POWER=$(1) IR_SCALE=$(2) IR_NETS="$(3)" IR_OUT=$(4) \
  IR_LIMITS=signoff/lhotse_hme.limits.toml IR_VIEWS=$(IR_DIR)/views.txt $(CHECKS_OPENROAD) flow/ir_map.tcl

ir-maps: $(IR_DIR)/views.txt
	set -o pipefail; $(call ir_map,$(IR_POWER),$(IR_SCALE),$(IR_NETS),$(IR_DIR)) 2>&1 | tee $(IR_DIR)/ir_map.log

# A stand-in for the workload's table, from report_power on an earlier database, and that database with every
# supply pin joined: make ir-maps IR_ODB=$(IR_DEV_CONNECTED) IR_POWER=$(IR_DEV_POWER)
ir-dev-power: $(IR_DIR)/views.txt
	@mkdir -p $(IR_DIR)/dev
	IR_ODB=$(IR_DEV_ODB) IR_ODB_OUT=$(IR_DEV_CONNECTED) IR_TABLE_OUT=$(IR_DEV_POWER) IR_SDC=constraints/func.sdc \
	  IR_VIEWS=$(IR_DIR)/views.txt $(CHECKS_OPENROAD) flow/ir_map.tcl > $(IR_DIR)/dev/power.log 2>&1
	@grep -A12 '^Group' $(IR_DIR)/dev/power.log

# The map must fail on a missing table, a damaged one, one of another netlist, and a load above the limit.
ir-fails: $(IR_DIR)/views.txt
	@mkdir -p $(IR_TESTS)
	! $(call ir_map,$(IR_TESTS)/missing.tsv,$(IR_SCALE),$(IR_NETS),$(IR_TESTS)) > $(IR_TESTS)/missing.log 2>&1
	grep -q 'ir: FAIL .*missing.tsv is missing' $(IR_TESTS)/missing.log
	printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n_1_\tINVx1_ASAP7_75t_L\t0\t0\t0\n' \
	  > $(IR_TESTS)/damaged.tsv
	! $(call ir_map,$(IR_TESTS)/damaged.tsv,$(IR_SCALE),$(IR_NETS),$(IR_TESTS)) > $(IR_TESTS)/damaged.log 2>&1
	grep -q 'ir: FAIL .*damaged.tsv cannot be parsed' $(IR_TESTS)/damaged.log
	printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nu_absent\tINVx1_ASAP7_75t_L\t0\t0\t0\t1e-6\n' \
	  > $(IR_TESTS)/foreign.tsv
	! $(call ir_map,$(IR_TESTS)/foreign.tsv,$(IR_SCALE),$(IR_NETS),$(IR_TESTS)) > $(IR_TESTS)/foreign.log 2>&1
	grep -q 'ir: FAIL .*foreign.tsv does not match' $(IR_TESTS)/foreign.log
	! $(call ir_map,$(IR_POWER),25,VSS,$(IR_TESTS)/overload) > $(IR_TESTS)/overload.log 2>&1
	grep -q 'ir: FAIL a rail drops more than' $(IR_TESTS)/overload.log
	@grep -h 'ir: FAIL' $(IR_TESTS)/*.log
	@echo "the IR map fails as it should"

# LAYOUT CHECKS
LAYOUT_ODB  ?= $(FLOW_RESULTS)/6_final.odb
LAYOUT_SDC  ?= constraints/func.sdc
LAYOUT_SPEF ?= $(FLOW_RESULTS)/6_final.spef
LAYOUT_STEPS := cells slow fast

# A database without SPEF (LAYOUT_SPEF=) is timed on its own global routes, or on placement estimates with
# LAYOUT_ESTIMATE=placement. The clock power comes from the sign-off run's workload table when it exists, and
# from report_power with default activity when LAYOUT_POWER is empty.
LAYOUT_ESTIMATE ?= global_route
LAYOUT_POWER    ?= $(wildcard build/signoff/full/power/instances.tsv)

# Arguments: step, database, SDC, output folder, further settings
layout_check = LAYOUT_STEP=$(1) LAYOUT_ODB=$(2) LAYOUT_SDC=$(3) LAYOUT_OUT=$(4) LAYOUT_SPEF=$(LAYOUT_SPEF) \
  LAYOUT_ESTIMATE=$(LAYOUT_ESTIMATE) LAYOUT_POWER=$(LAYOUT_POWER) LAYOUT_VIEWS=$(LAYOUT_DIR)/views.txt $(5) \
  $(CHECKS_OPENROAD) flow/layout_checks.tcl

# Each corner runs in a session of its own. Every step runs, and the target fails if any of them failed.
layout-checks: $(LAYOUT_DIR)/views.txt
	@status=0; for step in $(LAYOUT_STEPS); do \
	  $(call layout_check,$$step,$(LAYOUT_ODB),$(LAYOUT_SDC),$(LAYOUT_DIR)) > $(LAYOUT_DIR)/$$step.log 2>&1 || status=1; \
	  grep -h '^layout:' $(LAYOUT_DIR)/$$step.log; \
	done; exit $$status

# The checks must fail on a missing database, on a clock-path transition limit that the tree cannot meet, on
# registers that get no clock and on a power table of another netlist. The last two share one run, which
# blocks every clock gate and times on placement estimates.
layout-checks-fails: $(LAYOUT_DIR)/views.txt
	@mkdir -p $(LAYOUT_DIR)/tests
	! $(call layout_check,cells,$(LAYOUT_DIR)/tests/missing.odb,$(LAYOUT_SDC),$(LAYOUT_DIR)/tests) \
	  > $(LAYOUT_DIR)/tests/missing.log 2>&1
	grep -q 'layout: FAIL .*missing.odb is missing' $(LAYOUT_DIR)/tests/missing.log
	printf 'source $(LAYOUT_SDC)\nset_max_transition -clock_path 1 [all_clocks]\n' > $(LAYOUT_DIR)/tests/tight.sdc
	! $(call layout_check,fast,$(LAYOUT_ODB),$(LAYOUT_DIR)/tests/tight.sdc,$(LAYOUT_DIR)/tests) \
	  > $(LAYOUT_DIR)/tests/tight.log 2>&1
	grep -q 'layout: FAIL clock_slew_fast' $(LAYOUT_DIR)/tests/tight.log
	printf 'source $(LAYOUT_SDC)\nset_disable_timing [get_cells -filter "is_clock_gate == 1" *]\n' \
	  > $(LAYOUT_DIR)/tests/blocked.sdc
	printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nu_absent\tINVx1_ASAP7_75t_L\t0\t0\t0\t1e-6\n' \
	  > $(LAYOUT_DIR)/tests/foreign.tsv
	! $(call layout_check,slow,$(LAYOUT_ODB),$(LAYOUT_DIR)/tests/blocked.sdc,$(LAYOUT_DIR)/tests,\
	  LAYOUT_SPEF= LAYOUT_ESTIMATE=placement LAYOUT_POWER=$(LAYOUT_DIR)/tests/foreign.tsv) \
	  > $(LAYOUT_DIR)/tests/blocked.log 2>&1
	grep -q 'layout: FAIL clock_arrival_slow [1-9]' $(LAYOUT_DIR)/tests/blocked.log
	grep -q 'layout: FAIL .*foreign.tsv does not match' $(LAYOUT_DIR)/tests/blocked.log
	@grep -h 'layout: FAIL' $(LAYOUT_DIR)/tests/*.log
	@echo "the layout checks fail as they should"

# POWER SOURCES
# Bumps are placed with the floorplan, so the placed database already holds them.
POWER_SOURCES_ODB ?= $(FLOW_RESULTS)/3_place.odb

power-sources:
	openroad -no_splash -threads 1 -python -exit flow/bump_sources.py $(POWER_SOURCES_ODB) signoff/lhotse_hme.power.toml
	@mkdir -p $(IR_DIR)/validate
	sed 's|^include = .*|include = ["signoff/lhotse_hme.limits.toml", "signoff/lhotse_hme.power.toml"]|' \
	  signoff/lhotse_hme.toml > $(IR_DIR)/validate/lhotse_hme.toml
	signoff validate $(IR_DIR)/validate/lhotse_hme.toml

# LAYOUT PICTURE
# The routed layers of the final GDS as a small PNG, for the README and runs/.
PICTURE_GDS ?= $(FLOW_RESULTS)/6_final.gds
PICTURE_PNG ?= build/pictures/layout_routed.png

layout-picture:
	$(FLOW_PYTHON) flow/gds_picture.py $(PICTURE_GDS) $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $(PICTURE_PNG)

# PIN PICTURE
# Outline, macros, signal pins by edge and supply bumps of the final database, for the integration notes.
PIN_PICTURE_ODB ?= $(FLOW_RESULTS)/6_final.odb
PIN_PICTURE_PNG ?= build/pictures/pins_routed.png

pin-picture:
	rm -f $(PIN_PICTURE_PNG)
	openroad -no_splash -threads 1 -python -exit flow/pin_picture.py $(PIN_PICTURE_ODB) $(PIN_PICTURE_PNG)
