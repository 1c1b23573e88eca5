BUILD ?= build
THREADS ?= 5
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci slice-check model trace-check early floorplan-check signoff signoff-slice top-signoff-build signoff-top
all: ci

-include tools/flow.mk
-include tools/equivalence.mk
-include flow/flow_slice/slice.mk
-include flow/flow_cache/top.mk
-include model/model.mk
-include model/murphi/murphi.mk
-include tests/checks.mk
-include eco/eco.mk
-include eco/top.mk
-include flow/handoff.mk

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
# The function checks of each revision (bench, coverage and mutants of both levels) and the
# layout chain share nothing, so they run side by side, each with its own log. Inside each,
# a step runs only if the one before it passed, so the closing count is printed only when
# all passed.
CI_FUNCTION_THREADS ?= 6
CI_ECO_THREADS ?= 4
CI_STEPS = 13

.PHONY: ci-function ci-function-eco ci-layout

ci:
	@mkdir -p $(BUILD)/ci
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-function > $(BUILD)/ci/function.log 2>&1 & function_pid=$$!; \
	$(MAKE) --no-print-directory ci-function-eco > $(BUILD)/ci/function_eco.log 2>&1 & eco_pid=$$!; \
	$(MAKE) --no-print-directory ci-layout > $(BUILD)/ci/layout.log 2>&1 & layout_pid=$$!; \
	wait $$function_pid; function_status=$$?; \
	wait $$eco_pid; eco_status=$$?; \
	wait $$layout_pid; layout_status=$$?; \
	grep -E "^(SIGNOFF|make|ci)|FAIL|Error|ERROR" $(BUILD)/ci/function.log | tail -40; \
	grep -E "^(SIGNOFF|make|ci)|FAIL|Error|ERROR" $(BUILD)/ci/function_eco.log | tail -40; \
	grep -E "^(make|ci|placed|scan_stitch)|Verdict|FAIL|Error|ERROR" $(BUILD)/ci/layout.log | tail -60; \
	echo "ci: function checks exit $$function_status, revised function checks exit $$eco_status, layout chain exit $$layout_status, $$(( $$(date +%s) - start )) s"; \
	[ $$function_status -eq 0 ] && [ $$eco_status -eq 0 ] && [ $$layout_status -eq 0 ] \
	  || { echo "ci: FAILED, see the logs in $(BUILD)/ci"; exit 1; }; \
	echo "ci: $(CI_STEPS) passed, 0 failed"

ci-function:
	$(SIGNOFF) run signoff/flow_slice.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_THREADS) --out $(BUILD)/ci/slice-bench
	$(SIGNOFF) run signoff/flow_cache.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_THREADS) --out $(BUILD)/ci/top-bench

# The revised revision's patched RTL, testbenches and vectors, then its benches
ci-function-eco:
	$(MAKE) --no-print-directory slice-eco-check-cases
	$(MAKE) --no-print-directory slice-eco-bench-inputs
	$(SIGNOFF) run signoff/flow_slice_eco.toml --only lock,design,bench,coverage,mutants -j $(CI_ECO_THREADS) --out $(BUILD)/ci/slice-eco-bench
	$(SIGNOFF) run signoff/flow_cache_eco.toml --only lock,design,bench -j $(CI_ECO_THREADS) --out $(BUILD)/ci/top-eco-bench

ci-layout:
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
# Both revisions from their RTL to GDS, each level followed by its sign-off run, then the
# project's own checks and the hand-off views. The base slice comes first. The top is placed
# again on the routed slice's abstract and views. The revised slice is the ECO on the routed
# base slice, and the revised top is the routed base top finished with it. Steps joined by +
# run side by side, each with its own log, and no two of them are sign-off runs. The first
# step that fails ends the run and is named. With SIGNOFF_KEEP_GOING=1 the run goes on past a
# failed step, since later steps read its files and not its verdict, and ends failed with the
# list of failed steps: a release run then judges every revision. SIGNOFF_RUN may be wrapped
# (in a lock, say) where sign-off runs must not overlap.
SIGNOFF_RUN ?= $(SIGNOFF) run
SIGNOFF_STEPS = slice-final slice-abstract signoff-slice+slice-eco-build top-slice-views \
  top-signoff-build+signoff-slice-eco signoff-top+top-eco-build signoff-top-eco+own-checks own-checks-eco handoff
SIGNOFF_LOGS = $(BUILD)/signoff/logs

SIGNOFF_KEEP_GOING ?= 0

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@start=$$(date +%s); failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "make signoff: $$step"; \
	  status=0; pids=""; \
	  for part in $$(echo $$step | tr + ' '); do \
	    if [ "$$part" = "$$step" ]; then \
	      $(MAKE) --no-print-directory $$part || status=1; \
	    else \
	      $(MAKE) --no-print-directory $$part > $(SIGNOFF_LOGS)/$$part.log 2>&1 & pids="$$pids $$!:$$part"; \
	    fi; \
	  done; \
	  for entry in $$pids; do \
	    wait $${entry%%:*} || { status=1; echo "make signoff: $${entry#*:} failed"; }; \
	    tail -25 $(SIGNOFF_LOGS)/$${entry#*:}.log; \
	  done; \
	  if [ $$status -ne 0 ]; then \
	    echo "make signoff: FAILED at $$step after $$(( $$(date +%s) - start )) s" >&2; \
	    [ "$(SIGNOFF_KEEP_GOING)" = 1 ] || exit 1; \
	    failed="$$failed $$step"; \
	  fi; \
	done; \
	[ -z "$$failed" ] || { echo "make signoff: steps failed:$$failed, after $$(( $$(date +%s) - start )) s" >&2; exit 1; }; \
	echo "make signoff: every step passed in $$(( $$(date +%s) - start )) s"

signoff-slice:
	$(SIGNOFF_RUN) signoff/flow_slice.toml -j $(THREADS) --out $(BUILD)/signoff/flow_slice

top-signoff-build:
	$(MAKE) --no-print-directory top-place $(TOP_ROUTED_SLICE)
	$(MAKE) --no-print-directory top-final $(TOP_ROUTED_SLICE)
	$(MAKE) --no-print-directory top-routed-picture $(TOP_ROUTED_SLICE)

signoff-top:
	$(SIGNOFF_RUN) signoff/flow_cache.toml -D slice_views=$(TOP_SLICE_VIEWS) -j $(THREADS) --out $(BUILD)/signoff_top

slice-eco-build:
	$(MAKE) --no-print-directory slice-eco
	$(MAKE) --no-print-directory slice-eco-bench-inputs

top-eco-build:
	$(MAKE) --no-print-directory top-eco $(TOP_ROUTED_SLICE)

signoff-slice-eco:
	$(SIGNOFF_RUN) signoff/flow_slice_eco.toml -j $(THREADS) --out $(BUILD)/signoff/flow_slice_eco

signoff-top-eco:
	$(SIGNOFF_RUN) signoff/flow_cache_eco.toml -j $(THREADS) --out $(BUILD)/signoff/flow_cache_eco
