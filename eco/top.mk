# REVISED TOP
# The late change leaves the top's RTL as it is, and the revised slice keeps the base's
# outline, pins and clock tree. The top's routed database is therefore finished again with the
# revised slice's GDS and timing views, and no top cell is placed or routed anew. Its DEF and
# netlist must come out equal to the base top's. Sign-off's frozen check refuses a start that
# equals the final layout, so the comparison is made here.
ECO_TOP := $(ECO)/top
ECO_TOP_WORK := $(ECO_TOP)/orfs
ECO_TOP_RESULTS := $(ECO_TOP_WORK)/results/asap7/flow_cache/base
ECO_TOP_REPORTS := $(ECO_TOP_WORK)/reports/asap7/flow_cache/base
ECO_TOP_VIEWS := $(ECO_TOP)/slice_views
ECO_TOP_GDS := $(ECO_TOP_RESULTS)/6_final.gds
ECO_SLICE_SIGNOFF_REPORT := build/signoff/flow_slice_eco/report.json

ECO_TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/flow_cache/config.mk WORK_HOME=$(CURDIR)/$(ECO_TOP_WORK) \
  TOP_SYNTH_NETLIST=$(CURDIR)/$(TOP_SYNTH_NETLIST) FLOORPLAN_DATA=$(CURDIR)/$(TOP_PLAN).tcl \
  FLOORPLAN_JSON=$(CURDIR)/$(TOP_PLAN).json PYTHON=$(PYTHON) TOP_BOTH_CORNERS=1 \
  SLICE_LEF=$(CURDIR)/$(ECO_TOP_VIEWS)/flow_slice.lef SLICE_LIB_SLOW=$(CURDIR)/$(ECO_TOP_VIEWS)/flow_slice_slow.lib \
  SLICE_LIB_FAST=$(CURDIR)/$(ECO_TOP_VIEWS)/flow_slice_fast.lib SLICE_GDS=$(abspath $(ECO_GDS)) \
  SLICE_SIGNOFF_REPORT=$(abspath $(ECO_SLICE_SIGNOFF_REPORT)) CTS_ARGS="$(TOP_CTS_ARGS)"

.PHONY: top-eco top-eco-slice-views

top-eco: $(ECO_TOP_GDS)

# SLICE VIEWS
# The edge-detail abstract as for the base top, and the revised slice's timing views
top-eco-slice-views: $(ECO_TOP_VIEWS)/flow_slice.lef

$(ECO_TOP_VIEWS)/flow_slice.lef: $(ECO_LEF) $(foreach corner,slow typical fast,$(ECO)/abstract/flow_slice_$(corner).lib)
	mkdir -p $(ECO_TOP_VIEWS)
	SLICE_ODB=$(ECO_RESULTS)/6_final.odb SLICE_ABSTRACT=$@.new \
	  $(PNR) tools/slice_abstract.tcl > $(ECO_TOP_VIEWS)/abstract.log 2>&1 || { tail -20 $(ECO_TOP_VIEWS)/abstract.log; exit 1; }
	cp $(foreach corner,slow typical fast,$(ECO)/abstract/flow_slice_$(corner).lib) $(ECO_TOP_VIEWS)/
	mv $@.new $@

# FINISH AND GDS
# The routed top of the base revision is the start. The pin shapes of the two slice
# abstracts are compared first, since the top's wires end on them.
$(ECO_TOP_GDS): $(TOP_RESULTS)/5_route.odb $(ECO_TOP_VIEWS)/flow_slice.lef $(ECO_GDS)
	$(PYTHON) scripts/compare_pins.py $(TOP_SLICE_VIEWS)/flow_slice.lef $(ECO_TOP_VIEWS)/flow_slice.lef
	rm -rf $(ECO_TOP_WORK)
	mkdir -p $(ECO_TOP_RESULTS)
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(ECO_TOP_RESULTS)/
	$(ECO_TOP_FLOW) do-finish
	$(ECO_TOP_FLOW) do-gds
	cmp $(TOP_RESULTS)/6_final.def $(ECO_TOP_RESULTS)/6_final.def
	cmp $(TOP_RESULTS)/6_final.v $(ECO_TOP_RESULTS)/6_final.v
	@echo "top-eco: the revised top's DEF and netlist equal the base top's"
	$(ECO_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_stage_report.tcl STAGE=6_final STAGE_MODE=func
	$(ECO_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_stage_report.tcl STAGE=6_final STAGE_MODE=shift
	cat $(ECO_TOP_REPORTS)/6_final_func.txt $(ECO_TOP_REPORTS)/6_final_shift.txt

# OWN CHECKS OF THE REVISED VIEWS
# The same checks as for the base, on the revised slice and top, with the ECO's own targets
.PHONY: own-checks-eco

ECO_TOP_RESULTS_FINAL = $(ECO_TOP_RESULTS)/6_final

own-checks-eco:
	$(MAKE) --no-print-directory own-checks CHECKS=$(BUILD)/checks_eco CHECK_STAGE=final \
	  CHECK_SLICE_NETLIST=$(ECO_FINAL_V) CHECK_SLICE_DEF=$(ECO_FINAL_DEF) CHECK_SLICE_SPEF=$(ECO_RESULTS)/6_final.spef \
	  CHECK_TOP_NETLIST=$(ECO_TOP_RESULTS_FINAL).v CHECK_TOP_DEF=$(ECO_TOP_RESULTS_FINAL).def \
	  CHECK_TOP_SPEF=$(ECO_TOP_RESULTS_FINAL).spef CHECK_SLICE_LEF=$(ECO_LEF) CHECK_SLICE_SYNTH=$(ECO_SYNTH)/flow_slice.v \
	  CHECK_SLICE_REPORT=build/signoff/flow_slice_eco/report.json CHECK_TOP_REPORT=build/signoff/flow_cache_eco/report.json \
	  CHECK_RTL="$(wildcard $(ECO)/rtl/*.sv)" CHECK_TARGETS=utilization,channels,slvt,flat,clocks,budgets,ir,eco \
	  CHECK_TARGETS_ARGS="--base-slice-def $(SLICE_FINAL_DEF) --base-slice-netlist $(SLICE_FINAL_V)"
