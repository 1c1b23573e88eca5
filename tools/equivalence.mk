# EQUIVALENCE
# eqcheck refuses a path through a link and inputs in its working folder, so each job runs in
# the real folder with its inputs one folder below. Only exit 0 passes: 1 is a difference and
# 2 an undecided proof.
EQCHECK_BUILD = $(BUILD)/eqcheck
EQCHECK_WALL_S ?= 600
EQCHECK_CELL_LIBS = $(foreach vt,RVT LVT SLVT,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: eqcheck equivalence-slice equivalence-top
eqcheck: equivalence-slice

# $(call EQUIVALENCE_JOB,LEVEL,TOP,NETLIST,STAGES,RTL,MACRO_LIBS,CLOCKS,EXTRA_REF_OPTIONS,EXTRA_JOB_LINES)
# The reference drops scan_out and the job holds scan_en low, so the scan chains that the
# flow adds are compared in functional mode only.
define EQUIVALENCE_JOB
	rm -rf $(EQCHECK_BUILD)/$(1)
	mkdir -p $(EQCHECK_BUILD)/$(1)/in
	$(SYNTH_EXE) ref --top $(2) $(addprefix --lib ,$(EQCHECK_CELL_LIBS) $(6)) $(8) \
	  --remove-port scan_out --findings $(EQCHECK_BUILD)/$(1)/in/ref.findings \
	  -o $(EQCHECK_BUILD)/$(1)/in/ref.v $(5) > $(EQCHECK_BUILD)/$(1)/ref.log 2>&1
	$(PYTHON) tools/equivalence_ports.py $(2) scan_out < $(3) > $(EQCHECK_BUILD)/$(1)/in/net.v
	cp -r $(4) $(EQCHECK_BUILD)/$(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQCHECK_CELL_LIBS) $(6),'$(lib)')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$(strip $(foreach clock,$(7),'$(clock)')))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: report.json"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	  echo "threads: $(THREADS)"; \
	  $(9) } > $(EQCHECK_BUILD)/$(1)/job.yaml
	cd $$(realpath $(EQCHECK_BUILD)/$(1)) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep "Verdict" eqcheck.log || tail -5 eqcheck.log; exit $$status
endef

# The slice has one clock, and its last netlist is the placed one
equivalence-slice:
	$(call EQUIVALENCE_JOB,slice,flow_slice,$(SLICE_PLACED_V),$(SLICE_SYNTH_STAGES),$(SLICE_RTL),\
	  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib,clk)

# The top keeps the slices as black boxes. With two clocks the control rule is off, so
# glitches and crossings are left to the crossing check of sign-off.
equivalence-top:
	$(call EQUIVALENCE_JOB,top,flow_cache,$(TOP_RESULTS)/3_place.v,$(TOP_SYNTH)/stages,$(TOP_RTL),\
	  $(TOP_MACRO_LIBS),clk ring_clk,--blackbox flow_slice,echo "control_rule: off";)

# The revised slice's final netlist against the patched synthesis, register by register, as
# the ECO stage pairs them. Synthesis proves its own steps from the patched RTL (PROOF-001).
# The control rule is off, because the routed scan chains give a register a reader that the
# synthesized netlist lacks even in the base (u_lookup.s1_flags[7]); glitches are left to
# sign-off's timing. Only exit 0 passes: a bad edit ends as 1 or, where the differing register
# cannot be shown at a port, as 2.
equivalence-slice-eco:
	rm -rf $(EQCHECK_BUILD)/slice_eco
	mkdir -p $(EQCHECK_BUILD)/slice_eco/in
	$(PYTHON) tools/equivalence_ports.py flow_slice scan_out < $(ECO_SYNTH)/flow_slice.v > $(EQCHECK_BUILD)/slice_eco/in/golden.v
	$(PYTHON) tools/equivalence_ports.py flow_slice scan_out < $(ECO_FINAL_V) > $(EQCHECK_BUILD)/slice_eco/in/net.v
	{ echo "input_paths: ['in/golden.v', 'in/net.v']"; \
	  echo "verilog_design1_top: 'flow_slice'"; \
	  echo "verilog_design2_top: 'flow_slice'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQCHECK_CELL_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib,'$(lib)')))]"; \
	  echo "registers: paired"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "report_json: report.json"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	  echo "threads: $(THREADS)"; } > $(EQCHECK_BUILD)/slice_eco/job.yaml
	cd $$(realpath $(EQCHECK_BUILD)/slice_eco) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep "Verdict" eqcheck.log || tail -5 eqcheck.log; exit $$status
