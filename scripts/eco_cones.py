#!/usr/bin/env python3
# Functional ECO cones

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import NetlistError, Parser, expand, is_constant, label  # noqa: E402

REGISTER = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$")
OTHER_SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)\w*_ASAP7_75t_")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
TIE_CELLS = {"1'b1": ("TIEHIx1_ASAP7_75t_R", "H"), "1'b0": ("TIELOx1_ASAP7_75t_R", "L")}


def progress(text):
    print(f"eco_cones: {text}", flush=True)


def read_directions(paths):
    # Find the direction of every pin of every cell and block in the LEFs
    directions = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[macro][pin] = words[1].lower()
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = pin = None
    return directions


def read_start_cells(path):
    # Take the instance names and masters of the start layout from its COMPONENTS section
    cells = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                cells[re.sub(r"\\(.)", r"\1", words[1])] = words[2]
    if not cells:
        raise NetlistError(f"{path} has no components")
    return cells


def unit_names(path):
    # The units are the module instances of the hierarchical netlist's top
    modules = Parser(path).modules()
    defined = {module.name for module in modules}
    top = [module for module in modules if module.name not in
           {master for other in modules for master, _, _, _ in other.instances}]
    if len(top) != 1:
        raise NetlistError(f"{path} has {len(top)} top modules")
    return {name.lstrip("\\") for master, name, _, _ in top[0].instances if master in defined}


def tcl_word(text):
    if re.search(r"[{}\s]|\\[^\[\]]|\\$", text):
        raise NetlistError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


class Netlist:
    def __init__(self, path, directions):
        parser = Parser(path)
        modules = parser.modules()
        if len(modules) != 1:
            raise NetlistError(f"{path} holds {len(modules)} modules, not one flat one")
        module = modules[0]
        if module.assigns:
            raise NetlistError(f"{path} has assignments, which the cone copy does not follow")
        self.module = module
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        for master, instance, pins, offset in module.instances:
            name = instance.lstrip("\\").rstrip()
            if master not in directions:
                parser.fail(offset, f"{name} is a {master}, which no LEF describes")
            self.masters[name] = master
            connected = {}
            for pin, parts in pins.items():
                bits = expand(module, parts, parser)
                if len(bits) == 1 and pin in directions[master]:
                    names = [pin]
                else:
                    names = [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
                for pin_bit, net in zip(names, bits):
                    direction = directions[master].get(pin_bit)
                    if direction is None:
                        parser.fail(offset, f"{master} has no pin {pin_bit}")
                    connected[pin_bit] = (net, direction)
                    if is_constant(net):
                        continue
                    if direction == "output":
                        if net in self.drivers:
                            parser.fail(offset, f"net {label(net)} has several drivers")
                        self.drivers[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
            self.pins[name] = connected
        self.inputs = set()
        self.outputs = set()
        for port, direction in module.directions.items():
            for bit in module.bits(port):
                (self.inputs if direction == "input" else self.outputs).add(bit)


def main():
    arguments = argparse.ArgumentParser(description="Find the registers that a functional ECO "
                                        "changes and write the edits that copy their cones.")
    arguments.add_argument("--flat", required=True, help="flat synthesis netlist of the patched design")
    arguments.add_argument("--hierarchy", required=True, help="hierarchical synthesis netlist, for the unit names")
    arguments.add_argument("--start", required=True, help="start layout, as DEF")
    arguments.add_argument("--lef", action="append", required=True, help="cell or block LEF, once for each")
    arguments.add_argument("--out", required=True, help="Tcl file of edits")
    options = arguments.parse_args()

    try:
        for path in [options.flat, options.hierarchy, options.start] + options.lef:
            if not Path(path).is_file():
                raise NetlistError(f"missing file {path}")
        directions = read_directions(options.lef)
        progress(f"reading {options.flat}")
        netlist = Netlist(options.flat, directions)
        units = unit_names(options.hierarchy)
        progress(f"units {' '.join(sorted(units))}")
        progress(f"reading the start layout {options.start}")
        start = read_start_cells(options.start)

        # Name each synthesized cell as the layout does
        # The layout joins a unit and the rest of a name by a slash, where the flat netlist has a dot.
        def layout_name(name):
            head, dot, tail = name.partition(".")
            return f"{head}/{tail}" if dot and head in units else name

        # The layout keeps the brackets of a name escaped
        def stored_name(name):
            return re.sub(r"([\[\]])", r"\\\1", layout_name(name))

        # Sort the registers into existing and new ones
        registers = sorted(name for name, master in netlist.masters.items() if REGISTER.match(master))
        for name, master in netlist.masters.items():
            if OTHER_SEQUENTIAL.match(master) and not REGISTER.match(master) and not master.startswith("ICG"):
                raise NetlistError(f"{name} is a {master}, which has no scan twin here")
        new = [name for name in registers if layout_name(name) not in start]
        for name in registers:
            placed = start.get(layout_name(name))
            if placed is not None and not placed.startswith("SDFH"):
                raise NetlistError(f"{layout_name(name)} is a {placed} in the start layout, not a scan flop")
        start_flops = {name for name, master in start.items() if master.startswith("SDFH")}
        gone = sorted(start_flops - {layout_name(name) for name in registers})
        if gone:
            raise NetlistError(f"{len(gone)} registers of the start layout are not in the netlist, "
                               f"such as {gone[0]}")
        progress(f"{len(registers)} registers in the netlist, {len(new)} of them new")
        for name in new:
            progress(f"new register {layout_name(name)} ({netlist.masters[name]})")

        # Trace each register's data cone back to registers, ports, blocks and constants
        new_set = set(new)
        cone_of = {}

        def cone(register):
            if register in cone_of:
                return cone_of[register]
            gates = set()
            leaves = set()
            stack = [netlist.pins[register]["D"][0]]
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                if is_constant(net):
                    leaves.add(("constant", net))
                    continue
                driver = netlist.drivers.get(net)
                if driver is None:
                    if net in netlist.inputs:
                        leaves.add(("port", net))
                        continue
                    raise NetlistError(f"net {label(net)} in the cone of {register} has no driver")
                instance, pin = driver
                master = netlist.masters[instance]
                if REGISTER.match(master):
                    leaves.add(("register", instance, pin))
                elif not STANDARD_CELL.search(master):
                    leaves.add(("block", instance, pin))
                elif master.startswith("ICG"):
                    raise NetlistError(f"the cone of {register} reaches the clock gate {instance}")
                else:
                    gates.add(instance)
                    for other, (input_net, direction) in netlist.pins[instance].items():
                        if direction == "input":
                            stack.append(input_net)
            cone_of[register] = (gates, leaves)
            return cone_of[register]

        changed = [name for name in registers if name not in new_set and
                   any(leaf[0] == "register" and leaf[1] in new_set for leaf in cone(name)[1])]
        for name in changed:
            progress(f"changed register {layout_name(name)}: its cone reads a new register")
        patched = new + changed
        if not patched:
            raise NetlistError("no register is new or changed")

        # Check that new logic reaches no port or block except through a patched register
        patched_set = set(patched)
        forward = [netlist.pins[name]["QN"][0] for name in new]
        reached = set()
        while forward:
            net = forward.pop()
            if net in reached or is_constant(net):
                continue
            reached.add(net)
            if net in netlist.outputs:
                raise NetlistError(f"new logic drives the port {label(net)}")
            for instance, pin in netlist.loads.get(net, []):
                master = netlist.masters[instance]
                if REGISTER.match(master):
                    if instance not in patched_set:
                        raise NetlistError(f"new logic reaches {instance}, which is not patched")
                elif master.startswith("ICG") or not STANDARD_CELL.search(master):
                    raise NetlistError(f"new logic reaches {instance} ({master})")
                else:
                    for other, (output, direction) in netlist.pins[instance].items():
                        if direction == "output":
                            forward.append(output)

        # Gather the gates and leaves of every patched register
        gates = set()
        leaves = set()
        for name in patched:
            cone_gates, cone_leaves = cone(name)
            gates |= cone_gates
            leaves |= cone_leaves
            progress(f"cone of {layout_name(name)}: {len(cone_gates)} gates, {len(cone_leaves)} leaves")
        leaves = {leaf for leaf in leaves if not (leaf[0] == "register" and leaf[1] in new_set)}
        progress(f"{len(gates)} gates to copy, {len(leaves)} leaves in the start layout")

        # Name the new cells and nets
        # New cells take an eco_ prefix on their synthesized name, with every other character an
        # underscore, and new registers keep their names.
        used = set(start)

        def fresh(text):
            name = "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", text.lstrip("\\"))
            candidate = name
            count = 1
            while candidate in used:
                candidate = f"{name}_{count}"
                count += 1
            used.add(candidate)
            return candidate

        leaf_keys = {}
        for leaf in sorted(leaves, key=str):
            if leaf[0] == "register":
                _, instance, pin = leaf
                if layout_name(instance) not in start:
                    raise NetlistError(f"leaf register {layout_name(instance)} is not in the start layout")
                leaf_keys[(instance, pin)] = ("register", stored_name(instance), pin)
            elif leaf[0] == "block":
                _, instance, pin = leaf
                if instance not in start:
                    raise NetlistError(f"block {instance} is not in the start layout")
                leaf_keys[(instance, pin)] = ("block", instance, pin)
        net_names = {}

        def net_key(net):
            # A leaf is named by its kind and place, a new net by its own new name
            if is_constant(net):
                return None
            driver = netlist.drivers.get(net)
            if driver is None:
                return ("port", label(net))
            if driver in leaf_keys:
                return leaf_keys[driver]
            if net not in net_names:
                net_names[net] = fresh(label(net))
            return ("net", net_names[net])

        cells = []
        connections = []
        ties = []
        for name in sorted(gates) + patched:
            master = netlist.masters[name]
            if name in gates:
                cell = fresh(name)
                cells.append((cell, master, "gate"))
            elif name in new_set:
                drive, flavour = REGISTER.match(master).groups()
                cell = stored_name(name)
                cells.append((cell, f"SDFHx{drive}_ASAP7_75t_{flavour}", "register"))
            else:
                cell = stored_name(name)
            for pin, (net, direction) in sorted(netlist.pins[name].items()):
                if name in patched_set and pin not in ("D", "QN"):
                    continue
                if name in changed and pin != "D":
                    continue
                if direction == "output" and name in gates and \
                        not any(load[0] in gates or (load[0] in patched_set and load[1] == "D")
                                for load in netlist.loads.get(net, [])):
                    continue
                if is_constant(net):
                    tie_master, tie_pin = TIE_CELLS[net]
                    tie = fresh(f"tie_{len(ties)}")
                    tie_net = fresh(f"tie_{len(ties)}_net")
                    ties.append((tie, tie_master, tie_pin, tie_net))
                    connections.append((cell, pin, ("net", tie_net)))
                    continue
                connections.append((cell, pin, net_key(net)))
        for tie, tie_master, tie_pin, tie_net in ties:
            cells.append((tie, tie_master, "tie"))
            connections.append((tie, tie_pin, ("net", tie_net)))
        new_nets = sorted(set(net_names.values()) | {tie_net for _, _, _, tie_net in ties})
        used_leaves = sorted({key for _, _, key in connections if key[0] != "net"})
        for key in used_leaves:
            progress(f"leaf {' '.join(key)}")

        # Write the edits for the layout session
        lines = [f"# Functional ECO edits, written by scripts/eco_cones.py from {options.flat}",
                 f"# {len(new)} new and {len(changed)} changed registers, {len(gates)} gates, "
                 f"{len(ties)} tie cells, {len(new_nets)} new nets, {len(used_leaves)} leaves", ""]
        lines.append("set eco_changed_registers {")
        lines += [f"  {tcl_word(stored_name(name))}" for name in changed]
        lines.append("}")
        lines.append("set eco_cells {")
        lines += [f"  {{{tcl_word(cell)} {master} {kind}}}" for cell, master, kind in cells]
        lines.append("}")
        lines.append("set eco_nets {")
        lines += [f"  {tcl_word(net)}" for net in new_nets]
        lines.append("}")
        lines.append("set eco_connections {")
        for cell, pin, key in connections:
            lines.append(f"  {{{tcl_word(cell)} {tcl_word(pin)} {{{' '.join(tcl_word(part) for part in key)}}}}}")
        lines.append("}")
        Path(options.out).parent.mkdir(parents=True, exist_ok=True)
        Path(options.out).write_text("\n".join(lines) + "\n")
        kinds = {}
        for _, master, kind in cells:
            kinds[kind] = kinds.get(kind, 0) + 1
        progress(f"wrote {options.out}: " + ", ".join(f"{count} {kind}s" for kind, count in sorted(kinds.items()))
                 + f", {len(connections)} connections")
    except NetlistError as error:
        print(f"eco_cones: FAIL, {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
