# Clock arrivals of the top's register groups and hold buffers by group

.PHONY: clock-arrivals-fault

# Judge the arrivals at SS against targets that turn the skid buffers' data registers' lead into
# a lag, which must fail on their group
CLOCK_ARRIVAL_FAULT_REPORTS ?= $(BUILD)/checks/clock_arrivals_fault
clock-arrivals-fault:
	@CLOCK_ARRIVAL_FAULT=1 scripts/flat_timing.sh --modes func --corners SS --jobs 1 \
	  --reports $(CLOCK_ARRIVAL_FAULT_REPORTS) > $(CLOCK_ARRIVAL_FAULT_REPORTS).out 2>&1; \
	  grep -E '^clock_arrivals: ' $(CLOCK_ARRIVAL_FAULT_REPORTS).out | tail -3; \
	  if grep -q '^clock_arrivals: func SS FAIL, [0-9]* port_gated registers more than' $(CLOCK_ARRIVAL_FAULT_REPORTS).out; then \
	    echo "clock-arrivals-fault: caught, the skid buffers' data registers lie outside a window that has them lag"; \
	  else echo "clock-arrivals-fault: NOT caught"; exit 1; fi
