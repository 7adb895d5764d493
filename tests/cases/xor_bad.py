"""Writes a pair of small layouts whose Activ differs, for the base-layer XOR's bad case.

Run in KLayout's batch mode: klayout -zz -rd out=FOLDER -r tests/cases/xor_bad.py
The two files also differ on Metal1, which the comparison must not count.
"""
# pylint: disable=undefined-variable
import pya

for name, activ_x, metal_x in (("frozen", 0, 0), ("eco", 100, 300)):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("outwash_blm")
    top.shapes(layout.layer(1, 0)).insert(pya.Box(activ_x, 0, activ_x + 1000, 1000))
    top.shapes(layout.layer(8, 0)).insert(pya.Box(metal_x, 2000, metal_x + 1000, 3000))
    layout.write(f"{out}/{name}.gds")
