"""Adds Activ and GatPoly fill to a GDS file in tiles, for the kit's density rules.

Run in KLayout's batch mode:

    klayout -zz -rd gds_in=GDS -rd gds_out=GDS -rd poly_share=0.5 -r scripts/active_fill.py

The fill stays inside the seal ring and keeps clear of the outline of every cell that the top cell
places, so no fill shape lies over a device. The seal ring's Activ and pSD reach its inner edge, so
the inside is shrunk by the same clearance as the cells. The free area is cut into square tiles that
take either Activ squares or GatPoly bars, never both, so the two kinds keep their spacing to each
other without a check of their own. poly_share is the part of the tiles that take GatPoly.
"""
# pylint: disable=undefined-variable
import sys

import pya

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
GRID = 0.005
# Activ, GatPoly, Cont, nSD, pSD, NWell, PWell, TRANS, SalBlock and Passiv
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (31, 0), (46, 0), (26, 0), (28, 0), (9, 0)]

# Spacing from fill to the devices of a cell or of the seal ring (AFil.c, AFil.d, GFil.d, GFil.e),
# rounded up.
CELL_CLEARANCE = 1.1
TILE = 20.0
TILE_MARGIN = 0.55

# Activ squares of 3.4 um on a 5 um pitch, and GatPoly bars of 5 x 1.4 um spaced 0.8 um; each pattern
# keeps half its spacing to the edge of its cell box.
ACTIV_BOX = (5.0, 5.0)
ACTIV_SHAPE = (0.8, 0.8, 4.2, 4.2)
GATPOLY_BOX = (5.8, 2.2)
GATPOLY_SHAPE = (0.4, 0.4, 5.4, 1.8)

layout = pya.Layout()
layout.read(gds_in)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def snap(value):
    return grid * int(round(value / grid))


grid = um(GRID)


# inside of the seal ring
seal_layer = layout.find_layer(*EDGE_SEAL)
if seal_layer is None:
    sys.exit("active fill: the layout has no seal ring")
seal = pya.Region(top.begin_shapes_rec(seal_layer)).merged()
inside = seal.holes()
if inside.is_empty():
    sys.exit("active fill: the seal ring encloses no area")

# Outlines of the cells with devices or a pad opening. Vias and metal fill have none, and the seal ring
# is left to its inside.
device_layers = [layout.find_layer(*layer) for layer in DEVICE_LAYERS]
device_layers = [layer for layer in device_layers if layer is not None]
keep_out = pya.Region()
for instance in top.each_inst():
    cell = instance.cell
    if not cell.bbox_per_layer(seal_layer).empty():
        continue
    if any(not cell.bbox_per_layer(layer).empty() for layer in device_layers):
        keep_out.insert(instance.bbox())
keep_out.merge()
keep_out.size(um(CELL_CLEARANCE))
free = inside.sized(-um(CELL_CLEARANCE)) - keep_out

# tiles
box = inside.bbox()
tiles_activ = pya.Region()
tiles_poly = pya.Region()
step = um(TILE)
columns = box.width() // step + 1
rows = box.height() // step + 1
share = float(poly_share)
for column in range(columns):
    for row in range(rows):
        tile = pya.Box(box.left + column * step, box.bottom + row * step,
                       box.left + (column + 1) * step, box.bottom + (row + 1) * step)
        # spread the GatPoly tiles evenly, share of every run of tiles along a diagonal
        index = (column + 2 * row) % 10
        if index < round(10 * share):
            tiles_poly.insert(tile)
        else:
            tiles_activ.insert(tile)
tiles_activ.size(-um(TILE_MARGIN))
tiles_poly.size(-um(TILE_MARGIN))


def pattern_cell(name, layer, shape):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(*layer)).insert(pya.Box(*[um(value) for value in shape]))
    return cell


activ_cell = pattern_cell("active_fill_square", ACTIV_FILL, ACTIV_SHAPE)
poly_cell = pattern_cell("gatpoly_fill_bar", GATPOLY_FILL, GATPOLY_SHAPE)
# The fill places each run of shapes where it fits best, off the drawing grid, so every run is
# snapped to the grid afterwards. The move of up to 2 nm is far inside the margins above.
for cell, zone, (width, height) in ((activ_cell, free & tiles_activ, ACTIV_BOX),
                                    (poly_cell, free & tiles_poly, GATPOLY_BOX)):
    fill = layout.create_cell(f"{cell.name}s")
    fill_box = pya.Box(0, 0, um(width), um(height))
    fill.fill_region(zone, cell.cell_index(), fill_box, None)
    arrays = [instance.cell_inst for instance in fill.each_inst()]
    fill.clear_insts()
    for array in arrays:
        array.trans = pya.Trans(snap(array.trans.disp.x), snap(array.trans.disp.y))
        fill.insert(array)
    top.insert(pya.CellInstArray(fill.cell_index(), pya.Trans()))
    placed = sum(array.size() for array in arrays)
    print(f"active fill: {placed} {cell.name} cells over {zone.area() * dbu * dbu / 1e6:.3f} mm2")

# no time stamps, so that a rebuild from the same database gives the same file and checksum
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_out, options)
