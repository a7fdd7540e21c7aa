# Goldeye-BCI mask comparison

MASK_OLD ?= $(if $(METAL_START),$(METAL_START)/goldeye_bci/final/goldeye_bci.gds)
MASK_NEW ?= $(METAL_LEVEL)/final/goldeye_bci.gds
MASK_TOP ?= goldeye_bci
MASK_ALLOWED ?= $(METAL_LAYERS)
MASK_WORK ?= $(BUILD)/masks
MASK_REPORT ?= $(MASK_WORK)/$(MASK_TOP)_mask_diff.txt
MASK_JOBS ?= 4
PYTHON_EXE ?= python3

# Cells that both files must hold
MASK_CELLS := bci_slice fakeram_256x64

# Layer names from the kit
# The merge writes the DEF's placement blockages on 31/0, a number that no map of the kit names.
MASK_LAYER_MAPS := $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap \
  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
MASK_EXTRA_LAYERS := PLACEMENT_BLOCKAGE=31/0

# Compare two files into one report: old, new, report
mask_compare = $(PYTHON_EXE) scripts/gds_mask_diff.py compare --old $(1) --new $(2) --top $(MASK_TOP) \
  --layer-map $(MASK_LAYER_MAPS) --extra-layer $(MASK_EXTRA_LAYERS) --allowed $(MASK_ALLOWED) \
  --cell $(MASK_CELLS) --jobs $(MASK_JOBS) --report $(3)

.PHONY: mask-diff mask-diff-fault

# The files are no prerequisites, so that a missing one fails the comparison and never starts a layout.
mask-diff:
	$(call metal_need,MASK_OLD)
	@$(call mask_compare,$(MASK_OLD),$(MASK_NEW),$(MASK_REPORT))

# Fault copy with one standard cell of the top moved by one site
MASK_FAULT_GDS := $(MASK_WORK)/$(MASK_TOP)_moved_cell.gds
MASK_FAULT_REPORT := $(MASK_WORK)/$(MASK_TOP)_mask_diff_fault.txt
MASK_FAULT_MASTER := ^SDFH.*_ASAP7_75t_
MASK_SITE_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Layers that a standard cell draws below M1, one of which at least must be reported
MASK_BASE_LAYERS := fin|Gate|Active|LIG|LISD|V0

mask-diff-fault:
	$(call metal_need,MASK_OLD)
	@rm -f $(MASK_FAULT_GDS)
	@$(PYTHON_EXE) scripts/gds_mask_diff.py move-cell --gds $(MASK_NEW) --top $(MASK_TOP) \
	  --master '$(MASK_FAULT_MASTER)' --site-lef $(MASK_SITE_LEF) --site asap7sc7p5t --out $(MASK_FAULT_GDS)
	@$(call mask_compare,$(MASK_OLD),$(MASK_FAULT_GDS),$(MASK_FAULT_REPORT)); \
	result=$$?; \
	if [ $$result -eq 1 ] && grep -Eq "^mask diff: outside the allowed layers: (.*, )?($(MASK_BASE_LAYERS))(,|$$)" \
	  $(MASK_FAULT_REPORT); then \
	  echo "mask-diff-fault: caught, a base layer differs with one cell moved by one site"; \
	else \
	  echo "mask-diff-fault: not caught (exit $$result)"; \
	  exit 1; \
	fi
