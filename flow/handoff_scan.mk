# SCAN ENABLE TIMING
# scan_en timed as a changing input to every SE pin, in shift mode with scan_en free, at each
# level and corner. A report that finds an SE pin unreached or a negative slack fails, and
# with it the hand-off of its revision.
.PHONY: handoff-scan

ifeq ($(HANDOFF_REVISION),)
handoff-scan:
	@for revision in $(HANDOFF_REVISIONS); do \
	  $(MAKE) --no-print-directory handoff-scan HANDOFF_REVISION=$$revision THREADS=$(HANDOFF_THREADS) || exit 1; \
	done
else

HANDOFF_flow_slice_DEF := $(call handoff_input,SLICE_FINAL)/final.def
HANDOFF_flow_cache_DEF := $(call handoff_input,TOP_RESULTS)/6_final.def
HANDOFF_INPUTS += $(HANDOFF_flow_slice_DEF) $(HANDOFF_flow_cache_DEF) \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_$(level)_SDC_DIR)/scan_enable.sdc)

HANDOFF_SCAN_REPORTS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_OUT)/timing/scan_enable_$(level)_$(corner).rpt))

handoff-scan: $(HANDOFF_SCAN_REPORTS)

$(HANDOFF_OUT)/MANIFEST: $(HANDOFF_SCAN_REPORTS)

$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_OUT)/sdc/$(level)_scan_enable.sdc): \
    $(HANDOFF_OUT)/sdc/%_scan_enable.sdc: constraints/%/scan_enable.sdc
	$(call handoff_copy,committed constraints$(comma) read after the shift constraints)

# The mode is the shift SDC followed by the one that frees scan_en, both as handed off.
define handoff_scan_rule
$(HANDOFF_OUT)/timing/scan_enable_$(1)_$(2).rpt: flow/scripts/scan_enable_report.tcl $(HANDOFF_$(1)_DEF) \
    $(HANDOFF_OUT)/spef/$(1)_$(2).spef $(HANDOFF_OUT)/sdc/$(1)_shift.sdc $(HANDOFF_OUT)/sdc/$(1)_scan_enable.sdc \
    $(if $(filter flow_cache,$(1)),$(HANDOFF_OUT)/abstract/flow_slice.lef $(HANDOFF_OUT)/abstract/flow_slice_$(2).lib)
	mkdir -p $$(@D) $(HANDOFF_LOGS)/timing
	SCAN_LEVEL=$(1) SCAN_CORNER=$(2) SCAN_LAYOUT=$(HANDOFF_$(1)_DEF) \
	  SCAN_LEFS="$(HANDOFF_$(if $(filter flow_cache,$(1)),top,slice)_LEFS)" \
	  SCAN_LIBS="$(if $(filter flow_cache,$(1)),$(call handoff_top_libs,$(2)),$(call handoff_slice_libs,$(2)))" \
	  SCAN_SPEF=$(HANDOFF_OUT)/spef/$(1)_$(2).spef \
	  SCAN_SDC="$(HANDOFF_OUT)/sdc/$(1)_shift.sdc $(HANDOFF_OUT)/sdc/$(1)_scan_enable.sdc" \
	  SCAN_REPORT=$$@.new \
	  $$(PNR) flow/scripts/scan_enable_report.tcl > $(HANDOFF_LOGS)/timing/scan_enable_$(1)_$(2).log 2>&1 \
	  || { grep -h "^scan_enable_report" $(HANDOFF_LOGS)/timing/scan_enable_$(1)_$(2).log \
	       || tail -20 $(HANDOFF_LOGS)/timing/scan_enable_$(1)_$(2).log; exit 1; }
	$$(call handoff_keep,make handoff$$(comma) flow/scripts/scan_enable_report.tcl$$(comma) scan_enable mode at the $(2) corner)
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_scan_rule,$(level),$(corner)))))

endif
