#!/usr/bin/env python3
# Gate-level netlist comparison

import argparse
import gzip
import random
import re
import sys
import time
import zlib
from bisect import bisect_right
from pathlib import Path

EXHAUSTIVE_LIMIT = 22
RANDOM_PATTERNS = 65536
RANDOM_SEED = 1


class CompareError(Exception):
    pass


def progress(text):
    print(f"netlist_compare: {text}", flush=True)


# Liberty expressions

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z0-9_][\w\[\]\.]*)|(\S))")


def parse_expression(text, where):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            break
        position = match.end()
        if match.group(1) is not None:
            tokens.append(("name", match.group(1)))
        elif match.group(2) is not None:
            tokens.append(("op", match.group(2)))
    tokens.append(("end", None))
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def fail(message):
        raise CompareError(f"{where}: cannot parse expression '{text}' ({message})")

    def starts_operand(token):
        return token[0] == "name" or token[1] in ("(", "!")

    def parse_or():
        node = parse_and()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
            elif not starts_operand(token):
                return node
            node = ("and", node, parse_xor())

    def parse_xor():
        node = parse_unary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == ("op", "!"):
            take()
            return ("not", parse_unary())
        node = parse_primary()
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def parse_primary():
        kind, value = take()
        if kind == "op" and value == "(":
            node = parse_or()
            if take() != ("op", ")"):
                fail("missing ')'")
            return node
        if kind == "name":
            if value in ("0", "1"):
                return ("const", int(value))
            return ("var", value)
        fail(f"unexpected '{value}'")

    tree = parse_or()
    if peek()[0] != "end":
        fail(f"trailing '{peek()[1]}'")
    return tree


def expression_names(tree, names=None):
    names = set() if names is None else names
    if tree[0] == "var":
        names.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            expression_names(child, names)
    return names


# Liberty cells

LIBERTY_ITEM = re.compile(
    r"\b(cell|pin|bus|ff|latch|statetable|type)\s*\(([^)]*)\)\s*\{"
    r"|([{}])"
    r"|\b(direction|function|next_state|clocked_on|data_in|enable|clear|preset|state_function"
    r"|clock_gating_integrated_cell|clock_gate_enable_pin|clock_gate_test_pin|clock_gate_out_pin"
    r"|is_macro_cell|bus_type|bit_from|bit_to)\s*:\s*(\"(?:[^\"\\]|\\.)*\"|[^;\n]+?)\s*;",
    re.S,
)
LIBERTY_TABLE = re.compile(r"\b(values|index_\d)\s*\([^)]*\)\s*;")


class CellType:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.directions = {}
        self.functions = {}
        self.buses = {}
        self.ff = None
        self.latch = None
        self.statetable = False
        self.clock_gate = False
        self.gate_enables = []
        self.gate_outputs = []
        self.macro = False
        self.kind = None
        self.polarity = 0
        self.state_pins = {}


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        text = text[1:-1]
    return text.replace("\\\n", " ").replace("\\", " ")


def read_liberty(path, cells, types):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    text = LIBERTY_TABLE.sub("", text)
    stack = []
    cell = None
    for match in LIBERTY_ITEM.finditer(text):
        group, argument, brace, attribute, value = match.groups()
        if group:
            argument = unquote(argument).strip()
            if group == "cell":
                cell = CellType(argument, path)
                stack.append(("cell", cell))
            elif cell is None:
                if group == "type":
                    stack.append(("type", {"name": argument}))
                else:
                    stack.append((group, argument))
            else:
                stack.append((group, argument))
                if group == "bus":
                    cell.buses[argument] = {"type": None, "bits": []}
                elif group == "pin" and len(stack) >= 2 and stack[-2][0] == "bus":
                    cell.buses[stack[-2][1]]["bits"].append(argument)
                elif group == "ff":
                    cell.ff = {"states": [name.strip() for name in argument.split(",")]}
                elif group == "latch":
                    cell.latch = {"states": [name.strip() for name in argument.split(",")]}
                elif group == "statetable":
                    cell.statetable = True
            continue
        if brace == "{":
            stack.append(("other", None))
            continue
        if brace == "}":
            if not stack:
                raise CompareError(f"{path}: unbalanced braces")
            kind, item = stack.pop()
            if kind == "cell":
                if item.name not in cells:
                    cells[item.name] = item
                cell = None
            elif kind == "type":
                types[item["name"]] = item
            continue
        if not stack:
            continue
        kind, item = stack[-1]
        value = unquote(value)
        if kind == "type":
            item[attribute] = value
        elif cell is None:
            continue
        elif kind == "cell":
            if attribute == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif attribute == "is_macro_cell" and value.lower() == "true":
                cell.macro = True
        elif kind in ("pin", "bus"):
            if attribute == "direction":
                cell.directions[item] = value
            elif attribute == "function":
                cell.functions[item] = value
            elif attribute == "bus_type" and kind == "bus":
                cell.buses[item]["type"] = value
            elif attribute == "clock_gate_enable_pin" and value.lower() == "true":
                cell.gate_enables.append(item)
            elif attribute == "clock_gate_test_pin" and value.lower() == "true":
                cell.gate_enables.append(item)
            elif attribute == "clock_gate_out_pin" and value.lower() == "true":
                cell.gate_outputs.append(item)
        elif kind == "ff" and cell.ff is not None:
            cell.ff[attribute] = value
        elif kind == "latch" and cell.latch is not None:
            cell.latch[attribute] = value
    if stack:
        raise CompareError(f"{path}: unbalanced braces at end of file")


def finish_buses(cells, types):
    # Expand every bus into its bit pins, most significant bit first
    for cell in cells.values():
        for bus, info in cell.buses.items():
            direction = cell.directions.get(bus)
            bits = info["bits"]
            if not bits and info["type"] in types:
                width_type = types[info["type"]]
                high = int(width_type.get("bit_from", 0))
                low = int(width_type.get("bit_to", 0))
                step = -1 if high >= low else 1
                bits = [f"{bus}[{index}]" for index in range(high, low + step, step)]
            if not bits:
                raise CompareError(f"{cell.source}: bus {bus} of cell {cell.name} has no bits")
            bits.sort(key=lambda name: -int(re.search(r"\[(\d+)\]$", name).group(1)))
            info["bits"] = bits
            for bit in bits:
                cell.directions.setdefault(bit, direction)
            cell.directions.pop(bus, None)


def prepare_cell(cell):
    # Classify a cell type once, on its first use
    if cell.kind is not None:
        return cell
    where = f"cell {cell.name} ({cell.source})"
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
    if cell.clock_gate:
        if not cell.gate_enables or len(cell.gate_outputs) != 1:
            raise CompareError(f"{where}: clock gate without enable or gated clock pins")
        cell.kind = "clock_gate"
        return cell
    if cell.ff is not None or cell.latch is not None:
        group = cell.ff if cell.ff is not None else cell.latch
        if "clear" in group or "preset" in group:
            raise CompareError(f"{where}: asynchronous clear or preset is not modelled")
        states = group["states"]
        state = states[0]
        inverse = states[1] if len(states) > 1 else None
        polarity = None
        for pin in outputs:
            if pin not in cell.functions:
                raise CompareError(f"{where}: output {pin} has no function")
            tree = parse_expression(cell.functions[pin], where)
            if tree == ("var", state):
                inverted = 0
            elif tree == ("var", inverse) or tree == ("not", ("var", state)):
                inverted = 1
            else:
                raise CompareError(f"{where}: output {pin} is not the stored state")
            # Pins named with a trailing N show the complement of the stored value
            named_inverse = 1 if pin.upper().endswith("N") else 0
            pin_polarity = inverted ^ named_inverse
            if polarity is not None and polarity != pin_polarity:
                raise CompareError(f"{where}: outputs disagree on the stored value's polarity")
            polarity = pin_polarity
            cell.state_pins[pin] = inverted
        if polarity is None:
            raise CompareError(f"{where}: sequential cell without outputs")
        cell.polarity = polarity
        if cell.ff is not None:
            if "next_state" not in cell.ff:
                raise CompareError(f"{where}: ff group without next_state")
            cell.next_state = parse_expression(cell.ff["next_state"], where)
            cell.kind = "ff"
        else:
            if "data_in" not in cell.latch or "enable" not in cell.latch:
                raise CompareError(f"{where}: latch group without data_in or enable")
            cell.next_state = parse_expression(cell.latch["data_in"], where)
            cell.latch_enable = parse_expression(cell.latch["enable"], where)
            cell.kind = "latch"
        return cell
    if cell.statetable:
        raise CompareError(f"{where}: a statetable outside a clock gate is not modelled")
    if cell.macro and not cell.functions:
        cell.kind = "black_box"
        return cell
    if not outputs:
        raise CompareError(f"{where}: no output pins")
    cell.trees = {}
    cell.tree_names = {}
    for pin in outputs:
        if pin not in cell.functions:
            raise CompareError(f"{where}: output {pin} has no function")
        tree = parse_expression(cell.functions[pin], where)
        unknown = expression_names(tree) - {name for name, direction in cell.directions.items() if direction == "input"}
        if unknown:
            raise CompareError(f"{where}: output {pin} uses {', '.join(sorted(unknown))}, which are not inputs")
        cell.trees[pin] = tree
        cell.tree_names[pin] = sorted(expression_names(tree))
    cell.kind = "logic"
    return cell


# Verilog netlists

VERILOG_TOKEN = re.compile(
    r"(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+)|(\d+)|(//[^\n]*|/\*.*?\*/|\(\*.*?\*\))|(\S)",
    re.S,
)
CONSTANT = {"0": "1'b0", "1": "1'b1"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Netlist:
    def __init__(self, path):
        self.path = path
        text = Path(path).read_text()
        self.text = text
        self.lines = [match.start() for match in re.finditer("\n", text)]
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(text):
            if match.group(5):
                continue
            escaped, name, sized, number, _, symbol = match.groups()
            if escaped:
                self.tokens.append(("id", escaped[1:], match.start()))
            elif name:
                self.tokens.append(("id", name, match.start()))
            elif sized:
                self.tokens.append(("const", sized, match.start()))
            elif number:
                self.tokens.append(("num", number, match.start()))
            else:
                self.tokens.append(("sym", symbol, match.start()))
        self.tokens.append(("end", None, len(text)))
        self.index = 0
        self.modules = {}
        while self.peek()[0] != "end":
            self.parse_module()

    def line(self, offset):
        return bisect_right(self.lines, offset - 1) + 1

    def fail(self, message, token=None):
        token = token or self.peek()
        raise CompareError(f"{self.path}:{self.line(token[2])}: {message}")

    def peek(self, ahead=0):
        return self.tokens[min(self.index + ahead, len(self.tokens) - 1)]

    def take(self):
        token = self.tokens[self.index]
        self.index += 1
        return token

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            self.fail(f"expected '{value}', found '{token[1]}'", token)
        return token

    def parse_module(self):
        token = self.take()
        if token[1] not in ("module", "macromodule"):
            self.fail(f"expected module, found '{token[1]}'", token)
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                token = self.take()
                if token[0] == "id" and token[1] not in ("input", "output", "inout", "wire"):
                    module.ports.append(token[1])
                elif token[1] not in (",",):
                    self.fail("port declarations in the module header are not read", token)
            self.take()
        self.expect(";")
        while True:
            token = self.peek()
            keyword = token[1]
            if keyword == "endmodule":
                self.take()
                break
            if token[0] == "end":
                self.fail("missing endmodule")
            if keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.parse_declaration(module)
            elif keyword == "assign":
                self.parse_assign(module)
            elif token[0] == "id":
                self.parse_instance(module)
            else:
                self.fail(f"unparsed statement starting with '{keyword}'")
        if module.name in self.modules:
            self.fail(f"module {module.name} defined twice")
        self.modules[module.name] = module

    def parse_range(self):
        self.expect("[")
        high = int(self.take()[1])
        self.expect(":")
        low = int(self.take()[1])
        self.expect("]")
        return (high, low)

    def parse_declaration(self, module):
        keyword = self.take()[1]
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        bits = None
        if self.peek()[1] == "[":
            bits = self.parse_range()
        while True:
            token = self.take()
            if token[0] != "id":
                self.fail(f"expected a name, found '{token[1]}'", token)
            if bits is not None:
                module.ranges[token[1]] = bits
            if keyword in ("input", "output", "inout"):
                module.directions[token[1]] = keyword
            if keyword in ("supply0", "supply1"):
                module.assigns.append(([token[1]], ["1'b0" if keyword == "supply0" else "1'b1"], token))
            token = self.take()
            if token[1] == ";":
                break
            if token[1] != ",":
                self.fail(f"expected ',' or ';', found '{token[1]}'", token)

    def parse_expression(self):
        # Return a list of (name, index) bits or constant strings, most significant first
        token = self.take()
        if token[1] == "{":
            if self.peek()[0] == "num" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                self.expect("{")
                inner = self.parse_expression()
                self.expect("}")
                self.expect("}")
                return inner * count
            parts = []
            while True:
                parts.extend(self.parse_expression())
                token = self.take()
                if token[1] == "}":
                    return parts
                if token[1] != ",":
                    self.fail(f"expected ',' or '}}', found '{token[1]}'", token)
        if token[0] == "const":
            return self.constant_bits(token)
        if token[0] == "id":
            name = token[1]
            if self.peek()[1] == "[":
                self.take()
                high = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take()
                    low = int(self.take()[1])
                    self.expect("]")
                    step = -1 if high >= low else 1
                    return [(name, index) for index in range(high, low + step, step)]
                self.expect("]")
                return [(name, high)]
            return [(name, None)]
        self.fail(f"unparsed expression '{token[1]}'", token)

    def constant_bits(self, token):
        match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])\s*([0-9a-fA-FxXzZ_?]+)", token[1])
        width = int(match.group(1)) if match.group(1) else 32
        base = match.group(2).lower()
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            self.fail(f"constant {token[1]} holds x or z bits", token)
        value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
        return [CONSTANT[str((value >> bit) & 1)] for bit in range(width - 1, -1, -1)]

    def parse_assign(self, module):
        token = self.take()
        while True:
            left = self.parse_expression()
            self.expect("=")
            right = self.parse_expression()
            module.assigns.append((left, right, token))
            token = self.take()
            if token[1] == ";":
                return
            if token[1] != ",":
                self.fail(f"expected ',' or ';', found '{token[1]}'", token)

    def parse_instance(self, module):
        type_token = self.take()
        if self.peek()[1] == "#":
            self.fail("parameterized instances are not read")
        name_token = self.take()
        if name_token[0] != "id":
            self.fail(f"expected an instance name, found '{name_token[1]}'", name_token)
        self.expect("(")
        connections = {}
        if self.peek()[1] != ")":
            while True:
                token = self.take()
                if token[1] != ".":
                    self.fail("only named port connections are read", token)
                pin = self.take()[1]
                self.expect("(")
                connections[pin] = self.parse_expression() if self.peek()[1] != ")" else []
                self.expect(")")
                token = self.take()
                if token[1] == ")":
                    break
                if token[1] != ",":
                    self.fail(f"expected ',' or ')', found '{token[1]}'", token)
        else:
            self.take()
        self.expect(";")
        module.instances.append((type_token[1], name_token[1], connections, type_token))


# Flattening

class Design:
    def __init__(self, netlist, top, cells, constants):
        self.path = netlist.path
        self.parent = {}
        self.leaves = []
        self.inputs = []
        self.outputs = []
        self.cell_count = 0
        if top not in netlist.modules:
            raise CompareError(f"{netlist.path}: no module {top}")
        module = netlist.modules[top]
        for port in module.ports:
            if port not in module.directions:
                raise CompareError(f"{netlist.path}: port {port} of {top} has no direction")
            for bit in self.expand(module, (port, None), ""):
                if module.directions[port] == "input":
                    self.inputs.append(bit)
                elif module.directions[port] == "output":
                    self.outputs.append(bit)
                else:
                    raise CompareError(f"{netlist.path}: inout port {port} is not modelled")
        self.flatten(netlist, module, "", cells, [top])
        self.resolve(constants)

    @staticmethod
    def bit_name(name, index):
        return name if index is None else f"{name}[{index}]"

    def expand(self, module, bit, prefix):
        if isinstance(bit, str):
            return [bit]
        name, index = bit
        if index is None and name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [prefix + self.bit_name(name, position) for position in range(high, low + step, step)]
        return [prefix + self.bit_name(name, index)]

    def expand_all(self, module, bits, prefix):
        result = []
        for bit in bits:
            result.extend(self.expand(module, bit, prefix))
        return result

    def find(self, key):
        parent = self.parent
        root = key
        while root in parent:
            root = parent[root]
        while key in parent and parent[key] != root:
            parent[key], key = root, parent[key]
        return root

    def join(self, first, second, where):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if first in CONSTANT.values() and second in CONSTANT.values():
            raise CompareError(f"{where}: ties 1'b0 to 1'b1")
        # Keep constants as roots so that a tied net resolves to its value
        if first in CONSTANT.values():
            first, second = second, first
        self.parent[first] = second

    def flatten(self, netlist, module, prefix, cells, path):
        for left, right, token in module.assigns:
            left_bits = self.expand_all(module, left, prefix)
            right_bits = self.expand_all(module, right, prefix)
            where = f"{netlist.path}:{netlist.line(token[2])}"
            if len(left_bits) != len(right_bits):
                raise CompareError(f"{where}: assignment widths differ")
            for target, source in zip(left_bits, right_bits):
                self.join(target, source, where)
        for cell_type, name, connections, token in module.instances:
            where = f"{netlist.path}:{netlist.line(token[2])}"
            instance = prefix + name
            if cell_type in netlist.modules:
                child = netlist.modules[cell_type]
                if cell_type in path:
                    raise CompareError(f"{where}: module {cell_type} instantiates itself")
                for pin, bits in connections.items():
                    if pin not in child.directions:
                        raise CompareError(f"{where}: module {cell_type} has no port {pin}")
                    child_bits = self.expand(child, (pin, None), instance + "/")
                    parent_bits = self.expand_all(module, bits, prefix)
                    if parent_bits and len(parent_bits) != len(child_bits):
                        raise CompareError(f"{where}: {instance}.{pin} connects {len(parent_bits)} bits to {len(child_bits)}")
                    for child_bit, parent_bit in zip(child_bits, parent_bits):
                        self.join(child_bit, parent_bit, where)
                self.flatten(netlist, child, instance + "/", cells, path + [cell_type])
                continue
            if cell_type not in cells:
                raise CompareError(f"{where}: cell {cell_type} of {instance} is in no Liberty file")
            cell = prepare_cell(cells[cell_type])
            pins = {}
            for pin, bits in connections.items():
                parent_bits = self.expand_all(module, bits, prefix)
                if pin in cell.buses:
                    pin_bits = cell.buses[pin]["bits"]
                elif pin in cell.directions:
                    pin_bits = [pin]
                else:
                    raise CompareError(f"{where}: cell {cell_type} has no pin {pin}")
                if parent_bits and len(parent_bits) != len(pin_bits):
                    raise CompareError(f"{where}: {instance}.{pin} connects {len(parent_bits)} bits to {len(pin_bits)}")
                for pin_bit, parent_bit in zip(pin_bits, parent_bits):
                    pins[pin_bit] = parent_bit
            self.leaves.append((instance, cell, pins, where))
            self.cell_count += 1

    def resolve(self, constants):
        # Give every pin its net and find each net's driver and load count
        self.drivers = {}
        self.loads = {}
        for bit in self.inputs:
            net = self.find(bit)
            if net in CONSTANT.values():
                raise CompareError(f"{self.path}: input {bit} is tied to a constant")
            self.drivers[net] = ("input", bit)
        for bit in self.outputs:
            net = self.find(bit)
            self.loads[net] = self.loads.get(net, 0) + 1
        resolved = []
        for instance, cell, pins, where in self.leaves:
            nets = {pin: self.find(bit) for pin, bit in pins.items()}
            for pin, net in nets.items():
                direction = cell.directions.get(pin)
                if direction == "output":
                    if net in CONSTANT.values():
                        raise CompareError(f"{where}: output {instance}/{pin} drives a constant")
                    if net in self.drivers:
                        raise CompareError(f"{where}: net {net} has a second driver {instance}/{pin}")
                    self.drivers[net] = ("cell", len(resolved), pin)
                elif direction == "input":
                    self.loads[net] = self.loads.get(net, 0) + 1
                else:
                    raise CompareError(f"{where}: pin {instance}/{pin} of direction {direction} is not modelled")
            resolved.append((instance, cell, nets, where))
        self.leaves = resolved
        self.constants = {}
        for port, value in constants.items():
            net = self.find(port)
            if self.drivers.get(net) != ("input", port):
                raise CompareError(f"{self.path}: --constant names {port}, which is not an input bit")
            self.constants[net] = value


# And-inverter graph shared by both netlists

class Graph:
    def __init__(self):
        self.left = [0]
        self.right = [0]
        self.table = {}
        self.variables = {}
        self.names = {}
        self.tables = {}

    def variable(self, name):
        literal = self.variables.get(name)
        if literal is None:
            node = len(self.left)
            self.left.append(-1)
            self.right.append(-1)
            literal = 2 * node
            self.variables[name] = literal
            self.names[node] = name
        return literal

    def conj(self, first, second):
        if first > second:
            first, second = second, first
        if first == 0:
            return 0
        if first == 1 or first == second:
            return second
        if first ^ second == 1:
            return 0

        # Apply one-level absorption and contradiction rules so that a cell whose
        # inputs are constant or repeated reduces to the same nodes as a plain gate
        left = self.left
        right = self.right
        for one, other in ((first, second), (second, first)):
            node = other >> 1
            if left[node] < 0:
                continue
            inputs = (left[node], right[node])
            if other & 1:
                if one ^ 1 in inputs:
                    return one
                if one in inputs:
                    rest = inputs[1] if inputs[0] == one else inputs[0]
                    return self.conj(one, rest ^ 1)
            else:
                if one in inputs:
                    return other
                if one ^ 1 in inputs:
                    return 0
        if first > second:
            first, second = second, first
        key = (first, second)
        node = self.table.get(key)
        if node is None:
            node = len(self.left)
            self.left.append(first)
            self.right.append(second)
            self.table[key] = node
        return 2 * node

    def disj(self, first, second):
        return self.conj(first ^ 1, second ^ 1) ^ 1

    def xor(self, first, second):
        inverted = (first ^ second) & 1
        first &= ~1
        second &= ~1
        if first > second:
            first, second = second, first
        return self.disj(self.conj(first, second ^ 1), self.conj(first ^ 1, second)) ^ inverted

    def mux(self, select, high, low):
        if high == low:
            return high
        if high == low ^ 1:
            return self.xor(select, low)
        if low == 0:
            return self.conj(select, high)
        if low == 1:
            return self.disj(select ^ 1, high)
        if high == 0:
            return self.conj(select ^ 1, low)
        if high == 1:
            return self.disj(select, low)
        return self.disj(self.conj(select, high), self.conj(select ^ 1, low))

    def table_patterns(self, count):
        patterns = self.tables.get(count)
        if patterns is None:
            width = 1 << count
            full = (1 << width) - 1
            patterns = []
            for index in range(count):
                period = 1 << (index + 1)
                block = ((1 << (1 << index)) - 1) << (1 << index)
                patterns.append(full // ((1 << period) - 1) * block)
            patterns = (patterns, full)
            self.tables[count] = patterns
        return patterns

    def function(self, tree, values):
        # Build a cell's function from its truth table over the distinct input
        # literals, so that constant, repeated or swapped inputs and redundant
        # terms give the same nodes as the plain gate
        variables = sorted({literal & ~1 for literal in values.values() if literal > 1})
        patterns, full = self.table_patterns(len(variables))
        position = {variable: index for index, variable in enumerate(variables)}
        inputs = {}
        for name, literal in values.items():
            if literal < 2:
                inputs[name] = full if literal else 0
            else:
                inputs[name] = patterns[position[literal & ~1]] ^ (full if literal & 1 else 0)
        table = truth_table(tree, inputs, full)
        memo = {}

        def expand(table):
            if table == 0:
                return 0
            if table == full:
                return 1
            if table in memo:
                return memo[table]
            for index in range(len(variables) - 1, -1, -1):
                shift = 1 << index
                high = table & patterns[index]
                low = table & ~patterns[index]
                if high >> shift != low:
                    break
            result = self.mux(variables[index], expand(high | (high >> shift)), expand(low | (low << shift)))
            memo[table] = result
            return result

        return expand(table)

    def cone(self, literals):
        # Return the cone's AND nodes in topological order and its variable nodes
        seen = set()
        stack = [literal >> 1 for literal in literals]
        gates = []
        variables = []
        while stack:
            node = stack.pop()
            if node in seen or node == 0:
                continue
            seen.add(node)
            if self.left[node] < 0:
                variables.append(node)
            else:
                gates.append(node)
                stack.append(self.left[node] >> 1)
                stack.append(self.right[node] >> 1)
        gates.sort()
        variables.sort(key=lambda node: self.names[node])
        return gates, variables

    def simulate(self, gates, patterns, mask):
        values = dict(patterns)
        values[0] = 0
        left = self.left
        right = self.right
        for node in gates:
            first = left[node]
            second = right[node]
            value = values[first >> 1]
            if first & 1:
                value ^= mask
            other = values[second >> 1]
            if second & 1:
                other ^= mask
            values[node] = value & other
        return values


def truth_table(tree, inputs, full):
    kind = tree[0]
    if kind == "var":
        return inputs[tree[1]]
    if kind == "const":
        return full if tree[1] else 0
    if kind == "not":
        return truth_table(tree[1], inputs, full) ^ full
    first = truth_table(tree[1], inputs, full)
    second = truth_table(tree[2], inputs, full)
    if kind == "and":
        return first & second
    if kind == "or":
        return first | second
    return first ^ second


def register_name(instance):
    # Drop the synthesis suffix from '$' on and use one hierarchy separator
    display = instance.split("$", 1)[0] if instance.find("$") > 0 else instance
    return display, display.replace(".", "/")


def point_key(name):
    return name.replace(".", "/")


class Side:
    def __init__(self, label, design, graph):
        self.label = label
        self.design = design
        self.graph = graph
        self.memo = {}
        self.undriven = set()
        self.points = {}
        self.unloaded = []
        self.registers = {}

    def state_variable(self, instance, cell):
        display, key = register_name(instance)
        return self.graph.variable(("state", key))

    def literal(self, net):
        memo = self.memo
        if net in memo:
            return memo[net]
        design = self.design
        graph = self.graph
        stack = [net]
        opened = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in CONSTANT.values():
                memo[current] = 1 if current == "1'b1" else 0
                stack.pop()
                continue
            driver = design.drivers.get(current)
            if driver is None:
                self.undriven.add(current)
                memo[current] = graph.variable(("undriven", self.label, current))
                stack.pop()
                continue
            if driver[0] == "input":
                if current in design.constants:
                    memo[current] = design.constants[current]
                else:
                    memo[current] = graph.variable(("input", driver[1]))
                stack.pop()
                continue
            instance, cell, nets, where = design.leaves[driver[1]]
            pin = driver[2]
            if cell.kind in ("ff", "latch"):
                memo[current] = self.state_variable(instance, cell) ^ cell.polarity ^ cell.state_pins[pin]
                stack.pop()
                continue
            if cell.kind in ("black_box", "clock_gate"):
                memo[current] = graph.variable(("pin", point_key(instance) + "/" + pin))
                stack.pop()
                continue
            tree = cell.trees[pin]
            names = cell.tree_names[pin]
            needed = [nets.get(name) for name in names]
            missing = [item for item in needed if item is not None and item not in memo]
            if missing:
                if current in opened:
                    raise CompareError(f"{where}: combinational loop through {instance}/{pin}")
                opened.add(current)
                for item in missing:
                    if item in opened and item not in memo:
                        raise CompareError(f"{where}: combinational loop through net {item}")
                    stack.append(item)
                continue
            values = {}
            for name in names:
                if name in nets:
                    values[name] = memo[nets[name]]
                else:
                    floating = f"{instance}/{name}"
                    self.undriven.add(floating)
                    values[name] = graph.variable(("undriven", self.label, floating))
            memo[current] = graph.function(tree, values)
            opened.discard(current)
            stack.pop()
        return memo[net]

    def pin_literal(self, instance, nets, pin):
        if pin in nets:
            return self.literal(nets[pin])
        floating = f"{instance}/{pin}"
        self.undriven.add(floating)
        return self.graph.variable(("undriven", self.label, floating))

    def add_point(self, key, display, kind, literal, where):
        if key in self.points:
            raise CompareError(f"{where}: compare point {display} appears twice")
        self.points[key] = (display, kind, literal)

    def collect(self):
        design = self.design
        for instance, cell, nets, where in design.leaves:
            if cell.kind in ("ff", "latch", "clock_gate"):
                outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
                if not any(design.loads.get(nets[pin], 0) for pin in outputs if pin in nets):
                    self.unloaded.append((instance, cell.name))
                    continue
            if cell.kind in ("ff", "latch"):
                display, key = register_name(instance)
                values = {name: self.pin_literal(instance, nets, name) for name in expression_names(cell.next_state)}
                literal = self.graph.function(cell.next_state, values) ^ cell.polarity
                self.add_point(key, display, "register", literal, where)
                self.registers[key] = display
                if cell.kind == "latch":
                    values = {name: self.pin_literal(instance, nets, name) for name in expression_names(cell.latch_enable)}
                    literal = self.graph.function(cell.latch_enable, values)
                    self.add_point(key + "/enable", display + "/enable", "latch enable", literal, where)
            elif cell.kind == "clock_gate":
                for pin in cell.gate_enables:
                    display = f"{instance}/{pin}"
                    self.add_point(point_key(display), display, "clock gate enable", self.pin_literal(instance, nets, pin), where)
            elif cell.kind == "black_box":
                for pin, direction in cell.directions.items():
                    if direction != "input":
                        continue
                    display = f"{instance}/{pin}"
                    self.add_point(point_key(display), display, "macro input", self.pin_literal(instance, nets, pin), where)
        for bit in design.outputs:
            self.add_point(point_key(bit), bit, "output", self.literal(design.find(bit)), design.path)


# Functional comparison

class Patterns:
    def __init__(self, graph):
        self.graph = graph
        self.random = {}
        self.exhaustive = {}
        self.random_mask = (1 << RANDOM_PATTERNS) - 1

    def random_pattern(self, node):
        pattern = self.random.get(node)
        if pattern is None:
            name = repr(self.graph.names[node])
            generator = random.Random(zlib.crc32(name.encode()) ^ RANDOM_SEED)
            half = RANDOM_PATTERNS // 2
            quarter = RANDOM_PATTERNS // 4
            uniform = generator.getrandbits(half)
            rare = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
            common = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
            pattern = uniform | (rare << half) | (common << (half + quarter))
            # Pattern 0 holds every input at 0 and pattern 1 every input at 1
            pattern = (pattern & ~3) | 2
            self.random[node] = pattern
        return pattern

    def exhaustive_patterns(self, count):
        patterns = self.exhaustive.get(count)
        if patterns is None:
            width = 1 << count
            everything = (1 << width) - 1
            patterns = []
            for index in range(count):
                period = 1 << (index + 1)
                block = ((1 << (1 << index)) - 1) << (1 << index)
                patterns.append(everything // ((1 << period) - 1) * block)
            self.exhaustive[count] = (patterns, everything)
        return self.exhaustive[count]


def compare_functions(graph, patterns, old_literal, new_literal):
    gates, variables = graph.cone([old_literal, new_literal])
    support = len(variables)

    def outcome(values, mask, method):
        old_value = values[old_literal >> 1] ^ (mask if old_literal & 1 else 0)
        new_value = values[new_literal >> 1] ^ (mask if new_literal & 1 else 0)
        difference = old_value ^ new_value
        if not difference:
            return {"equal": True, "support": support, "method": method}
        bit = (difference & -difference).bit_length() - 1
        assignment = {graph.names[node]: (values[node] >> bit) & 1 for node in variables}
        return {
            "equal": False,
            "support": support,
            "method": method,
            "assignment": assignment,
            "old": (old_value >> bit) & 1,
            "new": (new_value >> bit) & 1,
        }

    if support <= EXHAUSTIVE_LIMIT:
        inputs, mask = patterns.exhaustive_patterns(support)
        return outcome(graph.simulate(gates, zip(variables, inputs), mask), mask, "exhaustive")
    sampled = {node: patterns.random_pattern(node) for node in variables}
    return outcome(graph.simulate(gates, sampled.items(), patterns.random_mask), patterns.random_mask, "random")


def variable_label(name):
    kind = name[0]
    if kind == "state":
        return name[1]
    if kind in ("input", "pin"):
        return name[1]
    return f"undriven {name[1]} {name[2]}"


def read_expect(path):
    patterns = []
    for raw in Path(path).read_text().splitlines():
        line = raw.split("#", 1)[0].strip()
        if line:
            patterns.append(line)
    if not patterns:
        raise CompareError(f"{path}: no point names")
    return patterns


def glob_regex(pattern):
    # Only '*' and '?' are wildcards, because point names contain brackets
    text = re.escape(point_key(pattern)).replace(r"\*", ".*").replace(r"\?", ".")
    return re.compile(text + r"\Z")


def format_assignment(assignment):
    if len(assignment) <= 12:
        return ", ".join(f"{variable_label(name)}={value}" for name, value in sorted(assignment.items(), key=lambda item: variable_label(item[0])))
    ones = sorted(variable_label(name) for name, value in assignment.items() if value)
    if not ones:
        return "every support input 0"
    if len(ones) == len(assignment):
        return "every support input 1"
    return "1 at " + ", ".join(ones) + "; every other support input 0"


def run(arguments):
    started = time.monotonic()
    for path in [arguments.old, arguments.new] + arguments.liberty + ([arguments.expect] if arguments.expect else []):
        if not Path(path).is_file():
            raise CompareError(f"missing file {path}")
    constants = {}
    for item in arguments.constant:
        match = re.fullmatch(r"([^=]+)=([01])", item)
        if not match:
            raise CompareError(f"--constant {item} is not PORT=0 or PORT=1")
        constants[match.group(1)] = int(match.group(2))

    # Read the Liberty files
    cells = {}
    types = {}
    for path in arguments.liberty:
        read_liberty(path, cells, types)
    finish_buses(cells, types)
    progress(f"read {len(cells)} cell types from {len(arguments.liberty)} Liberty files ({time.monotonic() - started:.1f} s)")

    # Read and flatten both netlists
    graph = Graph()
    sides = []
    for label, path in (("old", arguments.old), ("new", arguments.new)):
        netlist = Netlist(path)
        design = Design(netlist, arguments.top, cells, constants)
        side = Side(label, design, graph)
        side.collect()
        sides.append(side)
        progress(
            f"{label} netlist {path}: {design.cell_count} cells, {len(side.points)} compare points, "
            f"{len(side.unloaded)} unloaded sequential cells ({time.monotonic() - started:.1f} s)"
        )
    old, new = sides
    progress(f"graph holds {len(graph.left)} nodes and {len(graph.variables)} variables")

    # Compare every common point
    common = sorted(set(old.points) & set(new.points))
    only_old = sorted(set(old.points) - set(new.points))
    only_new = sorted(set(new.points) - set(old.points))
    equal = []
    differing = []
    patterns = Patterns(graph)
    pending = [key for key in common if old.points[key][2] != new.points[key][2]]
    structural = len(common) - len(pending)
    progress(f"{len(common)} common points, {structural} structurally equal, {len(pending)} to compare by function")
    for count, key in enumerate(pending, 1):
        result = compare_functions(graph, patterns, old.points[key][2], new.points[key][2])
        (equal if result["equal"] else differing).append((key, result))
        if count % 200 == 0 or count == len(pending):
            progress(f"compared {count} of {len(pending)} points, {len(differing)} differ ({time.monotonic() - started:.1f} s)")

    # Pair registers found in one netlist only by their next-state logic
    new_by_literal = {}
    for key in new.registers:
        new_by_literal.setdefault(new.points[key][2], []).append(key)
    old_by_literal = {}
    for key in old.registers:
        old_by_literal.setdefault(old.points[key][2], []).append(key)
    counterparts = {}
    for key in only_old:
        if key in old.registers:
            matches = [other for other in new_by_literal.get(old.points[key][2], []) if other != key]
            if matches:
                counterparts[("old", key)] = matches
    for key in only_new:
        if key in new.registers:
            matches = [other for other in old_by_literal.get(new.points[key][2], []) if other != key]
            if matches:
                counterparts[("new", key)] = matches

    # Match the expected points
    expect_failures = []
    differing_keys = [key for key, _ in differing]
    if arguments.expect:
        expected = read_expect(arguments.expect)
        regexes = [(pattern, glob_regex(pattern)) for pattern in expected]
        for pattern, regex in regexes:
            if not any(regex.match(key) for key in differing_keys):
                expect_failures.append(f"expected point {pattern} does not differ")
        for key in differing_keys:
            if not any(regex.match(key) for _, regex in regexes):
                expect_failures.append(f"point {new.points[key][0]} differs and is not expected")
    else:
        for key in differing_keys:
            expect_failures.append(f"point {new.points[key][0]} differs")
    if arguments.strict:
        for key in only_old:
            expect_failures.append(f"point {old.points[key][0]} is in the old netlist only")
        for key in only_new:
            expect_failures.append(f"point {new.points[key][0]} is in the new netlist only")
    undriven = sorted(old.undriven | new.undriven)
    random_equal = [key for key, result in equal if result["method"] == "random"]
    elapsed = time.monotonic() - started

    # Write the report
    lines = [
        "Netlist comparison",
        "",
        f"Old netlist: {arguments.old} ({old.design.cell_count} cells)",
        f"New netlist: {arguments.new} ({new.design.cell_count} cells)",
        f"Top: {arguments.top}",
        f"Liberty files: {len(arguments.liberty)}",
        f"Constant inputs: {', '.join(arguments.constant) if arguments.constant else 'none'}",
        f"Expected points: {arguments.expect or 'none'}",
        f"Run time: {elapsed:.1f} s",
        "",
        "Summary",
        "",
        f"  compare points, old / new / common:      {len(old.points)} / {len(new.points)} / {len(common)}",
        f"  structurally equal:                      {structural}",
        f"  structure differs, function equal:       {len(equal)} ({len(equal) - len(random_equal)} exhaustive, {len(random_equal)} on {RANDOM_PATTERNS} random patterns only)",
        f"  function differs:                        {len(differing)}",
        f"  only in old / only in new:               {len(only_old)} / {len(only_new)}",
        f"  registers paired by next-state logic:    {len(counterparts)}",
        f"  unloaded sequential cells, old / new:    {len(old.unloaded)} / {len(new.unloaded)}",
        f"  undriven nets or pins met in cones:      {len(undriven)}",
        f"  result:                                  {'PASS' if not expect_failures else 'FAIL'}",
        "",
    ]
    if expect_failures:
        lines += ["Failures", ""] + [f"  {text}" for text in expect_failures] + [""]
    lines += ["Points whose function differs", ""]
    for key, result in differing:
        display, kind, _ = new.points[key]
        lines.append(
            f"  {display} ({kind}): support {result['support']}, {result['method']}, "
            f"old {result['old']} new {result['new']} at: {format_assignment(result['assignment'])}"
        )
    if not differing:
        lines.append("  none")
    lines += ["", "Points whose structure differs and whose function is equal", ""]
    for key, result in equal:
        display, kind, _ = new.points[key]
        note = "proved by enumeration" if result["method"] == "exhaustive" else f"equal on {RANDOM_PATTERNS} random patterns, not proved"
        lines.append(f"  {display} ({kind}): support {result['support']}, {note}")
    if not equal:
        lines.append("  none")
    for label, keys, side in (("old", only_old, old), ("new", only_new, new)):
        lines += ["", f"Points in the {label} netlist only", ""]
        for key in keys:
            display, kind, _ = side.points[key]
            matches = counterparts.get((label, key))
            other = old if label == "new" else new
            if matches:
                names = ", ".join(other.points[match][0] for match in matches)
                lines.append(f"  {display} ({kind}): same next-state logic as {names}, so renamed or merged")
            else:
                lines.append(f"  {display} ({kind})")
        if not keys:
            lines.append("  none")
    for label, side in (("old", old), ("new", new)):
        lines += ["", f"Sequential cells without loads in the {label} netlist (not compared)", ""]
        lines += [f"  {instance} ({cell})" for instance, cell in side.unloaded] or ["  none"]
    lines += ["", "Undriven nets or pins met in cones (each is a free input)", ""]
    lines += [f"  {name}" for name in undriven] or ["  none"]
    Path(arguments.report).write_text("\n".join(lines) + "\n")

    progress(
        f"{len(differing)} points differ, {len(equal)} equal by function ({len(random_equal)} by random patterns only), "
        f"{len(only_old)} only in old, {len(only_new)} only in new"
    )
    for text in expect_failures[:20]:
        progress(text)
    if len(expect_failures) > 20:
        progress(f"{len(expect_failures) - 20} more failures in {arguments.report}")
    progress(f"report {arguments.report} written in {elapsed:.1f} s: {'PASS' if not expect_failures else 'FAIL'}")
    return 0 if not expect_failures else 1


def main():
    parser = argparse.ArgumentParser(description="Compare the logic of two flat gate-level netlists point by point.")
    parser.add_argument("--old", required=True, help="reference netlist")
    parser.add_argument("--new", required=True, help="revised netlist")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file, plain or gzipped (repeat)")
    parser.add_argument("--constant", action="append", default=[], help="input bit held at a value, such as scan_en=0 (repeat)")
    parser.add_argument("--expect", help="points that must differ, one name or glob a line")
    parser.add_argument("--strict", action="store_true", help="fail on points found in one netlist only")
    parser.add_argument("--report", required=True, help="report file")
    arguments = parser.parse_args()
    if not arguments.liberty:
        parser.error("at least one --liberty is needed")
    try:
        return run(arguments)
    except CompareError as error:
        print(f"netlist_compare: error: {error}", file=sys.stderr, flush=True)
        return 2
    except (OSError, ValueError, KeyError, RecursionError) as error:
        print(f"netlist_compare: error: {type(error).__name__}: {error}", file=sys.stderr, flush=True)
        return 2


if __name__ == "__main__":
    sys.exit(main())
