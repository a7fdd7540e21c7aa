# Goldeye-BCI functional ECO on the routed top

ECO_LEVEL := $(ECO)/goldeye_bci
ECO_START_DB ?= $(BUILD)/goldeye_bci/final/goldeye_bci.odb
ECO_START_DEF := $(ECO)/start/goldeye_bci.def
ECO_EDITS := $(ECO_LEVEL)/eco_edits.tcl
ECO_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(goldeye_bci_LEFS)

# Placement and repair of the new cells
# A pull between two new cells counts four times that of a start cell. Setup is repaired on
# placement up to 30 ps beyond the flow's margin, since the new paths read about 18 ps worse once
# routed and extracted.
ECO_LINK_WEIGHT := 4
ECO_PLACE_MARGIN := 30

.PHONY: eco-layout eco-final eco-views eco-gds eco-links

eco-layout: $(ECO_LEVEL)/5_5_eco_route.odb
eco-final: $(ECO_LEVEL)/final/goldeye_bci.def
eco-views: $(ECO_LEVEL)/final/goldeye_bci.lef
eco-gds: $(ECO_LEVEL)/final/goldeye_bci.gds

# Folders that scripts taking a build folder read beside the ECO's own
eco-links: $(ECO)/bci_slice $(ECO)/platform

$(ECO)/bci_slice $(ECO)/platform:
	@mkdir -p $(ECO)
	@ln -sfn ../$(@F) $@

# Run settings of every ECO stage, on top of the top's own
eco_env = $(call layout_env,goldeye_bci) RESULTS_DIR=$(ECO_LEVEL) REPORTS_DIR=$(ECO_LEVEL)/reports \
  ECO_START_DB=$(ECO_START_DB) ECO_START_DEF=$(ECO_START_DEF) ECO_EDITS=$(ECO_EDITS) \
  ECO_LINK_WEIGHT=$(ECO_LINK_WEIGHT) ECO_PLACE_MARGIN=$(ECO_PLACE_MARGIN)

# Write a stage's input sums, touching the file only when they change: stage, inputs
define eco_stamp
	@mkdir -p $(ECO_LEVEL)/logs $(ECO_LEVEL)/reports
	@{ sha256sum $(2) flow/constraints/goldeye_bci.sdc flow/layout.mk flow/eco.mk $(REPAIR_SETTINGS_TCL) \
	  $(PLATFORM_STAMP); printf '%s\n' $(call late_settings,goldeye_bci) \
	  'ECO_LINK_WEIGHT=$(ECO_LINK_WEIGHT)' 'ECO_PLACE_MARGIN=$(ECO_PLACE_MARGIN)'; } \
	  > $(ECO_LEVEL)/$(1).sha256.new
	@if cmp -s $(ECO_LEVEL)/$(1).sha256.new $(ECO_LEVEL)/$(1).sha256; \
	  then rm $(ECO_LEVEL)/$(1).sha256.new; \
	  else mv $(ECO_LEVEL)/$(1).sha256.new $(ECO_LEVEL)/$(1).sha256; fi
endef

# Run one stage script and show its progress lines: stage, script, command
define eco_run
	@echo "layout: goldeye_bci ECO $(1), log in $(ECO_LEVEL)/logs/$(1).log"
	@$(eco_env) $(3) -log $(ECO_LEVEL)/logs/$(1).log $(2) > /dev/null 2>&1 \
	  || { tail -30 $(ECO_LEVEL)/logs/$(1).log; exit 1; }
	@grep -E '^eco:' $(ECO_LEVEL)/logs/$(1).log || true
endef

# Start layout
$(ECO_LEVEL)/5_0_eco_start.sha256: $(ECO_START_DB) FORCE
	$(call eco_stamp,5_0_eco_start,flow/eco/start.tcl $(ECO_START_DB))

$(ECO_START_DEF): $(ECO_LEVEL)/5_0_eco_start.sha256
	@mkdir -p $(@D)
	$(call eco_run,5_0_eco_start,flow/eco/start.tcl,$(PNR))

# Registers to patch and the edits that copy their cones
$(ECO_LEVEL)/5_1_eco_cones.sha256: $(ECO_START_DEF) $(ECO)/synth/goldeye_bci.v FORCE
	$(call eco_stamp,5_1_eco_cones,scripts/eco_cones.py scripts/scan_chains.py $(ECO_START_DEF) \
	  $(ECO)/synth/goldeye_bci.v $(ECO)/synth/goldeye_bci.flat.v $(ECO_LEFS))

$(ECO_EDITS): $(ECO_LEVEL)/5_1_eco_cones.sha256
	@echo "layout: goldeye_bci ECO cones, log in $(ECO_LEVEL)/logs/5_1_eco_cones.log"
	@python3 scripts/eco_cones.py --flat $(ECO)/synth/goldeye_bci.flat.v --hierarchy $(ECO)/synth/goldeye_bci.v \
	  --start $(ECO_START_DEF) $(addprefix --lef ,$(ECO_LEFS)) --out $@ > $(ECO_LEVEL)/logs/5_1_eco_cones.log 2>&1; \
	  status=$$?; grep -vE '^eco_cones: (leaf|new register|cone of)' $(ECO_LEVEL)/logs/5_1_eco_cones.log; exit $$status

# New cells, their placement and global routes
ECO_PATCH_SCRIPTS := flow/eco/patch.tcl flow/cts/corners.tcl

$(ECO_LEVEL)/5_4_eco_patch.sha256: $(ECO_EDITS) FORCE
	$(call eco_stamp,5_4_eco_patch,$(ECO_PATCH_SCRIPTS) $(ECO_EDITS) $(ECO_START_DB) $(goldeye_bci_LIBS))

$(ECO_LEVEL)/5_4_eco_patch.odb: $(ECO_LEVEL)/5_4_eco_patch.sha256
	$(call eco_run,5_4_eco_patch,flow/eco/patch.tcl,$(PNR))

# Detailed routes and repair on the extracted wires
ECO_ROUTE_SCRIPTS := flow/eco/route.tcl flow/cts/corners.tcl

$(ECO_LEVEL)/5_5_eco_route.sha256: $(ECO_LEVEL)/5_4_eco_patch.odb FORCE
	$(call eco_stamp,5_5_eco_route,$(ECO_ROUTE_SCRIPTS) $(ECO_LEVEL)/5_4_eco_patch.odb)

$(ECO_LEVEL)/5_5_eco_route.odb: $(ECO_LEVEL)/5_5_eco_route.sha256
	$(call eco_run,5_5_eco_route,flow/eco/route.tcl,$(PNR_WIDE))

# Fill, extraction, timing, the final layout and the report
ECO_FINAL_SCRIPTS := flow/eco/finish.tcl flow/cts/corners.tcl

$(ECO_LEVEL)/6_eco_final.sha256: $(ECO_LEVEL)/5_5_eco_route.odb FORCE
	$(call eco_stamp,6_eco_final,$(ECO_FINAL_SCRIPTS) $(ECO_LEVEL)/5_5_eco_route.odb)

$(ECO_LEVEL)/final/goldeye_bci.def: $(ECO_LEVEL)/6_eco_final.sha256 | $(ECO)/bci_slice $(ECO)/platform
	$(call eco_run,6_eco_final,flow/eco/finish.tcl,$(PNR))

# GDS and hand-off views, by the top's own rules run in the ECO's build folder
$(ECO_LEVEL)/final/goldeye_bci.gds: private BUILD := $(ECO)
$(ECO_LEVEL)/final/goldeye_bci.gds: $(ECO_LEVEL)/final/goldeye_bci.def $(goldeye_bci_GDS) \
  | $(ECO)/bci_slice $(ECO)/platform
	$(call merge_gds,goldeye_bci)

$(ECO_LEVEL)/final/views.sha256: $(ECO_LEVEL)/final/goldeye_bci.def $(goldeye_bci_LIBS) FORCE
	$(call eco_stamp,final/views,flow/route/views.tcl $(ECO_LEVEL)/final/goldeye_bci.def \
	  $(foreach corner,$(VIEW_CORNERS),$(subst _slow.lib,_$(corner).lib,$(goldeye_bci_LIBS))))

$(ECO_LEVEL)/final/goldeye_bci.lef: private BUILD := $(ECO)
$(ECO_LEVEL)/final/goldeye_bci.lef: $(ECO_LEVEL)/final/views.sha256 | $(ECO)/bci_slice $(ECO)/platform
	@mkdir -p $(ECO_LEVEL)/final/views
	$(call layout_run_corner,goldeye_bci,slow)
	$(call layout_run_corner,goldeye_bci,typical)
	$(call layout_run_corner,goldeye_bci,fast)

$(foreach corner,$(VIEW_CORNERS),$(ECO_LEVEL)/final/views/goldeye_bci_$(corner).lib): \
  $(ECO_LEVEL)/final/goldeye_bci.lef
