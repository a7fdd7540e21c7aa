#!/usr/bin/env python3
# Spare-cell mapping of a metal revision

import argparse
import re
import sys

SPARE_TYPES = {
    "NAND2": ("nand2", ["A", "B"], "Y"),
    "NOR2": ("nor2", ["A", "B"], "Y"),
    "INV": ("inv", ["A"], "Y"),
    "AO21": ("ao21", ["A1", "A2", "B"], "Y"),
    "AO22": ("ao22", ["A1", "A2", "B1", "B2"], "Y"),
    "BUF": ("buf", ["A"], "Y"),
}

SPARE_NAME = re.compile(r"^spare_(i\d+)_([a-z0-9]+)_(\d+)$")


def fail(message):
    print(f"metal_map: {message}", file=sys.stderr)
    sys.exit(1)


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# Read cell sizes from the LEFs
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


# Read placements and pin nets from the DEF
def read_def(path, sizes):
    units = None
    cells = {}
    pin_net = {}
    net_pins = {}
    section = None
    text = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["COMPONENTS"]:
                section = "components"
            elif words[:1] == ["NETS"]:
                section = "nets"
            elif words[:1] == ["END"] and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
            elif section:
                text += line
                if not line.rstrip().endswith(";"):
                    continue
                record, text = text, ""
                if section == "components":
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                     record, re.S)
                    if not match:
                        if re.match(r"\s*-\s", record):
                            fail(f"unplaced or unread component: {record.split()[1]}")
                        continue
                    name, master, _, x, y, orient = match.groups()
                    if master not in sizes:
                        fail(f"no LEF size for {master}")
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    cells[name] = (master, float(x) / units + width / 2, float(y) / units + height / 2)
                else:
                    match = re.match(r"\s*-\s+(\S+)", record)
                    if not match:
                        continue
                    net = match.group(1)
                    head = record.split("+")[0]
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        pin_net[(inst, pin)] = net
                        net_pins.setdefault(net, []).append((inst, pin))
    if units is None or not cells:
        fail(f"{path}: no units or no components")
    return cells, pin_net, net_pins


def parse_fix(path):
    gates = []
    connects = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "gate" and len(words) >= 4:
                name, kind = words[1], words[2]
                if kind not in SPARE_TYPES:
                    fail(f"{path}:{number}: no spare type {kind}")
                pins = dict(word.split("=", 1) for word in words[3:])
                island = pins.pop("island", None)
                if sorted(pins) != sorted(SPARE_TYPES[kind][1]):
                    fail(f"{path}:{number}: {kind} takes pins {SPARE_TYPES[kind][1]}")
                gates.append((name, kind, pins, island))
            elif words[0] == "connect" and len(words) == 4:
                connects.append((words[1], words[2], words[3]))
            else:
                fail(f"{path}:{number}: unread line: {line.strip()}")
    return gates, connects


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fix", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bound", type=float, required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--through", help="write the used spares' output pins here, for path reports")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    cells, pin_net, net_pins = read_def(args.def_path, sizes)
    gates, connects = parse_fix(args.fix)
    print(f"metal_map: {len(gates)} gates and {len(connects)} moved pins in {args.fix}")

    # Free spares by type, and each island's ties
    free = {}
    ties = {}
    for name, (master, x, y) in cells.items():
        match = SPARE_NAME.match(name)
        if match:
            island, kind, _ = match.groups()
            free.setdefault(kind, []).append(name)
        elif name.startswith("spare_") and name.endswith(("_tiehi", "_tielo")):
            island = name.split("_")[1]
            ties[(island, name.rsplit("_", 1)[1][3:])] = name
    for (island, level), tie in ties.items():
        if pin_net.get((tie, "H" if level == "hi" else "L")) is None:
            fail(f"tie {tie} drives no net")

    # Resolve every net that a pin names before any edit
    def pin_reference(text):
        inst, pin = text.rsplit("/", 1)
        inst = def_name(inst)
        if inst not in cells:
            fail(f"no instance {inst}")
        net = pin_net.get((inst, pin))
        if net is None:
            fail(f"pin {inst}/{pin} is on no net")
        return inst, net

    gate_users = {}
    for name, kind, pins, _ in gates:
        for pin, reference in pins.items():
            if reference.startswith("gate:"):
                gate_users.setdefault(reference[5:], []).append(name)
    connect_users = {}
    for inst, pin, reference in connects:
        if not reference.startswith("gate:"):
            fail(f"connect {inst} {pin}: only a gate's output may be connected")
        connect_users.setdefault(reference[5:], []).append((def_name(inst), pin))
        if (def_name(inst), pin) not in pin_net:
            fail(f"connect: pin {inst}/{pin} is on no net")

    # Take the nearest free spare of each gate's type to the cells that it joins
    chosen = {}
    rows = []
    for name, kind, pins, island in gates:
        places = []
        for pin, reference in pins.items():
            if reference.startswith("pin:"):
                inst, _ = pin_reference(reference[4:])
                places.append(cells[inst][1:])
            elif reference.startswith("gate:"):
                if reference[5:] not in chosen:
                    fail(f"gate {name}: {reference} comes later in the fix")
                places.append(cells[chosen[reference[5:]]][1:])
        for inst, pin in connect_users.get(name, []):
            places.append(cells[inst][1:])
        if not places:
            fail(f"gate {name} joins no cell")
        kind_name = SPARE_TYPES[kind][0]
        candidates = [spare for spare in free.get(kind_name, [])
                      if island is None or SPARE_NAME.match(spare).group(1) == island]
        if not candidates:
            fail(f"gate {name}: no free {kind} spare left{' in ' + island if island else ''}")
        spare = min(candidates, key=lambda spare: (
            max(abs(cells[spare][1] - x) + abs(cells[spare][2] - y) for x, y in places), spare))
        free[kind_name].remove(spare)
        chosen[name] = spare
        reach = max(abs(cells[spare][1] - x) + abs(cells[spare][2] - y) for x, y in places)
        if reach > args.bound:
            fail(f"gate {name}: nearest {kind} spare {spare} is {reach:.1f} um from a cell it joins, "
                 f"past the bound of {args.bound:.1f} um")
        rows.append((name, kind, spare, SPARE_NAME.match(spare).group(1), reach))

    # Write the edits
    made = {}
    cut = []
    lines = ["# Generated by scripts/metal_map.py from " + args.fix + "; do not edit", ""]
    for name, kind, pins, _ in gates:
        spare = chosen[name]
        island = SPARE_NAME.match(spare).group(1)
        output = SPARE_TYPES[kind][2]
        lines.append(f"# {name}: {kind} on {spare}")
        lines.append(f"metal_net eco14_{name}")
        lines.append(f"metal_connect {{{spare}}} {output} eco14_{name}")
        made.setdefault(f"eco14_{name}", []).append(f"{spare}/{output}")
        for pin, reference in pins.items():
            if reference.startswith("pin:"):
                _, net = pin_reference(reference[4:])
            elif reference.startswith("gate:"):
                net = f"eco14_{reference[5:]}"
            elif reference in ("tie:lo", "tie:hi"):
                tie = ties.get((island, reference[4:]))
                if tie is None:
                    fail(f"island {island} has no {reference} cell")
                net = pin_net[(tie, "H" if reference == "tie:hi" else "L")]
            else:
                fail(f"gate {name}: unread reference {reference}")
            old = pin_net.get((spare, pin))
            if old != net:
                lines.append(f"metal_connect {{{spare}}} {pin} {{{net}}}")
                cut.append((f"{spare}/{pin}", old, net))
            made.setdefault(net, []).append(f"{spare}/{pin}")
        lines.append("")
    for inst, pin, reference in connects:
        inst = def_name(inst)
        net = f"eco14_{reference[5:]}"
        old = pin_net[(inst, pin)]
        lines.append(f"# {inst}/{pin} from {old} to {net}")
        lines.append(f"metal_connect {{{inst}}} {pin} {net}")
        cut.append((f"{inst}/{pin}", old, net))
        made.setdefault(net, []).append(f"{inst}/{pin}")
        lines.append("")
    with open(args.edits, "w") as stream:
        stream.write("\n".join(lines))

    # Name every net whose pins change
    touched = sorted({net for _, old, new in cut for net in (old, new) if net} | set(made))
    with open(args.report, "w") as stream:
        stream.write(f"Spare mapping of {args.fix}\n")
        stream.write(f"start layout {args.def_path}, bound {args.bound:.1f} um\n\n")
        stream.write(f"{'gate':<12} {'type':<6} {'spare':<22} {'island':<7} {'reach um':>9}\n")
        for name, kind, spare, island, reach in rows:
            stream.write(f"{name:<12} {kind:<6} {spare:<22} {island:<7} {reach:9.1f}\n")
        stream.write("\nPins moved (pin, from net, to net)\n")
        for pin, old, new in cut:
            stream.write(f"{pin}  {old}  ->  {new}\n")
        stream.write(f"\nNets whose pins change: {len(touched)}\n")
        for net in touched:
            stream.write(f"{net}\n")
    if args.through:
        with open(args.through, "w") as stream:
            for name, kind, spare, island, reach in rows:
                stream.write(f"{spare}/{SPARE_TYPES[kind][2]}\n")
    for name, kind, spare, island, reach in rows:
        print(f"metal_map: {name:<12} {kind:<6} {spare:<22} {reach:5.1f} um")
    print(f"metal_map: {len(cut)} pins moved, {len(touched)} nets change pins")


if __name__ == "__main__":
    main()
