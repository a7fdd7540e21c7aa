# Layout picture from GDS

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Drawn layers and colours
# Active and local interconnect exist only in logic and tap cells, not in fillers, so they show
# where the placed cells are. The routing metals and the supply grid would cover them and stay off.
CELL_LAYERS = ["11/0", "17/0"]
PARTITION_COLOURS = [0x9ab8d8, 0x3c6e9e]
OWN_COLOURS = [0x5cb85c, 0x0f5f0f]
OUTLINE_LAYER = "235/0"

# Bank layers, on a number that the kit does not use
BANK_LAYER = db.LayerInfo(1000, 0)
BANK_PIN_LAYER = db.LayerInfo(1000, 1)
BANK_COLOURS = [0xe8a030, 0xc07818]
BANK_PIN_COLOUR = 0x6a3000

# Marked cells, drawn a few microns wide so that single cells show at this scale
MARK_LAYERS = [db.LayerInfo(1000, 2), db.LayerInfo(1000, 3), db.LayerInfo(1000, 4)]
MARK_COLOURS = [[0xe0201c, 0x900000], [0x7a2fb0, 0x3c1060], [0x10b8c8, 0x086070]]
MARK_MIN_UM = 3.0


def fail(message):
    print(f"gds_picture: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_macro(lef_path):
    with open(lef_path) as lef:
        text = lef.read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        fail(f"no MACRO in {lef_path}")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        fail(f"no SIZE for {name} in {lef_path}")
    pins = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
            pins.append(db.DBox(*[float(value) for value in rect.groups()]))
    return name, float(size.group(1)), float(size.group(2)), pins


def add_layer(view, source, fill, frame, stipple=0, width=1):
    node = lay.LayerPropertiesNode()
    node.width = width
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = stipple
    view.insert_layer(view.end_layers(), node)


parser = argparse.ArgumentParser(description="Draw a routed level with its SRAM banks.")
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True, help="abstract of the SRAM macro")
parser.add_argument("--top", required=True, help="expected top cell")
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--def", dest="def_file", help="DEF whose components --mark picks")
parser.add_argument("--mark", action="append", default=[],
                    help="regular expression of instance names to draw in red, a second one in purple")
parser.add_argument("--window", help="draw only this box, X0,Y0,X1,Y1 in um")
parser.add_argument("--mark-size", type=float, default=MARK_MIN_UM,
                    help="least width and height of a marked instance's box, in um")
args = parser.parse_args()
if bool(args.def_file) != bool(args.mark):
    fail("--def and --mark go together")

for path in (args.gds, args.lef) + ((args.def_file,) if args.def_file else ()):
    if not os.path.isfile(path):
        fail(f"missing input {path}")

# Read the layout and the macro abstract
print(f"gds_picture: reading {args.gds}")
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None or top.parent_cells() != 0:
    fail(f"{args.gds} has no top cell {args.top}")
macro_name, macro_width, macro_height, macro_pins = read_macro(args.lef)

# Draw the abstract into the empty macro cell
# The kit has no layout for the SRAM, so its cell in the GDS is empty and every placement of it
# is drawn from the abstract.
macro = layout.cell(macro_name)
if macro is None:
    fail(f"{args.gds} has no cell {macro_name}")
bank_layer = layout.layer(BANK_LAYER)
bank_pin_layer = layout.layer(BANK_PIN_LAYER)
body = db.DBox(0, 0, macro_width, macro_height)
macro.shapes(bank_layer).insert(body)

# Widen the pins to the body's pin strip, because pins of 24 nm vanish at this scale
for pin in macro_pins:
    macro.shapes(bank_pin_layer).insert(pin.enlarged(0.4, 0.4) & body)

# Count the banks under the top
banks = db.RecursiveInstanceIterator(layout, top)
banks.targets = [macro.cell_index()]
count = 0
while not banks.at_end():
    box = banks.dtrans() * banks.inst_dtrans() * body
    print(f"gds_picture: bank {count} at {box}")
    count += 1
    banks.next()
if count == 0:
    fail(f"no {macro_name} under {args.top}")

# Mark the chosen instances from the DEF's placement, each expression in a colour of its own
marked = []
if args.mark:
    if len(args.mark) > len(MARK_LAYERS):
        fail(f"at most {len(MARK_LAYERS)} --mark expressions")
    with open(args.def_file) as stream:
        text = stream.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        fail(f"no UNITS or COMPONENTS in {args.def_file}")
    scale = float(units.group(1))
    entries = section.group(1).split(";")
    for expression, layer_info in zip(args.mark, MARK_LAYERS):
        pattern = re.compile(expression)
        mark_layer = layout.layer(layer_info)
        count_marked = 0
        for entry in entries:
            found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
            if not found or not pattern.search(found.group(1).replace("\\", "")):
                continue
            cell = layout.cell(found.group(2))
            size = cell.dbbox() if cell is not None else db.DBox(0, 0, 0, 0)
            x, y = int(found.group(3)) / scale, int(found.group(4)) / scale
            grow_x = max(0.0, (args.mark_size - size.width()) / 2)
            grow_y = max(0.0, (args.mark_size - size.height()) / 2)
            top.shapes(mark_layer).insert(db.DBox(x, y, x + size.width(), y + size.height()).enlarged(grow_x, grow_y))
            count_marked += 1
        if count_marked == 0:
            fail(f"no instance of {args.def_file} matches {expression}")
        print(f"gds_picture: {count_marked} instances marked by {expression}")
        marked.append(layer_info)

# Set up the view
view = lay.LayoutView()
for name, value in [("background-color", "#ffffff"), ("grid-visible", "false"),
                    ("text-visible", "false"), ("drop-small-cells", "false"),
                    ("drawing-workers", "2")]:
    view.set_config(name, value)
view.show_layout(layout, False)
view.active_cellview().cell = top
view.clear_layers()

# Colour the cells of partitions apart from the level's own cells
# The own cells sit one level below the top, and a partition's cells one level further down.
partitions = [layout.cell(index) for index in top.each_child_cell()]
partitions = [cell.name for cell in partitions if cell.child_instances() > 0]
for source, colour in zip(CELL_LAYERS, PARTITION_COLOURS):
    add_layer(view, f"{source} #2.." if partitions else source, colour, colour)
if partitions:
    print(f"gds_picture: partitions {' '.join(partitions)}")
    for source, colour in zip(CELL_LAYERS, OWN_COLOURS):
        add_layer(view, f"{source} #..2", colour, colour)
add_layer(view, OUTLINE_LAYER, 0x000000, 0x404040, 1, 3)
add_layer(view, str(BANK_LAYER), *BANK_COLOURS)
add_layer(view, str(BANK_PIN_LAYER), BANK_PIN_COLOUR, BANK_PIN_COLOUR, 0, 3)
for layer_info, colours in zip(marked, MARK_COLOURS):
    add_layer(view, str(layer_info), *colours)
view.max_hier()

# Save the picture with a small margin, oversampled three times
margin = 0.01 * top.dbbox().width()
box = top.dbbox().enlarged(margin, margin)
if args.window:
    try:
        x0, y0, x1, y1 = (float(value) for value in args.window.split(","))
    except ValueError:
        fail(f"--window {args.window} is not X0,Y0,X1,Y1")
    if x0 >= x1 or y0 >= y1:
        fail(f"--window {args.window} is empty")
    box = db.DBox(x0, y0, x1, y1)
height = round(args.width * box.height() / box.width())
if os.path.exists(args.output):
    os.remove(args.output)
view.save_image_with_options(args.output, args.width, height, 1, 3, 0, box, False)
if not os.path.isfile(args.output):
    fail(f"no picture written to {args.output}")
print(f"gds_picture: {count} banks of {macro_name} in {args.top}, {args.width} x {height} px in {args.output}")
