# GDS mask comparison

import argparse
import multiprocessing
import os
import re
import sys
import time
from collections import Counter

import klayout.db as db

DIFFERENCE = 1
READ_ERROR = 2


class ReadError(Exception):
    pass


def progress(message):
    print(f"mask diff: {message}", flush=True)


# Layer maps
# A Cadence layer map gives a name, a purpose, a GDS layer and a datatype on each line, and a
# KLayout technology file gives NAME.PURPOSE : LAYER/DATATYPE inside layer_map(). The first map
# that names a number gives its name, so later maps only add numbers that earlier ones leave out.
def read_layer_map(path, names):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(f"cannot read layer map {path}: {error.strerror}")
    entries = []
    if "<layer-map>" in text:
        for body in re.findall(r"<layer-map>\s*layer_map\((.*?)\)\s*</layer-map>", text, re.S):
            for entry in re.findall(r"'([^']*)'", body):
                match = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", entry)
                if not match:
                    raise ReadError(f"{path}: unparsed layer map entry '{entry}'")
                name, _, purpose = match.group(1).partition(".")
                entries.append((int(match.group(2)), int(match.group(3)), name, purpose))
    else:
        for number, line in enumerate(text.splitlines(), 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                raise ReadError(f"{path}:{number}: unparsed line '{line.strip()}'")
            entries.append((int(fields[2]), int(fields[3]), fields[0], fields[1]))
    if not entries:
        raise ReadError(f"{path}: no layers found")
    for layer, datatype, name, purpose in entries:
        names.setdefault((layer, datatype), (name, purpose))


def add_extra_layer(text, names):
    match = re.fullmatch(r"([^=\s]+)=(\d+)/(\d+)", text)
    if not match:
        raise ReadError(f"extra layer '{text}' is not NAME=LAYER/DATATYPE")
    name, _, purpose = match.group(1).partition(".")
    key = (int(match.group(2)), int(match.group(3)))
    if key in names:
        raise ReadError(f"extra layer {text}: {key[0]}/{key[1]} is already {label(names[key])}")
    names[key] = (name, purpose)


def label(name):
    return " ".join(part for part in name if part)


def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise ReadError(f"no file {path}")
    start = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ReadError(f"cannot read {path}: {error}")
    if not layout.has_cell(top_name):
        raise ReadError(f"{path} holds no cell {top_name}")
    progress(f"read {path}: {layout.cells()} cells in {time.time() - start:.1f} s")
    return layout


# Flattened layer comparison
# Each job forks from the process that read both files, so the layouts are shared and never
# copied. A job keeps one deep shape store for all its layers, since building the hierarchy of a
# million instances costs more than most single layers do.
shared = {}


def compare_layer(key):
    start = time.time()
    if "store" not in shared:
        shared["store"] = db.DeepShapeStore()
        shared["store"].threads = 1
    regions = []
    for layout in (shared["old"], shared["new"]):
        top = layout.cell(shared["top"])
        regions.append(db.Region(top.begin_shapes_rec(layout.find_layer(*key)), shared["store"]))
    difference = regions[0] ^ regions[1]
    dbu = shared["old"].dbu
    area = difference.area() * dbu * dbu
    polygons = difference.count()
    box = difference.bbox().to_dtype(dbu) if polygons else None
    return key, area, polygons, box, time.time() - start


def compare_layers(keys, jobs, names):
    results = {}

    def note(result):
        key, area, polygons, box, seconds = result
        results[key] = result
        state = f"differs by {area:.6f} um2 in {polygons} polygons" if polygons else "same"
        progress(f"{label(names[key])} {key[0]}/{key[1]}: {state} ({seconds:.1f} s)")

    if jobs == 1:
        for key in keys:
            note(compare_layer(key))
    else:
        with multiprocessing.get_context("fork").Pool(jobs) as pool:
            for result in pool.imap_unordered(compare_layer, keys):
                note(result)
    return results


# Cell comparison
# A cell's own shapes are compared by XOR on each layer, its texts by string and placement, and
# its instances by cell name and placement, so that no cell other than the top is flattened.
def texts(shapes):
    return sorted((shape.text_string, str(shape.text_trans)) for shape in shapes.each(db.Shapes.STexts))


def placements(layout, cell):
    placed = []
    for instance in cell.each_inst():
        array = instance.cell_inst
        where = str(array.cplx_trans) if array.is_complex() else str(array.trans)
        placed.append((layout.cell(array.cell_index).name, where, array.na, array.nb, str(array.a), str(array.b)))
    return sorted(placed)


def compare_cell(old, new, name, keys, names):
    old_cell = old.cell(name)
    new_cell = new.cell(name)
    reasons = []
    if placements(old, old_cell) != placements(new, new_cell):
        reasons.append("instances")
    for key in keys:
        old_shapes = old_cell.shapes(old.find_layer(*key))
        new_shapes = new_cell.shapes(new.find_layer(*key))
        if old_shapes.is_empty() and new_shapes.is_empty():
            continue
        if texts(old_shapes) != texts(new_shapes):
            reasons.append(f"texts on {label(names[key])}")
        if not (db.Region(old_shapes) ^ db.Region(new_shapes)).is_empty():
            reasons.append(f"shapes on {label(names[key])}")
    return reasons


def layers_under(layout, cell, keys):
    return [key for key in keys if not cell.bbox(layout.find_layer(*key)).empty()]


def compare(arguments):
    started = time.time()
    errors = []
    lines = []
    failures = []
    changed = []
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        if os.path.exists(arguments.report):
            os.remove(arguments.report)

    def finish(status):
        for error in errors:
            lines.append(f"mask diff: ERROR {error}")
        if errors:
            lines.append("mask diff: FAIL, the comparison could not run")
        elif failures:
            lines.append(f"mask diff: FAIL, {arguments.new} differs from {arguments.old} outside the "
                         f"allowed layers or in a cell other than {arguments.top}")
        elif changed:
            lines.append(f"mask diff: PASS, {arguments.new} differs from {arguments.old} only on "
                         f"{' '.join(changed)} of {arguments.top}")
        else:
            lines.append(f"mask diff: PASS, {arguments.new} has every layer and cell of {arguments.old}")
        lines.append(f"mask diff: finished in {time.time() - started:.0f} s")
        text = "\n".join(lines) + "\n"
        for line in lines:
            if line.startswith("mask diff: "):
                print(line, flush=True)
        if arguments.report:
            with open(arguments.report, "w") as report:
                report.write(text)
            print(f"mask diff: report in {arguments.report}", flush=True)
        sys.exit(status)

    # Read the layer maps
    names = {}
    try:
        for path in arguments.layer_map:
            read_layer_map(path, names)
        for text in arguments.extra_layer:
            add_extra_layer(text, names)
    except ReadError as error:
        errors.append(str(error))
        finish(READ_ERROR)
    known = {name for name, _ in names.values()}
    allowed = set(arguments.allowed)
    for name in sorted(allowed - known):
        errors.append(f"allowed layer {name} is in no layer map")
    if errors:
        finish(READ_ERROR)
    progress(f"{len(names)} layer numbers named by {len(arguments.layer_map)} maps")

    # Read both files
    layouts = []
    for path in (arguments.old, arguments.new):
        try:
            layouts.append(read_gds(path, arguments.top))
        except ReadError as error:
            errors.append(str(error))
    if errors:
        finish(READ_ERROR)
    old, new = layouts
    if abs(old.dbu - new.dbu) > 1e-12:
        errors.append(f"database units differ: {old.dbu} um against {new.dbu} um")
    for name in arguments.cell:
        for path, layout in ((arguments.old, old), (arguments.new, new)):
            if not layout.has_cell(name):
                errors.append(f"{path} holds no cell {name}")

    # Check every layer against the maps
    keys = set()
    for path, layout in ((arguments.old, old), (arguments.new, new)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            key = (info.layer, info.datatype)
            keys.add(key)
            if key not in names:
                errors.append(f"{path} has layer {key[0]}/{key[1]}, which no layer map names")
    if errors:
        finish(READ_ERROR)
    keys = sorted(keys)
    for layout in (old, new):
        for key in keys:
            layout.layer(*key)

    # XOR each layer of the flattened top
    progress(f"comparing {len(keys)} layers of {arguments.top} with {arguments.jobs} jobs")
    shared.update(old=old, new=new, top=arguments.top)
    results = compare_layers(keys, arguments.jobs, names)

    # Compare the top's own texts
    text_changes = {}
    for key in keys:
        old_texts = Counter(texts(old.cell(arguments.top).shapes(old.find_layer(*key))))
        new_texts = Counter(texts(new.cell(arguments.top).shapes(new.find_layer(*key))))
        text_changes[key] = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())

    # Tabulate the layers
    lines.append(f"Layers of {arguments.top}, flattened")
    lines.append(f"  old: {arguments.old}")
    lines.append(f"  new: {arguments.new}")
    lines.append(f"  allowed to differ: {' '.join(arguments.allowed) if arguments.allowed else 'none'}")
    lines.append("  texts: those of the top itself, since the texts of other cells are compared with the cells")
    lines.append("")
    lines.append(f"{'layer':<24} {'gds':>7} {'xor um2':>12} {'polygons':>9} {'texts':>6}  {'allowed':<8} result")
    outside = []
    for key in keys:
        _, area, polygons, _, _ = results[key]
        name = names[key][0]
        permitted = name in allowed
        result = "same"
        if polygons or text_changes[key]:
            result = "differs" if permitted else "FAIL"
            if name not in changed:
                changed.append(name)
            if not permitted and name not in outside:
                outside.append(name)
        lines.append(f"{label(names[key]):<24} {f'{key[0]}/{key[1]}':>7} {area:>12.6f} {polygons:>9} "
                     f"{text_changes[key]:>6}  {'yes' if permitted else 'no':<8} {result}")
    lines.append("")
    for key in keys:
        box = results[key][3]
        if box:
            lines.append(f"  {label(names[key])} {key[0]}/{key[1]} differs within ({box.left:.3f}, "
                         f"{box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
    if lines[-1]:
        lines.append("")
    if outside:
        failures.append("layers")
        lines.append(f"mask diff: outside the allowed layers: {', '.join(outside)}")

    # Compare every cell by content
    progress("comparing cells by content")
    old_names = {cell.name for cell in old.each_cell()}
    new_names = {cell.name for cell in new.each_cell()}
    rows = [(arguments.top, "top, compared by layer above")]
    differing = []
    for name in sorted((old_names & new_names) - {arguments.top}):
        reasons = compare_cell(old, new, name, keys, names)
        if reasons:
            differing.append(name)
            rows.append((name, "FAIL, differs in " + ", ".join(reasons[:6])
                         + (f" and {len(reasons) - 6} more" if len(reasons) > 6 else "")))
        elif name in arguments.cell:
            rows.append((name, "same"))

    # A cell held by one file only passes when it draws on allowed layers alone, as a via that
    # the router adds or drops does.
    single = 0
    for path, layout, only in ((arguments.old, old, old_names - new_names),
                               (arguments.new, new, new_names - old_names)):
        for name in sorted(only):
            single += 1
            drawn = sorted({names[key][0] for key in layers_under(layout, layout.cell(name), keys)})
            beyond = [layer for layer in drawn if layer not in allowed]
            where = f"only in {path}"
            if beyond:
                differing.append(name)
                rows.append((name, f"FAIL, {where}, draws on {' '.join(beyond)}"))
            else:
                rows.append((name, f"{where}, draws on {' '.join(drawn) if drawn else 'no layer'}"))
    lines.append("Cells")
    lines.append(f"  held by both files: {len(old_names & new_names)}, differ: "
                 f"{sum(1 for name in differing if name in old_names & new_names)}")
    lines.append(f"  held by one file only: {single}")
    lines.append("")
    width = max(len(name) for name, _ in rows) + 2
    lines.append(f"{'cell':<{width}}result")
    for name, result in rows:
        lines.append(f"{name:<{width}}{result}")
    lines.append("")
    if differing:
        failures.append("cells")
        lines.append(f"mask diff: cells that differ: {', '.join(differing)}")
    for line in lines:
        if not line.startswith("mask diff: "):
            print(line)
    finish(DIFFERENCE if failures else 0)


# Fault copy
def read_site(path, site):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    body = re.search(rf"^SITE\s+{re.escape(site)}\s*$(.*?)^END\s+{re.escape(site)}\b", text, re.S | re.M)
    size = body and re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1))
    if not size:
        raise ReadError(f"no SIZE of site {site} in {path}")
    return float(size.group(1))


def move_cell(arguments):
    try:
        width = read_site(arguments.site_lef, arguments.site)
        layout = read_gds(arguments.gds, arguments.top)
    except ReadError as error:
        print(f"mask diff: ERROR {error}")
        sys.exit(READ_ERROR)
    top = layout.cell(arguments.top)
    pattern = re.compile(arguments.master)

    # Pick the lowest, then leftmost, instance of a matching cell in the top
    candidates = []
    for cell in layout.each_cell():
        if not pattern.search(cell.name):
            continue
        for parent in cell.each_parent_inst():
            if parent.parent_cell_index() == top.cell_index():
                instance = parent.child_inst()
                box = instance.bbox()
                candidates.append((box.bottom, box.left, cell.name, instance))
    if not candidates:
        print(f"mask diff: ERROR no instance of a cell matching '{arguments.master}' in {arguments.top}")
        sys.exit(READ_ERROR)
    bottom, left, name, instance = min(candidates, key=lambda candidate: candidate[:3])

    # Move it one site east and write the copy
    step = round(width / layout.dbu)
    instance.transform(db.Trans(step, 0))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    layout.write(arguments.out)
    progress(f"moved {name} at ({left * layout.dbu:.3f}, {bottom * layout.dbu:.3f}) um by {width} um east, "
             f"wrote {arguments.out}")


parser = argparse.ArgumentParser(description="Compare two merged GDS files layer by layer and cell by cell.")
commands = parser.add_subparsers(dest="command", required=True)

compare_parser = commands.add_parser(
    "compare", help="XOR each layer of the flattened top and compare every cell",
    epilog="The exit status is 0 when the files differ only on allowed layers of the top, 1 on any other "
    "difference, and 2 when a file, layer map, layer or required cell cannot be read.")
compare_parser.add_argument("--old", required=True, help="reference GDS")
compare_parser.add_argument("--new", required=True, help="revised GDS")
compare_parser.add_argument("--top", required=True, help="top cell")
compare_parser.add_argument("--layer-map", nargs="+", required=True, metavar="FILE",
                            help="Cadence layer map or KLayout technology file, first one first")
compare_parser.add_argument("--extra-layer", nargs="*", default=[], metavar="NAME=LAYER/DATATYPE",
                            help="layer that no map names")
compare_parser.add_argument("--allowed", nargs="*", default=[], metavar="NAME",
                            help="layer names that may differ in the top, every purpose included")
compare_parser.add_argument("--cell", nargs="*", default=[], metavar="NAME",
                            help="cells that both files must hold")
compare_parser.add_argument("--report", help="report file")
compare_parser.add_argument("--jobs", type=int, default=2, help="layers compared at once")

move_parser = commands.add_parser("move-cell", help="write a copy with one instance of the top moved by one site")
move_parser.add_argument("--gds", required=True)
move_parser.add_argument("--top", required=True)
move_parser.add_argument("--master", required=True, help="regular expression on the instance's cell name")
move_parser.add_argument("--site-lef", required=True, help="LEF that defines the site")
move_parser.add_argument("--site", required=True)
move_parser.add_argument("--out", required=True)

arguments = parser.parse_args()
if arguments.command == "compare":
    if arguments.jobs < 1:
        parser.error("--jobs must be 1 or more")
    compare(arguments)
else:
    move_cell(arguments)
