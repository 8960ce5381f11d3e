#!/usr/bin/env python3
# ============================================================================
# layout_picture.py
# Small PNG of a routed DEF for the README
# ============================================================================
# Run as: klayout -zz -rd def_file=FILE.def -rd png_file=runs/layout.png -r scripts/layout_picture.py
import glob
import os

import pya

pdk = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
lefs = [pdk + "/sg13g2_stdcell/lef/sg13g2_tech.lef", pdk + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
lefs += sorted(glob.glob(pdk + "/sg13g2_sram/lef/RM_IHPSG13_*.lef"))
def_file = globals().get("def_file", "build/flow/6_final.def")
png_file = globals().get("png_file", "runs/layout.png")

opt = pya.LoadLayoutOptions()
cfg = opt.lefdef_config
cfg.lef_files = lefs
cfg.read_lef_with_def = False
view = pya.LayoutView()
view.load_layout(def_file, opt, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png_file, 1000, 680)
