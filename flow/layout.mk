# Goldeye-BCI layout stages

LAYOUT_THREADS := 4
OPENROAD ?= openroad
CONVERT ?= convert
LAYOUT_LEVELS := bci_slice goldeye_bci

# Views of each level
bci_slice_NETLIST := $(BUILD)/bci_slice/synth/bci_slice.v
bci_slice_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
bci_slice_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
goldeye_bci_NETLIST := $(BUILD)/goldeye_bci/synth/goldeye_bci.v
goldeye_bci_LEFS := $(BUILD)/bci_slice/bci_slice.lef
goldeye_bci_LIBS := $(BUILD)/bci_slice/views/bci_slice_slow.lib

# Floorplan settings
bci_slice_CORE_UTILIZATION := 53
goldeye_bci_CORE_UTILIZATION :=

# Routing layers
bci_slice_MIN_ROUTING_LAYER := M2
bci_slice_MAX_ROUTING_LAYER := M6
goldeye_bci_MIN_ROUTING_LAYER := M2
goldeye_bci_MAX_ROUTING_LAYER := M7

# Placement settings
bci_slice_PLACE_DENSITY := 0.65
goldeye_bci_PLACE_DENSITY := 0.60

# Scan chains of each clock
bci_slice_SCAN_CHAINS := clk:0,1
goldeye_bci_SCAN_CHAINS := clk:16,17,18 reg_clk:19

# Stage scripts and what each reads besides the last stage's database
FLOOR_SCRIPTS = flow/place/floorplan.tcl flow/place/views.tcl flow/floorplan/$(1).tcl \
  flow/scan/insert_scan.tcl flow/pdn/$(1).tcl
GLOBAL_SCRIPTS = flow/place/global_place.tcl flow/place/views.tcl flow/scan/stitch_scan.tcl \
  flow/place/flow_checks.tcl
REPAIR_SCRIPTS = flow/place/repair.tcl flow/place/views.tcl
DETAIL_SCRIPTS = flow/place/detail_place.tcl flow/place/views.tcl

layout_settings = $(foreach name,NETLIST LEFS LIBS CORE_UTILIZATION MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER PLACE_DENSITY SCAN_CHAINS,'$(name)=$($(1)_$(name))')

layout_env = DESIGN_NAME=$(1) PLATFORM_DIR=$(PLATFORM_DIR) PLACE_SITE=asap7sc7p5t \
  SYNTH_NETLIST_FILES='$($(1)_NETLIST)' SDC_FILE=flow/constraints/$(1).sdc \
  ADDITIONAL_LEFS='$($(1)_LEFS)' ADDITIONAL_LIBS='$($(1)_LIBS)' \
  CORE_UTILIZATION='$($(1)_CORE_UTILIZATION)' \
  MIN_ROUTING_LAYER=$($(1)_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$($(1)_MAX_ROUTING_LAYER) \
  PLACE_DENSITY=$($(1)_PLACE_DENSITY) SCAN_CHAINS='$($(1)_SCAN_CHAINS)' \
  RESULTS_DIR=$(BUILD)/$(1) REPORTS_DIR=$(BUILD)/$(1)/reports SIGNOFF_MODE=func \
  SLICE_POWER=$$(awk '/^Total power/ {print $$4; exit}' $(BUILD)/bci_slice/logs/ir_drop.log 2>/dev/null)

# Write a stage's input sums, touching the file only when they change: level, stage, inputs
define layout_stamp
	@mkdir -p $(BUILD)/$(1)/logs
	@{ sha256sum $(3) flow/constraints/$(1).sdc flow/layout.mk $(PLATFORM_STAMP); \
	  printf '%s\n' $(call layout_settings,$(1)); } > $(BUILD)/$(1)/$(2).sha256.new
	@if cmp -s $(BUILD)/$(1)/$(2).sha256.new $(BUILD)/$(1)/$(2).sha256; \
	  then rm $(BUILD)/$(1)/$(2).sha256.new; \
	  else mv $(BUILD)/$(1)/$(2).sha256.new $(BUILD)/$(1)/$(2).sha256; fi
endef

# Run one stage script and show its own progress lines: level, stage, script
define layout_run
	@echo "layout: $(1) $(2), log in $(BUILD)/$(1)/logs/$(2).log"
	@$(call layout_env,$(1)) $(PNR) -log $(BUILD)/$(1)/logs/$(2).log $(3) > /dev/null 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@grep -E '^(slice floorplan|top floorplan|insert_scan|stitch_scan|placed):' \
	  $(BUILD)/$(1)/logs/$(2).log || true
endef

# Run the abstract stage with the view's constraints: level, stage, script
define layout_run_view
	@echo "layout: $(1) $(2), log in $(BUILD)/$(1)/logs/$(2).log"
	@$(call layout_env,$(1)) VIEW_WITHOUT_DRIVERS=1 $(PNR) -log $(BUILD)/$(1)/logs/$(2).log $(3) \
	  > /dev/null 2>&1 || { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@grep -E '^placed:' $(BUILD)/$(1)/logs/$(2).log || true
endef

# Stages of one level: level
define layout_rules
$(BUILD)/$(1)/2_floorplan.sha256: $$($(1)_NETLIST) FORCE | $(PLATFORM_STAMP)
	$$(call layout_stamp,$(1),2_floorplan,$$(call FLOOR_SCRIPTS,$(1)) $$($(1)_NETLIST) $$($(1)_LEFS) $$($(1)_LIBS))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.sha256
	$$(call layout_run,$(1),2_floorplan,flow/place/floorplan.tcl)

$(BUILD)/$(1)/3_place_global.sha256: $(BUILD)/$(1)/2_floorplan.odb FORCE
	$$(call layout_stamp,$(1),3_place_global,$$(GLOBAL_SCRIPTS) $(BUILD)/$(1)/2_floorplan.odb)

$(BUILD)/$(1)/3_place_global.odb: $(BUILD)/$(1)/3_place_global.sha256
	$$(call layout_run,$(1),3_place_global,flow/place/global_place.tcl)

$(BUILD)/$(1)/3_place_repair.sha256: $(BUILD)/$(1)/3_place_global.odb FORCE
	$$(call layout_stamp,$(1),3_place_repair,$$(REPAIR_SCRIPTS) $(BUILD)/$(1)/3_place_global.odb)

$(BUILD)/$(1)/3_place_repair.odb: $(BUILD)/$(1)/3_place_repair.sha256
	$$(call layout_run,$(1),3_place_repair,flow/place/repair.tcl)

$(BUILD)/$(1)/3_place_detail.sha256: $(BUILD)/$(1)/3_place_repair.odb FORCE
	$$(call layout_stamp,$(1),3_place_detail,$$(DETAIL_SCRIPTS) $(BUILD)/$(1)/3_place_repair.odb)

$(BUILD)/$(1)/3_place_detail.odb: $(BUILD)/$(1)/3_place_detail.sha256
	$$(call layout_run,$(1),3_place_detail,flow/place/detail_place.tcl)
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_rules,$(level))))

# Abstract of the placed slice for the top
$(BUILD)/bci_slice/abstract.sha256: $(BUILD)/bci_slice/3_place_detail.odb FORCE
	$(call layout_stamp,bci_slice,abstract,flow/place/abstract.tcl flow/place/views.tcl $(BUILD)/bci_slice/3_place_detail.odb)

$(BUILD)/bci_slice/bci_slice.lef: $(BUILD)/bci_slice/abstract.sha256
	$(call layout_run_view,bci_slice,abstract,flow/place/abstract.tcl)

$(BUILD)/bci_slice/views/bci_slice_slow.lib: $(BUILD)/bci_slice/bci_slice.lef

# Level targets
.PHONY: floorplan-slice place-global-slice place-slice floorplan-top place-global-top place-top \
  place check-floorplan check-floorplan-slice check-floorplan-top ir-slice ir-top layout-pictures

floorplan-slice: $(BUILD)/bci_slice/2_floorplan.odb
place-global-slice: $(BUILD)/bci_slice/3_place_global.odb
place-slice: $(BUILD)/bci_slice/3_place_detail.odb $(BUILD)/bci_slice/bci_slice.lef
floorplan-top: $(BUILD)/goldeye_bci/2_floorplan.odb
place-global-top: $(BUILD)/goldeye_bci/3_place_global.odb
place-top: $(BUILD)/goldeye_bci/3_place_detail.odb
place: place-slice place-top

# The top's floorplan reads the slice's abstract
$(BUILD)/goldeye_bci/2_floorplan.sha256: $(BUILD)/bci_slice/bci_slice.lef

# Floorplan and scan targets of the placed levels
check_env = $(call layout_env,$(1)) PLACED_DEF=$(BUILD)/$(1)/3_place_detail.def \
  STARTING_DEF=$(BUILD)/$(1)/2_1_floorplan.def

# Run the check on one level and show its items: level
define check_floorplan
	@echo "check_floorplan: $(1), log in $(BUILD)/$(1)/logs/check_floorplan.log"
	@$(call check_env,$(1)) $(OPENROAD) -no_splash -exit -log $(BUILD)/$(1)/logs/check_floorplan.log \
	  scripts/check_floorplan.tcl > /dev/null 2>&1; status=$$?; \
	  grep '^check_floorplan:' $(BUILD)/$(1)/logs/check_floorplan.log \
	  || tail -20 $(BUILD)/$(1)/logs/check_floorplan.log; exit $$status
endef

check-floorplan-slice: $(BUILD)/bci_slice/3_place_detail.odb
	$(call check_floorplan,bci_slice)

check-floorplan-top: $(BUILD)/goldeye_bci/3_place_detail.odb
	$(call check_floorplan,goldeye_bci)

check-floorplan: check-floorplan-slice check-floorplan-top

# Static drop of the placed grids
# The top prices each slice at the total power of the slice's own analysis.
ir-slice: $(BUILD)/bci_slice/3_place_detail.odb
	$(call layout_run,bci_slice,ir_drop,flow/pdn/ir_drop.tcl)
	@grep -E '^(Net|Total power|Percentage drop) ' $(BUILD)/bci_slice/logs/ir_drop.log

ir-top: $(BUILD)/goldeye_bci/3_place_detail.odb ir-slice
	$(call layout_run,goldeye_bci,ir_drop,flow/pdn/ir_drop.tcl)
	@grep -E '^(Net|Total power|Percentage drop) ' $(BUILD)/goldeye_bci/logs/ir_drop.log

# Pictures of the placed levels for the README
# The slice shows its cells and the top the pin density of its own cells. Sixteen colours keep
# each picture small.
bci_slice_PICTURE := PICTURE_WIDTH=600 PICTURE_DENSITY=0
goldeye_bci_PICTURE := PICTURE_WIDTH=800 PICTURE_DENSITY=1

# Draw one level: level
define layout_picture
	@echo "layout: picture of $(1) in doc/images/$(1).png"
	@mkdir -p doc/images $(BUILD)/pictures
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) ADDITIONAL_LEFS='$($(1)_LEFS)' \
	  PICTURE_DEF=$(BUILD)/$(1)/3_place_detail.def PICTURE_FILE=$(BUILD)/pictures/$(1).png \
	  $($(1)_PICTURE) $(OPENROAD) -no_splash -exit -log $(BUILD)/pictures/$(1).log \
	  scripts/layout_picture.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/pictures/$(1).log; exit 1; }
	@$(CONVERT) $(BUILD)/pictures/$(1).png -dither None -colors 16 doc/images/$(1).png
endef

layout-pictures: $(BUILD)/bci_slice/3_place_detail.odb $(BUILD)/goldeye_bci/3_place_detail.odb
	$(call layout_picture,bci_slice)
	$(call layout_picture,goldeye_bci)
