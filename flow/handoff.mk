# HAND-OFF VIEWS
# HANDOFF_ODB may name an earlier stage for a trial. Before routing there is nothing to extract, and
# HANDOFF_PARASITICS = estimate times the models on placement estimates instead of the SPEF.
# HANDOFF_STATUS ends the notice at the top of every text view, and a signed-off release sets its own.
HANDOFF_DIR        ?= build/handoff
HANDOFF_ODB        ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS        ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_IR_SUMMARY ?= build/ir/ir_drop.rpt
HANDOFF_PARASITICS ?= spef
HANDOFF_STATUS     ?= from a database that is not signed off

HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODELS  := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(mode)-%))
HANDOFF_LOGS    := $(HANDOFF_DIR)/logs
HANDOFF_SPEF    := $(HANDOFF_DIR)/spef/lhotse_hme.spef
HANDOFF_RUN      = $(ORFS) run LOG_DIR=$(abspath $(HANDOFF_LOGS)) HANDOFF_ODB=$(HANDOFF_ODB)

# Stops a recipe when an input file is missing: $(call handoff_need,FILE,what writes it).
handoff_need = @test -f $(1) || { echo "handoff: $(1) is missing ($(2))"; exit 1; }

# Puts the notice at the top of a written view: $(call handoff_notice,FILE,what wrote it).
handoff_notice = $(FLOW_PYTHON) flow/handoff_docs.py notice $(1) "$(2)" $(HANDOFF_ODB) "$(HANDOFF_STATUS)"

.PHONY: handoff handoff-views handoff-readme handoff-gds handoff-lef handoff-lib $(HANDOFF_CORNERS:%=handoff-lib-%) \
        $(HANDOFF_MODELS:%=handoff-lib-%) handoff-netlist handoff-spef handoff-sdc handoff-bumps handoff-pins handoff-ir

# The IR report is made from the sign-off run's power table, so make signoff builds the other views ahead of
# the sign-off run, which compares them with the committed ones, and the IR report after it.
handoff: handoff-views handoff-ir handoff-readme

handoff-views: handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc handoff-bumps handoff-pins

handoff-readme:
	@mkdir -p $(HANDOFF_DIR)
	$(FLOW_PYTHON) flow/handoff_docs.py readme $(HANDOFF_DIR) $(HANDOFF_ODB) $(HANDOFF_PARASITICS) "$(HANDOFF_STATUS)"

# LAYOUT
handoff-gds:
	$(call handoff_need,$(HANDOFF_GDS),make final writes it)
	@mkdir -p $(HANDOFF_DIR)/gds
	rm -f $(HANDOFF_DIR)/gds/lhotse_hme.gds
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/gds/lhotse_hme.gds
	@echo "handoff: wrote $(HANDOFF_DIR)/gds/lhotse_hme.gds"

handoff-lef:
	$(call handoff_need,$(HANDOFF_ODB),make final writes it)
	@mkdir -p $(HANDOFF_DIR)/lef $(HANDOFF_LOGS)
	rm -f $(HANDOFF_DIR)/lef/lhotse_hme.lef
	$(HANDOFF_RUN) RUN_SCRIPT=flow/handoff_lef.tcl RUN_LOG_NAME_STEM=lef HANDOFF_LEF=$(HANDOFF_DIR)/lef/lhotse_hme.lef
	$(call handoff_notice,$(HANDOFF_DIR)/lef/lhotse_hme.lef,flow/handoff_lef.tcl (make $@))

# NETLIST AND PARASITICS
handoff-netlist:
	$(call handoff_need,$(HANDOFF_ODB),make final writes it)
	@mkdir -p $(HANDOFF_DIR)/netlist $(HANDOFF_LOGS)
	rm -f $(HANDOFF_DIR)/netlist/lhotse_hme.v $(HANDOFF_DIR)/netlist/lhotse_hme_physical.v
	$(HANDOFF_RUN) RUN_SCRIPT=flow/handoff_netlist.tcl RUN_LOG_NAME_STEM=netlist \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/netlist/lhotse_hme.v HANDOFF_PHYSICAL_NETLIST=$(HANDOFF_DIR)/netlist/lhotse_hme_physical.v
	@echo "handoff: wrote $(HANDOFF_DIR)/netlist/lhotse_hme.v and $(HANDOFF_DIR)/netlist/lhotse_hme_physical.v"

handoff-spef:
	$(call handoff_need,$(HANDOFF_ODB),make final writes it)
	@mkdir -p $(HANDOFF_DIR)/spef $(HANDOFF_LOGS)
	rm -f $(HANDOFF_SPEF)
	$(HANDOFF_RUN) RUN_SCRIPT=flow/handoff_spef.tcl RUN_LOG_NAME_STEM=spef HANDOFF_SPEF=$(HANDOFF_SPEF)
	@echo "handoff: wrote $(HANDOFF_SPEF)"

# TIMING MODELS
# One model per mode and corner, each in a session of its own. With the SPEF, every model depends on one
# extraction. A corner's target writes both modes.
handoff-lib: $(HANDOFF_MODELS:%=handoff-lib-%)

handoff-lib-slow: handoff-lib-func-slow handoff-lib-shift-slow
handoff-lib-typ: handoff-lib-func-typ handoff-lib-shift-typ
handoff-lib-fast: handoff-lib-func-fast handoff-lib-shift-fast

# The stem is MODE-CORNER, and the file is lhotse_hme_MODE_CORNER.lib. A model without an arc on a port that
# its mode times is removed.
handoff_model = $(HANDOFF_DIR)/lib/lhotse_hme_$(subst -,_,$*).lib

$(HANDOFF_MODELS:%=handoff-lib-%): handoff-lib-%: $(if $(filter spef,$(HANDOFF_PARASITICS)),handoff-spef)
	@case "$(HANDOFF_PARASITICS)" in spef|estimate) ;; \
	  *) echo "handoff: HANDOFF_PARASITICS is spef or estimate, not $(HANDOFF_PARASITICS)"; exit 1;; esac
	$(call handoff_need,$(HANDOFF_ODB),make final writes it)
	@mkdir -p $(HANDOFF_DIR)/lib $(HANDOFF_LOGS)
	rm -f $(handoff_model)
	$(HANDOFF_RUN) RUN_SCRIPT=flow/handoff_lib.tcl RUN_LOG_NAME_STEM=lib_$(subst -,_,$*) \
	  HANDOFF_MODE=$(firstword $(subst -, ,$*)) HANDOFF_CORNER=$(lastword $(subst -, ,$*)) \
	  HANDOFF_SDC=constraints/$(firstword $(subst -, ,$*)).sdc HANDOFF_APPLIED_SDC=$(HANDOFF_LOGS)/lib_$(subst -,_,$*).sdc \
	  HANDOFF_LIB_COPIES=$(HANDOFF_LOGS)/lib_$(subst -,_,$*)_kit \
	  HANDOFF_SPEF=$(if $(filter spef,$(HANDOFF_PARASITICS)),$(HANDOFF_SPEF)) HANDOFF_LIB=$(handoff_model)
	$(FLOW_PYTHON) flow/handoff_arcs.py $(handoff_model) $(firstword $(subst -, ,$*)) || { rm -f $(handoff_model); exit 1; }
	$(call handoff_notice,$(handoff_model),flow/handoff_lib.tcl (make $@))

handoff-sdc:
	rm -rf $(HANDOFF_DIR)/sdc
	$(FLOW_PYTHON) flow/handoff_docs.py sdc $(HANDOFF_DIR)/sdc $(HANDOFF_ODB) "$(HANDOFF_STATUS)"

# BUMPS AND PINS
# The tables carry no notice, since a comment line would be read as the header row. The README has it.
handoff-bumps:
	$(call handoff_need,$(HANDOFF_ODB),make final writes it)
	rm -f $(HANDOFF_DIR)/bumps/lhotse_hme_bumps.csv
	$(OPENROAD_PYTHON) flow/handoff_tables.py bumps $(HANDOFF_ODB) $(HANDOFF_DIR)/bumps/lhotse_hme_bumps.csv

handoff-pins:
	$(call handoff_need,$(HANDOFF_ODB),make final writes it)
	rm -f $(HANDOFF_DIR)/pins/lhotse_hme_pins.csv
	$(OPENROAD_PYTHON) flow/handoff_tables.py pins $(HANDOFF_ODB) $(HANDOFF_DIR)/pins/lhotse_hme_pins.csv

# SUPPLY DROP
# The report names the database it was computed on, which must be the one the other views come from.
handoff-ir:
	$(call handoff_need,$(HANDOFF_IR_SUMMARY),make ir-maps writes it)
	@grep -Eq '^database +$(HANDOFF_ODB)$$' $(HANDOFF_IR_SUMMARY) || \
	  { echo "handoff: $(HANDOFF_IR_SUMMARY) does not report on $(HANDOFF_ODB)"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/ir
	rm -f $(HANDOFF_DIR)/ir/$(notdir $(HANDOFF_IR_SUMMARY))
	cp $(HANDOFF_IR_SUMMARY) $(HANDOFF_DIR)/ir/
	$(call handoff_notice,$(HANDOFF_DIR)/ir/$(notdir $(HANDOFF_IR_SUMMARY)),flow/ir_map.tcl (make ir-maps) and copied by make $@)
