# klayout -zz -r gds_merge.py -rd def=FILE -rd out=FILE -rd tech=LYT -rd platform=DIR
import fnmatch
import glob
import os
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x64", "fakeregfile_128x64")]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file if "def_file" in globals() else globals()["def"], options)
top = layout.top_cell()

for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(gds)

# the fake macros have no layout, every other cell must have one
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.cell_index() != top.cell_index() and not fnmatch.fnmatch(cell.name, "fake*")]
if empty:
    print("cells without layout: " + " ".join(empty[:20]))
    sys.exit(1)

for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        cell.delete()

layout.write(out)
print("wrote " + out)
