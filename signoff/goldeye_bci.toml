# Goldeye-BCI top level, as implemented
include = ["signoff/goldeye_bci.limits.toml", "signoff/goldeye_bci.bumps.toml"]
design = "designs/goldeye_bci.json"

[files]
synth = "build/goldeye_bci/synth/goldeye_bci.v"
def = "build/goldeye_bci/final/goldeye_bci.def"
gds = "build/goldeye_bci/final/goldeye_bci.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/goldeye_bci.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/goldeye_bci.sdc"]

# store sub-banks inside every slice, from the run-time copy of the kit; the model fails on a clock
# edge whose chip enable is low, which the banks' clock gates must never pass
[[macro]]
name = "fakeram_256x64"
lef = "build/platform/asap7/lef/fakeram_256x64.lef"
lib = { typical = "build/platform/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64_checked.sv"]

# the hardened slice, placed eight times
[[macro]]
name = "bci_slice"
lef = "build/bci_slice/final/bci_slice.lef"
gds = "build/bci_slice/final/bci_slice.gds"
lib = { slow = "build/bci_slice/final/views/bci_slice_slow.lib", typical = "build/bci_slice/final/views/bci_slice_typical.lib", fast = "build/bci_slice/final/views/bci_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first global placement"

# reserved quad bits
[[allow]]
what = "unread_input"
names = [
  "quad_data[46]", "quad_data[47]", "quad_data[48]", "quad_data[49]", "quad_data[50]", "quad_data[51]",
  "quad_data[52]", "quad_data[53]", "quad_data[54]", "quad_data[55]", "quad_data[56]", "quad_data[57]",
  "quad_data[58]", "quad_data[59]", "quad_data[60]", "quad_data[61]", "quad_data[62]", "quad_data[63]",
]
reason = "bits 63:46 of a quad are reserved and ignored by the interface"

# reset pins
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "shift"]
reason = "both resets are asynchronous at the pin and each enters a two-stage synchronizer in its own clock; the shift mode leaves scan_en free, so its capture paths reach the synchronizers too"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.cross_request", "u_registers.u_clk_registers.cross_acknowledge"]
reason = "four-phase request and acknowledge, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.cross_write", "u_registers.cross_index", "u_registers.cross_write_data", "u_registers.u_clk_registers.cross_read_data"]
reason = "held in flops without reset while the synchronized request or acknowledge is pending"

# release 1.1 power target: the block at the workload, at most 85% of release 1.0's 285.1 mW
[[goal]]
figure = "power_mw"
max = 242

# faults of STATUS bit 2, each planted in rtl/ of a copy of the project
[[fault]]
name = "half_not_counted"
build = "patch -s -p1 < tests/cases/status/half_not_counted.patch"
fails = "bench"

[[fault]]
name = "set_late"
build = "patch -s -p1 < tests/cases/status/set_late.patch"
fails = "bench"

[[fault]]
name = "drop_not_paid"
build = "patch -s -p1 < tests/cases/status/drop_not_paid.patch"
fails = "bench"

# faults of the SLICE_ENABLE and IDENT rules, each planted in rtl/ of a copy of the project
[[fault]]
name = "zero_write_applies"
build = "patch -s -p1 < tests/cases/slice_enable/zero_write_applies.patch"
fails = "bench"

[[fault]]
name = "ident_unchanged"
build = "patch -s -p1 < tests/cases/slice_enable/ident_unchanged.patch"
fails = "bench"

[[fault]]
name = "bit7_not_seen"
build = "patch -s -p1 < tests/cases/slice_enable/bit7_not_seen.patch"
fails = "bench"

# the design file's runs without their IDENT value, which every run of the bench must refuse
[[fault]]
name = "ident_not_given"
build = "sed -i 's/ +ident=[0-9A-Fa-f]*//' designs/goldeye_bci.json"
fails = "bench"
