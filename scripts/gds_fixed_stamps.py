# GDS with fixed time stamps
import argparse
import os
import sys
import tempfile

import klayout.db as db

parser = argparse.ArgumentParser(
    description="Rewrite a GDS in place with fixed time stamps, keeping every cell and shape.")
parser.add_argument("gds", help="GDS file, rewritten in place")
parser.add_argument("--compare", metavar="GDS",
                    help="only compare the cells and shapes of GDS with those of the first file")
arguments = parser.parse_args()


# Compare two layouts cell by cell
# Each cell's own shapes are compared by an XOR on each layer, its texts by string and position,
# and its instances by cell name and placement, so the hierarchy is never flattened.
def instances(layout, cell):
    placed = []
    for instance in cell.each_inst():
        array = instance.cell_inst
        placed.append((layout.cell(array.cell_index).name, str(array.trans), array.size(),
                       str(array.a), str(array.b)))
    return sorted(placed)


def texts(shapes):
    return sorted((shape.text_string, str(shape.text_trans)) for shape in shapes.each(db.Shapes.STexts))


def compare(first_path, second_path):
    first = db.Layout()
    first.read(first_path)
    second = db.Layout()
    second.read(second_path)
    differences = []
    if first.dbu != second.dbu:
        differences.append(f"database unit {first.dbu} against {second.dbu}")
    first_names = {cell.name for cell in first.each_cell()}
    second_names = {cell.name for cell in second.each_cell()}
    for name in sorted(first_names ^ second_names):
        differences.append(f"cell {name} is in one file only")
    layers = {}
    for layout in (first, second):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = db.LayerInfo(info.layer, info.datatype)
    shapes = 0
    for name in sorted(first_names & second_names):
        first_cell = first.cell(name)
        second_cell = second.cell(name)
        if instances(first, first_cell) != instances(second, second_cell):
            differences.append(f"cell {name} places other instances")
        for key, info in sorted(layers.items()):
            first_index = first.find_layer(info)
            second_index = second.find_layer(info)
            first_shapes = first_cell.shapes(first_index) if first_index is not None else db.Shapes()
            second_shapes = second_cell.shapes(second_index) if second_index is not None else db.Shapes()
            shapes += first_shapes.size()
            if texts(first_shapes) != texts(second_shapes):
                differences.append(f"cell {name} has other texts on layer {key[0]}/{key[1]}")
            if not (db.Region(first_shapes) ^ db.Region(second_shapes)).is_empty():
                differences.append(f"cell {name} has other shapes on layer {key[0]}/{key[1]}")
    print(f"gds stamps: compared {len(first_names)} cells, {shapes} shapes of their own, "
          f"on {len(layers)} layers")
    return differences


if arguments.compare:
    differences = compare(arguments.gds, arguments.compare)
    for line in differences[:10]:
        print(f"gds stamps: {line}")
    if differences:
        print(f"gds stamps: FAIL, {arguments.compare} differs from {arguments.gds}")
        sys.exit(1)
    print(f"gds stamps: PASS, {arguments.compare} has the cells and shapes of {arguments.gds}")
    sys.exit(0)

# Write a copy without time stamps next to the original
layout = db.Layout()
layout.read(arguments.gds)
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
options.write_context_info = False
folder = os.path.dirname(os.path.abspath(arguments.gds))
handle, fixed = tempfile.mkstemp(suffix=".gds", dir=folder)
os.close(handle)
layout.write(fixed, options)
print(f"gds stamps: {arguments.gds}, {layout.cells()} cells written without time stamps")

# Check the copy against the original before it replaces it
differences = compare(arguments.gds, fixed)
if differences:
    for line in differences[:10]:
        print(f"gds stamps: {line}")
    os.remove(fixed)
    print(f"gds stamps: FAIL, the rewritten {arguments.gds} lost cells or shapes, original kept")
    sys.exit(1)
os.replace(fixed, arguments.gds)
print(f"gds stamps: PASS, {arguments.gds} rewritten with every cell and shape")
