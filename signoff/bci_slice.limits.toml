# Goldeye-BCI slice partition
kind = "block"
kit = "asap7"
cells = 52000                      # twice the slice's estimate of 26,000

[limits]
ir_drop_pct = 1.0                  # the slice's share of 2.5%; the top has 1.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"            # M7 and above belong to the top

# clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# clocks, scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# outline at 53% starting utilization of the RTL with QUADS_IN_FLIGHT 4, the planned value, which the
# four-request throughput goals of the top need (release 1.6; 13,930 at QUADS_IN_FLIGHT 2)
[[goal]]
figure = "die_area_um2"
max = 14580
