TOP_BUILD = $(BUILD)/flow_cache
TOP_DESIGN ?= designs/flow_cache.json
TOP_RTL ?= $(if $(wildcard $(TOP_DESIGN)),$(shell $(PYTHON) -c 'import json; print(*json.load(open("$(TOP_DESIGN)"))["files"])'),$(wildcard rtl/*.sv))
TOP_SDC = constraints/flow_cache/func.sdc
TOP_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(SLICE_LEF)

.PHONY: top-synth top-units top-plan top-floorplan top-place top-report top-check top-floorplan-check top-picture

# SYNTHESIS
# The slices stay black boxes, and the top's own logic is mapped against the slow corner.
TOP_SYNTH = $(TOP_BUILD)/synth
TOP_SYNTH_NETLIST = $(TOP_SYNTH)/flow_cache.v

top-synth:
	rm -rf $(TOP_SYNTH)
	mkdir -p $(TOP_SYNTH)
	TOP_MACRO_LIBS="$(TOP_MACRO_LIBS)" $(call SYNTHESIZE,top,$(TOP_SYNTH),$(TOP_SDC),$(TOP_RTL))

# CELLS BY UNIT
# A trial synthesis that keeps the top's modules, for the plan's table of cells by unit
TOP_UNITS = $(TOP_BUILD)/units

top-units:
	rm -rf $(TOP_UNITS)
	mkdir -p $(TOP_UNITS)
	SYNTH_BY_UNIT=1 TOP_MACRO_LIBS="$(TOP_MACRO_LIBS)" $(call SYNTHESIZE,top,$(TOP_UNITS),$(TOP_SDC),$(TOP_RTL))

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

# STAGES AFTER PLACEMENT
# Each stage starts from the database that the one before saved, and runs again only when
# the content of its inputs changed. The flow's cts step reads 3_place.odb, so the placement
# after its setup repair is copied there first.
TOP_STAMPS = $(TOP_BUILD)/stamps
SLICE_GDS ?= build/flow_slice/final.gds
SLICE_SIGNOFF_REPORT ?= $(BUILD)/signoff/flow_slice/report.json
TOP_LATE_FLOW = $(TOP_FLOW) TOP_BOTH_CORNERS=1 SLICE_LIB_FAST=$(CURDIR)/$(SLICE_LIB_FAST) \
  SLICE_GDS=$(abspath $(SLICE_GDS)) SLICE_SIGNOFF_REPORT=$(abspath $(SLICE_SIGNOFF_REPORT)) CTS_ARGS="$(TOP_CTS_ARGS)"
TOP_FINAL_DEF = $(TOP_RESULTS)/6_final.def
# The full build takes the routed slice's views in place of the placed slice's. Its abstract
# is written here from the slice's final database, with the slice's shapes near its edges
# (runs/top-9-slice-pin-access.rst), and its timing views are copied beside it.
TOP_SLICE_VIEWS = $(TOP_BUILD)/slice_views
TOP_ROUTED_SLICE = SLICE_LEF=$(TOP_SLICE_VIEWS)/flow_slice.lef SLICE_LIB_SLOW=$(TOP_SLICE_VIEWS)/flow_slice_slow.lib \
  SLICE_LIB_FAST=$(TOP_SLICE_VIEWS)/flow_slice_fast.lib
TOP_FINAL_GDS = $(TOP_RESULTS)/6_final.gds

.PHONY: top-cts top-route top-final top-routed-picture top-slice-views

define top_stamp
	@mkdir -p $(TOP_STAMPS)
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Report of a stage in both modes, one session each
define top_stage_report
	$(TOP_LATE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_stage_report.tcl STAGE=$(1) STAGE_MODE=func
	$(TOP_LATE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_stage_report.tcl STAGE=$(1) STAGE_MODE=shift
	@cat $(TOP_WORK)/reports/asap7/flow_cache/base/$(1)_func.txt $(TOP_WORK)/reports/asap7/flow_cache/base/$(1)_shift.txt
endef

$(TOP_RESULTS)/3_6_place_repair_timing.odb:
	$(MAKE) top-place

# SLICE VIEWS FOR THE FULL BUILD
top-slice-views:
	mkdir -p $(TOP_SLICE_VIEWS)
	SLICE_ODB=$(SLICE_RESULTS)/6_final.odb SLICE_ABSTRACT=$(TOP_SLICE_VIEWS)/flow_slice.lef \
	  $(PNR) tools/slice_abstract.tcl > $(TOP_SLICE_VIEWS)/abstract.log 2>&1 || { tail -20 $(TOP_SLICE_VIEWS)/abstract.log; exit 1; }
	cp $(SLICE_ROUTED_LIB_SLOW) $(SLICE_ROUTED_LIB_TYPICAL) $(SLICE_ROUTED_LIB_FAST) $(TOP_SLICE_VIEWS)/

# CLOCK TREE
top-cts: $(TOP_RESULTS)/4_cts.odb

$(TOP_STAMPS)/cts-inputs: $(TOP_RESULTS)/3_6_place_repair_timing.odb FORCE
	$(call top_stamp,$@,$< flow/flow_cache/config.mk tools/flow.mk $(TOP_SDC) constraints/flow_cache/shift.sdc \
	  flow/scripts/top_cts_detach.tcl flow/scripts/top_cts.tcl flow/scripts/scan_order.tcl flow/scripts/top_shift_hold.tcl \
	  $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) $(SLICE_SIGNOFF_REPORT))

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts-inputs
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(TOP_LATE_FLOW) do-cts
	$(TOP_LATE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	$(call top_stage_report,4_cts)

# ROUTING
top-route: $(TOP_RESULTS)/5_route.odb

$(TOP_STAMPS)/route-inputs: $(TOP_RESULTS)/4_cts.odb FORCE
	$(call top_stamp,$@,$< flow/flow_cache/config.mk tools/flow.mk tools/noise_cures.tcl tools/finish_route.tcl \
	  flow/scripts/top_global_route.tcl flow/scripts/top_detail_route.tcl)

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route-inputs
	$(TOP_LATE_FLOW) do-route
	$(call top_stage_report,5_route)

# FINISH AND GDS
# The slices' GDS is merged into the top's
top-final: $(TOP_FINAL_GDS)

$(TOP_STAMPS)/final-inputs: $(TOP_RESULTS)/5_route.odb FORCE
	$(call top_stamp,$@,$< flow/flow_cache/config.mk tools/flow.mk flow/scripts/top_final.tcl $(SLICE_GDS))

$(TOP_FINAL_GDS): $(TOP_STAMPS)/final-inputs
	$(TOP_LATE_FLOW) do-finish
	$(TOP_LATE_FLOW) do-gds
	$(call top_stage_report,6_final)

# PICTURES OF THE ROUTED TOP
# A small one with the top's M3, M6 and M7 wires, and one of every signal layer above M1 at
# four times the detail
top-routed-picture: $(TOP_FINAL_GDS)
	LEF_FILES="$(TOP_LEFS)" PLACED_DEF=$(TOP_FINAL_DEF) PICTURE=doc/figures/top_routed.png PICTURE_RESOLUTION=0.8 \
	  $(PICTURE) flow/scripts/picture.tcl > $(TOP_BUILD)/routed_picture.log 2>&1
	LEF_FILES="$(TOP_LEFS)" PLACED_DEF=$(TOP_FINAL_DEF) PICTURE=doc/figures/top_routed_detail.png PICTURE_ROUTING=1 \
	  PICTURE_RESOLUTION=0.2 $(PICTURE) flow/scripts/picture.tcl >> $(TOP_BUILD)/routed_picture.log 2>&1
