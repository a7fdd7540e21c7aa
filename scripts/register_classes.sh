#!/usr/bin/env bash
# Register classes of one level's RTL: for each unit (first level of hierarchy), the flop bits
# clocked straight from clk without and with a hold multiplexer (an enable), and those behind a
# clock gate, as Yosys reads the RTL after proc and opt_dff. Fails when Yosys fails or when
# no flop is found.
# Usage: scripts/register_classes.sh LEVEL OUT_FOLDER
set -euo pipefail
level=$1
out=$2
mkdir -p "$out"
files=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "designs/$level.json")
cat > "$out/registers.ys" <<YS
read_slang --ignore-assertions --top $level $files tb/models/fakeram_256x64.v
hierarchy -top $level
blackbox fakeram_256x64
proc
opt_clean
opt_dff
opt_clean
flatten
opt_clean
write_json $out/registers.json
YS
TMPDIR=/tmp yosys -q "$out/registers.ys" > "$out/yosys.log" 2>&1 || { tail -20 "$out/yosys.log"; exit 1; }
python3 - "$out/registers.json" "$level" <<'PY'
import collections, json, sys
design = json.load(open(sys.argv[1]))
module = design["modules"][sys.argv[2]]
names = {}
for name, net in module["netnames"].items():
    for bit in net["bits"]:
        if isinstance(bit, int):
            best = names.get(bit)
            if best is None or (name.count("$"), len(name)) < (best.count("$"), len(best)):
                names[bit] = name
counts = collections.defaultdict(collections.Counter)
for cell in module["cells"].values():
    kind = cell["type"]
    if "dff" not in kind:
        continue
    connections = cell["connections"]
    if any(isinstance(bit, int) and names.get(bit, "").startswith("u_store.u_banks.bank_data")
           for bit in connections["Q"]):
        continue  # the macro's read data, which Yosys shows as a flop of the black box
    width = len(connections["Q"])
    register = names.get(connections["Q"][0], "?")
    unit = register.split(".")[0] if "." in register else "(level)"
    free = names.get(connections["CLK"][0], "") == "clk"
    enable = "EN" in connections
    counts[unit][("clk" if free else "gated", enable)] += width
if not counts:
    print("register_classes: FAIL: no flop found", file=sys.stderr)
    sys.exit(1)
print(f"{'unit':16s} {'clk, no hold':>13s} {'clk, hold mux':>14s} {'gated':>7s} {'all':>6s}")
total = collections.Counter()
for unit in sorted(counts):
    c = counts[unit]
    total.update(c)
    gated = c[("gated", False)] + c[("gated", True)]
    print(f"{unit:16s} {c[('clk', False)]:13d} {c[('clk', True)]:14d} {gated:7d} {sum(c.values()):6d}")
gated = total[("gated", False)] + total[("gated", True)]
print(f"{'total':16s} {total[('clk', False)]:13d} {total[('clk', True)]:14d} {gated:7d} {sum(total.values()):6d}")
PY
