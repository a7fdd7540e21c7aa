# Timing of scan_en changes at both levels

.PHONY: scan-enable-timing scan-enable-timing-fault

SCAN_ENABLE_REPORTS ?= $(BUILD)/checks/scan_enable_timing

# Time every path from scan_en to the scan flops, the clock gates and the slice pins at SS
scan-enable-timing:
	scripts/scan_enable_timing.sh --reports $(SCAN_ENABLE_REPORTS) \
	  $(if $(TESTER_PERIOD_NS),--tester-period $(TESTER_PERIOD_NS))

# Fail the same check on a tester period of 7 ns, which leaves scan_en too little time at both levels
SCAN_ENABLE_FAULT = $(SCAN_ENABLE_REPORTS)_fault
scan-enable-timing-fault:
	@mkdir -p $(SCAN_ENABLE_FAULT)
	@scripts/scan_enable_timing.sh --reports $(SCAN_ENABLE_FAULT) --tester-period 7 \
	  > $(SCAN_ENABLE_FAULT).out 2>&1; status=$$?; cat $(SCAN_ENABLE_FAULT).out; \
	  if [ $$status -ne 0 ] && grep -q '^scan_enable_timing: bci_slice shift SS FAIL, [0-9]* negative slacks' $(SCAN_ENABLE_FAULT).out \
	    && grep -q '^scan_enable_timing: goldeye_bci shift SS FAIL, [0-9]* negative slacks' $(SCAN_ENABLE_FAULT).out; then \
	    echo "scan-enable-timing-fault: caught at both levels"; \
	  else echo "scan-enable-timing-fault: NOT caught at both levels"; exit 1; fi
