#!/usr/bin/env python3
# Scan chain extraction

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDFHx\w+_ASAP7_75t_(R|L|SL)$")
OTHER_FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
PASS_CELL = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
INVERTING_CELL = re.compile(r"^(INV|CKINV)")
SPARE_FLOP = re.compile(r"^spare_(i\d+)_dff_?\d+$")
SPARE_FLOP_MASTER = re.compile(r"^DFFHQNx\w+_ASAP7_75t_(R|L|SL)$")
NOISE_BITS = 16

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def text_of(bit):
    # A bus bit is a (name, index) pair, a scalar or constant a string
    if isinstance(bit, tuple):
        name, index = bit
        return f"{name} [{index}]" if name.startswith("\\") else f"{name}[{index}]"
    return f"{bit} " if bit.startswith("\\") else bit


def label(bit):
    return text_of(bit).replace(" ", "")


def is_constant(bit):
    return isinstance(bit, str) and bit.startswith("1'b")


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        left, right = self.ranges[name]
        step = -1 if left > right else 1
        return [(name, index) for index in range(left, right + step, step)]


class Parser:
    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                self.fail(match.start(), f"unexpected character {match.group()!r}")
            self.tokens.append((kind, match.group(), match.start()))
        self.position = 0

    def fail(self, offset, message):
        line = self.text.count("\n", 0, offset) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            return ("end", "", len(self.text))
        return self.tokens[self.position]

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            expected = value if value is not None else kind
            self.fail(token[2], f"expected {expected}, found {token[1]!r}")
        self.position += 1
        return token

    def identifier(self):
        token = self.peek()
        if token[0] not in ("name", "escaped"):
            self.fail(token[2], f"expected a name, found {token[1]!r}")
        self.position += 1
        return token[1]

    def integer(self):
        token = self.take(kind="number")
        if not token[1].isdigit():
            self.fail(token[2], f"expected an index, found {token[1]!r}")
        return int(token[1])

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            self.take("module")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.identifier())
        self.take("(")
        while self.peek()[1] != ")":
            module.port_order.append(self.identifier())
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value, offset = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(module, value)
            elif value == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right, offset))
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                self.fail(offset, f"construct not handled: {value!r}")

    def declaration(self, module, keyword):
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            left = self.integer()
            self.take(":")
            right = self.integer()
            self.take("]")
            bounds = (left, right)
        while True:
            name = self.identifier()
            if bounds is not None:
                module.ranges[name] = bounds
            if keyword != "wire":
                module.directions[name] = keyword
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        master = self.identifier()
        if self.peek()[1] == "#":
            self.fail(self.peek()[2], "parameter override not handled")
        name = self.identifier()
        offset = self.peek()[2]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
            elif self.peek()[1] != ")":
                self.fail(self.peek()[2], f"expected , or ) after pin {pin} of {name}")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins, offset))

    def expression(self):
        # Keep an expression as a list of parts, most significant first
        kind, value, offset = self.peek()
        if value == "{":
            self.take("{")
            parts = []
            while True:
                parts.extend(self.expression())
                if self.peek()[1] == "}":
                    break
                self.take(",")
            self.take("}")
            return parts
        if kind == "number":
            self.take()
            return [("constant", value, offset)]
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            left = self.integer()
            if self.peek()[1] == ":":
                self.take(":")
                right = self.integer()
                self.take("]")
                return [("slice", (name, left, right), offset)]
            self.take("]")
            return [("bit", (name, left), offset)]
        return [("whole", name, offset)]


def expand(module, parts, parser):
    bits = []
    for kind, value, offset in parts:
        if kind == "constant":
            width, _, digits = value.partition("'")
            if not digits or digits[0].lower() not in "bh":
                parser.fail(offset, f"constant {value} not handled")
            body = digits[1:].replace("_", "").lower()
            if digits[0].lower() == "h":
                if not all(char in "0123456789abcdef" for char in body):
                    parser.fail(offset, f"constant {value} not handled")
                body = format(int(body, 16), "b")
            text = body.rjust(int(width), "0")[-int(width):]
            bits.extend(f"1'b{digit}" for digit in text)
        elif kind == "slice":
            name, left, right = value
            step = -1 if left > right else 1
            bits.extend((name, index) for index in range(left, right + step, step))
        elif kind == "bit":
            bits.append(value)
        else:
            bits.extend(module.bits(value))
    return bits


def read_models(paths):
    # Find each model's pins and their directions
    models = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+([A-Za-z_]\w*)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            direction = None
            for word in re.findall(r"\[[^\]]*\]|[A-Za-z_]\w*|[;)]", match.group(2)):
                if word in ("input", "output", "inout"):
                    direction = word
                elif word in (";", ")"):
                    direction = None
                elif direction and word not in ("reg", "wire", "logic") and not word.startswith("["):
                    pins[word] = direction
            models[match.group(1)] = pins
    return models


class Design:
    def __init__(self, parsers, models):
        self.modules = {}
        self.parsers = {}
        for parser in parsers:
            for module in parser.modules():
                if module.name in self.modules:
                    raise NetlistError(f"module {module.name} is defined twice")
                self.modules[module.name] = module
                self.parsers[module.name] = parser
        self.models = models
        self.spares = []
        self.index = {}
        self.found = {}
        self.cones = {}

    def direction(self, master, pin):
        name = pin[0] if isinstance(pin, tuple) else pin
        if master in self.modules:
            return self.modules[master].directions.get(name)
        return self.models[master].get(name)

    def connectivity(self, name):
        # Map each net bit to its instance pins, after merging assigned bits
        if name in self.index:
            return self.index[name]
        module = self.modules[name]
        parser = self.parsers[name]
        alias = {}

        def root(bit):
            while alias.get(bit, bit) != bit:
                bit = alias[bit]
            return bit

        for left, right, offset in module.assigns:
            left_bits = expand(module, left, parser)
            right_bits = expand(module, right, parser)
            if len(left_bits) != len(right_bits):
                parser.fail(offset, "assignment widths differ")
            for a, b in zip(left_bits, right_bits):
                ra, rb = root(a), root(b)
                if ra != rb:
                    alias[ra] = rb

        loads = {}
        pins_of = {}
        for master, instance, pins, offset in module.instances:
            if self.spare_flop(module, parser, master, instance, pins, offset):
                continue
            if master not in self.modules and master not in self.models:
                parser.fail(offset, f"instance {instance} is a {master}, which has no model")
            child = self.modules.get(master)
            connected = {}
            for pin, parts in pins.items():
                bits = expand(module, parts, parser)
                if child is not None:
                    if pin not in child.directions:
                        parser.fail(offset, f"{master} has no port {pin}")
                    names = child.bits(pin)
                    if bits and len(bits) != len(names):
                        parser.fail(offset, f"{instance}.{pin} connects {len(bits)} bits to {len(names)}")
                else:
                    if pin not in self.models[master]:
                        parser.fail(offset, f"{master} has no pin {pin}")
                    names = [pin] if len(bits) == 1 else [(pin, len(bits) - 1 - i) for i in range(len(bits))]
                for pin_bit, net in zip(names, bits):
                    net = root(net)
                    connected[pin_bit] = net
                    loads.setdefault(net, []).append((instance, pin_bit))
            pins_of[instance] = (master, connected)
        ports = {}
        for port, direction in module.directions.items():
            for bit in module.bits(port):
                ports.setdefault(root(bit), []).append((bit, direction))
        self.index[name] = (loads, pins_of, ports, root)
        return self.index[name]

    def spare_flop(self, module, parser, master, instance, pins, offset):
        # Set aside a spare flop of an island, whose clock and data sit on the island's low tie
        # net, and fail on a spare flop that is connected otherwise
        match = SPARE_FLOP.match(instance.lstrip("\\"))
        if not match or not SPARE_FLOP_MASTER.match(master):
            return False
        low = f"spare_{match.group(1)}_lo"
        for pin in ("CLK", "D"):
            bits = expand(module, pins.get(pin, []), parser)
            if [text_of(bit) for bit in bits] != [low]:
                parser.fail(offset, f"spare flop {instance} has {pin} on {[text_of(bit) for bit in bits]}, not {low}")
        self.spares.append(instance.lstrip("\\"))
        return True

    def chains(self, name):
        # Walk every chain of a module from its scan_in bits, through any child module
        if name in self.found:
            return self.found[name]
        module = self.modules[name]
        if "scan_in" not in module.directions or "scan_out" not in module.directions:
            raise NetlistError(f"{name} has no scan_in or scan_out port")
        inputs = module.bits("scan_in")
        outputs = module.bits("scan_out")
        if len(inputs) != len(outputs) or not isinstance(inputs[0], tuple):
            raise NetlistError(f"{name} has {len(inputs)} scan inputs and {len(outputs)} scan outputs")
        loads, pins_of, ports, root = self.connectivity(name)
        result = {}
        for start in sorted(inputs, key=lambda bit: bit[1]):
            result[start[1]] = self.walk(name, start[1], root(start))
        self.found[name] = result
        return result

    def step(self, name, net):
        # Follow one net through buffers and inverters to the scan pins that it reaches
        loads, pins_of, ports, root = self.connectivity(name)
        reached = []
        frontier = [(net, 0, 0)]
        seen = {net}
        while frontier:
            current, inversions, buffers = frontier.pop()
            for bit, direction in ports.get(current, []):
                if direction == "output" and isinstance(bit, tuple) and bit[0] == "scan_out":
                    reached.append(("port", bit, inversions, buffers))
            for instance, pin in loads.get(current, []):
                master, connected = pins_of[instance]
                if SCAN_FLOP.match(master) and pin == "SI":
                    reached.append(("flop", instance, inversions, buffers))
                elif master in self.modules and isinstance(pin, tuple) and pin[0] == "scan_in":
                    reached.append(("child", (instance, pin), inversions, buffers))
                elif PASS_CELL.match(master) and pin == "A":
                    output = connected.get("Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        flip = 1 if INVERTING_CELL.match(master) else 0
                        frontier.append((output, inversions + flip, buffers + 1))
        return reached

    def walk(self, name, chain, net):
        loads, pins_of, ports, root = self.connectivity(name)
        flops = []
        on_chain = set()
        inversions = 0
        buffers = 0
        while True:
            reached = self.step(name, net)
            where = f"{name} chain {chain}: net {label(net)} after {len(flops)} flops"
            if not reached:
                raise NetlistError(f"{where} reaches no scan input and no scan_out")
            if len(reached) > 1:
                names = ", ".join(label(item[1]) if item[0] == "port" else str(item[1]) for item in reached[:4])
                raise NetlistError(f"{where} reaches {len(reached)} scan pins ({names})")
            kind, target, flips, passed = reached[0]
            inversions += flips
            buffers += passed
            if kind == "port":
                if target[1] != chain:
                    raise NetlistError(f"{name} chain {chain} ends on {label(target)} after {len(flops)} flops")
                break
            if kind == "flop":
                if target in on_chain:
                    raise NetlistError(f"{name} chain {chain} loops back to {target}")
                flops.append(target)
                on_chain.add(target)
                inversions += 1
                master, connected = pins_of[target]
                net = connected.get("QN")
                if net is None or is_constant(net):
                    raise NetlistError(f"{name} chain {chain}: {target} has no QN net")
                continue
            instance, pin = target
            master, connected = pins_of[instance]
            inner = self.chains(master)[pin[1]]
            flops.extend(f"{instance}/{flop}" for flop in inner["flops"])
            inversions += inner["inversions"]
            buffers += inner["buffers"]
            net = connected.get(("scan_out", pin[1]))
            if net is None:
                raise NetlistError(f"{name} chain {chain}: {instance}.scan_out[{pin[1]}] is open")
        return {"flops": flops, "inversions": inversions, "buffers": buffers}

    def all_flops(self, name, prefix=""):
        loads, pins_of, ports, root = self.connectivity(name)
        found = []
        for instance, (master, connected) in pins_of.items():
            if master in self.modules:
                found.extend(self.all_flops(master, f"{prefix}{instance}/"))
            elif SCAN_FLOP.match(master):
                found.append(f"{prefix}{instance}")
            elif OTHER_FLOP.match(master):
                raise NetlistError(f"{prefix}{instance} is a {master}, not a scan flop")
        return found

    def cone(self, name):
        # Find the cells that shifting needs, back from the scan, clock and enable pins
        if name in self.cones:
            return self.cones[name]
        module = self.modules[name]
        loads, pins_of, ports, root = self.connectivity(name)
        drivers = {}
        for net, pins in loads.items():
            for instance, pin in pins:
                if self.direction(pins_of[instance][0], pin) in ("output", "inout"):
                    drivers.setdefault(net, []).append(instance)

        def inputs_needed(instance):
            master, connected = pins_of[instance]
            if SCAN_FLOP.match(master):
                wanted = ["SI", "SE", "CLK"]
            elif CLOCK_GATE.match(master):
                wanted = ["SE", "CLK"]
            elif master in self.modules:
                wanted = sorted(self.cone(master)[1], key=str)
            else:
                wanted = [pin for pin, direction in self.models[master].items() if direction == "input"]
            for pin in wanted:
                if pin not in connected:
                    raise NetlistError(f"{name}: {instance} ({master}) has no net on {label(pin)}")
            return [connected[pin] for pin in wanted]

        kept = set()
        queue = []
        for instance, (master, connected) in pins_of.items():
            if SCAN_FLOP.match(master) or master in self.modules:
                kept.add(instance)
                queue.extend(inputs_needed(instance))
        for bit in module.bits("scan_out"):
            queue.append(root(bit))

        needed_ports = set()
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen or is_constant(net):
                continue
            seen.add(net)
            port_inputs = [bit for bit, direction in ports.get(net, []) if direction == "input"]
            sources = drivers.get(net, [])
            if len(sources) + len(port_inputs) == 0:
                raise NetlistError(f"{name}: net {label(net)}, which shifting needs, has no driver")
            if len(sources) + len(port_inputs) > 1:
                raise NetlistError(f"{name}: net {label(net)}, which shifting needs, has several drivers")
            needed_ports.update(port_inputs)
            for instance in sources:
                if instance not in kept:
                    kept.add(instance)
                    queue.extend(inputs_needed(instance))
        self.cones[name] = (kept, needed_ports, seen)
        return self.cones[name]

    def write_shift_netlist(self, name, path):
        # Write the cone as a module of the same ports, with data and enable pins on noise
        module = self.modules[name]
        loads, pins_of, ports, root = self.connectivity(name)
        kept, needed_ports, needed_nets = self.cone(name)
        used = set()
        body = []
        noise = 0
        for master, instance, pins, offset in module.instances:
            if instance not in kept:
                continue
            connected = pins_of[instance][1]
            items = []
            if master in self.modules:
                child = self.modules[master]
                child_ports = self.cone(master)[1]
                for pin in child.port_order:
                    if child.directions[pin] == "input" and not set(child.bits(pin)) & child_ports:
                        continue
                    bits = [connected.get(bit) for bit in child.bits(pin)]
                    if any(bit is None for bit in bits):
                        continue
                    used.update(bits)
                    items.append(f".{pin}({{{', '.join(text_of(bit) for bit in bits)}}})")
                items.append(".scan_shift_noise(scan_shift_noise)")
            else:
                for pin, net in connected.items():
                    if isinstance(pin, tuple):
                        raise NetlistError(f"{name}: {instance} ({master}) in the shift cone has a bus pin")
                    if (SCAN_FLOP.match(master) and pin == "D") or (CLOCK_GATE.match(master) and pin == "ENA"):
                        items.append(f".{pin}(scan_shift_noise[{noise % NOISE_BITS}])")
                        noise += 1
                        continue
                    used.add(net)
                    items.append(f".{pin}({text_of(net)})")
            body.append(f" {master} {text_of(instance)}({', '.join(items)});")

        lines = [f"// Shift cone of {name}, written by scripts/scan_chains.py",
                 f"module {name} ({', '.join(text_of(port) for port in module.port_order)}, scan_shift_noise);"]
        for port in module.port_order:
            bounds = module.ranges.get(port)
            width = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
            lines.append(f" {module.directions[port]}{width} {text_of(port)};")
        lines.append(f" input [{NOISE_BITS - 1}:0] scan_shift_noise;")
        declared = set(module.port_order)
        for bit in sorted(used, key=str):
            if is_constant(bit):
                continue
            base = bit[0] if isinstance(bit, tuple) else bit
            if base in declared:
                continue
            declared.add(base)
            bounds = module.ranges.get(base)
            width = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
            lines.append(f" wire{width} {text_of(base)};")

        # Tie port bits to the nets that they were assigned to
        for port in module.port_order:
            for bit in module.bits(port):
                net = root(bit)
                if net != bit and net in used:
                    if module.directions[port] == "input":
                        lines.append(f" assign {text_of(net)} = {text_of(bit)};")
                    else:
                        lines.append(f" assign {text_of(bit)} = {text_of(net)};")
        lines.extend(body)
        lines.append("endmodule")
        Path(path).write_text("\n".join(lines) + "\n")
        return len(kept), len(pins_of)


def dut_wrapper(module, clocks, resets, noise):
    # Tie the resets inactive, run every clock from the shift clock and drive the rest at random
    chains = len(module.bits("scan_in"))
    lines = ["// Scan shift wrapper, written by scripts/scan_chains.py", "module scan_shift_dut (",
             "  input  logic clk,", "  input  logic scan_en,",
             f"  input  logic [{chains - 1}:0] scan_in,", f"  output logic [{chains - 1}:0] scan_out,"]
    connections = []
    offset = 0
    for port in module.port_order:
        direction = module.directions[port]
        width = len(module.bits(port))
        if port in ("scan_en", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port in clocks:
            connections.append(f".{port}(clk)")
        elif port in resets:
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}(stimulus[{offset + width - 1}:{offset}])")
            offset += width
        else:
            connections.append(f".{port}()")
    if noise:
        connections.append(f".scan_shift_noise(stimulus[{offset + NOISE_BITS - 1}:{offset}])")
        offset += NOISE_BITS
    lines.append(f"  input  logic [{max(offset, 1) - 1}:0] stimulus")
    lines += [");", "", f"  {module.name} level ("]
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines += ["  );", "", "endmodule"]
    return "\n".join(lines) + "\n", max(offset, 1)


def main():
    parser = argparse.ArgumentParser(description="Find the scan chains of a placed or routed netlist.")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, once for each")
    parser.add_argument("--model", action="append", default=[], help="cell or macro model file")
    parser.add_argument("--clock", action="append", default=[], help="clock input")
    parser.add_argument("--reset", action="append", default=[], help="active-low reset input")
    parser.add_argument("--full", action="store_true", help="simulate the whole netlist, not its shift cone")
    parser.add_argument("--out", required=True, help="folder for the chain table, wrapper and netlists")
    arguments = parser.parse_args()

    try:
        for path in arguments.netlist + arguments.model:
            if not Path(path).is_file():
                raise NetlistError(f"missing file {path}")
        parsers = []
        for path in arguments.netlist:
            print(f"scan_chains: reading {path}", flush=True)
            parsers.append(Parser(path))
        design = Design(parsers, read_models(arguments.model))
        if arguments.top not in design.modules:
            raise NetlistError(f"no module {arguments.top} in the netlists")
        for name in design.modules:
            design.connectivity(name)

        chains = design.chains(arguments.top)
        flops = design.all_flops(arguments.top)
        if design.spares:
            print(f"scan_chains: {len(design.spares)} spare flops set aside, each with its clock and data "
                  f"on its island's low tie net, first {design.spares[0]}", flush=True)
        for index, chain in chains.items():
            if not chain["flops"]:
                raise NetlistError(f"chain {index} holds no flop")
            parity = "inverting" if chain["inversions"] % 2 else "non-inverting"
            print(f"scan_chains: chain {index}: {len(chain['flops'])} flops, {chain['buffers']} buffers "
                  f"and inverters, {parity}, from {chain['flops'][0]} to {chain['flops'][-1]}", flush=True)

        # Check that every scan flop lies on exactly one chain
        count = {}
        for chain in chains.values():
            for flop in chain["flops"]:
                count[flop] = count.get(flop, 0) + 1
        repeated = sorted(flop for flop, times in count.items() if times > 1)
        missing = sorted(set(flops) - set(count))
        for flop in repeated[:10]:
            print(f"scan_chains: {flop} lies on more than one chain")
        for flop in missing[:10]:
            print(f"scan_chains: {flop} lies on no chain")
        if repeated or missing:
            raise NetlistError(f"{len(missing)} scan flops on no chain, {len(repeated)} on several")
        print(f"scan_chains: all {len(flops)} scan flops lie on exactly one of {len(chains)} chains", flush=True)

        # Write the shift cone of each module
        out = Path(arguments.out)
        out.mkdir(parents=True, exist_ok=True)
        if not arguments.full:
            for name in design.modules:
                kept, total = design.write_shift_netlist(name, out / f"{name}_shift.v")
                print(f"scan_chains: {name}: {kept} of {total} instances in the shift cone, "
                      f"written to {out / (name + '_shift.v')}", flush=True)

        # Write the chain table, the wrapper and the simulator's control file
        wrapper, stimulus_bits = dut_wrapper(design.modules[arguments.top], arguments.clock,
                                             arguments.reset, not arguments.full)
        (out / "scan_shift_dut.sv").write_text(wrapper)
        lengths = [len(chains[index]["flops"]) for index in sorted(chains)]
        inverts = [chains[index]["inversions"] % 2 for index in sorted(chains)]
        header = [
            "// Scan chain table, written by scripts/scan_chains.py",
            f"localparam int CHAINS = {len(chains)};",
            f"localparam int STIMULUS_BITS = {stimulus_bits};",
            f"localparam int SHIFT_CYCLES = {2 * max(lengths) + 16};",
            "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(value) for value in lengths) + "};",
            "localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(str(value) for value in inverts) + "};",
        ]
        (out / "scan_chains.svh").write_text("\n".join(header) + "\n")
        control = ["`verilator_config"]
        control += [f'no_inline -module "{name}"' for name in design.modules if name != arguments.top]
        (out / "scan_shift.vlt").write_text("\n".join(control) + "\n")
        with open(out / "chains.txt", "w") as table:
            for index in sorted(chains):
                chain = chains[index]
                table.write(f"{index} {len(chain['flops'])} {chain['inversions'] % 2} {chain['buffers']}\n")
    except NetlistError as error:
        print(f"scan_chains: FAIL, {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
