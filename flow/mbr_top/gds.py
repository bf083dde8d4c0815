import os
import sys

import pya


# KLayout ends a script that raises SystemExit with status 0, so a fault exits by hand
def fail(message):
    print(f"gds.py: {message}", file=sys.stderr)
    sys.exit(1)

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
# the reader counts relative paths from the DEF's folder
chan_lef = os.path.abspath(chan_lef)
chan_gds = os.path.abspath(chan_gds)
flavors = ["R", "L", "SL"]

# the platform's technology and layer map, with every LEF named in full because the
# technology file counts its own paths from the DEF's folder
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors]
    + [chan_lef, os.path.join(platform, "lef", "fakeregfile_128x64.lef")]
)
lefdef.read_lef_with_def = False

# cells stay instances of the library's own layouts, never their LEF abstracts
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in flavors]

layout = pya.Layout()
layout.read(def_file, options)

# The partition's layout goes into its cell here rather than through the reader, which would
# take in a second copy of every library cell that the partition uses. Its library cells are
# the ones the top already holds; the rest are copied once.
chan = pya.Layout()
chan.read(chan_gds)
if chan.dbu != layout.dbu:
    fail(f"partition database unit {chan.dbu} against {layout.dbu}")
layers = pya.LayerMapping()
layers.create_full(layout, chan)


def import_cell(source, target=None):
    if target is None:
        if layout.has_cell(source.name):
            return layout.cell(source.name)
        target = layout.create_cell(source.name)
    for source_layer, target_layer in layers.table().items():
        target.shapes(target_layer).insert(source.shapes(source_layer))
    for instance in source.each_inst():
        child = import_cell(chan.cell(instance.cell_index))
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        target.insert(array)
    return target


placeholder = layout.cell("mbr_chan")
if placeholder is None or not placeholder.is_empty():
    fail("the partition's cell is missing or not empty after the DEF")
import_cell(chan.cell("mbr_chan"), placeholder)

top = layout.top_cells()
if len(top) != 1 or top[0].name != "mbr_top":
    fail(f"expected one top cell mbr_top, found {[cell.name for cell in top]}")

# the kit's register file has no layout; sign-off takes it as a black box
empty = [
    cell.name
    for cell in layout.each_cell()
    if cell.is_empty() and cell.cell_index() != top[0].cell_index() and cell.name != "fakeregfile_128x64"
]
if empty:
    fail(f"cells without a layout: {' '.join(sorted(empty)[:20])}")

names = [cell.name for cell in layout.each_cell()]
renamed = [name for name in names if "$" in name]
if renamed:
    fail(f"cells read twice under new names: {' '.join(sorted(renamed)[:20])}")

# no time stamps, so that the same layout gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
