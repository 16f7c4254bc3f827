# ackagg GDS: the final DEF streamed with the cells' own layouts
#
#   klayout -zz -r flow/gds.py -rd def_file=D -rd gds_file=G -rd platform=P -rd allow_empty=REGEX

import glob
import os
import re
import sys

import klayout.db as db

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The technology names its LEF relative to the DEF's folder, so every LEF is
# given here by its full path instead, or the signal vias would be lost.
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeregfile_128x64.lef",
)]
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell layouts
# Each cell's outline from the LEF is dropped and its own layout read in.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for cell_gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(cell_gds)

# Cells left empty must match allow_empty; the register file has no layout.
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name.startswith("VIA"):
        continue
    if cell.is_empty() and not re.fullmatch(allow_empty, cell.name):
        empty.append(cell.name)
if empty:
    print("gds: cells without a layout: " + " ".join(sorted(empty)))
    sys.exit(1)

# Only the design's tree is written, without the unused cells of the kit.
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(top.name).copy_tree(top)
# Without time stamps the same layout gives the same file.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
output.write(gds_file, options)
print("gds: %s written, %d cells" % (gds_file, output.cells()))
