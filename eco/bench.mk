# REVISED TESTBENCHES
# The frozen tb/ and tests/cases stay as they are. The revised revision's benches are a
# patched copy of tb/, and its slice vectors are written beside them from the model.
ECO_TB_PATCH := eco/end_of_flow_tests.patch
ECO_CASES := $(ECO)/tests/cases

.PHONY: slice-eco-bench-inputs

slice-eco-bench-inputs: $(ECO)/rtl/patched $(ECO)/tb/patched $(ECO_CASES)/written

$(ECO)/tb/patched: $(wildcard tb/*.sv tb/macros/*.sv) $(ECO_TB_PATCH)
	rm -rf $(ECO)/tb
	mkdir -p $(ECO)
	cp -r tb $(ECO)/tb
	patch -d $(ECO) -p1 --forward --no-backup-if-mismatch < $(ECO_TB_PATCH)
	touch $@

$(ECO_CASES)/written: $(wildcard model/*.py)
	rm -rf $(ECO_CASES)
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/slice_vectors.py --end-of-flow --out $(ECO_CASES) --verbose
	touch $@

# REVISED TRACE REPLAY
# The trace testbench on the patched RTL, replayed through the model with the late change
ECO_TRACE := $(ECO)/trace
ECO_TRACE_SOURCES := tests/trace/trace_tb.sv tests/trace/ICGx1_ASAP7_75t_R.sv \
  $(patsubst rtl/%,$(ECO)/rtl/%,$(sort $(wildcard rtl/*.sv))) \
  tb/macros/fakeram_256x128.sv tb/macros/fakeram7_64x256.sv tb/macros/fakeregfile_32x46.sv

.PHONY: slice-eco-trace-replay

slice-eco-trace-replay: $(ECO)/rtl/patched
	$(MAKE) --no-print-directory trace-record TRACE_BUILD=$(ECO_TRACE) TRACE_SOURCES="$(ECO_TRACE_SOURCES)"
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/replay.py --end-of-flow \
	  $(foreach seed,$(TRACE_SEEDS),$(ECO_TRACE)/seed$(seed).trace)
