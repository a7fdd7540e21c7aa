# Goldeye-BCI top level, release 1.4: the metal-only revision of release 1.3
include = ["signoff/goldeye_bci.limits.toml", "signoff/goldeye_bci.bumps.toml"]
name = "goldeye_bci-eco"
design = "designs/goldeye_bci_eco.json"

[files]
synth = "build/eco/synth/goldeye_bci.v"
def = "build/metal/goldeye_bci/final/goldeye_bci.def"
gds = "build/metal/goldeye_bci/final/goldeye_bci.gds"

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

# the hardened slice of release 1.3, placed eight times and unchanged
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
modes = ["func"]
reason = "both resets are asynchronous at the pin and each enters a two-stage synchronizer in its own clock"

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

# release 1.3's routed top, of which only the wires and vias from V1 to M4 and the spare cells'
# connections may change
[frozen]
start = "build/goldeye_bci/final/goldeye_bci.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = [
  "eco14_*", "spare_i00_hi", "spare_i00_lo", "spare_i04_lo",
  "u_registers/_0009_", "u_registers/_0010_", "u_registers/_0011_", "u_registers/_0012_",
  "u_registers/_0013_", "u_registers/_0015_", "u_registers/_0016_", "u_registers/_0274_",
  "u_registers/_0540_",
]
reason = "a metal revision keeps every cell, the clock tree, the pins and every base layer, M1, V4 and the layers above it; the spare cells change only their connections. The 23 nets that the check names, of the 26 whose pins the revision changes, are excepted because the check counts the lower pad of each new VIA12 as an M1 change: a connection to a cell pin, which is drawn in M1, can only be made through such a via. Every new pad lies inside the M1 pin that it lands on, and the merged M1 of the revision's GDS equals release 1.3's (make mask-diff), as do V4 and every layer above it"

# metal revision bounds
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the 26 nets that the spare mapping names (the revision's 11 new nets, the 12 nets whose pins
# move to a spare or from a changed load, and the three tie nets of islands i00 and i04), and up to
# ten neighbours whose wires the router may move to clear a spacing fault
[[goal]]
figure = "nets_rerouted"
max = 36

# faults of STATUS bit 2, each planted in rtl/ of a copy of the project before the patched sources are copied
[[fault]]
name = "half_not_counted"
build = "patch -s -p1 < tests/cases/status/half_not_counted.patch && rm -f build/eco/src/stamp.sha256 && make eco-source"
fails = "bench"

[[fault]]
name = "set_late"
build = "patch -s -p1 < tests/cases/status/set_late.patch && rm -f build/eco/src/stamp.sha256 && make eco-source"
fails = "bench"

[[fault]]
name = "drop_not_paid"
build = "patch -s -p1 < tests/cases/status/drop_not_paid.patch && rm -f build/eco/src/stamp.sha256 && make eco-source"
fails = "bench"

# faults of release 1.4, each planted in fresh patched sources
[[fault]]
name = "zero_write_applies"
build = "rm -f build/eco/src/stamp.sha256 && make eco-source && patch -s -d build/eco/src -p1 < tests/cases/eco_faults/zero_write_applies.patch"
fails = "bench"

[[fault]]
name = "ident_unchanged"
build = "rm -f build/eco/src/stamp.sha256 && make eco-source && patch -s -d build/eco/src -p1 < tests/cases/eco_faults/ident_unchanged.patch"
fails = "bench"

[[fault]]
name = "bit7_not_seen"
build = "rm -f build/eco/src/stamp.sha256 && make eco-source && patch -s -d build/eco/src -p1 < tests/cases/eco_faults/bit7_not_seen.patch"
fails = "bench"
