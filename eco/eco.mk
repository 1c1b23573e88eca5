include tools/flow.mk

ECO := build/eco
ECO_PATCH := eco/end_of_flow.patch
ECO_DESIGN := designs/flow_slice_eco.json
ECO_SYNTH := $(ECO)/synth
ECO_WORK := $(ECO)/orfs
ECO_RESULTS := $(ECO_WORK)/results/asap7/flow_slice/base
ECO_ORFS = $(ORFS) DESIGN_CONFIG=$(abspath $(SLICE_CONFIG)) WORK_HOME=$(abspath $(ECO_WORK))
ECO_RTL = $(shell $(PYTHON) -c "import json; print(*json.load(open('$(ECO_DESIGN)'))['files'])")
ECO_BASE_ODB := $(SLICE_RESULTS)/6_final.odb

ECO_FINAL_DEF := $(ECO)/final.def
ECO_FINAL_V := $(ECO)/final.v
ECO_GDS := $(ECO)/final.gds
ECO_LEF := $(ECO)/abstract/flow_slice.lef

.PHONY: slice-eco slice-eco-rtl slice-eco-synth

slice-eco: $(ECO_LEF) $(foreach corner,slow typical fast,$(ECO)/abstract/flow_slice_$(corner).lib) \
  $(ECO)/proof/passed

# PATCHED RTL
# The frozen rtl/ stays as it is. The patch goes onto a copy, and a patch that no longer
# applies stops the target.
slice-eco-rtl: $(ECO)/rtl/patched

$(ECO)/rtl/patched: $(wildcard rtl/*.sv) $(ECO_PATCH)
	rm -rf $(ECO)/rtl
	mkdir -p $(ECO)
	cp -r rtl $(ECO)/rtl
	patch -d $(ECO) -p1 --forward --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# SYNTHESIS
# The same step and constraints as the base slice, on the patched copy.
slice-eco-synth: $(ECO_SYNTH)/flow_slice.v

$(ECO_SYNTH)/flow_slice.v: $(ECO)/rtl/patched $(SYNTH_SCRIPT) $(SLICE_SDC) tools/flow.mk
	mkdir -p $(ECO_SYNTH)
	$(call SYNTHESIZE,slice,$(ECO_SYNTH),$(SLICE_SDC),$(ECO_RTL))

# ECO ON THE ROUTED BASE
# The result stands where the flow's routing step leaves its database, so that the stock
# finishing steps write the final views as for the base.
$(ECO_RESULTS)/5_route.odb: $(SLICE_GDS) $(ECO_SYNTH)/flow_slice.v $(wildcard flow/scripts/eco*.tcl) $(SLICE_CONFIG)
	mkdir -p $(ECO_RESULTS) $(ECO)/reports
	cp $(SLICE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_NETLIST=$(ECO_SYNTH)/flow_slice.v ECO_ODB=$@.new \
	  ECO_SDC=$(SLICE_RESULTS)/5_route.sdc ECO_REPORTS=$(ECO)/reports PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIB_FILES="$(SLICE_SLOW_LIBS)" FAST_LIB_FILES="$(SLICE_FAST_LIBS)" ECO_SAT="$(SAT_SOLVE)" \
	  $(PNR) flow/scripts/eco.tcl > $(ECO)/reports/eco.log 2>&1 \
	  || { grep -E "^eco" $(ECO)/reports/eco.log; tail -20 $(ECO)/reports/eco.log; exit 1; }
	mv $@.new $@
	grep -E "^eco:" $(ECO)/reports/eco.log

# FINAL LAYOUT
$(ECO_GDS): $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL_DEF)
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL_V)
	cp $(ECO_RESULTS)/6_final.gds $@

# PROOF
# The final netlist is proven equal to the patched RTL, registers paired by name. A failed
# or undecided proof stops the target.
$(ECO)/proof/passed: $(ECO_GDS)
	$(MAKE) --no-print-directory equivalence-slice-eco
	mkdir -p $(dir $@)
	touch $@

# ABSTRACT FOR THE TOP
# As for the base: the routed LEF, and one timing view a corner, each in a session of its own.
$(ECO_LEF): $(ECO_GDS) flow/scripts/routed_view.tcl
	mkdir -p $(dir $@)
	ROUTED_ODB=$(ECO_RESULTS)/6_final.odb VIEW_LEF=$@ ABSTRACT_LEF_ARGS="$(ABSTRACT_LEF_ARGS)" \
	  $(PNR) flow/scripts/routed_view.tcl > $(dir $@)lef.log 2>&1 \
	  || { tail -20 $(dir $@)lef.log; exit 1; }

$(ECO)/abstract/flow_slice_%.lib: $(ECO_GDS) flow/scripts/routed_view.tcl $(SLICE_SDC)
	mkdir -p $(dir $@)
	grep -v set_driving_cell $(SLICE_SDC) > $(dir $@)view.sdc
	VIEW_LIB_FILES="$(SLICE_$(shell echo $* | tr a-z A-Z)_LIBS)" VIEW_NAME=flow_slice_$* VIEW_LIB=$@ \
	  VIEW_SDC=$(dir $@)view.sdc ROUTED_ODB=$(ECO_RESULTS)/6_final.odb SPEF=$(ECO_RESULTS)/6_final.spef \
	  $(PNR) flow/scripts/routed_view.tcl > $(dir $@)$*.log 2>&1 \
	  || { tail -20 $(dir $@)$*.log; exit 1; }

# OWN CHECK ON KNOWN CASES
# The stage's proof, run alone on the cone of close_record as the edit of slice run 28 left
# it, which the random signatures pass, and as the mended stage copies it. The first must
# fail on that endpoint alone, the second pass.
ECO_CHECK_CASE = $(ECO)/check_case
ECO_CHECK = ECO_CHECK_LIBS="$(SLICE_SLOW_LIBS)" ECO_SAT="$(SAT_SOLVE)" ECO_CHECK_TOP=cone \
  ECO_NETLIST=eco/check/close_record_patched.v

.PHONY: slice-eco-check-cases
slice-eco-check-cases:
	rm -rf $(ECO_CHECK_CASE)
	mkdir -p $(ECO_CHECK_CASE)/run28 $(ECO_CHECK_CASE)/mended
	$(ECO_CHECK) ECO_CHECK_DESIGN=eco/check/close_record_run28.v ECO_REPORTS=$(ECO_CHECK_CASE)/run28 \
	  $(PNR) flow/scripts/eco_check.tcl > $(ECO_CHECK_CASE)/run28/check.log 2>&1; \
	  status=$$?; grep -E "^eco" $(ECO_CHECK_CASE)/run28/check.log; \
	  [ $$status -ne 0 ] || { echo "eco check cases: the edit of run 28 passed"; exit 1; }
	grep -q "^eco check: FAIL, 1 endpoints differ" $(ECO_CHECK_CASE)/run28/check.log
	grep -q "^eco: proof: port/close_record differs" $(ECO_CHECK_CASE)/run28/check.log
	! grep -q "differs on the signatures" $(ECO_CHECK_CASE)/run28/check.log
	$(ECO_CHECK) ECO_CHECK_DESIGN=eco/check/close_record_mended.v ECO_REPORTS=$(ECO_CHECK_CASE)/mended \
	  $(PNR) flow/scripts/eco_check.tcl > $(ECO_CHECK_CASE)/mended/check.log 2>&1 \
	  || { grep -E "^eco|Error" $(ECO_CHECK_CASE)/mended/check.log; exit 1; }
	grep -E "^eco check" $(ECO_CHECK_CASE)/mended/check.log
	@echo "eco check cases: PASS (the edit of run 28 fails on close_record alone, the mended cone passes)"

include eco/bench.mk
