TOP_BUILD = $(BUILD)/flow_cache
TOP_DESIGN ?= designs/flow_cache.json
TOP_RTL ?= $(if $(wildcard $(TOP_DESIGN)),$(shell $(PYTHON) -c 'import json; print(*json.load(open("$(TOP_DESIGN)"))["files"])'),$(wildcard rtl/*.sv))
TOP_SDC = constraints/flow_cache/func.sdc
TOP_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(SLICE_LEF)

.PHONY: top-synth top-plan top-floorplan top-place top-report top-check top-floorplan-check top-picture

# SYNTHESIS
# The slices stay black boxes, and the top's own logic is mapped against the slow corner.
TOP_SYNTH = $(TOP_BUILD)/synth
TOP_SYNTH_NETLIST = $(TOP_SYNTH)/flow_cache.v

top-synth:
	rm -rf $(TOP_SYNTH)
	mkdir -p $(TOP_SYNTH)
	TOP_MACRO_LIBS="$(TOP_MACRO_LIBS)" $(call SYNTHESIZE,top,$(TOP_SYNTH),$(TOP_SDC),$(TOP_RTL))

# STRIP PLAN
# The top region is sized from the synthesized netlist, with the flops' scan twins
TOP_PLAN = $(TOP_BUILD)/strip

top-plan:
	mkdir -p $(TOP_BUILD)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) flow/floorplan.py strip $(SLICE_PLAN).json $(TOP_PLAN) $(TOP_SYNTH_NETLIST)
	$(PYTHON) -c 'import json; plan = json.load(open("$(TOP_PLAN).json")); print("strip:", plan["die"], plan["top_region"])'

# FLOORPLAN AND PLACEMENT
# The stock flow would synthesize again at each call unless told that the netlist is made
TOP_WORK = $(TOP_BUILD)/orfs
TOP_RESULTS = $(TOP_WORK)/results/asap7/flow_cache/base
TOP_PLACED_DEF = $(TOP_RESULTS)/3_place.def
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/flow_cache/config.mk WORK_HOME=$(CURDIR)/$(TOP_WORK) \
  TOP_SYNTH_NETLIST=$(CURDIR)/$(TOP_SYNTH_NETLIST) FLOORPLAN_DATA=$(CURDIR)/$(TOP_PLAN).tcl \
  FLOORPLAN_JSON=$(CURDIR)/$(TOP_PLAN).json SLICE_LEF=$(CURDIR)/$(SLICE_LEF) \
  SLICE_LIB_SLOW=$(CURDIR)/$(SLICE_LIB_SLOW) PYTHON=$(PYTHON) \
  -o $(CURDIR)/$(TOP_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(TOP_RESULTS)/1_2_yosys.sdc

top-floorplan: top-synth top-plan
	rm -rf $(TOP_WORK)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_SYNTH_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) floorplan

# Timing repair follows the stock placement, so that the figures at this stage show what the
# layout can reach before the clock tree rather than the raw wires.
top-place: top-floorplan
	$(TOP_FLOW) place
	$(TOP_FLOW) place_repair_timing
	$(MAKE) top-report
	$(MAKE) top-check
	$(MAKE) top-floorplan-check

top-report:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_report.tcl

# CHECKS OF THE PLACED TOP
TOP_LIBS = $(SLICE_SLOW_LIBS) $(TOP_MACRO_LIBS) $(SLICE_LIB_SLOW)

top-check:
	mkdir -p $(TOP_BUILD)/check
	CHECK_LEFS="$(TOP_LEFS)" CHECK_LIBS="$(TOP_LIBS)" CHECK_DEF=$(TOP_PLACED_DEF) CHECK_SDC="$(TOP_SDC)" \
	  CHECK_REPORT=$(TOP_BUILD)/check $(PNR) flow/scripts/check_placed.tcl > $(TOP_BUILD)/check/check.log 2>&1 \
	  || { grep -E "^(FAULT|placed)|ERROR" $(TOP_BUILD)/check/check.log; exit 1; }
	grep "^placed" $(TOP_BUILD)/check/check.log

top-floorplan-check:
	$(PYTHON) scripts/check_floorplan.py --level top --def $(TOP_PLACED_DEF) --config flow/flow_cache/config.mk --lef $(TOP_LEFS)

# PICTURE
top-picture:
	LEF_FILES="$(TOP_LEFS)" PLACED_DEF=$(TOP_PLACED_DEF) PICTURE=$(TOP_BUILD)/top_placed.png \
	  $(PICTURE) flow/scripts/picture.tcl > $(TOP_BUILD)/picture.log 2>&1
	LEF_FILES="$(TOP_LEFS)" PLACED_DEF=$(TOP_PLACED_DEF) PICTURE=$(TOP_BUILD)/strip_small.png PICTURE_RESOLUTION=0.8 \
	  $(PICTURE) flow/scripts/picture.tcl >> $(TOP_BUILD)/picture.log 2>&1
