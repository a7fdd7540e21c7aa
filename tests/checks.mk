# Added checks of STATUS bit 2, the router's half grants and the power controller's rule

CHECKS := $(BUILD)/checks
CHECK_SEED := 1
CHECK_RUNS := workload derivative mixed drop latency registers overtake special status warp large empty resets
STATUS_EDGE_FAULTS := tests/cases/status/set_late.patch tests/cases/checks/status_fall_early.patch \
  tests/cases/checks/status_rise_early.patch
HIGH_HALF_FAULT := tests/cases/checks/high_half_alone.patch

.PHONY: check-status-edges check-status-edges-faults check-high-half check-high-half-fault power-rule \
  power-rule-fault

# Copy of the RTL with a fault applied: patch, folder
define faulty_rtl
	rm -rf $(2) && mkdir -p $(2) && cp -r rtl $(2)/ && patch -s -d $(2) -p1 < $(1)
endef

# Bench runs with a checker bound in: RTL folder, checker, output folder
# Each run's log and exit status stay in the output folder.
define checked_runs
	mkdir -p $(3) && sed "s#^rtl/#$(1)/#" tb/goldeye_bci_tb.f > $(3)/files.f && echo $(2) >> $(3)/files.f; \
	for run in $(CHECK_RUNS); do \
	  echo "  run $$run"; \
	  $(call simulate,$(3)/files.f,goldeye_bci_tb,$(CHECK_SEED),$(SIMULATE_TWO_THREADS) +test=$$run $(BENCH_IDENT)) > $(3)/$$run.log 2>&1; \
	  echo $$? > $(3)/$$run.status; \
	done
endef

# STATUS bit 2 against the interface's rule in every clk cycle
STATUS_EDGES_CHECKER := tests/checks/bci_status_edges_check.sv

check-status-edges:
	@echo "status edges: bit 2 against the rule of requests in flight, $(words $(CHECK_RUNS)) bench runs"
	@$(call checked_runs,rtl,$(STATUS_EDGES_CHECKER),$(CHECKS)/status_edges/rtl)
	@folder=$(CHECKS)/status_edges/rtl; failed=0; cycles=0; rises=0; falls=0; \
	for run in $(CHECK_RUNS); do \
	  log=$$folder/$$run.log; \
	  summary=$$(sed -n 's/^STATUS EDGES \([0-9]*\) clk cycles compared, [0-9]* with bit 2 set, \([0-9]*\) rises, \([0-9]*\) falls.*/\1 \2 \3/p' $$log); \
	  errors=$$(sed -n 's/^STATUS EDGES \([0-9]*\) errors$$/\1/p' $$log); \
	  if [ -z "$$summary" ] || [ -z "$$errors" ]; then \
	    echo "status edges: $$run: FAIL, no checker summary (exit status $$(cat $$folder/$$run.status)), log in $$log"; \
	    failed=1; continue; \
	  fi; \
	  set -- $$summary; cycles=$$((cycles + $$1)); rises=$$((rises + $$2)); falls=$$((falls + $$3)); \
	  bench=$$(grep -m1 '^BENCH ' $$log); \
	  echo "status edges: $$run: $$1 cycles, $$2 rises, $$3 falls, $$errors errors, $${bench:-no bench verdict}"; \
	  if [ "$$errors" -ne 0 ] || [ "$$bench" != "BENCH PASS" ] || [ "$$(cat $$folder/$$run.status)" -ne 0 ] || [ "$$1" -eq 0 ]; then \
	    grep -m1 'STATUS EDGES ERROR' $$log; failed=1; \
	  fi; \
	done; \
	if [ $$rises -eq 0 ] || [ $$falls -eq 0 ]; then echo "status edges: no edge of bit 2 was compared"; failed=1; fi; \
	if [ $$failed -ne 0 ]; then echo "check-status-edges: FAIL"; exit 1; fi; \
	echo "check-status-edges: PASS, $$cycles clk cycles compared, $$rises rises and $$falls falls of bit 2"

# The same check on each fault, which it must find
check-status-edges-faults:
	@failed=0; \
	for fault in $(STATUS_EDGE_FAULTS); do \
	  name=$$(basename $$fault .patch); folder=$(CHECKS)/status_edges/$$name; \
	  echo "status edges fault $$name: $(words $(CHECK_RUNS)) bench runs on $$fault"; \
	  $(call faulty_rtl,$$fault,$$folder/source) || exit 1; \
	  $(call checked_runs,$$folder/source/rtl,$(STATUS_EDGES_CHECKER),$$folder); \
	  total=0; first=""; \
	  for run in $(CHECK_RUNS); do \
	    log=$$folder/$$run.log; \
	    errors=$$(sed -n 's/^STATUS EDGES \([0-9]*\) errors$$/\1/p' $$log); \
	    if [ -z "$$errors" ]; then \
	      echo "status edges fault $$name: $$run: no checker summary (exit status $$(cat $$folder/$$run.status)), log in $$log"; \
	      failed=1; continue; \
	    fi; \
	    echo "status edges fault $$name: $$run: $$errors errors, $$(grep -m1 '^BENCH ' $$log || echo no bench verdict)"; \
	    total=$$((total + errors)); \
	    if [ -z "$$first" ] && [ "$$errors" -ne 0 ]; then first="$$run: $$(grep -m1 'STATUS EDGES ERROR' $$log)"; fi; \
	  done; \
	  if [ $$total -gt 0 ]; then \
	    echo "status edges fault $$name: caught, $$total errors, first in $$first"; \
	  else echo "status edges fault $$name: NOT caught"; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "check-status-edges-faults: FAIL"; exit 1; fi; \
	echo "check-status-edges-faults: PASS, $(words $(STATUS_EDGE_FAULTS)) of $(words $(STATUS_EDGE_FAULTS)) faults caught"

# No high half without the low half of its bus beat, at the router's grants and at the gather
HIGH_HALF_CHECKER := tests/checks/bci_high_half_check.sv

check-high-half:
	@echo "high half: grants and gathered beats of $(words $(CHECK_RUNS)) bench runs"
	@$(call checked_runs,rtl,$(HIGH_HALF_CHECKER),$(CHECKS)/high_half/rtl)
	@folder=$(CHECKS)/high_half/rtl; failed=0; highs=0; fours=0; \
	for run in $(CHECK_RUNS); do \
	  log=$$folder/$$run.log; \
	  grants=$$(sed -n 's/^HIGH HALF router grants: \([0-9]*\) clk cycles, \([0-9]*\) low halves, \([0-9]*\) high halves, \([0-9]*\) cycles .*, \([0-9]*\) violations$$/\1 \2 \3 \4 \5/p' $$log); \
	  beats=$$(sed -n 's/^HIGH HALF gathered beats: .* \([0-9]*\) violations$$/\1/p' $$log); \
	  if [ -z "$$grants" ] || [ -z "$$beats" ]; then \
	    echo "high half: $$run: FAIL, no checker summary (exit status $$(cat $$folder/$$run.status)), log in $$log"; \
	    failed=1; continue; \
	  fi; \
	  set -- $$grants; highs=$$((highs + $$3)); fours=$$((fours + $$4)); \
	  bench=$$(grep -m1 '^BENCH ' $$log); \
	  echo "high half: $$run: $$1 cycles, $$2 low and $$3 high halves granted, $$4 cycles with four halves, $$5 and $$beats violations, $${bench:-no bench verdict}"; \
	  if [ "$$5" -ne 0 ] || [ "$$beats" -ne 0 ] || [ "$$bench" != "BENCH PASS" ] || [ "$$(cat $$folder/$$run.status)" -ne 0 ]; then \
	    grep -m1 'HIGH HALF ERROR' $$log; failed=1; \
	  fi; \
	done; \
	if [ $$highs -eq 0 ]; then echo "high half: no run granted a high half"; failed=1; fi; \
	if [ $$failed -ne 0 ]; then echo "check-high-half: FAIL"; exit 1; fi; \
	echo "check-high-half: PASS, $$highs high halves, each with its low half, $$fours cycles with four halves"

check-high-half-fault:
	@folder=$(CHECKS)/high_half/high_half_alone; \
	echo "high half fault: $(words $(CHECK_RUNS)) bench runs on $(HIGH_HALF_FAULT)"; \
	$(call faulty_rtl,$(HIGH_HALF_FAULT),$$folder/source) || exit 1; \
	$(call checked_runs,$$folder/source/rtl,$(HIGH_HALF_CHECKER),$$folder); \
	failed=0; total=0; first=""; \
	for run in $(CHECK_RUNS); do \
	  log=$$folder/$$run.log; \
	  violations=$$(sed -n 's/^HIGH HALF router grants: .* \([0-9]*\) violations$$/\1/p' $$log); \
	  if [ -z "$$violations" ]; then \
	    echo "high half fault: $$run: no checker summary (exit status $$(cat $$folder/$$run.status)), log in $$log"; \
	    failed=1; continue; \
	  fi; \
	  echo "high half fault: $$run: $$violations grants of a lone high half, $$(grep -m1 '^BENCH ' $$log || echo no bench verdict)"; \
	  total=$$((total + violations)); \
	  if [ -z "$$first" ] && [ "$$violations" -ne 0 ]; then first="$$run: $$(grep -m1 'HIGH HALF ERROR' $$log)"; fi; \
	done; \
	if [ $$failed -ne 0 ] || [ $$total -eq 0 ]; then echo "check-high-half-fault: FAIL, the fault was not caught"; exit 1; fi; \
	echo "high half fault: first in $$first"; \
	echo "check-high-half-fault: PASS, caught in $$total grants"

# A power controller that stops clk on STATUS bit 2 clear loses no result beat
POWER := $(CHECKS)/power

$(POWER)/files.f: tb/goldeye_bci_tb.f FORCE
	@mkdir -p $(@D)
	@grep -v '^tb/goldeye_bci_tb.sv$$' tb/goldeye_bci_tb.f > $@
	@echo tests/power/bci_power_tb.sv >> $@

power-rule: $(POWER)/files.f
	@echo "power rule: controller on STATUS bit 2, log in $(POWER)/bit2.log"
	@$(call simulate,$(POWER)/files.f,bci_power_tb,$(CHECK_SEED),$(SIMULATE_TWO_THREADS) +controller_bit=2) \
	  > $(POWER)/bit2.log 2>&1; status=$$?; \
	grep -E '^(clk cycle [0-9]+: pass|POWER )' $(POWER)/bit2.log; \
	if [ $$status -ne 0 ] || ! grep -q '^POWER RULE PASS$$' $(POWER)/bit2.log; then \
	  echo "power-rule: FAIL (exit status $$status)"; exit 1; fi; \
	echo "power-rule: PASS"

# The same run with a controller that acts on bit 0, which must fail the rule
power-rule-fault: $(POWER)/files.f
	@echo "power rule fault: controller on STATUS bit 0, log in $(POWER)/bit0.log"
	@$(call simulate,$(POWER)/files.f,bci_power_tb,$(CHECK_SEED),$(SIMULATE_TWO_THREADS) +controller_bit=0) \
	  > $(POWER)/bit0.log 2>&1; status=$$?; \
	grep -E '^POWER [0-9]' $(POWER)/bit0.log; \
	rule=$$(sed -n 's/^POWER [0-9]* errors (\([0-9]*\) of the power rule.*/\1/p' $(POWER)/bit0.log); \
	if [ -z "$$rule" ] || [ "$$rule" -eq 0 ] || ! grep -q '^POWER RULE FAIL$$' $(POWER)/bit0.log; then \
	  echo "power-rule-fault: FAIL, the controller on bit 0 was not caught (exit status $$status)"; exit 1; fi; \
	echo "power rule fault: first error: $$(grep -m1 '^POWER ERROR' $(POWER)/bit0.log)"; \
	echo "power-rule-fault: PASS, caught with $$rule errors of the power rule"
