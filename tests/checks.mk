include tools/checks.mk

CHECKS := $(BUILD)/checks
CHECK_SLICE_RESULTS = $(BUILD)/flow_slice/orfs/results/asap7/flow_slice/base
CHECK_TOP_RESULTS = $(BUILD)/flow_cache/orfs/results/asap7/flow_cache/base
CHECK_SLICE_STITCH_LOG ?= $(BUILD)/flow_slice/orfs/logs/asap7/flow_slice/base/3_3_place_gp.log
CHECK_TOP_STITCH_LOG ?= $(BUILD)/flow_cache/orfs/logs/asap7/flow_cache/base/3_3_place_gp.log

# LAYOUTS UNDER CHECK
# The checks read the final views of both levels. CHECK_STAGE=placed runs them on the
# placed views instead, without parasitics, which some checks then report as not measured.
CHECK_STAGE ?= final
ifeq ($(CHECK_STAGE),placed)
CHECK_SLICE_NETLIST ?= $(BUILD)/flow_slice/placed.v
CHECK_SLICE_DEF ?= $(BUILD)/flow_slice/placed.def
CHECK_TOP_NETLIST ?= $(CHECK_TOP_RESULTS)/3_place.v
CHECK_TOP_DEF ?= $(CHECK_TOP_RESULTS)/3_place.def
CHECK_SLICE_SPEF ?=
CHECK_TOP_SPEF ?=
CHECK_SLICE_LEF ?= $(BUILD)/flow_slice/abstract/flow_slice.lef
CHECK_TREE ?= 0
else
CHECK_SLICE_NETLIST ?= $(BUILD)/flow_slice/final.v
CHECK_SLICE_DEF ?= $(BUILD)/flow_slice/final.def
CHECK_SLICE_SPEF ?= $(CHECK_SLICE_RESULTS)/6_final.spef
CHECK_TOP_NETLIST ?= $(CHECK_TOP_RESULTS)/6_final.v
CHECK_TOP_DEF ?= $(CHECK_TOP_RESULTS)/6_final.def
CHECK_TOP_SPEF ?= $(CHECK_TOP_RESULTS)/6_final.spef
CHECK_SLICE_LEF ?= $(BUILD)/flow_slice/abstract/routed/flow_slice.lef
CHECK_TREE ?= 1
endif
CHECK_SLICE_SYNTH ?= $(BUILD)/synth/flow_slice/flow_slice.v
CHECK_SLICE_REPORT ?= $(BUILD)/signoff/flow_slice/report.json
CHECK_TOP_REPORT ?= $(BUILD)/signoff_top/report.json

CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECK_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz AO_$(vt)_$(1)_nldm_211120.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))
CHECK_MACRO_LIBS = $(addprefix $(CHECK_PLATFORM)/lib/NLDM/,fakeram_256x128.lib fakeram7_64x256.lib fakeregfile_32x46.lib)
CHECK_LEFS = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(addprefix $(CHECK_PLATFORM)/lef/,fakeram_256x128.lef fakeram7_64x256.lef fakeregfile_32x46.lef) \
  $(CHECK_SLICE_LEF)
CHECK_MACRO_MODELS = tb/macros/fakeram_256x128.sv tb/macros/fakeram7_64x256.sv tb/macros/fakeregfile_32x46.sv

.PHONY: own-checks scan-check scan-check-slice scan-check-top four-state-check flat-timing targets-check \
  coverage-report

# Each check stops the list at its first failure, and says which one failed.
own-checks:
	$(MAKE) --no-print-directory scan-check || { echo "own-checks: scan shift FAILED"; exit 1; }
	$(MAKE) --no-print-directory four-state-check || { echo "own-checks: four-state reset FAILED"; exit 1; }
	$(MAKE) --no-print-directory flat-timing || { echo "own-checks: flat timing could not run"; exit 1; }
	$(MAKE) --no-print-directory targets-check || { echo "own-checks: targets FAILED"; exit 1; }
	@echo "own-checks: PASS ($(CHECK_STAGE) views)"

# CELL MODELS
# The kit's RVT models again under the LVT and SLVT names
$(CHECKS)/cells.v: scripts/cell_models.py
	mkdir -p $(CHECKS)
	$(PYTHON) scripts/cell_models.py --models $(CHECK_PLATFORM)/verilog/stdcell --out $@

# SCAN SHIFT
# The chains are traced in the netlist against the stitch's own counts, then a pattern is
# shifted through every chain with scan_en and test_mode high.
scan-check: scan-check-slice scan-check-top

scan-check-slice: $(CHECKS)/cells.v
	rm -rf $(CHECKS)/scan/slice
	mkdir -p $(CHECKS)/scan/slice
	$(PYTHON) tests/scan/scan_chains.py --netlist $(CHECK_SLICE_NETLIST) --top flow_slice \
	  --stitch-log flow_slice=$(CHECK_SLICE_STITCH_LOG) --out $(CHECKS)/scan/slice/chains.json
	$(PYTHON) tests/scan/scan_bench.py bench --chains $(CHECKS)/scan/slice/chains.json \
	  --netlist $(CHECK_SLICE_NETLIST) --out $(CHECKS)/scan/slice/scan_shift_tb.sv
	printf '%s\n' $(abspath $(CHECKS)/cells.v $(CHECK_MACRO_MODELS) $(CHECK_SLICE_NETLIST) \
	  $(CHECKS)/scan/slice/scan_shift_tb.sv) > $(CHECKS)/scan/slice/files.f
	$(call CHECK_SIMULATE_NETLIST,$(CHECKS)/scan/slice/files.f,scan_shift_tb,$(CHECKS)/scan/slice/sim.log) || true
	$(PYTHON) tests/scan/scan_bench.py judge --chains $(CHECKS)/scan/slice/chains.json --log $(CHECKS)/scan/slice/sim.log

scan-check-top: $(CHECKS)/cells.v
	rm -rf $(CHECKS)/scan/top
	mkdir -p $(CHECKS)/scan/top
	$(PYTHON) tests/scan/scan_chains.py --netlist $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) --top flow_cache \
	  --stitch-log flow_slice=$(CHECK_SLICE_STITCH_LOG) flow_cache=$(CHECK_TOP_STITCH_LOG) \
	  --out $(CHECKS)/scan/top/chains.json
	$(PYTHON) tests/scan/scan_bench.py bench --chains $(CHECKS)/scan/top/chains.json \
	  --netlist $(CHECK_TOP_NETLIST) --out $(CHECKS)/scan/top/scan_shift_tb.sv
	printf '%s\n' $(abspath $(CHECKS)/cells.v $(CHECK_MACRO_MODELS) $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST) \
	  $(CHECKS)/scan/top/scan_shift_tb.sv) > $(CHECKS)/scan/top/files.f
	$(call CHECK_SIMULATE_NETLIST,$(CHECKS)/scan/top/files.f,scan_shift_tb,$(CHECKS)/scan/top/sim.log) || true
	$(PYTHON) tests/scan/scan_bench.py judge --chains $(CHECKS)/scan/top/chains.json --log $(CHECKS)/scan/top/sim.log

# FOUR-STATE RESET
# The RTL of the whole block from an unknown start. CHECK_RTL may name other files, for
# example a copy with one reset taken out, which must then fail. Each case is a run of its
# own: both clocks running, ring_clk started after the core's release, and the ring answer
# across a core reset. Every case runs, and the target fails if any of them failed.
CHECK_RTL ?= $(wildcard rtl/*.sv)
FOUR_STATE_CASES ?= both_clocks ring_late ring_answer

define FOUR_STATE_RUN
	{ cat $(CHECKS)/four_state/files.f; echo +case=$(1); } > $(CHECKS)/four_state/$(1).f
	if $(call CHECK_SIMULATE,$(CHECKS)/four_state/$(1).f,reset_x_tb,$(CHECKS)/four_state/$(1).log) \
	  && grep -q "^FOUR STATE PASS$$" $(CHECKS)/four_state/$(1).log; then \
	  grep -E "^(core samples|ring answers|FOUR STATE)" $(CHECKS)/four_state/$(1).log; \
	else \
	  grep -m 20 -E "ERROR|error|FAIL" $(CHECKS)/four_state/$(1).log; \
	  echo $(1) >> $(CHECKS)/four_state/failed; \
	fi

endef

four-state-check:
	rm -rf $(CHECKS)/four_state
	mkdir -p $(CHECKS)/four_state
	printf '%s\n' $(abspath $(CHECK_RTL) $(CHECK_MACRO_MODELS) tests/trace/ICGx1_ASAP7_75t_R.sv \
	  tests/four_state/reset_x_tb.sv) > $(CHECKS)/four_state/files.f
	$(foreach case,$(FOUR_STATE_CASES),$(call FOUR_STATE_RUN,$(case)))
	@if [ -e $(CHECKS)/four_state/failed ]; then echo "four-state cases failed:" $$(cat $(CHECKS)/four_state/failed); exit 1; fi

# FLAT TIMING
# One session for each mode and corner: setup at the slow corner and hold at the fast one.
# The scan_enable mode reads the shift constraints first, as sign-off does.
# $(call FLAT_SESSION,MODE,CORNER,LIBRARY_CORNER)
FLAT_SDC_func = constraints/flow_cache/func.sdc
FLAT_SDC_shift = constraints/flow_cache/shift.sdc
FLAT_SDC_scan_enable = constraints/flow_cache/shift.sdc constraints/flow_cache/scan_enable.sdc

define FLAT_SESSION
	@echo "flat timing: $(1) at the $(2) corner"
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT=$(CHECKS)/flat \
	  FLAT_LIBS="$(call CHECK_CELL_LIBS,$(3)) $(CHECK_MACRO_LIBS)" \
	  FLAT_NETLISTS="$(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)" FLAT_TOP=flow_cache \
	  FLAT_BLOCK_MODULE=flow_slice FLAT_BLOCK_COUNT=4 \
	  FLAT_TOP_SPEF="$(CHECK_TOP_SPEF)" FLAT_BLOCK_SPEF="$(CHECK_SLICE_SPEF)" \
	  FLAT_ALLOW_NO_SPEF=$(if $(filter placed,$(CHECK_STAGE)),1,0) FLAT_PROPAGATED=$(CHECK_TREE) \
	  FLAT_SDC="$(FLAT_SDC_$(1))" \
	  $(FLAT_TIMER) scripts/flat_timing.tcl > $(CHECKS)/flat/$(1)_$(2).log 2>&1 \
	  || { grep -E "Error|ERROR" $(CHECKS)/flat/$(1)_$(2).log | head -5; exit 1; }
	@cat $(CHECKS)/flat/$(1)_$(2).summary

endef

flat-timing:
	rm -rf $(CHECKS)/flat
	mkdir -p $(CHECKS)/flat
	$(call FLAT_SESSION,func,slow,SS)
	$(call FLAT_SESSION,func,fast,FF)
	$(call FLAT_SESSION,shift,slow,SS)
	$(call FLAT_SESSION,shift,fast,FF)
	$(call FLAT_SESSION,scan_enable,slow,SS)
	$(call FLAT_SESSION,scan_enable,fast,FF)

# TARGETS
CHECK_TARGETS ?= utilization,channels,slvt,flat,clocks,budgets,ir
CHECK_TARGETS_ARGS ?=

targets-check:
	$(PYTHON) scripts/check_targets.py --only $(CHECK_TARGETS) $(CHECK_TARGETS_ARGS) --lef $(CHECK_LEFS) --slice-synth $(CHECK_SLICE_SYNTH) \
	  --slice-def $(CHECK_SLICE_DEF) --top-def $(CHECK_TOP_DEF) \
	  --slice-netlist $(CHECK_SLICE_NETLIST) --top-netlist $(CHECK_TOP_NETLIST) --flat $(CHECKS)/flat \
	  --slice-report $(CHECK_SLICE_REPORT) --top-report $(CHECK_TOP_REPORT)

# COVERAGE
# Sign-off's own coverage check of each level, kept apart from the checks above
coverage-report:
	$(SIGNOFF) run signoff/flow_cache.toml --only coverage -j $(CHECK_THREADS) --out $(CHECKS)/coverage/flow_cache
	$(SIGNOFF) run signoff/flow_slice.toml --only coverage -j $(CHECK_THREADS) --out $(CHECKS)/coverage/flow_slice
