import glob
import os
import re

import pya

# TECHNOLOGY
# The platform's technology file gives the layer map and reader options. Its
# LEF paths are relative and would be resolved from the DEF's folder, so the
# LEF views are named here with full paths.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [os.path.join(lef_dir, name + ".lef") for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64")]

# DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell("cdlr")
if top is None:
    raise RuntimeError("no cell cdlr in " + def_file)

# CELL LAYOUTS
# Every cell but the top and the vias is emptied and then filled from the
# kit's GDS. The kit ships no layout of the fakerams, so they stay empty, as
# in the stock flow, and are black boxes to the layout checks.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    layout.read(os.path.join(platform, "gds", gds))

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell("cdlr").copy_tree(top)

empty = [cell.name for cell in stream.each_cell() if cell.is_empty() and not re.match(r"fakeram", cell.name)]
orphans = [cell.name for cell in stream.each_cell() if cell.name != "cdlr" and cell.parent_cells() == 0]
if empty or orphans:
    raise RuntimeError("cells without layout: %s; cells outside the top: %s" % (empty, orphans))

stream.write(gds_file)
print("gds", gds_file, "cells", stream.cells())
