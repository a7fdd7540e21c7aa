#!/usr/bin/env python3
# Changed wires and vias of a metal revision, by layer

import argparse
import re
import sys
from collections import Counter


def fail(message):
    print(f"metal_wires: {message}", file=sys.stderr)
    sys.exit(2)


# Read each net's wires and vias as a set of shapes named by layer
# A via is named by its lower routing layer's cut, so VIA23 counts on V2.
def read_nets(path, vias):
    nets = {}
    pins = {}
    text = ""
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] in (["NETS"], ["SPECIALNETS"]):
                section = words[0]
                continue
            if words[:1] == ["END"] and len(words) > 1 and words[1] in ("NETS", "SPECIALNETS"):
                section = None
                continue
            if section is None:
                continue
            text += line
            if not line.rstrip().endswith(";"):
                continue
            record, text = text, ""
            match = re.match(r"\s*-\s+(\S+)", record)
            if not match:
                continue
            name = (section, match.group(1))
            head, _, routes = record.partition("+ ROUTED")
            if not routes:
                head, _, routes = record.partition("+ FIXED")
            pins[name] = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]))
            shapes = Counter()
            for path_text in re.split(r"\bNEW\b", routes):
                words = path_text.replace(";", " ").split()
                if not words:
                    continue
                layer = words[0]
                body = " ".join(words[1:])
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", body)
                rest = re.sub(r"\([^)]*\)", " ", body).split()
                cuts = [vias[word] for word in rest if word in vias]
                for cut in cuts:
                    shapes[(cut, body)] += 1
                if len(points) > 1 or not cuts:
                    shapes[(layer, body)] += 1
            nets[name] = shapes
    return nets, pins


def read_vias(paths):
    vias = {}
    for path in paths:
        via = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["VIA"]:
                    via = words[1]
                elif via and words[:1] == ["LAYER"] and words[1].startswith("V"):
                    vias[via] = words[1].rstrip(";")
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == via:
                    via = None
    return vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--allowed", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    vias = read_vias(args.lef)
    if not vias:
        fail("no via definitions in the LEFs")
    start, start_pins = read_nets(args.start, vias)
    final, final_pins = read_nets(args.final, vias)
    print(f"metal_wires: {len(start)} nets in the start layout, {len(final)} in the revision")

    changed = []
    layers = Counter()
    for name in sorted(set(start) | set(final)):
        before = start.get(name, Counter())
        after = final.get(name, Counter())
        if before == after and start_pins.get(name) == final_pins.get(name):
            continue
        added = after - before
        removed = before - after
        per_layer = Counter()
        for (layer, _), count in added.items():
            per_layer[(layer, "added")] += count
        for (layer, _), count in removed.items():
            per_layer[(layer, "removed")] += count
        for (layer, kind), count in per_layer.items():
            layers[layer] += count
        changed.append((name, start_pins.get(name) != final_pins.get(name), per_layer))

    outside = sorted(layer for layer in layers if layer not in args.allowed)
    with open(args.report, "w") as stream:
        stream.write(f"Wires of {args.final} against {args.start}\n")
        stream.write(f"layers allowed to change: {' '.join(args.allowed)}\n\n")
        stream.write(f"nets rerouted: {len(changed)} "
                     f"({sum(1 for _, moved, _ in changed if moved)} with changed pins)\n")
        stream.write(f"layers changed: {' '.join(sorted(layers)) or 'none'}\n")
        stream.write(f"layers changed outside the allowed list: {' '.join(outside) or 'none'}\n\n")
        stream.write(f"{'net':<40} {'pins':<8} changes by layer\n")
        for (section, name), moved, per_layer in changed:
            text = " ".join(f"{layer}{'+' if kind == 'added' else '-'}{count}"
                            for (layer, kind), count in sorted(per_layer.items()))
            label = name if section == "NETS" else f"{name} (special)"
            stream.write(f"{label:<40} {'changed' if moved else 'same':<8} {text}\n")
    print(f"metal_wires: {len(changed)} nets rerouted, layers changed: {' '.join(sorted(layers)) or 'none'}")
    if outside:
        print(f"metal_wires: FAIL, layers changed outside the allowed list: {' '.join(outside)}")
        sys.exit(1)
    print("metal_wires: every change lies on the allowed layers")


if __name__ == "__main__":
    main()
