#!/usr/bin/env python3
# Spare-cell report

import argparse
import gzip
import math
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

REGISTER = re.compile(r"^(DFF|SDF)")
SPARE_NAME = re.compile(r"^spare_(i\d\d)_([a-z][a-z0-9]*?)(?:_(\d+))?$")
MASTER_LABEL = re.compile(r"^([A-Z][A-Z0-9]*?)(?:x\w+)?_ASAP7_\w+$")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SIDEWAYS = {"E", "W", "FE", "FW"}

# DEF statements: sections closed by END, and single statements
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS",
                "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
                "SCANCHAINS", "GROUPS"}
DEF_STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN",
                  "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
                  "COMPONENTMASKSHIFT"}
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)([^;]*);")
COMPONENT_LIST = re.compile(r"(?:\s*-\s+\S+\s+\S+(?:\s+\+\s*[A-Z]+(?:\s+(?:\(\s*-?[\d.]+\s+-?[\d.]+\s*\)"
                            r"|[^\s+();]+))*+)*+\s*;)*+")
PLACEMENT = re.compile(r"\+\s*(FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*([A-Z]+)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")

# Liberty groups read for leakage
LIBRARY_NAME = re.compile(rb"\blibrary\s*\(\s*\"?([\w.]+)\"?\s*\)")
LEAKAGE_UNIT = re.compile(rb"\bleakage_power_unit\s*:\s*\"?\s*([\d.]+)\s*([munpf]?)W\"?")
LIBERTY_CELL = re.compile(rb"cell\s*\(\s*\"?([\w.]+)\"?\s*\)")
LIBERTY_PIN = re.compile(rb"\s(?:pin|bus|bundle)\s*\(")
CELL_LEAKAGE = re.compile(rb"\bcell_leakage_power\s*:\s*([-\d.eE+]+)")
LEAKAGE_GROUP = re.compile(rb"\bleakage_power\s*\(\s*\)\s*\{([^{}]*)\}")
GROUP_VALUE = re.compile(rb"\bvalue\s*:\s*\"?([-\d.eE+]+)")
GROUP_PIN = re.compile(rb"\brelated_pg_pin\s*:\s*\"?(\w+)")
WATT_SCALE = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}


class ReportError(Exception):
    pass


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def label_of(master):
    match = MASTER_LABEL.match(master)
    return match.group(1) if match else master


def article(master):
    label = label_of(master)
    return ("an " if label[0] in "AEIOUX" else "a ") + label


def read_plan(path, level):
    text = Path(path).read_text()
    statements = {}
    statement = ""
    first_line = 0
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not statement and (not stripped or stripped.startswith("#")):
            continue
        if not statement:
            first_line = number
        statement += " " + stripped
        if statement.count("{") > statement.count("}"):
            continue
        statements[first_line] = statement
        statement = ""
    if statement:
        raise ReportError(f"{path}:{first_line}: unbalanced braces")

    # Split each statement into name and value
    values = {}
    for number, statement in statements.items():
        head = re.match(r"\s*set\s+([A-Za-z_]\w*(?:\([\w.]+\))?)\s+", statement)
        rest = statement[head.end():] if head else ""
        if rest.startswith("{"):
            depth = 0
            for close, character in enumerate(rest):
                depth += {"{": 1, "}": -1}.get(character, 0)
                if depth == 0:
                    break
            value, tail = rest[1:close], rest[close + 1:]
        else:
            word = re.match(r"[^\s{};#\"\[\]$]+", rest)
            value, tail = (word.group(), rest[word.end():]) if word else ("", "{")
        if not head or not re.fullmatch(r"\s*(?:;\s*#.*)?", tail):
            raise ReportError(f"{path}:{number}: not a plain set line: {statement.strip()}")
        values[head.group(1)] = value

    # Check the three entries
    for name in ("spare_mix", "spare_ties", f"spare_distance({level})"):
        if name not in values:
            raise ReportError(f"{path}: no {name}")
        if re.search(r"[{}]", values[name]):
            raise ReportError(f"{path}: {name} is not a flat list")
        values[name] = values[name].split()
    mix_words = values["spare_mix"]
    if not mix_words or len(mix_words) % 2:
        raise ReportError(f"{path}: spare_mix is not a list of master and count pairs")
    mix = {}
    for master, count in zip(mix_words[::2], mix_words[1::2]):
        if not count.isdigit() or int(count) < 1 or master in mix:
            raise ReportError(f"{path}: spare_mix entry {master} {count} is not a new master and a count")
        mix[master] = int(count)
    ties = values["spare_ties"]
    if not ties or len(set(ties)) != len(ties) or set(ties) & set(mix):
        raise ReportError(f"{path}: spare_ties must name distinct masters outside the mix")
    bound_words = values[f"spare_distance({level})"]
    try:
        bound = float(bound_words[0]) if len(bound_words) == 1 else 0.0
    except ValueError:
        bound = 0.0
    if bound <= 0:
        raise ReportError(f"{path}: spare_distance({level}) is not one positive number")
    return mix, ties, bound


def read_lefs(paths):
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([A-Z]+)(?:\s+([A-Z]+))?\s*;", body, re.M)
            if not size or not kind:
                raise ReportError(f"{path}:{line_of(text, match.start())}: MACRO {match.group(1)} "
                                  "has no SIZE or CLASS")
            macros[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                      kind.group(1), kind.group(2) or "")
    return macros


def read_def(path):
    text = Path(path).read_text()
    position = 0
    design = None
    units = None
    die = None
    components = None
    declared = None
    while True:
        match = re.compile(r"(?:\s+|#[^\n]*)*").match(text, position)
        position = match.end()
        if position >= len(text):
            raise ReportError(f"{path}: ends before END DESIGN")
        word = re.compile(r"[A-Z]+").match(text, position)
        keyword = word.group() if word else text[position:position + 20].split()[0]
        if keyword == "END":
            if re.compile(r"END\s+DESIGN\b").match(text, position):
                break
            raise ReportError(f"{path}:{line_of(text, position)}: END outside a section")

        # Read a single statement
        if keyword in DEF_STATEMENTS:
            end = text.find(";", position)
            if end < 0:
                raise ReportError(f"{path}:{line_of(text, position)}: {keyword} has no closing ;")
            statement = text[position:end]
            if keyword == "DESIGN":
                design = statement.split()[1]
            elif keyword == "UNITS":
                units_match = re.fullmatch(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*", statement)
                if not units_match:
                    raise ReportError(f"{path}:{line_of(text, position)}: unparsed UNITS")
                units = int(units_match.group(1))
            elif keyword == "DIEAREA":
                points = [(int(x), int(y)) for x, y in POINT.findall(statement)]
                if len(points) < 2:
                    raise ReportError(f"{path}:{line_of(text, position)}: unparsed DIEAREA")
                die = (min(x for x, _ in points), min(y for _, y in points),
                       max(x for x, _ in points), max(y for _, y in points))
            position = end + 1
            continue

        # Skip a section other than the components
        if keyword == "BEGINEXT":
            end = text.find("ENDEXT", position)
            if end < 0:
                raise ReportError(f"{path}:{line_of(text, position)}: BEGINEXT without ENDEXT")
            position = end + len("ENDEXT")
            continue
        if keyword not in DEF_SECTIONS:
            raise ReportError(f"{path}:{line_of(text, position)}: unknown statement {keyword}")
        closing = re.compile(r"END[ \t]+" + keyword + r"\b")
        end = text.find("END " + keyword, position)
        while end >= 0 and not (closing.match(text, end) and not text[text.rfind("\n", 0, end) + 1:end].strip()):
            end = text.find("END " + keyword, end + 1)
        if end < 0:
            raise ReportError(f"{path}:{line_of(text, position)}: {keyword} has no END {keyword}")
        end_match = closing.match(text, end)
        if keyword != "COMPONENTS":
            position = end_match.end()
            continue

        # Parse every component statement
        head = re.compile(r"COMPONENTS\s+(\d+)\s*;").match(text, position)
        if not head:
            raise ReportError(f"{path}:{line_of(text, position)}: unparsed COMPONENTS line")
        declared = int(head.group(1))
        body_start = head.end()
        body_end = end_match.start()
        statements = COMPONENT_LIST.match(text, body_start, body_end)
        leftover = re.compile(r"\S").search(text, statements.end(), body_end)
        if leftover:
            raise ReportError(f"{path}:{line_of(text, leftover.start())}: unparsed component statement")
        components = COMPONENT.findall(text, body_start, body_end)
        if len(components) != declared:
            raise ReportError(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
        position = end_match.end()

    # Check the header facts
    for name, value in (("DESIGN", design), ("UNITS", units), ("DIEAREA", die),
                        ("COMPONENTS", components)):
        if value is None:
            raise ReportError(f"{path}: no {name}")
    return design, units, die, components


def placement(path, name, options, units, macros, master):
    match = PLACEMENT.search(options)
    if not match or match.group(4) not in ORIENTATIONS:
        raise ReportError(f"{path}: {name} has no placement")
    width, height = macros[master][:2]
    if match.group(4) in SIDEWAYS:
        width, height = height, width
    x = int(match.group(2)) / units + width / 2
    y = int(match.group(3)) / units + height / 2
    return x, y, match.group(1)


def read_liberty(path):
    return gzip.open(path).read() if str(path).endswith(".gz") else Path(path).read_bytes()


# Read the state-average leakage in W of each wanted master, by corner
def read_leakage(paths, masters):
    leakage = defaultdict(dict)
    for path in paths:
        data = read_liberty(path)
        library = LIBRARY_NAME.search(data)
        unit = LEAKAGE_UNIT.search(data)
        if not library or not unit:
            raise ReportError(f"{path}: no library name or leakage_power_unit")
        corner_match = re.search(r"_(TT|SS|FF|SF|FS)_", library.group(1).decode())
        corner = corner_match.group(1) if corner_match else library.group(1).decode()
        scale = float(unit.group(1)) * WATT_SCALE[unit.group(2).decode()]
        starts = [(match.start(), match.group(1).decode()) for match in LIBERTY_CELL.finditer(data)
                  if data[match.start() - 1:match.start()].isspace()]
        for index, (start, cell) in enumerate(starts):
            if cell not in masters or cell in leakage[corner]:
                continue

            # Read the cell's own attributes, which this kit writes ahead of its pins
            end = starts[index + 1][0] if index + 1 < len(starts) else len(data)
            pin = LIBERTY_PIN.search(data, start, end)
            body = data[start:pin.start() if pin else end]
            total = CELL_LEAKAGE.search(body)
            if total:
                leakage[corner][cell] = float(total.group(1)) * scale
                continue

            # Sum the unconditional groups over supply pins, else average the states
            plain = defaultdict(list)
            states = defaultdict(list)
            for group in LEAKAGE_GROUP.finditer(body):
                value = GROUP_VALUE.search(group.group(1))
                pin = GROUP_PIN.search(group.group(1))
                if not value:
                    raise ReportError(f"{path}: leakage group of {cell} has no value")
                key = pin.group(1) if pin else b""
                target = states if b"when" in group.group(1) else plain
                target[key].append(float(value.group(1)))
            source = plain or states
            if not source:
                raise ReportError(f"{path}: {cell} has no leakage")
            leakage[corner][cell] = sum(sum(values) / len(values) for values in source.values()) * scale
    return leakage


class Grid:
    def __init__(self, points, size):
        self.size = size
        self.buckets = defaultdict(list)
        for point in points:
            self.buckets[(math.floor(point[0] / size), math.floor(point[1] / size))].append(point)
        columns = [key[0] for key in self.buckets]
        rows = [key[1] for key in self.buckets]
        self.extent = (min(columns), min(rows), max(columns), max(rows))

    def nearest(self, x, y):
        column = math.floor(x / self.size)
        row = math.floor(y / self.size)
        low_column, low_row, high_column, high_row = self.extent
        last_ring = max(column - low_column, high_column - column, row - low_row, high_row - row, 0)
        best = None
        best_distance = math.inf
        for ring in range(last_ring + 1):
            if ring == 0:
                keys = [(column, row)]
            else:
                keys = [(column + step, row - ring) for step in range(-ring, ring + 1)]
                keys += [(column + step, row + ring) for step in range(-ring, ring + 1)]
                keys += [(column - ring, row + step) for step in range(-ring + 1, ring)]
                keys += [(column + ring, row + step) for step in range(-ring + 1, ring)]
            for key in keys:
                for point in self.buckets.get(key, ()):
                    distance = abs(point[0] - x) + abs(point[1] - y)
                    if distance < best_distance:
                        best, best_distance = point, distance

            # Stop once no unsearched bucket can hold a nearer cell
            if best_distance <= ring * self.size:
                break
        return best_distance, best


def percentile(ordered, fraction):
    return ordered[min(len(ordered) - 1, int(round(fraction * (len(ordered) - 1))))]


def main():
    parser = argparse.ArgumentParser(description="Spare-cell islands and register distances of one level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--drop-area", metavar="X0,Y0,X1,Y1",
                        help="leave out the spare cells whose centre lies in this box, in um")
    parser.add_argument("--report", help="write the full report here")
    parser.add_argument("--used", metavar="MAP_REPORT",
                        help="a metal revision's spare mapping: its spares are marked used, and the distances "
                             "are to the free spares alone")
    arguments = parser.parse_args()
    level = arguments.level
    lines = []

    def say(text):
        print(f"spare_report: {level}: {text}", flush=True)

    def write(text=""):
        lines.append(text)

    try:
        start = time.monotonic()
        mix, ties, bound = read_plan(arguments.plan, level)
        macros = read_lefs(arguments.lef)
        design, units, die, components = read_def(arguments.def_path)
        say(f"read {len(components):,} components of {arguments.def_path} "
            f"in {time.monotonic() - start:.1f} s")
        if design != level:
            raise ReportError(f"{arguments.def_path} holds design {design}, not {level}")
        drop = None
        if arguments.drop_area:
            try:
                drop = [float(value) for value in arguments.drop_area.split(",")]
            except ValueError:
                drop = []
            if len(drop) != 4 or drop[0] >= drop[2] or drop[1] >= drop[3]:
                raise ReportError(f"--drop-area {arguments.drop_area} is not X0,Y0,X1,Y1 with X0<X1, Y0<Y1")

        # Sort components into spares, registers and the rest
        problems = []
        spares = []
        registers = []
        standard = Counter()
        macro_count = 0
        dropped = 0
        for name, master, options in components:
            if master not in macros:
                raise ReportError(f"{arguments.def_path}: no LEF macro {master} (component {name})")
            kind, subclass = macros[master][2:]
            if kind == "CORE" and subclass != "SPACER":
                standard[master] += 1
            elif kind != "CORE":
                macro_count += 1
            if name.startswith("spare_"):
                match = SPARE_NAME.match(name)
                if not match:
                    raise ReportError(f"{arguments.def_path}: spare name {name} is not spare_iNN_kind[_n]")
                if master not in mix and master not in ties:
                    raise ReportError(f"{arguments.def_path}: spare {name} is a {master}, which the plan does not list")
                x, y, status = placement(arguments.def_path, name, options, units, macros, master)
                if status != "FIXED":
                    problems.append(f"spare {name} is {status}, not FIXED")
                if drop and drop[0] <= x <= drop[2] and drop[1] <= y <= drop[3]:
                    standard[master] -= 1
                    dropped += 1
                    continue
                spares.append((match.group(1), name, master, x, y))
            elif REGISTER.match(master):
                x, y, _ = placement(arguments.def_path, name, options, units, macros, master)
                registers.append((name, master, x, y))
        if drop:
            say(f"left out {dropped} spare cells in {drop[0]:.1f},{drop[1]:.1f} to {drop[2]:.1f},{drop[3]:.1f} um")

        # Mark the spares that a metal revision uses
        used = {}
        if arguments.used:
            for text in Path(arguments.used).read_text().splitlines():
                used_match = re.match(r"^(\S+)\s+([A-Z0-9]+)\s+(spare_\S+)\s+(i\d+)\s+([0-9.]+)$", text)
                if used_match:
                    used[used_match.group(3)] = (used_match.group(1), float(used_match.group(5)))
            if not used:
                raise ReportError(f"{arguments.used}: no mapped spare read")
            names = {name for _, name, _, _, _ in spares}
            missing = sorted(set(used) - names)
            if missing:
                raise ReportError(f"mapped spares not in the layout: {' '.join(missing)}")

        # Check each island against the plan
        islands = defaultdict(list)
        for island, name, master, x, y in spares:
            islands[island].append((name, master, x, y))
        write(f"Spare cells of {level}")
        write(f"DEF {arguments.def_path}, plan {arguments.plan}")
        write(f"die {(die[2] - die[0]) / units:.1f} by {(die[3] - die[1]) / units:.1f} um, "
              f"bound {bound:.1f} um Manhattan, register centre to nearest spare cell centre")
        if drop:
            write(f"spare cells left out in {arguments.drop_area} um: {dropped}")
        write()
        write("Islands")
        write(f"{'island':<8}{'centre x':>10}{'centre y':>10}{'cells':>7}{'area um2':>10}  mix")
        planned = dict(mix)
        planned.update({tie: 1 for tie in ties})
        for island in sorted(islands):
            cells = islands[island]
            found = Counter(master for _, master, _, _ in cells)
            xs = [x for _, _, x, _ in cells]
            ys = [y for _, _, _, y in cells]
            area = sum(macros[master][0] * macros[master][1] for _, master, _, _ in cells)
            differences = [f"{label_of(master)} {found[master]} of {count}"
                           for master, count in planned.items() if found[master] != count]
            if differences:
                problems.append(f"island {island}: " + ", ".join(differences))
            status = "as planned" if not differences else "differs: " + ", ".join(differences)
            write(f"{island:<8}{(min(xs) + max(xs)) / 2:>10.1f}{(min(ys) + max(ys)) / 2:>10.1f}"
                  f"{len(cells):>7}{area:>10.2f}  {status}")
        if not islands:
            problems.append("no spare islands")
        write()

        if used:
            write(f"Spares used by the metal revision ({len(used)}, from {arguments.used})")
            write(f"{'spare':<24}{'island':<8}{'type':<22}{'gate':<14}{'reach um':>9}")
            for island, name, master, x, y in sorted(spares, key=lambda spare: spare[1]):
                if name in used:
                    write(f"{name:<24}{island:<8}{master:<22}{used[name][0]:<14}{used[name][1]:>9.1f}")
            write()
            spares = [spare for spare in spares if spare[1] not in used]
            write("The distances below are to the free spares alone.")
            write()

        # Measure each register's distance to every spare type
        if not registers:
            raise ReportError(f"{arguments.def_path}: no registers")
        worst_of = [0.0] * len(registers)
        past = set()
        write(f"Register distance by spare type ({len(registers):,} registers)")
        write(f"{'type':<22}{'cells':>6}{'median':>8}{'p90':>8}{'p99':>8}{'worst':>8}{'past':>7}  worst register")
        worst_overall = (-1.0, None, None)
        for master in mix:
            points = [(x, y, name) for _, name, cell, x, y in spares if cell == master]
            if not points:
                problems.append(f"no {label_of(master)} spare cell at all")
                write(f"{master:<22}{0:>6}  none left")
                continue
            grid = Grid(points, bound)
            distances = []
            worst = (-1.0, None)
            for index, (name, _, x, y) in enumerate(registers):
                distance, _ = grid.nearest(x, y)
                distances.append(distance)
                worst_of[index] = max(worst_of[index], distance)
                if distance > bound:
                    past.add(index)
                if distance > worst[0]:
                    worst = (distance, name)
            ordered = sorted(distances)
            count_past = sum(1 for distance in distances if distance > bound)
            if count_past:
                problems.append(f"{count_past} registers past the bound from {article(master)}")
            if worst[0] > worst_overall[0]:
                worst_overall = (worst[0], worst[1], master)
            write(f"{master:<22}{len(points):>6}{percentile(ordered, 0.5):>8.1f}{percentile(ordered, 0.9):>8.1f}"
                  f"{percentile(ordered, 0.99):>8.1f}{worst[0]:>8.1f}{count_past:>7}  {worst[1]}")
        write()

        # Bin the farthest type of each register
        write("Registers by distance to their farthest spare type")
        step = bound / 5
        bins = Counter(min(int(distance // step), 6) for distance in worst_of)
        for index in range(7):
            low = index * step
            span = f"{low:5.1f} to {low + step:5.1f} um" if index < 6 else f"{low:5.1f} um and over"
            write(f"  {span:<20}{bins[index]:>7}")
        write(f"  registers past the bound: {len(past)}")
        write()

        # Count cells and area with and without the spares
        spare_count = Counter(master for _, _, master, _, _ in spares)
        spare_area = sum(macros[master][0] * macros[master][1] * count for master, count in spare_count.items())
        total_count = sum(standard.values())
        total_area = sum(macros[master][0] * macros[master][1] * count for master, count in standard.items())
        write("Standard cells (without fillers and decaps)")
        write(f"  with spares     {total_count:>9,} cells {total_area:>11,.1f} um2")
        write(f"  without spares  {total_count - len(spares):>9,} cells {total_area - spare_area:>11,.1f} um2")
        write(f"  spares          {len(spares):>9,} cells {spare_area:>11,.1f} um2 "
              f"({100 * spare_area / total_area:.2f}%)")
        write(f"  macros          {macro_count:>9,}")
        write()

        # Sum the standard-cell leakage with and without the spares
        if arguments.liberty:
            wanted = {master for master in standard if macros[master][3] not in ("SPACER", "WELLTAP")}
            leakage = read_leakage(arguments.liberty, wanted | set(spare_count))
            write("Leakage, state average from Liberty (welltaps and macros left out)")
            for corner in sorted(leakage):
                table = leakage[corner]
                missing = sorted((wanted | set(spare_count)) - set(table))
                if missing:
                    raise ReportError(f"Liberty of corner {corner} has no " + ", ".join(missing[:5]))
                spare_leakage = sum(table[master] * count for master, count in spare_count.items())
                level_leakage = sum(table[master] * count for master, count in standard.items() if master in wanted)
                write(f"  {corner}: standard cells {level_leakage * 1e6:,.2f} uW with spares, "
                      f"{(level_leakage - spare_leakage) * 1e6:,.2f} uW without, "
                      f"spares {spare_leakage * 1e6:,.3f} uW")
            write()

        # Give the verdict
        verdict = "FAIL" if problems else "PASS"
        write("Verdict: " + verdict)
        for problem in problems:
            write("  " + problem)
        if arguments.report:
            Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
            Path(arguments.report).write_text("\n".join(lines) + "\n")
        else:
            print("\n".join(lines))
        worst_text = "no spare cell to measure from"
        if worst_overall[2]:
            worst_text = (f"worst register {worst_overall[0]:.1f} um from {article(worst_overall[2])} "
                          f"(bound {bound:.1f} um)")
        say(f"{len(islands)} islands, {len(spares)} cells, {spare_area:,.1f} um2 "
            f"({100 * spare_area / total_area:.1f}% of {total_area:,.0f} um2), {worst_text}: {verdict}"
            f" ({time.monotonic() - start:.1f} s)")
        for problem in problems[:8]:
            say(f"  {problem}")
        if len(problems) > 8:
            say(f"  and {len(problems) - 8} more in the report")
        return 1 if problems else 0
    except (ReportError, OSError) as error:
        say(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
