# ============================================================================
# eco1_picture.py
# Picture of ECO 1: the die, the macros and the cells that the ECO added
# ============================================================================
# Run as: klayout -zz -rd csv=build/eco1/flow/eco1_cells.csv -rd png=runs/eco1-cells.png -r scripts/eco1_picture.py
# Each added cell is drawn as a 12 um square at its place, so that the
# cells of a few um show at the die's scale.
import csv as csv_module

import pya

source = globals().get("csv", "build/eco1/flow/eco1_cells.csv")
target = globals().get("png", "runs/eco1-cells.png")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco1")
layers = {kind: layout.layer(number, 0) for kind, number in (("die", 1), ("macro", 2), ("cell", 3))}
counts = {"die": 0, "macro": 0, "cell": 0}
with open(source) as handle:
    for row in csv_module.DictReader(handle):
        kind = row["kind"]
        if kind not in layers:
            raise SystemExit(f"eco1_picture: unknown kind {kind}")
        x0, y0, x1, y1 = (float(row[k]) for k in ("x0", "y0", "x1", "y1"))
        if kind == "cell":
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            x0, y0, x1, y1 = cx - 6, cy - 6, cx + 6, cy + 6
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))
        counts[kind] += 1
if counts["die"] != 1 or counts["cell"] == 0:
    raise SystemExit(f"eco1_picture: {counts} in {source}")

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "eco1"
for kind, colour, fill in (("die", 0x000000, False), ("macro", 0x4060c0, True), ("cell", 0xe02020, True)):
    props = pya.LayerPropertiesNode()
    props.source = f"{list(layers).index(kind) + 1}/0@{index + 1}"
    props.frame_color = colour
    props.fill_color = colour
    props.dither_pattern = 0 if fill else 1
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(target, 900, 620)
print(f"Wrote {target}: {counts['macro']} macros, {counts['cell']} added cells")
