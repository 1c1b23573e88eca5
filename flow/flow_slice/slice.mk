include tools/flow.mk

SLICE := build/flow_slice
SLICE_SYNTH := build/synth/flow_slice
SLICE_STAMPS := $(SLICE)/stamps
SLICE_CONFIG := flow/flow_slice/config.mk
SLICE_ORFS = $(ORFS) DESIGN_CONFIG=$(abspath $(SLICE_CONFIG)) WORK_HOME=$(abspath $(SLICE)/orfs)
SLICE_RESULTS := $(SLICE)/orfs/results/asap7/flow_slice/base
SLICE_FLOORPLAN := $(SLICE)/floorplan/slice
SLICE_SDC := constraints/flow_slice/func.sdc
SLICE_DESIGN ?= designs/flow_slice.json
SLICE_RTL = $(if $(wildcard $(SLICE_DESIGN)), \
  $(wildcard $(shell $(PYTHON) -c "import json; print(*json.load(open('$(SLICE_DESIGN)'))['files'])")), \
  rtl/flow_slice.sv $(wildcard rtl/slice_*.sv) rtl/way_ram.sv rtl/clock_gate.sv)

# VIEWS THAT OTHER STEPS READ
SLICE_PLACED_DEF := $(SLICE)/placed.def
SLICE_PLACED_V := $(SLICE)/placed.v
SLICE_SYNTH_NETLIST := $(SLICE_SYNTH)/flow_slice.v
SLICE_SYNTH_STAGES := $(SLICE_SYNTH)/stages
SLICE_LEF := $(SLICE)/abstract/flow_slice.lef
SLICE_LIB_SLOW := $(SLICE)/abstract/flow_slice_slow.lib
SLICE_LIB_FAST := $(SLICE)/abstract/flow_slice_fast.lib
SLICE_LIB_TYPICAL := $(SLICE)/abstract/flow_slice_typical.lib
SLICE_PLAN := $(SLICE_FLOORPLAN)
SLICE_FINAL_DEF := $(SLICE)/final.def
SLICE_FINAL_V := $(SLICE)/final.v
SLICE_GDS := $(SLICE)/final.gds
SLICE_ROUTED_LEF := $(SLICE)/abstract/routed/flow_slice.lef
SLICE_ROUTED_LIB_SLOW := $(SLICE)/abstract/routed/flow_slice_slow.lib
SLICE_ROUTED_LIB_FAST := $(SLICE)/abstract/routed/flow_slice_fast.lib
SLICE_ROUTED_LIB_TYPICAL := $(SLICE)/abstract/routed/flow_slice_typical.lib
SLICE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SLICE_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz AO_$(vt)_$(1)_nldm_211120.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib)) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
SLICE_SLOW_LIBS = $(call SLICE_LIBS,SS)
SLICE_FAST_LIBS = $(call SLICE_LIBS,FF)
SLICE_TYPICAL_LIBS = $(call SLICE_LIBS,TT)
SLICE_CHECK_LEFS = $(SLICE_LEFS)
SLICE_CHECK_LIBS = $(SLICE_SLOW_LIBS)

.PHONY: slice-synth slice-floorplan slice-place slice-views FORCE
.PHONY: slice-cts slice-route slice-final slice-abstract

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs changed, so a stage reruns
# only then, whatever the files' times say.
define stamp
	@mkdir -p $(SLICE_STAMPS)
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

$(SLICE_STAMPS)/synth-inputs: FORCE
	$(call stamp,$@,$(SLICE_RTL) $(wildcard $(SLICE_DESIGN)) $(SYNTH_SCRIPT) $(SLICE_SDC) tools/flow.mk)

$(SLICE_STAMPS)/netlist: $(SLICE_SYNTH)/flow_slice.v FORCE
	$(call stamp,$@,$(SLICE_SYNTH)/flow_slice.v $(SLICE_SDC))

$(SLICE_STAMPS)/floorplan-inputs: $(SLICE_FLOORPLAN).json FORCE
	$(call stamp,$@,$(SLICE_CONFIG) $(SLICE_FLOORPLAN).json $(SLICE_FLOORPLAN).tcl \
	  flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/pins.tcl \
	  flow/scripts/macros.tcl flow/scripts/tapcell.tcl flow/scripts/pdn.tcl)

$(SLICE_STAMPS)/place-inputs: FORCE
	$(call stamp,$@,$(SLICE_CONFIG) $(SLICE_SDC) flow/scripts/scan_stitch.tcl flow/scripts/output_buffers.tcl \
	  flow/scripts/place_repair.tcl)

$(SLICE_STAMPS)/report-inputs: FORCE
	$(call stamp,$@,$(SLICE_SDC) flow/scripts/report_placed.tcl)

$(SLICE_STAMPS)/view-inputs: FORCE
	$(call stamp,$@,$(SLICE_SDC) flow/scripts/timing_view.tcl)

$(SLICE_STAMPS)/picture-inputs: FORCE
	$(call stamp,$@,flow/scripts/picture.tcl)

$(SLICE_STAMPS)/cts-inputs: FORCE
	$(call stamp,$@,$(SLICE_CONFIG) $(SLICE_SDC) tools/flow.mk flow/scripts/cts_prepare.tcl flow/scripts/cts_budgets.tcl flow/scripts/scan_order.tcl)

$(SLICE_STAMPS)/route-inputs: FORCE
	$(call stamp,$@,$(SLICE_CONFIG) tools/flow.mk tools/finish_route.tcl flow/scripts/route_constraints.tcl)

$(SLICE_STAMPS)/final-inputs: FORCE
	$(call stamp,$@,$(SLICE_CONFIG) tools/flow.mk flow/scripts/picture.tcl)

$(SLICE_STAMPS)/abstract-inputs: FORCE
	$(call stamp,$@,$(SLICE_SDC) tools/flow.mk flow/scripts/routed_view.tcl)

# SYNTHESIS
slice-synth: $(SLICE_RESULTS)/1_synth.odb

$(SLICE_SYNTH)/flow_slice.v: $(SLICE_STAMPS)/synth-inputs
	mkdir -p $(SLICE_SYNTH)
	$(call SYNTHESIZE,slice,$(SLICE_SYNTH),$(SLICE_SDC),$(SLICE_RTL))

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_STAMPS)/netlist
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_SYNTH)/flow_slice.v $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_ORFS) do-1_synth

# FLOORPLAN
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb

$(SLICE_FLOORPLAN).json: $(SLICE_STAMPS)/netlist flow/floorplan.py
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) flow/floorplan.py slice $(SLICE_SYNTH)/flow_slice.v $(SLICE_FLOORPLAN)

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(SLICE_STAMPS)/floorplan-inputs
	$(SLICE_ORFS) do-floorplan

# PLACEMENT
slice-place: $(SLICE)/placed.def
	$(MAKE) --no-print-directory slice-check

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_STAMPS)/place-inputs
	$(SLICE_ORFS) do-place

$(SLICE)/placed.def: $(SLICE_RESULTS)/3_place.odb $(SLICE_STAMPS)/report-inputs
	mkdir -p $(SLICE)/reports
	REPORT_DIR=$(SLICE)/reports PLACED_ODB=$(SLICE_RESULTS)/3_place.odb SLICE_SDC=$(SLICE_SDC) \
	  SLOW_LIB_FILES="$(SLICE_SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) PLACED_DEF=$@.new PLACED_NETLIST=$(SLICE)/placed.v \
	  ABSTRACT_LEF=$(SLICE)/abstract/flow_slice.lef \
	  $(PNR) flow/scripts/report_placed.tcl > $(SLICE)/reports/placed.log 2>&1 \
	  || { tail -20 $(SLICE)/reports/placed.log; exit 1; }
	mv $@.new $@
	cat $(SLICE)/reports/summary.txt

# VIEWS FOR THE TOP
slice-views: $(SLICE_LIB_SLOW) $(SLICE_LIB_TYPICAL) $(SLICE_LIB_FAST) $(SLICE)/reports/placed.png

$(SLICE)/abstract/flow_slice_%.lib: $(SLICE)/placed.def $(SLICE_STAMPS)/view-inputs
	grep -v set_driving_cell $(SLICE_SDC) > $(SLICE)/abstract/view.sdc
	VIEW_LIB_FILES="$(SLICE_$(shell echo $* | tr a-z A-Z)_LIBS)" VIEW_NAME=flow_slice_$* \
	  VIEW_LIB=$@ VIEW_SDC=$(SLICE)/abstract/view.sdc PLACED_ODB=$(SLICE_RESULTS)/3_place.odb \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) flow/scripts/timing_view.tcl > $(SLICE)/abstract/$*.log 2>&1 \
	  || { tail -20 $(SLICE)/abstract/$*.log; exit 1; }

$(SLICE)/reports/placed.png: $(SLICE)/placed.def $(SLICE_STAMPS)/picture-inputs
	LEF_FILES="$(SLICE_LEFS)" PLACED_DEF=$< PICTURE=$@ $(PICTURE) flow/scripts/picture.tcl > $(SLICE)/reports/picture.log 2>&1 \
	  || { tail -20 $(SLICE)/reports/picture.log; exit 1; }

# CLOCK TREE
slice-cts: $(SLICE_RESULTS)/4_cts.odb

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(SLICE_STAMPS)/cts-inputs
	$(SLICE_ORFS) do-cts

# ROUTING
slice-route: $(SLICE_RESULTS)/5_route.odb

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/4_cts.odb $(SLICE_STAMPS)/route-inputs
	$(SLICE_ORFS) do-route

# FINAL LAYOUT
# Sign-off reads the DEF that the router writes from its own database, the final
# netlist and the merged GDS.
slice-final: $(SLICE_GDS)

$(SLICE_GDS): $(SLICE_RESULTS)/5_route.odb $(SLICE_STAMPS)/final-inputs
	$(SLICE_ORFS) do-finish
	$(SLICE_ORFS) do-gds
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_FINAL_DEF)
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_FINAL_V)
	cp $(SLICE_RESULTS)/6_final.gds $@
	mkdir -p $(SLICE)/reports
	LEF_FILES="$(SLICE_LEFS)" PLACED_DEF=$(SLICE_FINAL_DEF) PICTURE=$(SLICE)/reports/routed.png PICTURE_ROUTING=1 \
	  PICTURE_RESOLUTION=0.4 $(PICTURE) flow/scripts/picture.tcl > $(SLICE)/reports/routed_picture.log 2>&1 \
	  || { tail -20 $(SLICE)/reports/routed_picture.log; exit 1; }

# ABSTRACT FOR THE TOP
# The routed LEF, and one timing view a corner, each written in a session of its own.
slice-abstract: $(SLICE_ROUTED_LEF) $(SLICE_ROUTED_LIB_SLOW) $(SLICE_ROUTED_LIB_TYPICAL) $(SLICE_ROUTED_LIB_FAST)

$(SLICE_ROUTED_LEF): $(SLICE_GDS) $(SLICE_STAMPS)/abstract-inputs
	mkdir -p $(dir $@)
	ROUTED_ODB=$(SLICE_RESULTS)/6_final.odb VIEW_LEF=$@ ABSTRACT_LEF_ARGS="$(ABSTRACT_LEF_ARGS)" \
	  $(PNR) flow/scripts/routed_view.tcl > $(dir $@)lef.log 2>&1 \
	  || { tail -20 $(dir $@)lef.log; exit 1; }

$(SLICE)/abstract/routed/flow_slice_%.lib: $(SLICE_GDS) $(SLICE_STAMPS)/abstract-inputs
	mkdir -p $(dir $@)
	grep -v set_driving_cell $(SLICE_SDC) > $(dir $@)view.sdc
	VIEW_LIB_FILES="$(SLICE_$(shell echo $* | tr a-z A-Z)_LIBS)" VIEW_NAME=flow_slice_$* VIEW_LIB=$@ \
	  VIEW_SDC=$(dir $@)view.sdc ROUTED_ODB=$(SLICE_RESULTS)/6_final.odb SPEF=$(SLICE_RESULTS)/6_final.spef \
	  $(PNR) flow/scripts/routed_view.tcl > $(dir $@)$*.log 2>&1 \
	  || { tail -20 $(dir $@)$*.log; exit 1; }
