"""Writes the two small layouts that the GDS antenna check is tried on.

clean.gds: one sg13g2_inv_1 alone, which the check passes.
plate.gds: the same inverter with a 100 um2 Metal1 plate on its input A and nothing else on
that net, a cumulative Metal1 ratio of about 415 against the limit of 200, which it fails.

Run with the Python that has the klayout module: make_gds.py OUT_DIR
"""
import os
import sys

import klayout.db as kdb

STDCELL_GDS = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
METAL1 = (8, 0)
# The input pin A of sg13g2_inv_1, from the kit's LEF, in um.
PIN_A = (0.31, 1.52, 0.625, 1.85)


def write(out_dir, name, plate):
    layout = kdb.Layout()
    layout.read(STDCELL_GDS)
    inverter = layout.cell("sg13g2_inv_1")
    top = layout.create_cell(name)
    top.insert(kdb.DCellInstArray(inverter.cell_index(), kdb.DTrans()))
    if plate:
        metal1 = layout.layer(*METAL1)
        x0, y0, x1, y1 = PIN_A
        # A strip from the pin out of the cell's west side, then the plate clear of its rails.
        top.shapes(metal1).insert(kdb.DBox(-2.0, y0, x1, y1))
        top.shapes(metal1).insert(kdb.DBox(-12.0, -3.3, -2.0, 6.7))
    options = kdb.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(os.path.join(out_dir, name + ".gds"), options)


def main():
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    write(out_dir, "clean", plate=False)
    write(out_dir, "plate", plate=True)


if __name__ == "__main__":
    main()
