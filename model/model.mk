# TRACE REPLAY
# The trace testbench records every port of flow_cache for a few seeds, and the reference
# model replays each trace and compares every output in every cycle.
TRACE_BUILD ?= $(BUILD)/model
TRACE_SEEDS ?= 11 12 13
TRACE_CYCLES ?= 20000
TRACE_JOBS ?= 2
VERILATOR ?= verilator

TRACE_SOURCES := tests/trace/trace_tb.sv tests/trace/ICGx1_ASAP7_75t_R.sv $(sort $(wildcard rtl/*.sv)) \
  tb/macros/fakeram_256x128.sv tb/macros/fakeram7_64x256.sv tb/macros/fakeregfile_32x46.sv
TRACE_BINARY := $(TRACE_BUILD)/trace/Vtrace_tb
TRACE_FILES := $(foreach seed,$(TRACE_SEEDS),$(TRACE_BUILD)/seed$(seed).trace)

.PHONY: trace-replay trace-record

trace-replay: $(TRACE_FILES)
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m unittest discover -s model -p "test_*.py"
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/replay.py $(TRACE_FILES)

trace-record: $(TRACE_FILES)

$(TRACE_BINARY): $(TRACE_SOURCES)
	mkdir -p $(TRACE_BUILD)/trace
	$(VERILATOR) --binary --timing -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique -j $(TRACE_JOBS) \
	  --top-module trace_tb -Mdir $(TRACE_BUILD)/trace $(TRACE_SOURCES) \
	  > $(TRACE_BUILD)/trace/build.log 2>&1 || { tail -30 $(TRACE_BUILD)/trace/build.log; exit 1; }

$(TRACE_BUILD)/seed%.trace: $(TRACE_BINARY)
	$(TRACE_BINARY) +seed=$* +cycles=$(TRACE_CYCLES) +trace=$@.part \
	  +verilator+seed+$* +verilator+rand+reset+2 > $(TRACE_BUILD)/seed$*.log 2>&1 \
	  || { tail -20 $(TRACE_BUILD)/seed$*.log; exit 1; }
	mv $@.part $@

# SLICE VECTORS
# The slice testbench's case files are regenerated from the model and must equal the
# committed ones, so that a change of the model shows up here.
SLICE_VECTORS_BUILD ?= $(BUILD)/model/slice_vectors

.PHONY: slice-vectors

slice-vectors:
	rm -rf $(SLICE_VECTORS_BUILD)
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/slice_vectors.py --out $(SLICE_VECTORS_BUILD)
	@status=0; \
	for name in $$(ls $(SLICE_VECTORS_BUILD)/slice_*.hex tests/cases/slice_*.hex | xargs -n 1 basename | sort -u); do \
	  cmp -s $(SLICE_VECTORS_BUILD)/$$name tests/cases/$$name \
	    || { echo "slice-vectors: tests/cases/$$name differs from the model's vectors" >&2; status=1; }; \
	done; \
	exit $$status

# REVISED SLICE VECTORS
# The revised revision, with the late change, keeps its vectors out of tests/cases. They
# are written under tests/cases of a folder of their own, where the slice testbench finds
# them when it runs from that folder.
SLICE_REVISED_VECTORS ?= $(BUILD)/model/slice_vectors_revised

.PHONY: slice-vectors-revised

slice-vectors-revised:
	rm -rf $(SLICE_REVISED_VECTORS)
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/slice_vectors.py --end-of-flow \
	  --out $(SLICE_REVISED_VECTORS)/tests/cases --verbose
