BUILD ?= build
THREADS ?= 5
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci slice-check model trace-check early floorplan-check signoff
all: ci

-include tools/flow.mk
-include tools/equivalence.mk
-include flow/flow_slice/slice.mk
-include flow/flow_cache/top.mk
-include model/model.mk
-include model/murphi/murphi.mk

# SLICE VIEWS
SLICE_PLACED_DEF ?= $(SLICE)/placed.def
SLICE_PLACED_V ?= $(SLICE)/placed.v
SLICE_SYNTH_STAGES ?= $(SLICE_SYNTH)/stages
SLICE_CHECK_LEFS ?= $(SLICE_LEFS)
SLICE_CHECK_LIBS ?= $(SLICE_SLOW_LIBS)
SLICE_PLAN ?= $(SLICE_FLOORPLAN)
SLICE_LEF ?= $(SLICE)/abstract/flow_slice.lef
SLICE_LIB_SLOW ?= $(SLICE)/abstract/flow_slice_slow.lib

# CONTINUOUS INTEGRATION
# Each step runs only if the one before it passed.
ci:
	$(SIGNOFF) run signoff/flow_slice.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/ci/slice-bench
	$(SIGNOFF) run signoff/flow_cache.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/ci/top-bench
	$(MAKE) slice-place
	$(MAKE) equivalence-slice
	$(MAKE) slice-views
	$(MAKE) top-place
	$(MAKE) equivalence-top
	$(MAKE) early
	$(MAKE) floorplan-check

# PLACED SLICE
# Unconstrained endpoints, constraints that match nothing, illegal macros and loose supplies
slice-check:
	mkdir -p $(BUILD)/ci/slice
	CHECK_LEFS="$(SLICE_CHECK_LEFS)" CHECK_LIBS="$(SLICE_CHECK_LIBS)" CHECK_DEF=$(SLICE_PLACED_DEF) \
	  CHECK_SDC="$(SLICE_SDC)" CHECK_REPORT=$(BUILD)/ci/slice \
	  $(PNR) flow/scripts/check_placed.tcl > $(BUILD)/ci/slice/check.log 2>&1 \
	  || { grep -E "^(FAULT|placed)|ERROR" $(BUILD)/ci/slice/check.log; exit 1; }
	grep "^placed" $(BUILD)/ci/slice/check.log

# MODELS AND TRACES
model: murphi

trace-check: trace-replay

# EARLY SIGN-OFF
# Each level is judged on its placed DEF, so that its taps are judged too.
early:
	$(SIGNOFF) run signoff/flow_slice.toml --early $(SLICE_PLACED_DEF) -j $(THREADS) --out $(BUILD)/ci/slice-early
	$(SIGNOFF) run signoff/flow_cache.toml --early $(TOP_PLACED_DEF) -j $(THREADS) --out $(BUILD)/ci/top-early

# FLOORPLAN AND SCAN TARGETS
floorplan-check:
	$(PYTHON) scripts/check_floorplan.py --level slice --def $(SLICE_PLACED_DEF) \
	  --config flow/flow_slice/config.mk --lef $(SLICE_CHECK_LEFS)

# FULL SIGN-OFF
signoff:
	@echo "make signoff: not implemented; the flow does not yet reach GDS at either level" >&2
	@exit 1
