import os
import sys

import pya


# KLayout ends a script that raises SystemExit with status 0, so a fault exits by hand
def fail(message):
    print(f"gds.py: {message}", file=sys.stderr)
    sys.exit(1)

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavors = ["R", "L", "SL"]

# the platform's technology and layer map, with the LEF files named in full because the
# technology file counts its own paths from the DEF's folder
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors
]
lefdef.read_lef_with_def = False

# cells stay instances of the library's own layouts, never their LEF abstracts
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in flavors]

layout = pya.Layout()
layout.read(def_file, options)

top = layout.top_cells()
if len(top) != 1 or top[0].name != "mbr_chan":
    fail(f"expected one top cell mbr_chan, found {[cell.name for cell in top]}")

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top[0].cell_index()]
if empty:
    fail(f"cells without a layout: {' '.join(sorted(empty)[:20])}")

# no time stamps, so that the same layout gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
