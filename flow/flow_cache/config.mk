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
# The die, the core and the slices' places come from the strip plan. Rows cover the die but
# for one row at the north and south edges, so the margins and channels can take the input
# registers and the repeaters of the long buses.
export DIE_AREA := $(shell $(PYTHON) -c 'import json; print(*json.load(open("$(FLOORPLAN_JSON)"))["die"])')
export CORE_AREA := $(shell $(PYTHON) -c 'import json; print(*json.load(open("$(FLOORPLAN_JSON)"))["core"])')
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scripts/top_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/scripts/top_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(PROJECT)/flow/scripts/tapcell.tcl
export PDN_TCL = $(PROJECT)/flow/scripts/top_pdn.tcl
export POST_PDN_TCL = $(PROJECT)/flow/scripts/top_pdn_pins.tcl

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

# CORNERS AFTER PLACEMENT
# Placement is timed at the slow corner alone. The clock tree and the stages after it load
# the fast corner too, so that hold is repaired where it binds. The top's make rules set
# TOP_BOTH_CORNERS for those stages only.
ifeq ($(TOP_BOTH_CORNERS),1)
export CORNERS = slow fast
TOP_MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_MEMORY_LIBS) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_MEMORY_LIBS) $(SLICE_LIB_FAST)
endif

# CLOCK TREE
# The memories' clock pins come off the clock net for the tree build and go onto the register
# tree after it. The port budgets exist only on the built tree, so the constraints are read
# again before the first repair. Shift-mode hold is repaired after the step, in a session of
# its own (top_shift_hold.tcl).
export PRE_CTS_TCL = $(PROJECT)/flow/scripts/top_cts_detach.tcl
export POST_CTS_TCL = $(PROJECT)/flow/scripts/top_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_FUNC_SDC = $(PROJECT)/constraints/flow_cache/func.sdc
export TOP_SHIFT_SDC = $(PROJECT)/constraints/flow_cache/shift.sdc
export HOLD_SLACK_MARGIN = 10

# SLICE CLOCK PINS
# The slices' clock pins are delayed after the tree is built, so that the slices' registers
# take the clock with the top's (top_cts.tcl). Their insertion inside the slice is the mean
# arrival from the slice's sign-off report. The lead allows for the estimates after the tree,
# which read the top's tree 34 to 46 ps later than the extracted wires and the slices' feeds
# about 20 ps later (runs top-14 and top-20).
export SLICE_SIGNOFF_REPORT
export TOP_SLICE_CLOCK_LEAD = 10

# ROUTING
# Antenna repair after global and after detailed routing, then fill cells in every free site.
# The router's own settings (no buffering against crosstalk, mending the markers that the
# detailed route leaves) stand in tools/.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/scripts/top_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT)/flow/scripts/top_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT)/tools/finish_route.tcl

# FINISH
# M8 and M9 carry only the supply, and the platform gives them no resistance, which stops
# the flow's own drop analysis. The slices' layout is merged into the top's GDS.
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/scripts/top_final.tcl
export ADDITIONAL_GDS = $(SLICE_GDS)
