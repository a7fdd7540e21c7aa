# Goldeye-BCI tool commands

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# Synthesis of one level: level, units, further words
define synthesize
	@echo "synth: $(1), log in $(BUILD)/$(1)/synth/synth.log"
	@$(GATESYN) tools/synth.tcl level=$(1) out=$(BUILD)/$(1)/synth platform=$(PLATFORM_DIR) \
	  files=$(BUILD)/$(1)/synth/files.f sdc=flow/constraints/$(1).sdc units=$(2) \
	  threads=$(THREADS) $(3) > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	  || { grep -E '^(ERROR|synth:)' $(BUILD)/$(1)/synth/synth.log; exit 1; }
	@grep -E '^synth:|FLOW-04[012]' $(BUILD)/$(1)/synth/synth.log
	@cat $(BUILD)/$(1)/synth/units.txt
endef

# Testbench run: file list, bench top, seed, plusargs
define simulate
	$(POPPY) sim -f $(1) --top $(2) --seed $(3) $(4)
endef

# Layout stages, which add a log file and a script; detailed routing takes more threads
PNR = $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit
PNR_WIDE = $(LAYPNR) -threads 8 -no_splash -exit

# Repair settings that only the router reads
REPAIR_SETTINGS_TCL := tools/layout_settings.tcl

# Clock tree options of each level
# The skew bound keeps the port registers near the mean arrival that the port budgets count from.
# The tree builder aims at the constraints' clock-path slew limit when no -max_slew is given,
# which at 68 ps gave both trees a slower edge and 25 to 35 ps more latency than its own aim of
# 37.5 ps: the limit is a ceiling, and the aim stays at 37.5 ps.
CLOCK_BUFFERS := -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -max_slew 37.5
bci_slice_CTS_ARGS := $(CLOCK_BUFFERS) -max_skew 25
goldeye_bci_CTS_ARGS := $(CLOCK_BUFFERS) -max_skew 25

# Mutant proofs: view, level, unit, mutant patch, folder, further options
define mutant_proof
	@THREADS=$(THREADS) tools/mutant_proof.sh $(6) --view $(1) $(2) $(3) $(4) $(5)
endef

# Equivalence of a netlist with the RTL, clock gates as their cell: level, netlist, clocks, folder
EQCHECK_LIBS = $(foreach vt,LVT RVT SLVT,$(call slow_libs,$(vt))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

define equivalence
	@echo "eqcheck: $(2) against the RTL of $(1), in $(4)"
	@rm -rf $(4) && mkdir -p $(4)/in
	@$(GATESYN) ref --top $(1) $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	  -o $(4)/in/reference.v --findings $(4)/in/findings.txt $(call synthesis_files,$(1)) \
	  > $(4)/reference.log 2>&1 || { tail -20 $(4)/reference.log; exit 1; }
	@tclsh tools/strip_outputs.tcl $(2) $(4)/in/netlist.v $(1) scan_out
	@cp -r $(BUILD)/$(1)/synth/stages $(4)/in/stages
	@tclsh tools/eqcheck_job.tcl top=$(1) clocks=$(3) threads=$(THREADS) \
	  findings=$(4)/in/findings.txt constants='scan_en: 0' reset='rst_n: 0' hints=in/stages \
	  $(if $(findstring $(comma),$(3)),control_rule=off) \
	  libraries=$(subst $(space),$(comma),$(realpath $(EQCHECK_LIBS))) > $(4)/job.yaml
	@cd $(4) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E 'Verdict' eqcheck.out || tail -5 eqcheck.out; exit $$status
endef

# Equivalence of the slice RTL with that of a release, in the functional mode: release commit,
# folder. Both sides build each bank from the model flow/equivalence/fakeram_256x64.v, which
# holds its read data in an idle cycle, so that a bank's clock edge is compared by what it does;
# clock gates count as enables. The release's RTL is the reference and a netlist of the current
# RTL the candidate, which takes the files named in the third argument from the release.
RELEASE_EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(call slow_libs,$(vt)))
release_files = $(patsubst rtl/lib/bci_clock_gate.sv,flow/synthesis/bci_clock_gate.sv,$(1)) \
  flow/equivalence/fakeram_256x64.v

define release_equivalence
	@echo "eqcheck: bci_slice RTL against release $(1), in $(2)$(if $(3), with $(3) of the release)"
	@rm -rf $(2) && mkdir -p $(2)/in $(2)/release
	@git archive $(1) rtl designs flow/synthesis | tar -x -C $(2)/release
	@cp flow/equivalence/fakeram_256x64.v $(2)/release/fakeram_256x64.v
	@cd $(2)/release && $(GATESYN) ref --top bci_slice \
	  $(addprefix --lib ,$(realpath $(RELEASE_EQUIV_LIBS))) --remove-port scan_out \
	  -o ../in/reference.v --findings ../in/findings.txt \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("designs/bci_slice.json"))["files"]))' \
	    | sed 's#rtl/lib/bci_clock_gate.sv#flow/synthesis/bci_clock_gate.sv#') \
	  fakeram_256x64.v > ../reference.log 2>&1 || { tail -20 ../reference.log; exit 1; }
	@$(GATESYN) tools/equiv_candidate.tcl top=bci_slice threads=$(THREADS) out=$(2)/in/candidate.v \
	  stages=$(2)/in/stages \
	  libraries=$(subst $(space),$(comma),$(realpath $(RELEASE_EQUIV_LIBS))) \
	  files=$(subst $(space),$(comma),$(foreach file,$(call release_files,$(RTL_bci_slice)),$\
	    $(if $(filter $(file),$(3)),$(2)/release/$(file),$(file)))) \
	  > $(2)/candidate.log 2>&1 || { tail -20 $(2)/candidate.log; exit 1; }
	@tclsh tools/strip_outputs.tcl $(2)/in/candidate.v $(2)/in/netlist.v bci_slice scan_out
	@tclsh tools/eqcheck_job.tcl top=bci_slice clocks=clk threads=$(THREADS) \
	  findings=$(2)/in/findings.txt constants='scan_en: 0' reset='rst_n: 0' clock_gates=as_enables \
	  hints=in/stages \
	  libraries=$(subst $(space),$(comma),$(realpath $(RELEASE_EQUIV_LIBS))) > $(2)/job.yaml
	@cd $(2) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E 'Verdict' eqcheck.out || tail -5 eqcheck.out; exit $$status
endef

# Equivalence of the slice control with a release's, clock gates as enables: release commit,
# folder
CONTROL_FILES := rtl/bci_pkg.sv flow/synthesis/bci_clock_gate.sv rtl/slice/bci_slice_control.sv

define release_control_equivalence
	@echo "eqcheck: bci_slice_control against release $(1), in $(2)"
	@rm -rf $(2) && mkdir -p $(2)/in $(2)/release
	@git archive $(1) rtl flow/synthesis | tar -x -C $(2)/release
	@cd $(2)/release && $(GATESYN) ref --top bci_slice_control \
	  $(addprefix --lib ,$(realpath $(RELEASE_EQUIV_LIBS))) \
	  -o ../in/reference.v --findings ../in/findings.txt $(CONTROL_FILES) \
	  > ../reference.log 2>&1 || { tail -20 ../reference.log; exit 1; }
	@$(GATESYN) tools/equiv_candidate.tcl top=bci_slice_control threads=$(THREADS) \
	  out=$(2)/in/netlist.v stages=$(2)/in/stages \
	  libraries=$(subst $(space),$(comma),$(realpath $(RELEASE_EQUIV_LIBS))) \
	  files=$(subst $(space),$(comma),$(CONTROL_FILES)) \
	  > $(2)/candidate.log 2>&1 || { tail -20 $(2)/candidate.log; exit 1; }
	@tclsh tools/eqcheck_job.tcl top=bci_slice_control clocks=clk threads=$(THREADS) \
	  findings=$(2)/in/findings.txt constants='scan_en: 0' reset='rst_n: 0' clock_gates=as_enables \
	  hints=in/stages libraries=$(subst $(space),$(comma),$(realpath $(RELEASE_EQUIV_LIBS))) \
	  > $(2)/job.yaml
	@cd $(2) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E 'Verdict' eqcheck.out || tail -5 eqcheck.out; exit $$status
endef

# Equivalence of the store's sub-banks with a release's: release commit, folder. Each side is
# wrapped in the current ports (flow/equivalence/store_banks_*.sv), each bank is built from the
# holding model, and clock gates count as enables.
BANK_FILES := rtl/lib/bci_sram_256x64.sv rtl/slice/bci_store_banks.sv flow/equivalence/fakeram_256x64.v

define release_bank_equivalence
	@echo "eqcheck: bci_store_banks against release $(1), in $(2)"
	@rm -rf $(2) && mkdir -p $(2)/in $(2)/release
	@git archive $(1) rtl flow/synthesis | tar -x -C $(2)/release
	@cp flow/equivalence/fakeram_256x64.v flow/equivalence/store_banks_release.sv $(2)/release/
	@cd $(2)/release && $(GATESYN) ref --top bci_store_banks_compared \
	  $(addprefix --lib ,$(realpath $(RELEASE_EQUIV_LIBS))) \
	  -o ../in/reference.v --findings ../in/findings.txt flow/synthesis/bci_clock_gate.sv \
	  rtl/lib/bci_sram_256x64.sv rtl/slice/bci_store_banks.sv fakeram_256x64.v store_banks_release.sv \
	  > ../reference.log 2>&1 || { tail -20 ../reference.log; exit 1; }
	@$(GATESYN) tools/equiv_candidate.tcl top=bci_store_banks_compared threads=$(THREADS) \
	  out=$(2)/in/netlist.v stages=$(2)/in/stages \
	  libraries=$(subst $(space),$(comma),$(realpath $(RELEASE_EQUIV_LIBS))) \
	  files=$(subst $(space),$(comma),flow/synthesis/bci_clock_gate.sv $(BANK_FILES) flow/equivalence/store_banks_current.sv) \
	  > $(2)/candidate.log 2>&1 || { tail -20 $(2)/candidate.log; exit 1; }
	@tclsh tools/eqcheck_job.tcl top=bci_store_banks_compared clocks=clk threads=$(THREADS) \
	  findings=$(2)/in/findings.txt constants='scan_en: 0' clock_gates=as_enables hints=in/stages \
	  libraries=$(subst $(space),$(comma),$(realpath $(RELEASE_EQUIV_LIBS))) > $(2)/job.yaml
	@cd $(2) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E 'Verdict' eqcheck.out || tail -5 eqcheck.out; exit $$status
endef

# Equivalence of the clock gate model with its synthesis cell: folder
CLOCK_GATE_LIBS = $(call slow_libs,LVT)

define clock_gate_equivalence
	@echo "eqcheck: flow/synthesis/bci_clock_gate.sv against rtl/lib/bci_clock_gate.sv, in $(1)"
	@rm -rf $(1) && mkdir -p $(1)/in
	@$(GATESYN) ref --top bci_clock_gate $(addprefix --lib ,$(CLOCK_GATE_LIBS)) \
	  -o $(1)/in/reference.v --findings $(1)/in/findings.txt rtl/lib/bci_clock_gate.sv \
	  > $(1)/reference.log 2>&1 \
	  || { tail -20 $(1)/reference.log; exit 1; }
	@$(GATESYN) --top bci_clock_gate $(addprefix --lib ,$(CLOCK_GATE_LIBS)) --same-polarity \
	  -o $(1)/in/netlist.v flow/synthesis/bci_clock_gate.sv > $(1)/synthesis.log 2>&1 \
	  || { tail -20 $(1)/synthesis.log; exit 1; }
	@tclsh tools/eqcheck_job.tcl top=bci_clock_gate clocks=clk threads=1 \
	  findings=$(1)/in/findings.txt control_rule=off \
	  libraries=$(subst $(space),$(comma),$(realpath $(CLOCK_GATE_LIBS))) > $(1)/job.yaml
	@cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E 'Verdict' eqcheck.out || tail -5 eqcheck.out; exit $$status
endef
