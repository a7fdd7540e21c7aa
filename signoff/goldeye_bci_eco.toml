# Goldeye-BCI top level, release 1.2: the functional ECO on release 1.1's routed top
include = ["signoff/goldeye_bci.limits.toml", "signoff/goldeye_bci.bumps.toml"]
name = "goldeye_bci-eco"
design = "designs/goldeye_bci_eco.json"

[files]
synth = "build/eco/synth/goldeye_bci.v"
def = "build/eco/goldeye_bci/final/goldeye_bci.def"
gds = "build/eco/goldeye_bci/final/goldeye_bci.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/goldeye_bci.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/goldeye_bci.sdc"]

# store sub-banks inside every slice, from the run-time copy of the kit
[[macro]]
name = "fakeram_256x64"
lef = "build/platform/asap7/lef/fakeram_256x64.lef"
lib = { typical = "build/platform/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.v"]

# the hardened slice of release 1.1, placed eight times
[[macro]]
name = "bci_slice"
lef = "build/bci_slice/final/bci_slice.lef"
gds = "build/bci_slice/final/bci_slice.gds"
lib = { slow = "build/bci_slice/final/views/bci_slice_slow.lib", typical = "build/bci_slice/final/views/bci_slice_typical.lib", fast = "build/bci_slice/final/views/bci_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first global placement, and the ECO's flops join a chain of the routed top"

# release 1.1's routed top, kept but for the ECO's own cells and flops
[frozen]
start = "build/eco/start/goldeye_bci.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_tracker/*", "u_router/drop_derivative*", "u_registers/u_clk_registers.status\\[2\\]*", "u_registers/_1291_", "u_registers/_1292_", "u_registers/_1293_"]
reason = "the ECO adds the request tracker's flops, the router's two drop flags and STATUS bit 2, which join the clock tree as new sinks under their RTL names, and removes the three cells that fed cross_read_data[2] before STATUS had bit 2; its other cells are added, which no kept item forbids"

# ECO bounds: no start cell moved or resized, and the cells added at most twice the 89 cells of the
# patched netlist's cones (75 gates and 14 flops), which leaves room for a buffer at each of the
# 22 leaves and for the repair of the new paths; the removed cells are the changed register's old cone
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 178

[[goal]]
figure = "cells_removed"
max = 3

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

# release 1.1 power target, kept: the block at the workload, at most 85% of release 1.0's 285.1 mW
[[goal]]
figure = "power_mw"
max = 242

# faults of the new bit, each applied to the patched copy of the RTL
[[fault]]
name = "half_not_counted"
build = "make eco-source && patch -s -d build/eco/src -p1 < tests/cases/status/half_not_counted.patch"
fails = "bench"

[[fault]]
name = "set_late"
build = "make eco-source && patch -s -d build/eco/src -p1 < tests/cases/status/set_late.patch"
fails = "bench"

[[fault]]
name = "drop_not_paid"
build = "make eco-source && patch -s -d build/eco/src -p1 < tests/cases/status/drop_not_paid.patch"
fails = "bench"
