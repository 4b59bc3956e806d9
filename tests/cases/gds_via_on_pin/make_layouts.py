"""Small layouts for the GDS comparison: a cell pin on M1, the same with a V1
via landing inside the pin, the same with the via's M1 jutting out of the
pin, and the pass with a wire added on M7, on M8 or on a layer that the kit
does not name.

Usage: make_layouts.py LYT FOLDER
"""

import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
from gds_compare import kit_layers  # noqa: E402


def number(names, wanted):
    for key, name in sorted(names.items()):
        if name == wanted and key[1] == 0:
            return key
    sys.exit(f"make_layouts: no drawing layer {wanted} in the kit's map")


def write(path, names, via_m1=None, extra=None):
    layout = db.Layout()
    layout.dbu = 0.00025
    layers = {name: layout.layer(*number(names, name)) for name in ("M1", "V1", "M2")}
    cell = layout.create_cell("PIN_CELL")
    cell.shapes(layers["M1"]).insert(db.Box(0, 0, 72, 800))
    top = layout.create_cell("top")
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(1000, 1000))))
    top.shapes(layers["M2"]).insert(db.Box(0, 3000, 4000, 3072))

    # The via sits in the top cell, as the routing's vias do.
    if via_m1 is not None:
        via = layout.create_cell("VIA_M1_M2")
        via.shapes(layers["M1"]).insert(via_m1)
        via.shapes(layers["V1"]).insert(db.Box(0, 0, 72, 72))
        via.shapes(layers["M2"]).insert(db.Box(-40, 0, 112, 72))
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Point(1000, 1300))))
        top.shapes(layers["M2"]).insert(db.Box(960, 1300, 4000, 1372))
    if extra is not None:
        top.shapes(layout.layer(*extra)).insert(db.Box(0, 4000, 4000, 4160))
    layout.write(path)


def main():
    lyt, folder = sys.argv[1:3]
    names, _ = kit_layers(lyt)
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "start.gds"), names)
    write(os.path.join(folder, "via.gds"), names, db.Box(0, 0, 72, 72))
    write(os.path.join(folder, "jog.gds"), names, db.Box(0, 0, 200, 72))
    write(os.path.join(folder, "m7.gds"), names, db.Box(0, 0, 72, 72), number(names, "M7"))
    write(os.path.join(folder, "m8.gds"), names, db.Box(0, 0, 72, 72), number(names, "M8"))
    stray = next((layer, 0) for layer in range(1, 256) if (layer, 0) not in names)
    write(os.path.join(folder, "stray.gds"), names, db.Box(0, 0, 72, 72), stray)
    print(f"make_layouts: start, via, jog, m7, m8 and stray (layer {stray[0]}/0) in {folder}")


if __name__ == "__main__":
    main()
