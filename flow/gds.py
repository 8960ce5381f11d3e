# ============================================================================
# gds.py
# Final GDS stream and layout picture with KLayout
# ============================================================================
import os
import sys

import pya

build = globals().get("build", "build/flow")
design = "dcd_slice"
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
tech_dir = os.path.join(kit, "libs.tech", "klayout", "tech")
cell_dir = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
sram_dir = os.path.join(kit, "libs.ref", "sg13g2_sram")
srams = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
]

# ----------------------------------------------------------------------------
# Read the routed DEF with the kit's layer map
# ----------------------------------------------------------------------------

# LEF paths are given in full. Relative ones would count from the DEF's
# folder, and a missing LEF only warns and drops the signal vias.
tech = pya.Technology()
tech.load(os.path.join(tech_dir, "sg13g2.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(tech_dir, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [
    os.path.join(cell_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(cell_dir, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(sram_dir, "lef", name + ".lef") for name in srams]
for path in config.lef_files:
    if not os.path.isfile(path):
        sys.exit(f"missing LEF {path}")

layout = pya.Layout()
layout.read(os.path.join(build, "6_final.def"), options)
top_index = layout.cell(design).cell_index()

# Cell views from the DEF reader are only abstracts: empty them, keep vias
placed = set()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
        placed.add(cell.name)

# ----------------------------------------------------------------------------
# Merge the kit's cell and SRAM layouts
# ----------------------------------------------------------------------------

layout.read(os.path.join(cell_dir, "gds", "sg13g2_stdcell.gds"))
for name in srams:
    layout.read(os.path.join(sram_dir, "gds", name + ".gds"))

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

# Some of the kit's SRAM leaf cells are empty in its own GDS. Only the
# cells that the DEF places must have a layout.
errors = 0
for cell in result.each_cell():
    if cell.name in placed and cell.is_empty():
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"{errors} errors in the stream")

result.write(os.path.join(build, "6_final.gds"))
print(f"Wrote {build}/6_final.gds with {result.cells()} cells")

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# Drawn two levels deep: macros and cells as outlines with their top
# metal, which keeps the file small.
picture = globals().get("picture", "")
if picture:
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(os.path.join(build, "6_final.gds"), False)
    view.load_layer_props(os.path.join(tech_dir, "sg13g2.lyp"))
    view.max_hier_levels = 1
    view.zoom_fit()
    view.save_image(picture, 900, 600)
    print(f"Wrote {picture}")
