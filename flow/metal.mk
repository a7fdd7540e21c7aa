# Goldeye-BCI metal revision of the routed top

# A revision changes only the spare cells' connections and the wires and vias from V1 to M4 of a
# released routed top. Its inputs have no default, since each revision names its own start and fix.
# METAL_START is the start's build folder, METAL_START_SUMS the checksums of its files relative to
# that folder, METAL_FIX the fix on the start's names and METAL_POINTS the logic points that it changes.
METAL ?= $(BUILD)/metal
METAL_LEVEL := $(METAL)/goldeye_bci
METAL_START ?=
METAL_START_SUMS ?=
METAL_FIX ?=
METAL_POINTS ?=
METAL_START_DB = $(METAL_START)/goldeye_bci/final/goldeye_bci.odb
METAL_START_DEF = $(METAL_START)/goldeye_bci/final/goldeye_bci.def
METAL_EDITS := $(METAL_LEVEL)/eco_edits.tcl
METAL_LAYERS := V1 M2 V2 M3 V3 M4
METAL_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(goldeye_bci_LEFS)

# Farthest that a spare may lie from a cell that it joins, the top's spare distance bound
METAL_BOUND := 40

# Stop unless the named inputs are given
metal_need = @missing=""; $(foreach name,$(1),[ -n "$(strip $($(name)))" ] || missing="$$missing $(name)";) \
  if [ -n "$$missing" ]; then echo "metal: give$$missing on the make command line"; exit 1; fi

.PHONY: metal-map metal-layout metal-final metal-gds metal-wires metal-spare-report metal-picture

metal-map: $(METAL_EDITS)
metal-layout: $(METAL_LEVEL)/5_3_eco.odb
metal-final: $(METAL_LEVEL)/final/goldeye_bci.def
metal-gds: $(METAL_LEVEL)/final/goldeye_bci.gds

# Folders that the top's rules read beside the revision's own
$(METAL)/bci_slice $(METAL)/platform:
	@mkdir -p $(METAL)
	@ln -sfn ../$(@F) $@

# Run settings of every stage of the revision, on top of the top's own
metal_env = $(call layout_env,goldeye_bci) RESULTS_DIR=$(METAL_LEVEL) REPORTS_DIR=$(METAL_LEVEL)/reports \
  METAL_START_DB=$(METAL_START_DB) METAL_EDITS=$(METAL_EDITS)

# Write a stage's input sums, touching the file only when they change: stage, inputs
define metal_stamp
	@mkdir -p $(METAL_LEVEL)/logs $(METAL_LEVEL)/reports
	@{ sha256sum $(2); printf '%s\n' 'METAL_LAYERS=$(METAL_LAYERS)' 'METAL_BOUND=$(METAL_BOUND)'; } \
	  > $(METAL_LEVEL)/$(1).sha256.new
	@if cmp -s $(METAL_LEVEL)/$(1).sha256.new $(METAL_LEVEL)/$(1).sha256; \
	  then rm $(METAL_LEVEL)/$(1).sha256.new; \
	  else mv $(METAL_LEVEL)/$(1).sha256.new $(METAL_LEVEL)/$(1).sha256; fi
endef

# Check that the start is the released layout
# A change to the top's constraints or layout settings rebuilds the top, and a revision on any other
# layout would not fit the base masks, so the start's files must keep the released checksums.
.PHONY: metal-start-check metal-slice-package-check
metal-start-check:
	$(call metal_need,METAL_START METAL_START_SUMS)
	@cd $(METAL_START) && sha256sum --strict -c $(abspath $(METAL_START_SUMS)) \
	  || { echo "metal-start-check: FAIL, the start in $(METAL_START) is not the released layout"; exit 1; }
	@echo "metal-start-check: PASS, the start files in $(METAL_START) carry the checksums of $(METAL_START_SUMS)"

# Map the fix onto the nearest free spares
$(METAL_LEVEL)/5_1_metal_map.sha256: metal-start-check FORCE
	$(call metal_need,METAL_FIX)
	$(call metal_stamp,5_1_metal_map,scripts/metal_map.py $(METAL_FIX) $(METAL_START_DEF) $(METAL_LEFS))

$(METAL_EDITS): $(METAL_LEVEL)/5_1_metal_map.sha256
	@echo "layout: goldeye_bci metal map, report in $(METAL_LEVEL)/reports/metal_map.txt"
	@python3 scripts/metal_map.py --fix $(METAL_FIX) --def $(METAL_START_DEF) --lef $(METAL_LEFS) \
	  --bound $(METAL_BOUND) --edits $@ --report $(METAL_LEVEL)/reports/metal_map.txt \
	  --through $(METAL_LEVEL)/reports/metal_through.txt

# Connect the spares and route the changed nets
$(METAL_LEVEL)/5_3_metal.sha256: $(METAL_EDITS) FORCE
	$(call metal_stamp,5_3_metal,flow/metal/eco.tcl $(METAL_EDITS) $(METAL_START_DB))

$(METAL_LEVEL)/5_3_eco.odb: $(METAL_LEVEL)/5_3_metal.sha256
	@echo "layout: goldeye_bci metal revision, log in $(METAL_LEVEL)/logs/5_3_metal.log"
	@$(metal_env) $(PNR) -log $(METAL_LEVEL)/logs/5_3_metal.log flow/metal/eco.tcl > /dev/null 2>&1 \
	  || { tail -30 $(METAL_LEVEL)/logs/5_3_metal.log; exit 1; }
	@grep -E '^metal:' $(METAL_LEVEL)/logs/5_3_metal.log || true

# Wires and vias that changed, by layer, each on an allowed layer
metal-wires: $(METAL_LEVEL)/5_3_eco.odb
	python3 scripts/metal_wires.py --start $(METAL_START_DEF) --final $(METAL_LEVEL)/5_3_eco.def \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --allowed $(METAL_LAYERS) \
	  --report $(METAL_LEVEL)/reports/metal_wires.txt

# Final layout, extraction and reports, by the top's final stage
$(METAL_LEVEL)/6_final.sha256: $(METAL_LEVEL)/5_3_eco.odb FORCE
	$(call metal_stamp,6_final,flow/route/finish.tcl flow/cts/corners.tcl $(METAL_LEVEL)/5_3_eco.odb \
	  flow/constraints/goldeye_bci.sdc flow/layout.mk)

$(METAL_LEVEL)/final/goldeye_bci.def: $(METAL_LEVEL)/6_final.sha256 | $(METAL)/bci_slice $(METAL)/platform
	@echo "layout: goldeye_bci metal revision final, log in $(METAL_LEVEL)/logs/6_final.log"
	@$(metal_env) $(PNR) -log $(METAL_LEVEL)/logs/6_final.log flow/route/finish.tcl > /dev/null 2>&1 \
	  || { tail -30 $(METAL_LEVEL)/logs/6_final.log; exit 1; }
	@grep -E '^finish:' $(METAL_LEVEL)/logs/6_final.log || true

# GDS, by the top's own rule run in the revision's build folder
$(METAL_LEVEL)/final/goldeye_bci.gds: private BUILD := $(METAL)
$(METAL_LEVEL)/final/goldeye_bci.gds: $(METAL_LEVEL)/final/goldeye_bci.def $(goldeye_bci_GDS) \
  | $(METAL)/bci_slice $(METAL)/platform
	$(call merge_gds,goldeye_bci)

# Hand-off views of the revised top, each corner in a session of its own
$(METAL_LEVEL)/final/views.sha256: $(METAL_LEVEL)/final/goldeye_bci.def $(goldeye_bci_LIBS) FORCE
	$(call metal_stamp,final/views,flow/route/views.tcl $(METAL_LEVEL)/final/goldeye_bci.def \
	  $(foreach corner,$(VIEW_CORNERS),$(subst _slow.lib,_$(corner).lib,$(goldeye_bci_LIBS))))

$(METAL_LEVEL)/final/goldeye_bci.lef: private BUILD := $(METAL)
$(METAL_LEVEL)/final/goldeye_bci.lef: $(METAL_LEVEL)/final/views.sha256 | $(METAL)/bci_slice $(METAL)/platform
	@mkdir -p $(METAL_LEVEL)/final/views
	$(call layout_run_corner,goldeye_bci,slow)
	$(call layout_run_corner,goldeye_bci,typical)
	$(call layout_run_corner,goldeye_bci,fast)

# Hand-off package of the revision, with the slice's views and GDS as the start's
# METAL_SLICE_SUMS holds the checksums of the start's slice package, and METAL_SIGNOFF is the output
# folder of the revised top's own sign-off run.
METAL_SLICE_SUMS ?=
METAL_SIGNOFF ?=

.PHONY: metal-package metal-package-readback metal-paths
metal-package: $(METAL_LEVEL)/final/goldeye_bci.gds $(METAL_LEVEL)/final/goldeye_bci.lef
	scripts/package.sh $(METAL) $(METAL)/package
	@$(MAKE) --no-print-directory metal-slice-package-check

# The slice's files in the package keep the start's checksums
metal-slice-package-check:
	$(call metal_need,METAL_SLICE_SUMS)
	@cd $(METAL)/package/bci_slice && sha256sum --strict -c $(abspath $(METAL_SLICE_SUMS)) \
	  || { echo "metal-slice-package-check: FAIL, the slice's package differs from the start's"; exit 1; }
	@echo "metal-slice-package-check: PASS, the slice's $$(wc -l < $(METAL_SLICE_SUMS)) files carry the start's checksums"

metal-package-readback:
	$(call metal_need,METAL_SIGNOFF)
	scripts/package_readback.sh $(METAL)/package/goldeye_bci $(PLATFORM_DIR) \
	  --signoff $(METAL_SIGNOFF)/report.json --reports $(METAL)/checks/package_readback

# Worst paths through each used spare at every corner, on sign-off's parasitics
metal-paths:
	$(call metal_need,METAL_SIGNOFF)
	scripts/package_readback.sh $(METAL)/package/goldeye_bci $(PLATFORM_DIR) \
	  --signoff $(METAL_SIGNOFF)/report.json --reports $(METAL)/checks/metal_paths \
	  --through $(METAL_LEVEL)/reports/metal_through.txt --spef-dir $(METAL_SIGNOFF)/parasitics

# Spares of the revised top, the used ones marked and the free ones' reach
metal-spare-report: $(METAL_LEVEL)/final/goldeye_bci.def
	$(call spare_report,goldeye_bci,$<,$(METAL_LEVEL)/reports/spare_report.txt) \
	  --used $(METAL_LEVEL)/reports/metal_map.txt

# Pictures of the revised top and of its changed corner, the used spares in red and the free spares
# in purple
# METAL_PICTURE names the pictures in doc/images, and METAL_WINDOW is the corner's window in um.
METAL_PICTURE ?=
METAL_WINDOW ?=
metal_used_spares = $$(sed -n 's/^[a-z0-9_]* *[A-Z0-9]* *\(spare_[a-z0-9_]*\) .*/\1/p' \
  $(METAL_LEVEL)/reports/metal_map.txt | paste -sd'|')
define metal_picture
	@$(PYTHON_EXE) scripts/gds_picture.py --gds $(METAL_LEVEL)/final/goldeye_bci.gds --lef $(bci_slice_LEFS) \
	  --top goldeye_bci --def $(METAL_LEVEL)/final/goldeye_bci.def --mark "^($(metal_used_spares))$$" \
	  --mark "^(?!($(metal_used_spares))$$)spare_" --output $(BUILD)/pictures/$(1).png --width $(2) $(3) \
	  > $(BUILD)/pictures/$(1).log 2>&1 || { tail -5 $(BUILD)/pictures/$(1).log; exit 1; }
	@tail -1 $(BUILD)/pictures/$(1).log
	@$(CONVERT) $(BUILD)/pictures/$(1).png -dither None -colors 32 -strip doc/images/$(1).png
endef

metal-picture: $(METAL_LEVEL)/final/goldeye_bci.gds
	$(call metal_need,METAL_PICTURE METAL_WINDOW)
	@mkdir -p doc/images $(BUILD)/pictures
	$(call metal_picture,$(METAL_PICTURE),$(goldeye_bci_PICTURE_WIDTH),)
	$(call metal_picture,$(METAL_PICTURE)_corner,600,--window $(METAL_WINDOW) --mark-size 0.5)

# Flat timing across both levels and the levels' SLVT share and drops, on the revised top's
# sign-off run
.PHONY: metal-views metal-flat-timing metal-levels
metal-views: $(METAL_LEVEL)/final/goldeye_bci.lef

metal-flat-timing:
	$(call metal_need,METAL_SIGNOFF)
	scripts/flat_timing.sh --jobs 3 --top-out $(METAL_SIGNOFF) --reports $(METAL)/checks/flat

metal-levels:
	$(call metal_need,METAL_SIGNOFF)
	python3 scripts/check_levels.py --top-def $(METAL_SIGNOFF)/layout/final.def \
	  --top-report $(METAL_SIGNOFF)/report.json

# Logic points that differ, with the patched RTL's resynthesis against the start's synthesis, and
# with the revised routed netlist against the start's: each must be the fix's points exactly
# The netlists are no prerequisites, so that a missing one fails the comparison and never starts a
# layout.
METAL_OLD_NETLIST ?= $(if $(METAL_START),$(METAL_START)/goldeye_bci/final/goldeye_bci.v)
METAL_NEW_NETLIST ?= $(METAL_LEVEL)/final/goldeye_bci.v
METAL_COMPARE_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/*_SS_*.lib.gz) \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*_SS_*.lib) \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_DFFHQN*_SS_*.lib) $(SLICE_FINAL)/views/bci_slice_slow.lib
metal_compare = python3 scripts/netlist_compare.py --top goldeye_bci --constant scan_en=0 \
  $(addprefix --liberty ,$(METAL_COMPARE_LIBS)) --old $(1) --new $(2) --report $(3)

.PHONY: metal-points metal-compare metal-compare-fault
metal-points:
	$(call metal_need,METAL_START METAL_POINTS)
	@mkdir -p $(METAL_LEVEL)/reports
	$(call metal_compare,$(METAL_START)/goldeye_bci/synth/goldeye_bci.flat.v,$(ECO)/synth/goldeye_bci.flat.v, \
	  $(METAL_LEVEL)/reports/points_synthesis.txt) --expect $(METAL_POINTS)

metal-compare:
	$(call metal_need,METAL_OLD_NETLIST METAL_POINTS)
	@mkdir -p $(METAL_LEVEL)/reports
	$(call metal_compare,$(METAL_OLD_NETLIST),$(METAL_NEW_NETLIST),$(METAL_LEVEL)/reports/points_routed.txt) \
	  --expect $(METAL_POINTS)

# The same with one more connection changed in a copy of the revised netlist, which must fail
metal-compare-fault:
	$(call metal_need,METAL_OLD_NETLIST METAL_POINTS)
	@mkdir -p $(METAL_LEVEL)/reports $(METAL_LEVEL)/logs
	@python3 scripts/netlist_fault.py $(METAL_NEW_NETLIST) $(METAL_LEVEL)/fault.v
	@$(call metal_compare,$(METAL_OLD_NETLIST),$(METAL_LEVEL)/fault.v, \
	  $(METAL_LEVEL)/reports/points_fault.txt) --expect $(METAL_POINTS) > $(METAL_LEVEL)/logs/points_fault.log 2>&1; \
	  status=$$?; tail -3 $(METAL_LEVEL)/logs/points_fault.log; \
	  if [ $$status -eq 1 ]; then echo "metal-compare-fault: caught, a point beyond the fix differs"; \
	  else echo "metal-compare-fault: not caught (exit $$status)"; exit 1; fi

# Scan shift through every chain of the revised top beside the slice
.PHONY: metal-scan-shift
metal-scan-shift: $(PLATFORM_STAMP)
	scripts/scan_shift.sh --out $(METAL)/scan/goldeye_bci goldeye_bci $(METAL_LEVEL)/final/goldeye_bci.v \
	  $(SLICE_NETLIST)
