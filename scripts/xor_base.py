"""Compares the base layers of two GDS files, as a metal-only ECO must leave them.

Run in KLayout's batch mode:

    klayout -zz -rd frozen=GDS -rd eco=GDS -rd threads=4 -rd report=FILE -r scripts/xor_base.py

Every layer and datatype of either file is compared by XOR over the whole die, except the metals
from Metal1 up, their vias and their fill, which the ECO may change. Any difference fails.
"""
# pylint: disable=undefined-variable
import sys

import pya

# Metal1 to TopMetal2 and Via1 to TopVia2
METAL_LAYERS = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}
TILE = 500.0


def load(path):
    layout = pya.Layout()
    layout.read(path)
    if layout.top_cell() is None:
        sys.exit(f"xor: {path} has no top cell")
    return layout


def layer_keys(layout):
    return {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}


first = load(frozen)
second = load(eco)
if first.top_cell().name != second.top_cell().name:
    sys.exit(f"xor: top cells {first.top_cell().name} and {second.top_cell().name} differ")
if abs(first.dbu - second.dbu) > 1e-9:
    sys.exit("xor: the two files have different database units")

keys = sorted((layer_keys(first) | layer_keys(second)) - {key for key in layer_keys(first) | layer_keys(second)
                                                          if key[0] in METAL_LAYERS})
lines = []
failures = 0
for number, datatype in keys:
    shapes = []
    for layout in (first, second):
        index = layout.find_layer(number, datatype)
        if index is None:
            shapes.append(pya.RecursiveShapeIterator(layout, layout.top_cell(), []))
        else:
            shapes.append(pya.RecursiveShapeIterator(layout, layout.top_cell(), index))
    difference = pya.Region()
    tiles = pya.TilingProcessor()
    tiles.input("frozen", shapes[0])
    tiles.input("eco", shapes[1])
    tiles.output("difference", difference)
    tiles.dbu = first.dbu
    tiles.tile_size(TILE, TILE)
    tiles.threads = int(threads)
    tiles.queue("_output(difference, frozen ^ eco)")
    tiles.execute(f"xor {number}/{datatype}")
    count = difference.merged().count()
    lines.append(f"{number}/{datatype}: {count} differences")
    failures += count > 0

with open(report, "w") as output:
    output.write("\n".join(lines) + "\n")
if failures:
    print(f"check-eco-xor: FAIL, {failures} of {len(keys)} base layers differ (see {report})")
    sys.exit(1)
print(f"check-eco-xor: PASS, {len(keys)} base layers identical")
