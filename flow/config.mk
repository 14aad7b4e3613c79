export DESIGN_NAME     = lhotse_hme
export DESIGN_NICKNAME = lhotse_hme
export PLATFORM        = asap7

# SOURCES
export DESIGN_JSON          ?= design.json
export VERILOG_FILES        := $(shell python3 flow/design_files.py $(DESIGN_JSON) files)
export VERILOG_INCLUDE_DIRS := $(shell python3 flow/design_files.py $(DESIGN_JSON) inc)
export SDC_FILE              = constraints/flow.sdc
export FLOW_SDC              = $(SDC_FILE)

# MACROS
MACRO_MASTERS          = fakeram_256x128 fakeram7_64x256 fakeram7_128x64 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# The bump cells are written into the build folder by flow/bump.py before synthesis.
export BUMP_DIR         = $(WORK_HOME)/bump
export ADDITIONAL_LEFS += $(BUMP_DIR)/hme_bump.lef
export ADDITIONAL_GDS  += $(BUMP_DIR)/hme_bump.gds

# CORNERS
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# LVT comes first and gives the flops and clock buffers. RVT must stay in the list, since the RTL
# instantiates ICGx1_ASAP7_75t_R.
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc

# The region and write buffers are register arrays of up to 4,608 bits by design, above the stock limit
# that guards against RAMs synthesized into flops.
export SYNTH_MEMORY_MAX_BITS = 8192

# Register arrays become flops before the memory passes, so that every flop keeps its RTL name.
export SYNTH_CANONICALIZE_TCL = flow/synth_arrays.tcl

# The platform assigns DONT_USE_CELLS after this file is read, so only an override holds. DFFHQx4 has no
# scan twin. ICG stays barred so that no tool adds a clock gate; the instantiated ICGx1 is kept as it is.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

# FLOORPLAN
# The outline is fixed at RTL freeze. It came from the frozen netlist at the planned 52% utilization, a
# 1.8:1 core and a 1 um margin, and the floorplan checks still hold the design to that utilization.
export DIE_AREA             = 0 0 363.072 202.612
export CORE_AREA            = 1 1 362.072 201.612
PLANNED_UTILIZATION         = 52
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export FOOTPRINT_TCL        = flow/pins.tcl
export POST_FLOORPLAN_TCL   = flow/floorplan_post.tcl
export MACRO_PLACEMENT_TCL  = flow/macros.tcl
export POST_MACRO_PLACE_TCL = flow/macros_check.tcl
export PDN_TCL              = flow/pdn.tcl
export POST_PDN_TCL         = flow/pdn_post.tcl

# SCAN
# Flops become scan flops in POST_FLOORPLAN_TCL. The chains are stitched in POST_CTS_TCL, after the tree and
# its balancing, by clock group and then by place.

# PLACEMENT
export PLACE_DENSITY         = 0.62
export GPL_TIMING_DRIVEN     = 1
export POST_RESIZE_TCL       = flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = flow/place_check.tcl

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/cts_post.tcl
export HOLD_SLACK_MARGIN      = 20

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
