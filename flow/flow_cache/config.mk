# DESIGN
PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PLATFORM = asap7
export DESIGN_NAME = flow_cache
export DESIGN_NICKNAME = flow_cache
export SDC_FILE = $(PROJECT)/constraints/flow_cache/func.sdc
export SYNTH_NETLIST_FILES = $(TOP_SYNTH_NETLIST)

# CELLS AND CORNERS
# The netlist mixes the three thresholds, so every one of them is loaded. Timing in the flow is
# the slow corner's, as at sign-off.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
# The platform sets its own list after this file, so it is overridden here
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# MACROS
# The slices come in as the abstract of the placed slice. The line buffer and queue macros
# have typical views only, which the constraints derate by 10%.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(SLICE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(SLICE_LIB_SLOW)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# The die and the slices' places come from the strip plan. Rows cover the whole die, so the
# margins and channels can take the input registers and the repeaters of the long buses.
export DIE_AREA := $(shell $(PYTHON) -c 'import json; print(*json.load(open("$(FLOORPLAN_JSON)"))["die"])')
export CORE_AREA := $(DIE_AREA)
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scripts/top_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/scripts/top_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(PROJECT)/flow/scripts/tapcell.tcl
export PDN_TCL = $(PROJECT)/flow/scripts/top_pdn.tcl

# ROUTING LAYERS
# M1 to M7 for signals, M8 and M9 for the supply
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The top's chains are stitched by place after the first global placement.
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/scripts/top_stitch.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
