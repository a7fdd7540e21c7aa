# Goldeye-BCI slice partition, as implemented
include = "signoff/bci_slice.limits.toml"
design = "designs/bci_slice.json"

[files]
synth = "build/bci_slice/synth/bci_slice.v"
def = "build/bci_slice/final/bci_slice.def"
gds = "build/bci_slice/final/bci_slice.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/bci_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/bci_slice.sdc"]

# store sub-banks, from the run-time copy of the kit; the model fails on a clock edge whose chip
# enable is low, which the banks' clock gates must never pass
[[macro]]
name = "fakeram_256x64"
lef = "build/platform/asap7/lef/fakeram_256x64.lef"
lib = { typical = "build/platform/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64_checked.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first global placement"

# each bank at the specification's figure for IR analysis, an estimate at full read rate
[power]
macro_mw.fakeram_256x64 = 2.5

# port budgets, functional mode, derived in flow/constraints/bci_slice.sdc from the top's timing
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["quad_*", "write_*", "request_*", "half_*", "beat_*", "done_*", "ready_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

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

# release 1.1 power target: standard cells at the workload, at most 85% of release 1.0's 12.07 mW
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 10.3

# sub-bank 0's clock gate held open, planted in rtl/ of a copy of the project
[[fault]]
name = "bank_clock_open"
build = "patch -s -p1 < tests/cases/bank_checks/bank_clock_open.patch"
fails = "bench"
says = "sub-bank clock rose with ce_in low"
