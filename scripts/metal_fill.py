"""Adds Metal1 to Metal5 fill between the wires, dense enough for the logic area.

Run in KLayout's batch mode:

    klayout -zz -rd gds_in=GDS -rd gds_out=GDS -rd threads=4 -r scripts/metal_fill.py

The kit's fill script lays squares of 1 um at a 2.5 um pitch, 1.5 to 2 um from the wires, which left
the 800 um windows over the logic at 17 to 24 % on Metal2 to Metal5, under the kit's 25 % (MFil.h).
This script fills the free area inside the seal ring first with squares of 2 um, then what is left
with squares of 1 um. Squares of 3 um took Metal5 to 59.7 % over the die, against the kit's 60 %
(Mn.k). It runs before the kit's script fills the top metals.
"""
# pylint: disable=undefined-variable
import sys
import time

import pya

LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
FILL_DATATYPE = 22
DATATYPES = (0, 2, 22)
EDGE_SEAL = (39, 0)
GRID = 0.005
SQUARES = (2.0, 1.0)
TILE = 200.0

# Each square keeps 0.305 um to the edge of its cell box and the free area keeps 0.14 um to any metal.
# The fill places each run of squares where it fits best, off the drawing grid, and the snap to the
# grid then moves it by up to 2 nm. The margins hold MFil.b (0.6 um between squares) and MFil.c
# (0.42 um to metal) after that move.
MARGIN = 0.305
CLEARANCE = 0.14

layout = pya.Layout()
layout.read(gds_in)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def snap(value):
    return grid * int(round(value / grid))


grid = um(GRID)

seal_layer = layout.find_layer(*EDGE_SEAL)
if seal_layer is None:
    sys.exit("metal fill: the layout has no seal ring")
inside = pya.Region(top.begin_shapes_rec(seal_layer)).merged().holes()
if inside.is_empty():
    sys.exit("metal fill: the seal ring encloses no area")

for name, number in LAYERS.items():
    start = time.time()

    # free area
    layers = [index for index in (layout.find_layer(number, datatype) for datatype in DATATYPES)
              if index is not None]
    free = pya.Region()
    tiles = pya.TilingProcessor()
    tiles.input("metal", pya.RecursiveShapeIterator(layout, top, layers))
    tiles.input("inside", inside)
    tiles.output("free", free)
    tiles.dbu = dbu
    tiles.tile_size(TILE, TILE)
    tiles.tile_origin(0, 0)
    tiles.tile_border(2 * CLEARANCE, 2 * CLEARANCE)
    tiles.threads = int(threads)
    tiles.var("clearance", um(CLEARANCE))
    tiles.queue("_output(free, (inside & _tile) - metal.sized(clearance))")
    tiles.execute(f"free {name}")

    # squares, largest first
    fill = layout.create_cell(f"{name.lower()}_fill")
    for size in SQUARES:
        cell = layout.create_cell(f"{name.lower()}_fill_{size:g}um")
        cell.shapes(layout.layer(number, FILL_DATATYPE)).insert(
            pya.Box(um(MARGIN), um(MARGIN), um(MARGIN + size), um(MARGIN + size)))
        left = pya.Region()
        box = pya.Box(0, 0, um(size + 2 * MARGIN), um(size + 2 * MARGIN))
        fill.fill_region(free, cell.cell_index(), box, None, left, pya.Vector(), None, pya.Box())
        free = left

    # snap to the drawing grid
    arrays = [instance.cell_inst for instance in fill.each_inst()]
    fill.clear_insts()
    for array in arrays:
        array.trans = pya.Trans(snap(array.trans.disp.x), snap(array.trans.disp.y))
        fill.insert(array)
    top.insert(pya.CellInstArray(fill.cell_index(), pya.Trans()))

    placed = sum(array.size() for array in arrays)
    print(f"metal fill: {placed} squares on {name} ({time.time() - start:.0f} s)", flush=True)

layout.write(gds_out)
