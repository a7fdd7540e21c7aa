# Slice views from the sign-off extraction and their agreement with flat timing

# Hand-off views of a routed level: LEF, and Liberty of each corner
# Each corner's timing view is written in a session of its own, from the constraints without
# driving cells: with several corners loaded, every view would take the slow clock-to-output.
# Each view serves both modes, since it is written with scan_en free. The top reads the slice's
# views.

# Write one corner's views of one level: level, corner, parasitics, view folder, abstract
# Without parasitics the router's own extraction is read, without a folder the views go to the
# level's final folder, and an abstract of "-" is not written.
define layout_run_corner
	@echo "layout: $(1) $(2) view, log in $(or $(4),$(BUILD)/$(1)/logs)/6_view_$(2).log"
	@mkdir -p $(or $(4),$(BUILD)/$(1)/final/views)
	@$(call layout_env,$(1)) VIEW_WITHOUT_DRIVERS=1 VIEW_CORNER=$(2) PORT_SETUP_MARGIN= PORT_HOLD_MARGIN= \
	  VIEW_SPEF=$(or $(3),$(BUILD)/$(1)/final/$(1).spef) VIEW_DIR=$(or $(4),$(BUILD)/$(1)/final/views) \
	  VIEW_LEF=$(patsubst -,,$(or $(5),$(BUILD)/$(1)/final/$(1).lef)) \
	  $(PNR) -log $(or $(4),$(BUILD)/$(1)/logs)/6_view_$(2).log flow/route/views.tcl > /dev/null 2>&1 \
	  || { tail -30 $(or $(4),$(BUILD)/$(1)/logs)/6_view_$(2).log; exit 1; }
	@grep -E '^views:' $(or $(4),$(BUILD)/$(1)/logs)/6_view_$(2).log || true
endef

# Sign-off's extraction of a routed level, for its views
# The level's whole sign-off runs only after the level above is laid out, so its parasitics check
# is run alone here on the final layout, and its SPEF of each corner is kept.
VIEW_EXTRACTION_JOBS := 2

define extraction_rules
$(BUILD)/$(1)/extraction.sha256: $(BUILD)/$(1)/final/$(1).def FORCE
	@mkdir -p $(BUILD)/$(1)/logs
	@sha256sum $(BUILD)/$(1)/final/$(1).def signoff/$(1).toml signoff/$(1).limits.toml designs/$(1).json \
	  flow/views.mk > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/extraction/parasitics/SS.spef: $(BUILD)/$(1)/extraction.sha256
	@echo "layout: $(1) sign-off extraction, report in $(BUILD)/$(1)/extraction"
	@signoff run signoff/$(1).toml --only parasitics -j $(VIEW_EXTRACTION_JOBS) --out $(BUILD)/$(1)/extraction \
	  > $(BUILD)/$(1)/logs/6_extraction.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/6_extraction.log; exit 1; }
	@grep -E 'parasitics|SIGNOFF' $(BUILD)/$(1)/logs/6_extraction.log | tail -3
	@for corner in SS TT FF; do test -s $(BUILD)/$(1)/extraction/parasitics/$$$$corner.spef \
	  || { echo "layout: $(1) sign-off extraction wrote no $$$$corner.spef"; exit 1; }; done

$(BUILD)/$(1)/extraction/parasitics/TT.spef $(BUILD)/$(1)/extraction/parasitics/FF.spef: \
  $(BUILD)/$(1)/extraction/parasitics/SS.spef
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call extraction_rules,$(level))))

# Views of one level: level
define view_rules
$(BUILD)/$(1)/final/views.sha256: $(BUILD)/$(1)/extraction/parasitics/SS.spef $$($(1)_LIBS) FORCE
	$$(call late_stamp,$(1),final/views,flow/route/views.tcl flow/views.mk $(BUILD)/$(1)/final/$(1).def \
	  $(BUILD)/$(1)/extraction/parasitics/SS.spef $(BUILD)/$(1)/extraction/parasitics/TT.spef \
	  $(BUILD)/$(1)/extraction/parasitics/FF.spef \
	  $$(foreach corner,$$(VIEW_CORNERS),$$(subst _slow.lib,_$$(corner).lib,$$($(1)_LIBS))))

$(BUILD)/$(1)/final/$(1).lef: $(BUILD)/$(1)/final/views.sha256
	$$(call layout_run_corner,$(1),slow,$(BUILD)/$(1)/extraction/parasitics/SS.spef)
	$$(call layout_run_corner,$(1),typical,$(BUILD)/$(1)/extraction/parasitics/TT.spef)
	$$(call layout_run_corner,$(1),fast,$(BUILD)/$(1)/extraction/parasitics/FF.spef)

$$(foreach corner,$$(VIEW_CORNERS),$(BUILD)/$(1)/final/views/$(1)_$$(corner).lib): $(BUILD)/$(1)/final/$(1).lef
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call view_rules,$(level))))

# Top timing through the slice views against flat timing
# Both read the sign-off outputs in build/signoff and the views that the top was laid out with.
# The flat sessions take most of the run, and the fault run takes their tables from the last
# view-agreement run, since flat timing does not depend on the views.
VIEW_AGREEMENT ?= $(BUILD)/checks/view_agreement
VIEW_AGREEMENT_VIEWS ?= $(SLICE_FINAL)/views
VIEW_AGREEMENT_JOBS := 4

.PHONY: view-agreement view-agreement-fault view-sources view-sources-fault

# The views must come from the extraction of the slice that sign-off timed: the two parasitics
# files are compared line by line, their date lines aside.
VIEW_SOURCE_SPEF ?= $(BUILD)/bci_slice/extraction/parasitics/SS.spef
SIGNOFF_SLICE_SPEF ?= $(BUILD)/signoff/bci_slice/parasitics/SS.spef

view-sources:
	@test -s $(VIEW_SOURCE_SPEF) && test -s $(SIGNOFF_SLICE_SPEF) \
	  || { echo "view-sources: FAIL, $(VIEW_SOURCE_SPEF) or $(SIGNOFF_SLICE_SPEF) is missing"; exit 1; }
	@mkdir -p $(VIEW_AGREEMENT)
	@grep -v '^\*DATE' $(VIEW_SOURCE_SPEF) > $(VIEW_AGREEMENT)/view_source.spef
	@grep -v '^\*DATE' $(SIGNOFF_SLICE_SPEF) > $(VIEW_AGREEMENT)/signoff_source.spef
	@if cmp -s $(VIEW_AGREEMENT)/view_source.spef $(VIEW_AGREEMENT)/signoff_source.spef; then \
	  echo "view-sources: PASS, the views' parasitics are those of the slice that sign-off timed"; \
	  else echo "view-sources: FAIL, $(VIEW_SOURCE_SPEF) differs from $(SIGNOFF_SLICE_SPEF)"; exit 1; fi

# The same comparison on a parasitics file of another layout, which must fail
view-sources-fault:
	@mkdir -p $(VIEW_AGREEMENT)
	@sed '0,/^\*D_NET/s/^\*D_NET \(\S*\) \(\S*\)/*D_NET \1 1\2/' $(SIGNOFF_SLICE_SPEF) > $(VIEW_AGREEMENT)/other_layout.spef
	@if $(MAKE) --no-print-directory view-sources SIGNOFF_SLICE_SPEF=$(VIEW_AGREEMENT)/other_layout.spef; \
	  then echo "view-sources-fault: not caught"; exit 1; \
	  else echo "view-sources-fault: caught, a parasitics file with one net's capacitance changed"; fi

view-agreement: view-sources
	scripts/view_agreement.sh --views $(VIEW_AGREEMENT_VIEWS) --reports $(VIEW_AGREEMENT)/views \
	  --jobs $(VIEW_AGREEMENT_JOBS)

# The same on views written from the router's own extraction, which must fail
# Run view-agreement first: its flat tables are compared here.
view-agreement-fault:
	@rm -rf $(VIEW_AGREEMENT)/router_views
	$(call layout_run_corner,bci_slice,slow,,$(VIEW_AGREEMENT)/router_views,-)
	$(call layout_run_corner,bci_slice,typical,,$(VIEW_AGREEMENT)/router_views,-)
	$(call layout_run_corner,bci_slice,fast,,$(VIEW_AGREEMENT)/router_views,-)
	@scripts/view_agreement.sh --views $(VIEW_AGREEMENT)/router_views --reports $(VIEW_AGREEMENT)/router \
	  --flat-from $(VIEW_AGREEMENT)/views --jobs $(VIEW_AGREEMENT_JOBS) > $(VIEW_AGREEMENT)/router.log 2>&1; \
	  status=$$?; \
	  grep -E '^view_agreement: (func|shift) |^view_agreement: (FAIL|PASS)' $(VIEW_AGREEMENT)/router.log; \
	  if [ $$status -eq 1 ] && grep -qE '^view_agreement: (func|shift) (SS|TT|FF) FAIL, [0-9]+ pins' $(VIEW_AGREEMENT)/router.log; \
	  then echo "view-agreement-fault: caught, views from the router's extraction differ from flat timing"; \
	  else echo "view-agreement-fault: not caught (exit $$status)"; exit 1; fi
