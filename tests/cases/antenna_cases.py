# ============================================================================
# antenna_cases.py
# Small layouts for the strict antenna check
# ============================================================================

# Run with $PYTHON_EXE (klayout module): antenna_cases.py FOLDER writes
# FOLDER/{bare,diode_high,diode_low}.gds, each with top cell "top". An
# inverter input carries 60 um2 of Metal2 (ratio 248 against 200).
#   bare        no diode: both decks fail
#   diode_high  a diode joined to the Metal2 only through Metal3: the kit's
#               deck passes, the strict check must fail
#   diode_low   the same diode joined on Metal2: both pass

import os
import sys

import klayout.db as db

CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                     "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")

METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)

# Pin centres from the kit's abstracts, in um
INVERTER_A = (0.4675, 1.685)
DIODE_A    = (0.68, 2.38)
DIODE_X    = 20.0


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def via(cell, layout, layer, x, y):
    box(cell, layout, layer, x - 0.095, y - 0.095, x + 0.095, y + 0.095)


def build(kind, folder):
    kit = db.Layout()
    kit.read(CELLS)
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell("top")
    for name, x in (("sg13g2_inv_1", 0.0), ("sg13g2_antennanp", DIODE_X)):
        if kind == "bare" and name == "sg13g2_antennanp":
            continue
        target = layout.create_cell(name)
        target.copy_tree(kit.cell(name))
        top.insert(db.DCellInstArray(target.cell_index(), db.DTrans(x, 0.0)))

    # Inverter input with 60 um2 of Metal2 above it
    x, y = INVERTER_A
    via(top, layout, VIA1, x, y)
    box(top, layout, METAL2, x - 0.5, y - 0.2, x + 0.5, y + 59.8)

    # Diode pad, joined to the far end of the Metal2
    if kind != "bare":
        diode_x, diode_y = DIODE_A[0] + DIODE_X, DIODE_A[1]
        via(top, layout, VIA1, diode_x, diode_y)
        box(top, layout, METAL2, diode_x - 0.2, diode_y - 0.2, diode_x + 0.2, diode_y + 0.2)
        if kind == "diode_low":
            box(top, layout, METAL2, x - 0.5, diode_y - 0.2, diode_x + 0.2, diode_y + 0.2)
        else:
            far_y = y + 59.0
            via(top, layout, VIA2, diode_x, diode_y)
            box(top, layout, METAL2, diode_x - 0.2, diode_y - 0.2, diode_x + 0.2, far_y + 0.2)
            box(top, layout, METAL3, diode_x - 0.2, diode_y - 0.2, diode_x + 0.2, diode_y + 0.2)
            via(top, layout, VIA2, diode_x, far_y)
            via(top, layout, VIA2, x, far_y)
            box(top, layout, METAL3, x - 0.2, far_y - 0.2, diode_x + 0.2, far_y + 0.2)
    layout.write(os.path.join(folder, f"{kind}.gds"))


if __name__ == "__main__":
    os.makedirs(sys.argv[1], exist_ok=True)
    for kind in ("bare", "diode_high", "diode_low"):
        build(kind, sys.argv[1])
