# Goldeye-BCI spare-cell reports

SPARE_PLAN ?= flow/place/spare_plan.tcl
SPARE_LEVELS := bci_slice goldeye_bci

# Cell and macro views of each level
spare_lefs = $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $($(1)_LEFS)

# Leakage at the typical and slow corners, every threshold voltage
SPARE_LIBERTY = $(foreach corner,TT SS,$(foreach voltage,RVT LVT SLVT, \
  $(subst _SS_,_$(corner)_,$(call slow_libs,$(voltage)))))

# Report one level's spares on one DEF into one report file
spare_report = python3 scripts/spare_report.py --level $(1) --def $(2) --lef $(call spare_lefs,$(1)) \
  --plan $(SPARE_PLAN) --liberty $(SPARE_LIBERTY) --report $(3)

.PHONY: spare-report spare-report-placed spare-report-fault spare-report-slice-global

# Run every level before failing, so that one report does not hide the other
spare-report:
	@status=0; \
	$(foreach level,$(SPARE_LEVELS),$(call spare_report,$(level),$(BUILD)/$(level)/final/$(level).def, \
	  $(BUILD)/$(level)/reports/spare_report.txt) || status=1;) \
	exit $$status

spare-report-placed:
	@status=0; \
	$(foreach level,$(SPARE_LEVELS),$(call spare_report,$(level),$(BUILD)/$(level)/3_place_detail.def, \
	  $(BUILD)/$(level)/reports/spare_report_placed.txt) || status=1;) \
	exit $$status

# Take the spares out of the south-west quarter of each die, which must leave registers past the
# bound. The box is read from the DEF's DIEAREA, so that it follows the floorplan.
spare_fault = def=$(if $(2),$(2),$(BUILD)/$(1)/final/$(1).def); \
  box=$$(awk '/^UNITS DISTANCE MICRONS/ {units = $$4} /^DIEAREA/ {printf "%.3f,%.3f,%.3f,%.3f", \
    $$3 / units, $$4 / units, ($$3 + $$7) / 2 / units, ($$4 + $$8) / 2 / units; exit}' $$def); \
  report=$(BUILD)/$(1)/reports/spare_report_fault.txt; \
  rm -f $$report; \
  python3 scripts/spare_report.py --level $(1) --def $$def --lef $(call spare_lefs,$(1)) \
    --plan $(SPARE_PLAN) --drop-area "$$box" --report $$report; \
  result=$$?; \
  if [ $$result -eq 1 ] && grep -Eq "^  registers past the bound: [1-9]" $$report; then \
    echo "spare-report-fault: $(1): caught, registers past the bound with $$box um emptied"; \
  else \
    echo "spare-report-fault: $(1): not caught (exit $$result)"; \
    status=1; \
  fi;

spare-report-fault:
	@status=0; \
	$(foreach level,$(SPARE_LEVELS),$(call spare_fault,$(level))) \
	exit $$status

# The slice's islands on its global placement, and the same with a quarter left out, for the
# landing checks, which lay the slice out that far
spare-report-slice-global:
	@$(call spare_report,bci_slice,$(BUILD)/bci_slice/3_place_global.def,$(BUILD)/bci_slice/reports/spare_report_global.txt)
	@status=0; $(call spare_fault,bci_slice,$(BUILD)/bci_slice/3_place_global.def) exit $$status

# Three metal-only fixes worked through the islands of the routed levels, each timed at SS
.PHONY: spare-fixes
spare-fixes:
	@$(PNR) tests/probe/spare_fixes.tcl
