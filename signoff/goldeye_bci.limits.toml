# Goldeye-BCI top level
kind = "block"
kit = "asap7"
cells = 30000                      # twice the top's own estimate of 15,000

[limits]
ir_drop_pct = 1.5                  # the top's share of 2.5%; the slice has 1.0%

[routing]
top_layer = "M7"
top_supply_layer = "M9"            # M8 and M9 carry power only

# clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# clocks, scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# port budgets, functional mode
[[timing.port]]
name = ["quad_*"]
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]

[[timing.port]]
name = ["setup_*"]
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

[[timing.port]]
name = ["vary*"]
modes = ["func"]
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]

[[timing.port]]
name = ["result*"]
modes = ["func"]
output_ns = [0.0, 0.472]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_pixel_components_per_cycle"
min = 8.0

[[goal]]
figure = "bench_max_derivative_cycles_per_request"
max = 6.0

[[goal]]
figure = "bench_max_request_latency_cycles"
max = 16

# the same rates with four requests a quad in four-quad primitives, at the delivered QUADS_IN_FLIGHT
[[goal]]
figure = "bench_four_request_pixel_components_per_cycle"
min = 8.0

[[goal]]
figure = "bench_four_request_derivative_cycles_per_request"
max = 6.0

# outline with slices at 53% starting utilization of the RTL with QUADS_IN_FLIGHT 4, two rows of
# four, 2:1 (release 1.6; 147,560 at QUADS_IN_FLIGHT 2)
[[goal]]
figure = "die_area_um2"
max = 152883
