# HAND-OFF VIEWS
# Each revision's views, reports and manifest go to a folder of their own. Nothing here runs
# a layout step or a sign-off run: the views are copied from the finished layouts, and only
# the timing reports, the top's abstract and the margins of both levels' timing views are
# made here.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF)/work
HANDOFF_REVISIONS ?= base revised
HANDOFF_JOBS ?= 2
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_LEVELS := flow_slice flow_cache
handoff_code = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
comma := ,

# BASE REVISION
HANDOFF_base_SLICE_VIEWS ?= $(SLICE)/abstract/routed
HANDOFF_base_SLICE_FINAL ?= $(SLICE)
HANDOFF_base_SLICE_RESULTS ?= $(SLICE_RESULTS)
HANDOFF_base_SLICE_SIGNOFF ?= $(BUILD)/signoff/flow_slice
HANDOFF_base_TOP_RESULTS ?= $(TOP_RESULTS)
HANDOFF_base_TOP_VIEWS ?= $(TOP_SLICE_VIEWS)
HANDOFF_base_TOP_SIGNOFF ?= $(BUILD)/signoff_top

# REVISED REVISION
# The late change as an ECO on the routed slice, and the base top finished again on its views
HANDOFF_revised_SLICE_VIEWS ?= $(ECO)/abstract
HANDOFF_revised_SLICE_FINAL ?= $(ECO)
HANDOFF_revised_SLICE_RESULTS ?= $(ECO_RESULTS)
HANDOFF_revised_SLICE_SIGNOFF ?= $(BUILD)/signoff/flow_slice_eco
HANDOFF_revised_TOP_RESULTS ?= $(ECO)/top/orfs/results/asap7/flow_cache/base
HANDOFF_revised_TOP_VIEWS ?= $(ECO)/top/slice_views
HANDOFF_revised_TOP_SIGNOFF ?= $(BUILD)/signoff/flow_cache_eco

.PHONY: handoff handoff-inputs handoff-views

# Every revision's inputs are checked before anything is written. Each revision is then made
# by a make of its own, with at most two timing sessions at once. Its manifest goes first, so
# that a folder with a manifest is always a finished one.
handoff:
	@for revision in $(HANDOFF_REVISIONS); do \
	  $(MAKE) --no-print-directory handoff-inputs HANDOFF_REVISION=$$revision || exit 1; \
	done
	@for revision in $(HANDOFF_REVISIONS); do \
	  rm -f $(HANDOFF)/$$revision/MANIFEST; \
	  $(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-views HANDOFF_REVISION=$$revision \
	    THREADS=$(HANDOFF_THREADS) || { echo "handoff: revision $$revision FAILED" >&2; exit 1; }; \
	  echo "handoff: revision $$revision in $(HANDOFF)/$$revision"; \
	  cat $(HANDOFF)/$$revision/timing/summary.txt; \
	done

ifneq ($(HANDOFF_REVISION),)
ifeq ($(filter base revised,$(HANDOFF_REVISION)),)
$(error handoff: revision $(HANDOFF_REVISION) is neither base nor revised)
endif

HANDOFF_OUT := $(HANDOFF)/$(HANDOFF_REVISION)
HANDOFF_LOGS := $(HANDOFF_WORK)/$(HANDOFF_REVISION)

# INPUTS BY LEVEL
# Inputs are named by their absolute paths, which no layout rule has as a target, so that make
# never rebuilds a layout for the hand-off. A missing one stops it.
handoff_input = $(abspath $(HANDOFF_$(HANDOFF_REVISION)_$(1)))
handoff_short = $(patsubst $(CURDIR)/%,%,$(1))
HANDOFF_SLICE_VIEWS := $(call handoff_input,SLICE_VIEWS)
HANDOFF_TOP_VIEWS := $(call handoff_input,TOP_VIEWS)
HANDOFF_flow_slice_NETLIST := $(call handoff_input,SLICE_FINAL)/final.v
HANDOFF_flow_slice_GDS := $(call handoff_input,SLICE_FINAL)/final.gds
HANDOFF_flow_slice_ROUTED_SPEF := $(call handoff_input,SLICE_RESULTS)/6_final.spef
HANDOFF_flow_slice_SIGNOFF := $(call handoff_input,SLICE_SIGNOFF)
HANDOFF_flow_slice_SDC_DIR := $(CURDIR)/constraints/flow_slice
HANDOFF_flow_slice_STEP := $(if $(filter base,$(HANDOFF_REVISION)),make slice-final,make slice-eco)
HANDOFF_flow_cache_NETLIST := $(call handoff_input,TOP_RESULTS)/6_final.v
HANDOFF_flow_cache_GDS := $(call handoff_input,TOP_RESULTS)/6_final.gds
HANDOFF_flow_cache_ODB := $(call handoff_input,TOP_RESULTS)/6_final.odb
HANDOFF_flow_cache_ROUTED_SPEF := $(call handoff_input,TOP_RESULTS)/6_final.spef
HANDOFF_flow_cache_SIGNOFF := $(call handoff_input,TOP_SIGNOFF)
HANDOFF_flow_cache_SDC_DIR := $(CURDIR)/constraints/flow_cache
HANDOFF_flow_cache_STEP := $(if $(filter base,$(HANDOFF_REVISION)),make top-signoff-build,make top-eco)

# Sign-off's own extraction of a corner where the run wrote one, else the flow's routed SPEF
handoff_signoff_spef = $(wildcard $(HANDOFF_$(1)_SIGNOFF)/parasitics/$(call handoff_code,$(2)).spef)
handoff_spef = $(or $(call handoff_signoff_spef,$(1),$(2)),$(HANDOFF_$(1)_ROUTED_SPEF))
handoff_spef_origin = $(if $(call handoff_signoff_spef,$(1),$(2)),sign-off extraction at $(call handoff_code,$(2)),routed SPEF of the flow since the sign-off run wrote none)

# Timing views of the cells at each corner. The macros have typical views only, which the
# SDCs derate by 10%.
handoff_cell_libs = $(filter-out %/fakeram_256x128.lib,$(call SLICE_LIBS,$(call handoff_code,$(1))))
handoff_slice_libs = $(call SLICE_LIBS,$(call handoff_code,$(1)))
handoff_top_libs = $(call handoff_cell_libs,$(1)) $(TOP_MACRO_LIBS) $(HANDOFF_OUT)/abstract/flow_slice_$(1).lib
HANDOFF_slice_LEFS := $(SLICE_LEFS)
HANDOFF_top_LEFS := $(filter-out $(SLICE_LEF),$(TOP_LEFS)) $(HANDOFF_OUT)/abstract/flow_slice.lef

HANDOFF_INPUTS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_$(level)_NETLIST) $(HANDOFF_$(level)_GDS) \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(level),$(corner))) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_$(level)_SDC_DIR)/$(mode).sdc) \
    $(addprefix $(HANDOFF_$(level)_SIGNOFF)/,report.json ir/VDD.log ir/VSS.log ir/VDD.voltage.csv ir/VSS.voltage.csv)) \
  $(HANDOFF_flow_cache_ODB) \
  $(foreach views,$(HANDOFF_SLICE_VIEWS) $(HANDOFF_TOP_VIEWS),$(views)/flow_slice.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(views)/flow_slice_$(corner).lib)) \
  $(sort $(SLICE_LEFS) $(filter-out $(SLICE_LEF),$(TOP_LEFS)) $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_slice_libs,$(corner)))) \
  $(TOP_MACRO_LIBS)

handoff-inputs:
	@missing=0; \
	for input in $(HANDOFF_INPUTS); do \
	  test -s $$input || { echo "handoff: missing input $$input (revision $(HANDOFF_REVISION))" >&2; missing=1; }; \
	done; \
	exit $$missing

# A view is written beside its place and moved there whole, once its origin is kept for the
# manifest.
define handoff_keep_as
	test -s $(1).new || { echo "handoff: $(1) came out empty" >&2; exit 1; }
	mkdir -p $(dir $(HANDOFF_LOGS)/origins/$(patsubst $(HANDOFF_OUT)/%,%,$(1)))
	echo '$(2)' > $(HANDOFF_LOGS)/origins/$(patsubst $(HANDOFF_OUT)/%,%,$(1))
	mv $(1).new $(1)
endef

handoff_keep = $(call handoff_keep_as,$@,$(1))

define handoff_copy
	mkdir -p $(@D)
	cp $< $@.new
	$(call handoff_keep,copy of $(call handoff_short,$<) ($(1)))
endef

HANDOFF_VIEWS = \
  $(HANDOFF_OUT)/abstract/flow_slice.lef $(HANDOFF_OUT)/abstract/flow_cache.lef \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/abstract/$(level)_$(corner).lib)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/abstract/flow_cache_shift_$(corner).lib) \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_OUT)/gds/$(level).gds $(HANDOFF_OUT)/netlist/$(level).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/spef/$(level)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/sdc/$(level)_$(mode).sdc) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
      $(HANDOFF_OUT)/timing/$(level)_$(mode)_$(corner).rpt $(HANDOFF_OUT)/timing/$(level)_$(mode)_$(corner).sdc)) \
    $(HANDOFF_OUT)/ir/$(level).txt $(HANDOFF_OUT)/ir/$(level)_VDD.voltage.csv $(HANDOFF_OUT)/ir/$(level)_VSS.voltage.csv) \
  $(HANDOFF_OUT)/timing/summary.txt $(HANDOFF_OUT)/timing/views.txt $(HANDOFF_OUT)/timing/view_margins.txt \
  $(HANDOFF_OUT)/timing/slice_views.txt

handoff-views: $(HANDOFF_OUT)/MANIFEST

# SLICE ABSTRACT
# The top must have been finished on exactly these views, so each is compared with the top's
# copy first. The LEF is handed off as it is. The timing views the top was finished on are
# kept in the work folder only, because the slice's handed-off views are margined copies of
# them (see SLICE TIMING VIEWS).
HANDOFF_SLICE_STEP := $(if $(filter base,$(HANDOFF_REVISION)),make slice-abstract,make slice-eco)
HANDOFF_SLICE_FINISHED = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/abstract/flow_slice_$(corner).raw.lib)
handoff_same_views = cmp $(1) $(2) || { echo "handoff: the top was finished on other slice views than $(call handoff_short,$(1))" >&2; exit 1; }

$(HANDOFF_OUT)/abstract/flow_slice.lef: $(HANDOFF_SLICE_VIEWS)/flow_slice.lef $(HANDOFF_TOP_VIEWS)/flow_slice.lef
	$(call handoff_same_views,$<,$(word 2,$^))
	$(call handoff_copy,$(HANDOFF_SLICE_STEP)$(comma) equal to the copy that the top read$(comma) $(call handoff_short,$(word 2,$^)))

$(HANDOFF_SLICE_FINISHED): $(HANDOFF_LOGS)/abstract/flow_slice_%.raw.lib: $(HANDOFF_SLICE_VIEWS)/flow_slice_%.lib \
    $(HANDOFF_TOP_VIEWS)/flow_slice_%.lib
	$(call handoff_same_views,$<,$(word 2,$^))
	mkdir -p $(@D)
	cp $< $@.new
	mv $@.new $@

# LAYOUTS, NETLISTS AND CONSTRAINTS
$(HANDOFF_OUT)/gds/flow_slice.gds: $(HANDOFF_flow_slice_GDS)
	$(call handoff_copy,$(HANDOFF_flow_slice_STEP))

$(HANDOFF_OUT)/gds/flow_cache.gds: $(HANDOFF_flow_cache_GDS)
	$(call handoff_copy,$(HANDOFF_flow_cache_STEP)$(comma) the slices merged)

$(HANDOFF_OUT)/netlist/flow_slice.v: $(HANDOFF_flow_slice_NETLIST)
	$(call handoff_copy,$(HANDOFF_flow_slice_STEP))

$(HANDOFF_OUT)/netlist/flow_cache.v: $(HANDOFF_flow_cache_NETLIST)
	$(call handoff_copy,$(HANDOFF_flow_cache_STEP))

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/sdc/flow_slice_$(mode).sdc): \
    $(HANDOFF_OUT)/sdc/flow_slice_%.sdc: $(HANDOFF_flow_slice_SDC_DIR)/%.sdc
	$(call handoff_copy,committed constraints)

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/sdc/flow_cache_$(mode).sdc): \
    $(HANDOFF_OUT)/sdc/flow_cache_%.sdc: $(HANDOFF_flow_cache_SDC_DIR)/%.sdc
	$(call handoff_copy,committed constraints)

# PARASITICS AND IR DROP
# The IR report also proves that the sign-off run of the level read the very layout and
# constraints that are handed off, and at the top the slice views it was finished on, so
# every file taken from the run waits for it.
HANDOFF_flow_slice_JUDGED = $(HANDOFF_OUT)/gds/flow_slice.gds \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/sdc/flow_slice_$(mode).sdc)
HANDOFF_flow_cache_JUDGED = $(HANDOFF_OUT)/gds/flow_cache.gds $(HANDOFF_OUT)/gds/flow_slice.gds \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/sdc/flow_cache_$(mode).sdc) $(HANDOFF_OUT)/abstract/flow_slice.lef \
  $(HANDOFF_SLICE_FINISHED)

define handoff_level_rules
$(HANDOFF_OUT)/ir/$(1).txt: $(HANDOFF_$(1)_SIGNOFF)/report.json $(HANDOFF_$(1)_JUDGED) scripts/handoff_records.py
	mkdir -p $$(@D)
	$(PYTHON) scripts/handoff_records.py ir --level $(1) --run $(call handoff_short,$(HANDOFF_$(1)_SIGNOFF)) \
	  --judged $(HANDOFF_$(1)_JUDGED) --out $$@.new
	$$(call handoff_keep,scripts/handoff_records.py ir from the sign-off run $(call handoff_short,$(HANDOFF_$(1)_SIGNOFF)))

$(HANDOFF_OUT)/ir/$(1)_VDD.voltage.csv $(HANDOFF_OUT)/ir/$(1)_VSS.voltage.csv: $(HANDOFF_OUT)/ir/$(1)_%.voltage.csv: \
    $(HANDOFF_$(1)_SIGNOFF)/ir/%.voltage.csv $(HANDOFF_OUT)/ir/$(1).txt
	$$(call handoff_copy,static drop map of the sign-off run)
endef

define handoff_spef_rule
$(HANDOFF_OUT)/spef/$(1)_$(2).spef: $(call handoff_spef,$(1),$(2)) $(HANDOFF_OUT)/ir/$(1).txt
	$$(call handoff_copy,$(call handoff_spef_origin,$(1),$(2)))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rules,$(level))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef_rule,$(level),$(corner)))))

# TIMING
# One session for each level, mode and corner, on the handed-off netlist and parasitics. The
# top takes the slices as their handed-off timing views.
define handoff_timing_rule
$(HANDOFF_OUT)/timing/$(1)_$(2)_$(3).rpt $(HANDOFF_OUT)/timing/$(1)_$(2)_$(3).sdc \
    $(HANDOFF_LOGS)/timing/$(1)_$(2)_$(3).ports &: flow/scripts/handoff_timing.tcl \
    $(HANDOFF_OUT)/netlist/$(1).v $(HANDOFF_OUT)/spef/$(1)_$(3).spef $(HANDOFF_OUT)/sdc/$(1)_$(2).sdc \
    $(if $(filter flow_cache,$(1)),$(HANDOFF_OUT)/abstract/flow_slice.lef $(HANDOFF_OUT)/abstract/flow_slice_$(3).lib)
	mkdir -p $(HANDOFF_OUT)/timing $(HANDOFF_LOGS)/timing
	HANDOFF_REVISION=$(HANDOFF_REVISION) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	  HANDOFF_LEFS="$(HANDOFF_$(if $(filter flow_cache,$(1)),top,slice)_LEFS)" \
	  HANDOFF_LIBS="$(if $(filter flow_cache,$(1)),$(call handoff_top_libs,$(3)),$(call handoff_slice_libs,$(3)))" \
	  HANDOFF_NETLIST=$(HANDOFF_OUT)/netlist/$(1).v HANDOFF_SDC=$(HANDOFF_OUT)/sdc/$(1)_$(2).sdc \
	  HANDOFF_SPEF=$(HANDOFF_OUT)/spef/$(1)_$(3).spef \
	  HANDOFF_SPEF_ORIGIN="$(call handoff_spef_origin,$(1),$(3)), copied from $(call handoff_short,$(call handoff_spef,$(1),$(3)))" \
	  HANDOFF_REPORT=$(HANDOFF_OUT)/timing/$(1)_$(2)_$(3).rpt.new \
	  HANDOFF_TIMED_SDC=$(HANDOFF_OUT)/timing/$(1)_$(2)_$(3).sdc.new \
	  HANDOFF_ANNOTATION=$(HANDOFF_LOGS)/timing/$(1)_$(2)_$(3).annotation \
	  HANDOFF_PORTS=$(HANDOFF_LOGS)/timing/$(1)_$(2)_$(3).ports \
	  $$(PNR) flow/scripts/handoff_timing.tcl > $(HANDOFF_LOGS)/timing/$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/timing/$(1)_$(2)_$(3).log; exit 1; }
	$$(call handoff_keep_as,$(HANDOFF_OUT)/timing/$(1)_$(2)_$(3).sdc,make handoff$$(comma) write_sdc in the session of $(1)_$(2)_$(3).rpt)
	$$(call handoff_keep_as,$(HANDOFF_OUT)/timing/$(1)_$(2)_$(3).rpt,make handoff$$(comma) flow/scripts/handoff_timing.tcl$$(comma) $(2) mode at the $(3) corner)
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_timing_rule,$(level),$(mode),$(corner))))))

HANDOFF_TIMING_REPORTS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/timing/$(level)_$(mode)_$(corner).rpt)))

$(HANDOFF_OUT)/timing/summary.txt: $(HANDOFF_TIMING_REPORTS) scripts/handoff_records.py
	$(PYTHON) scripts/handoff_records.py timing --out $@.new \
	  --signoff $(foreach level,$(HANDOFF_LEVELS),$(level)=$(call handoff_short,$(HANDOFF_$(level)_SIGNOFF))) \
	  -- $(HANDOFF_TIMING_REPORTS)
	$(call handoff_keep,scripts/handoff_records.py timing from the reports beside it and the sign-off runs)

# SLICE TIMING VIEWS
# The views the top was finished on, checked in a wrapper under each mode of the slice, and
# margined where they are kinder than the slice's own timing (scripts/handoff_wrapper.py
# margins). The functional view stands for shift too, so its margins are the larger of the
# two modes' differences. The top's timing and the block's views are built on these copies.
define handoff_slice_raw_rule
$(HANDOFF_LOGS)/wrapper/flow_slice_$(1)_$(2).raw.ports: $(HANDOFF_LOGS)/abstract/flow_slice_$(2).raw.lib \
    $(HANDOFF_LOGS)/wrapper/flow_slice_$(1)_$(2).sdc flow/scripts/handoff_wrapper.tcl
	$$(call handoff_wrapper_session,flow_slice,$(1),$(2),$$<)
endef

define handoff_slice_view_rule
$(HANDOFF_OUT)/abstract/flow_slice_$(1).lib $(HANDOFF_LOGS)/abstract/flow_slice_$(1).margins &: \
    $(HANDOFF_LOGS)/abstract/flow_slice_$(1).raw.lib scripts/handoff_wrapper.py \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_LOGS)/wrapper/flow_slice_$(mode)_$(1).raw.ports $(HANDOFF_LOGS)/timing/flow_slice_$(mode)_$(1).ports)
	mkdir -p $(HANDOFF_OUT)/abstract
	$(PYTHON) scripts/handoff_wrapper.py margins \
	  --block $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_LOGS)/timing/flow_slice_$(mode)_$(1).ports) \
	  --view-ports $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_LOGS)/wrapper/flow_slice_$(mode)_$(1).raw.ports) \
	  --liberty $(HANDOFF_LOGS)/abstract/flow_slice_$(1).raw.lib --view flow_slice_$(1) \
	  --list $(HANDOFF_LOGS)/abstract/flow_slice_$(1).margins --out $(HANDOFF_OUT)/abstract/flow_slice_$(1).lib.new
	$$(call handoff_keep_as,$(HANDOFF_OUT)/abstract/flow_slice_$(1).lib,$(HANDOFF_SLICE_STEP)$$(comma) the view that the top read ($(call handoff_short,$(HANDOFF_TOP_VIEWS)/flow_slice_$(1).lib)) with the margins of timing/view_margins.txt)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_slice_view_rule,$(corner))) \
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_slice_raw_rule,$(mode),$(corner)))))

# ABSTRACT OF THE TOP
# For the chip: the routed top as one block, its LEF and a timing view for each mode and
# corner, each written in a session of its own from the mode's constraints without driving
# cells. The functional views keep their old names.
$(HANDOFF_OUT)/abstract/flow_cache.lef: $(HANDOFF_flow_cache_ODB) flow/scripts/handoff_abstract.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)/abstract
	ROUTED_ODB=$< VIEW_LEF=$@.new $(PNR) flow/scripts/handoff_abstract.tcl > $(HANDOFF_LOGS)/abstract/lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/abstract/lef.log; exit 1; }
	$(call handoff_keep,make handoff$(comma) flow/scripts/handoff_abstract.tcl on $(call handoff_short,$<))

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_LOGS)/abstract/view_$(mode).sdc): \
    $(HANDOFF_LOGS)/abstract/view_%.sdc: $(HANDOFF_flow_cache_SDC_DIR)/%.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

handoff_view_name = flow_cache_$(if $(filter shift,$(1)),shift_)$(2)

# The raw view of write_timing_model first. Where it leaves a port kinder than the block's own
# timing, the difference is added to that port's arcs (scripts/handoff_wrapper.py margins).
define handoff_top_view_rule
$(HANDOFF_LOGS)/abstract/flow_cache_$(1)_$(2).raw.lib: $(HANDOFF_flow_cache_ODB) flow/scripts/handoff_abstract.tcl \
    $(HANDOFF_LOGS)/abstract/view_$(1).sdc $(HANDOFF_OUT)/spef/flow_cache_$(2).spef $(HANDOFF_OUT)/abstract/flow_slice_$(2).lib
	mkdir -p $$(@D)
	VIEW_LIB_FILES="$(call handoff_top_libs,$(2))" VIEW_NAME=$(call handoff_view_name,$(1),$(2)) VIEW_LIB=$$@.new \
	  VIEW_REPORT=$(HANDOFF_LOGS)/abstract/$(1)_$(2).rpt VIEW_SDC=$(HANDOFF_LOGS)/abstract/view_$(1).sdc \
	  ROUTED_ODB=$(HANDOFF_flow_cache_ODB) SPEF=$(HANDOFF_OUT)/spef/flow_cache_$(2).spef \
	  $$(PNR) flow/scripts/handoff_abstract.tcl > $(HANDOFF_LOGS)/abstract/$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/abstract/$(1)_$(2).log; exit 1; }
	mv $$@.new $$@

$(HANDOFF_LOGS)/wrapper/flow_cache_$(1)_$(2).raw.ports: $(HANDOFF_LOGS)/abstract/flow_cache_$(1)_$(2).raw.lib \
    $(HANDOFF_LOGS)/wrapper/flow_cache_$(1)_$(2).sdc flow/scripts/handoff_wrapper.tcl
	$$(call handoff_wrapper_session,flow_cache,$(1),$(2),$$<)

$(HANDOFF_OUT)/abstract/$(call handoff_view_name,$(1),$(2)).lib $(HANDOFF_LOGS)/abstract/flow_cache_$(1)_$(2).margins &: \
    $(HANDOFF_LOGS)/abstract/flow_cache_$(1)_$(2).raw.lib $(HANDOFF_LOGS)/wrapper/flow_cache_$(1)_$(2).raw.ports \
    $(HANDOFF_LOGS)/timing/flow_cache_$(1)_$(2).ports scripts/handoff_wrapper.py
	$(PYTHON) scripts/handoff_wrapper.py margins --block $(HANDOFF_LOGS)/timing/flow_cache_$(1)_$(2).ports \
	  --view-ports $(HANDOFF_LOGS)/wrapper/flow_cache_$(1)_$(2).raw.ports --liberty $(HANDOFF_LOGS)/abstract/flow_cache_$(1)_$(2).raw.lib \
	  --view $(call handoff_view_name,$(1),$(2)) --list $(HANDOFF_LOGS)/abstract/flow_cache_$(1)_$(2).margins \
	  --out $(HANDOFF_OUT)/abstract/$(call handoff_view_name,$(1),$(2)).lib.new
	$$(call handoff_keep_as,$(HANDOFF_OUT)/abstract/$(call handoff_view_name,$(1),$(2)).lib,make handoff$$(comma) flow/scripts/handoff_abstract.tcl$$(comma) $(1) mode at the $(2) corner$$(comma) with the margins of timing/view_margins.txt)
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_view_rule,$(mode),$(corner)))))

# WRAPPER COMPARISON
# Each level's handed-off view, at each mode and corner, as the one cell of a wrapper under
# the level's own port budgets, against the level's own timing. The slice's functional view
# is checked in both modes. HANDOFF_VIEW_LEVEL_MODE_CORNER names another Liberty to check in
# place of the handed-off one.
HANDOFF_TOLERANCE ?= 0.5
HANDOFF_GATED ?= flow_slice flow_cache
handoff_checked_view = $(or $(HANDOFF_VIEW_$(1)_$(2)_$(3)),$(HANDOFF_OUT)/abstract/$(if $(filter flow_slice,$(1)),flow_slice_$(3),$(call handoff_view_name,$(2),$(3))).lib)

define handoff_wrapper_session
	mkdir -p $(HANDOFF_LOGS)/wrapper
	HANDOFF_LIBS="$(call handoff_cell_libs,$(3))" HANDOFF_VIEW=$(4) HANDOFF_WRAPPER=$(1)_wrapper \
	  HANDOFF_WRAPPER_NETLIST=$(HANDOFF_LOGS)/wrapper/$(1)_$(2)_$(3).v HANDOFF_WRAPPER_SDC=$(HANDOFF_LOGS)/wrapper/$(1)_$(2)_$(3).sdc \
	  HANDOFF_PORTS=$@.new $(PNR) flow/scripts/handoff_wrapper.tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; exit 1; }
	mv $@.new $@
endef

define handoff_wrapper_rule
$(HANDOFF_LOGS)/wrapper/$(1)_$(2)_$(3).v $(HANDOFF_LOGS)/wrapper/$(1)_$(2)_$(3).sdc &: $(HANDOFF_OUT)/netlist/$(1).v \
    $(HANDOFF_OUT)/timing/$(1)_$(2)_$(3).sdc $(HANDOFF_LOGS)/timing/$(1)_$(2)_$(3).ports scripts/handoff_wrapper.py
	mkdir -p $(HANDOFF_LOGS)/wrapper
	$(PYTHON) scripts/handoff_wrapper.py wrapper --netlist $(HANDOFF_OUT)/netlist/$(1).v --cell $(1) \
	  --timed-sdc $(HANDOFF_OUT)/timing/$(1)_$(2)_$(3).sdc --ports $(HANDOFF_LOGS)/timing/$(1)_$(2)_$(3).ports \
	  --out-netlist $(HANDOFF_LOGS)/wrapper/$(1)_$(2)_$(3).v --out-sdc $(HANDOFF_LOGS)/wrapper/$(1)_$(2)_$(3).sdc

$(HANDOFF_LOGS)/wrapper/$(1)_$(2)_$(3).ports: $(call handoff_checked_view,$(1),$(2),$(3)) \
    $(HANDOFF_LOGS)/wrapper/$(1)_$(2)_$(3).sdc flow/scripts/handoff_wrapper.tcl
	$$(call handoff_wrapper_session,$(1),$(2),$(3),$$<)
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_wrapper_rule,$(level),$(mode),$(corner))))))

HANDOFF_COMPARED = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(level)$(comma)$(mode)$(comma)$(corner)$(comma)$(HANDOFF_LOGS)/timing/$(level)_$(mode)_$(corner).ports$(comma)$(HANDOFF_LOGS)/wrapper/$(level)_$(mode)_$(corner).ports)))

$(HANDOFF_OUT)/timing/views.txt: $(foreach entry,$(HANDOFF_COMPARED),$(wordlist 4,5,$(subst $(comma), ,$(entry)))) \
    scripts/handoff_wrapper.py
	$(PYTHON) scripts/handoff_wrapper.py compare --tolerance $(HANDOFF_TOLERANCE) --gate $(HANDOFF_GATED) --out $@.new $(HANDOFF_COMPARED)
	$(call handoff_keep,scripts/handoff_wrapper.py compare$(comma) each view in a wrapper against the timing of its level)

$(HANDOFF_OUT)/timing/view_margins.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/abstract/flow_slice_$(corner).margins) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF_LOGS)/abstract/flow_cache_$(mode)_$(corner).margins)) scripts/handoff_wrapper.py
	$(PYTHON) scripts/handoff_wrapper.py margin-table --out $@.new $(filter %.margins,$^)
	$(call handoff_keep,scripts/handoff_wrapper.py margin-table from the comparison of the raw views)

# SLICE VIEWS AGAINST SIGN-OFF
# The slice timed once more on the flow's routed SPEF, on which its views were written.
define handoff_basis_rule
$(HANDOFF_LOGS)/basis/flow_slice_$(1)_$(2).rpt: flow/scripts/handoff_timing.tcl $(HANDOFF_OUT)/netlist/flow_slice.v \
    $(HANDOFF_flow_slice_ROUTED_SPEF) $(HANDOFF_OUT)/sdc/flow_slice_$(1).sdc
	mkdir -p $$(@D)
	HANDOFF_REVISION=$(HANDOFF_REVISION) HANDOFF_LEVEL=flow_slice HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	  HANDOFF_LEFS="$(HANDOFF_slice_LEFS)" HANDOFF_LIBS="$(call handoff_slice_libs,$(2))" \
	  HANDOFF_NETLIST=$(HANDOFF_OUT)/netlist/flow_slice.v HANDOFF_SDC=$(HANDOFF_OUT)/sdc/flow_slice_$(1).sdc \
	  HANDOFF_SPEF=$(HANDOFF_flow_slice_ROUTED_SPEF) HANDOFF_SPEF_ORIGIN="routed SPEF of the flow" \
	  HANDOFF_REPORT=$$@.new HANDOFF_TIMED_SDC=$(HANDOFF_LOGS)/basis/flow_slice_$(1)_$(2).sdc \
	  HANDOFF_ANNOTATION=$(HANDOFF_LOGS)/basis/flow_slice_$(1)_$(2).annotation \
	  $$(PNR) flow/scripts/handoff_timing.tcl > $(HANDOFF_LOGS)/basis/flow_slice_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/basis/flow_slice_$(1)_$(2).log; exit 1; }
	mv $$@.new $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_basis_rule,$(mode),$(corner)))))

HANDOFF_BASIS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(mode)$(comma)$(corner)$(comma)$(HANDOFF_LOGS)/basis/flow_slice_$(mode)_$(corner).rpt$(comma)$(HANDOFF_OUT)/timing/flow_slice_$(mode)_$(corner).rpt))

$(HANDOFF_OUT)/timing/slice_views.txt: $(foreach entry,$(HANDOFF_BASIS),$(wordlist 3,4,$(subst $(comma), ,$(entry)))) \
    scripts/handoff_wrapper.py
	$(PYTHON) scripts/handoff_wrapper.py basis --out $@.new $(HANDOFF_BASIS)
	$(call handoff_keep,scripts/handoff_wrapper.py basis$(comma) the slice on the routed SPEF of the flow and on the sign-off extraction)

# MANIFEST
$(HANDOFF_OUT)/MANIFEST: $(HANDOFF_VIEWS) scripts/handoff_records.py
	$(PYTHON) scripts/handoff_records.py manifest --root $(HANDOFF_OUT) --origins $(HANDOFF_LOGS)/origins \
	  --revision $(HANDOFF_REVISION) --out $(HANDOFF_LOGS)/MANIFEST.new
	mv $(HANDOFF_LOGS)/MANIFEST.new $@
endif

include flow/handoff_scan.mk
