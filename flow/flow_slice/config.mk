# DESIGN
export DESIGN_NAME = flow_slice
export DESIGN_NICKNAME = flow_slice
export PLATFORM = asap7
PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_SYNTH ?= $(PROJECT)/build/synth/flow_slice
export FLOORPLAN_DATA ?= $(PROJECT)/build/flow_slice/floorplan/slice.tcl
FLOORPLAN_JSON = $(FLOORPLAN_DATA:.tcl=.json)

# LIBRARIES AND CORNERS
# All three thresholds. RVT comes first and gives the flops and the clock buffers.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
WAY_MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(WAY_MACRO_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(WAY_MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(WAY_MACRO_LIB)
export GDS_ALLOW_EMPTY = fakeram.*

# The platform sets its own list after this file, so it is overridden here. Beside the
# platform's congestion list: no DFFHQx4 (no scan twin), no falling-edge or reset flops.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# SYNTHESIS
# The netlist comes from the project's own synthesis step.
export SYNTH_NETLIST_FILES = $(SLICE_SYNTH)/flow_slice.v
export SDC_FILE = $(PROJECT)/constraints/flow_slice/func.sdc
export SCAN_EN_FREE = 1

# FLOORPLAN
export DIE_AREA = $(shell $(PYTHON_EXE) -c "import json; print(*json.load(open('$(FLOORPLAN_JSON)'))['die'])" 2>/dev/null)
export CORE_AREA = $(shell $(PYTHON_EXE) -c "import json; print(*json.load(open('$(FLOORPLAN_JSON)'))['core'])" 2>/dev/null)
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scripts/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/scripts/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(PROJECT)/flow/scripts/tapcell.tcl
export PDN_TCL = $(PROJECT)/flow/scripts/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/scripts/scan_stitch.tcl
# Every output, the scan outputs too, leaves through a buffer of its own at its pin, once
# the chains are stitched. An LVT BUFx6f gives the ports about 30 ps of slew at the slow
# corner with the 10 fF load of the port budgets.
export PRE_RESIZE_TCL = $(PROJECT)/flow/scripts/output_buffers.tcl
export OUTPUT_BUFFER_CELL = BUFx6f_ASAP7_75t_L
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/scripts/place_repair.tcl

# CLOCK TREE
# Way macro clocks come off the tree while it is built, and spare gates for the late
# change stand beside S3. The skew limit is the port skew that sign-off allows on ASAP7.
export PRE_CTS_TCL = $(PROJECT)/flow/scripts/cts_prepare.tcl
export CLOCK_SKEW_LIMIT = 25
ifneq ($(TREE_ARGS),)
export CTS_ARGS = $(TREE_ARGS) $(CLOCK_SKEW_LIMIT)
endif
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_SDC_FILE = $(SDC_FILE)
export POST_CTS_TCL = $(PROJECT)/flow/scripts/cts_budgets.tcl
export HOLD_SLACK_MARGIN = 10

# ROUTING
# Signals on M2 to M5 as set for the floorplan, and the stock capacity adjustment.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
# Setup and hold are repaired once more on the extracted wires after detailed routing, from
# constraints read afresh. Repair on estimates left the scan input's hold at the first flop
# of chain 0 1.2 ps over zero at the fast corner, and the routed wires took it 6.9 ps below.
export PRE_DETAIL_ROUTE_TCL = $(PROJECT)/flow/scripts/route_constraints.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT)/tools/finish_route.tcl
