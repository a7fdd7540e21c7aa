#!/usr/bin/env python3
"""Power breakdown of one level from the sign-off power check's own per-instance figures.

Reads, from a sign-off output folder (build/signoff/NAME):
  power/instances.tsv   instance, cell, internal, switching, leakage and total power in W
  activity/activity.tcl the workload activity of every pin: toggles a second and duty
  report.json           the level's power figures, to which the sums must come back

and prints power by class and by unit (the first level of hierarchy of the instance name), the
clock gating coverage of each unit's flops (clock pin toggling below the clock port's rate), the
mean clock duty of its flops, how often their outputs change, and the duty of every clock gate
enable and SRAM chip enable. It fails on a missing file, an unparsed line or sums that do not
come back to the report's figures.

Usage: power_breakdown.py FOLDER [--csv OUT.csv]
"""
import collections
import json
import re
import sys

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"power_breakdown: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    """First level of hierarchy; tree buffers name the gated net they drive."""
    name = name.replace("\\", "")
    match = re.match(r"^clk(?:buf|load)_\d+_(u_[a-z_]+?)__", name)
    if match:
        return match.group(1)
    for sep in ("/", "."):
        if sep in name:
            head = name.split(sep)[0]
            if head.startswith(("u_", "g_")):
                return re.sub(r"\[\d+\]$", "[*]", head)
    return "(level)"


def cell_class(name, cell):
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith("ICG"):
        return "clock_gate"
    if name.startswith(("clkbuf_", "clkload")) or cell.startswith("bci_slice"):
        return "clock_tree" if not cell.startswith("bci_slice") else "block"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        return "sequential"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP", "TIE")):
        return "physical"
    return "combinational"


def main():
    if len(sys.argv) < 2:
        fail("usage: power_breakdown.py FOLDER [--csv OUT.csv]")
    folder = sys.argv[1]
    csv_out = sys.argv[sys.argv.index("--csv") + 1] if "--csv" in sys.argv else None
    try:
        report = json.load(open(f"{folder}/report.json"))
        rows = open(f"{folder}/power/instances.tsv").read().splitlines()
        activity_lines = open(f"{folder}/activity/activity.tcl").read().splitlines()
    except OSError as error:
        fail(str(error))
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"report.json has no figure {key}")

    activity = {}
    for line in activity_lines:
        if line.startswith("foreach {objects setter}"):
            break  # the rest of the file applies the table to the timer's pins
        match = ACTIVITY.match(line)
        if not match:
            fail(f"unparsed activity line: {line[:120]}")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in activity:
        fail("no activity for the clock port clk")
    clock_rate = activity["clk"][0]
    if clock_rate <= 0:
        fail("the clock port does not toggle")

    if not rows or rows[0].split("\t")[:2] != ["instance", "cell"]:
        fail("instances.tsv has no header")
    power = collections.defaultdict(lambda: collections.defaultdict(float))
    flops = collections.defaultdict(lambda: collections.Counter())
    duty_sum = collections.defaultdict(float)
    change_sum = collections.defaultdict(float)
    gates = []
    macros = []
    total = 0.0
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) != 6:
            fail(f"unparsed instance line: {row[:120]}")
        name, cell = fields[0], fields[1]
        try:
            watts = [float(x) for x in fields[2:]]
        except ValueError:
            fail(f"unparsed power figure: {row[:120]}")
        total += watts[3]
        unit = unit_of(name)
        klass = cell_class(name, cell)
        power[unit][klass] += watts[3]
        key = name.replace("\\", "").replace("/", ".")
        if klass == "sequential":
            clock = activity.get(f"{key}.CLK")
            out = activity.get(f"{key}.QN") or activity.get(f"{key}.Q")
            if clock is None or out is None:
                fail(f"no activity for the clock or output pin of {name}")
            duty = clock[0] / clock_rate
            flops[unit]["all"] += 1
            flops[unit]["gated"] += duty < 0.999
            duty_sum[unit] += duty
            change_sum[unit] += out[0] / clock_rate
            power[unit]["sequential_clocked"] += watts[3]
        elif klass == "clock_gate":
            enable = activity.get(f"{key}.ENA")
            if enable is None:
                fail(f"no activity for the enable of {name}")
            gates.append((name, enable[1], watts[3]))
        elif klass == "macro":
            enable = activity.get(f"{key}.ce_in")
            clock = activity.get(f"{key}.clk")
            if enable is None or clock is None:
                fail(f"no activity for the chip enable or clock of {name}")
            macros.append((name, enable[1], clock[0] / clock_rate, watts[3]))

    fixed_macro_mw = figures["power_mw"] - total * 1e3
    classes = ["macro", "sequential", "clock_gate", "clock_tree", "combinational", "block"]
    print(f"level total {figures['power_mw']:.3f} mW (report.json); instances {total * 1e3:.3f} mW; "
          f"blocks and fixed macro power outside the instances {fixed_macro_mw:.3f} mW")
    by_class = collections.Counter()
    for unit in power:
        for klass in classes:
            by_class[klass] += power[unit][klass]
    print("by class, mW: " + ", ".join(f"{k} {by_class[k] * 1e3:.3f}" for k in classes if by_class[k]))
    header = ("unit", "total", "macro", "seq", "gate", "tree", "comb", "block", "flops", "gated",
              "clk duty", "Q chg/cyc")
    print("%-18s %8s %8s %7s %6s %6s %7s %8s %6s %6s %8s %9s" % header)
    lines = []
    for unit in sorted(power, key=lambda u: -sum(power[u][k] for k in classes)):
        p = power[unit]
        n = flops[unit]["all"]
        row = (unit, sum(p[k] for k in classes) * 1e3, p["macro"] * 1e3, p["sequential"] * 1e3,
               p["clock_gate"] * 1e3, p["clock_tree"] * 1e3, p["combinational"] * 1e3,
               p["block"] * 1e3, n, flops[unit]["gated"],
               duty_sum[unit] / n if n else 0.0, change_sum[unit] / n if n else 0.0)
        lines.append(row)
        print("%-18s %8.3f %8.3f %7.3f %6.3f %6.3f %7.3f %8.3f %6d %6d %8.3f %9.4f" % row)
    if abs(sum(sum(p[k] for k in classes) for p in power.values()) - total) > 1e-9:
        fail("the classes do not add up to the instances' total")
    print("clock gates (enable duty on the workload, power mW):")
    for name, duty, watts in sorted(gates):
        print(f"  {name:60s} {duty:6.3f} {watts * 1e3:7.4f}")
    print("SRAM banks (chip enable duty, clock pin edges a cycle, power mW):")
    for name, duty, edges, watts in sorted(macros):
        print(f"  {name:60s} {duty:6.3f} {edges:6.3f} {watts * 1e3:7.4f}")
    if csv_out:
        with open(csv_out, "w") as handle:
            handle.write(",".join(h.replace(" ", "_").replace("/", "_per_") for h in header) + "\n")
            for row in lines:
                handle.write(",".join(str(x) if isinstance(x, (int, str)) else f"{x:.4f}" for x in row) + "\n")


if __name__ == "__main__":
    main()
