# Goldeye-BCI tool commands of the functional-ECO stage and the top's equivalence
# They stand apart from tools.mk, whose contents the base stages' input sums include.

# Synthesis of a level into a folder of its own: level, folder, units, further words
define synthesize_into
	@echo "synth: $(1) into $(2), log in $(2)/synth.log"
	@$(GATESYN) tools/synth.tcl level=$(1) out=$(2) platform=$(PLATFORM_DIR) \
	  files=$(2)/files.f sdc=flow/constraints/$(1).sdc units=$(3) \
	  threads=$(THREADS) $(4) > $(2)/synth.log 2>&1 \
	  || { grep -E '^(ERROR|synth:)' $(2)/synth.log; exit 1; }
	@grep -E '^synth:|FLOW-04[012]' $(2)/synth.log
	@cat $(2)/units.txt
endef

# Equivalence of a top netlist with the RTL, the slices as black boxes: design description, netlist,
# synthesis stages, folder
# Both clocks and both resets are named, and the control rule is off where two clocks meet; the
# crossings stand in sign-off's crossing check.
TOP_EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(call slow_libs,$(vt)))

define top_equivalence
	@echo "eqcheck: $(2) against the RTL of $(1), in $(4)"
	@rm -rf $(4) && mkdir -p $(4)/in
	@$(GATESYN) ref --top goldeye_bci $(addprefix --lib ,$(TOP_EQUIV_LIBS)) --blackbox bci_slice \
	  --remove-port scan_out -o $(4)/in/reference.v --findings $(4)/in/findings.txt \
	  $(call synthesis_files,$(1)) \
	  > $(4)/reference.log 2>&1 || { tail -20 $(4)/reference.log; exit 1; }
	@tclsh tools/strip_outputs.tcl $(2) $(4)/in/netlist.v goldeye_bci scan_out
	@cp -r $(3) $(4)/in/stages
	@tclsh tools/eqcheck_job.tcl top=goldeye_bci clocks=clk,reg_clk threads=$(THREADS) \
	  findings=$(4)/in/findings.txt constants='scan_en: 0' reset='rst_n: 0, reg_rst_n: 0' \
	  hints=in/stages control_rule=off \
	  libraries=$(subst $(space),$(comma),$(realpath $(TOP_EQUIV_LIBS))) > $(4)/job.yaml
	@cd $(4) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E 'Verdict' eqcheck.out || tail -5 eqcheck.out; exit $$status
endef

# Judge a run of the check that must find a difference: its output, its exit status
found_different = test $(2) -ne 0 && grep -q 'Verdict: NOT-EQUIVALENT' $(1)
