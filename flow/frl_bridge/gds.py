# frl_bridge GDS merge

import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]

# Read the platform's LEF/DEF layer map
# The technology file names its LEFs relative to the DEF's folder, so every
# LEF is given here by its full path instead.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lef = os.path.join(platform, "lef")
config.lef_files = [os.path.join(lef, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef, name)
    for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef",
        "fakeram7_64x256.lef",
    )
]
config.read_lef_with_def = False

# Take the cells from the kit's GDS
# A cell with a layout keeps it and stays an instance. The fakeram macros
# have no layout in the kit, so they keep their LEF pins as black boxes.
cell_gds = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % flavour) for flavour in ("L", "R", "SL")]
config.macro_layout_files = cell_gds
config.macro_resolution_mode = 0

# Read the routed DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print("read %s: top cell %s, %d cells" % (def_file, top.name, layout.cells()))

# Check that every placed cell has a layout
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("fakeram"):
        continue
    if cell.is_empty():
        empty.append(cell.name)
if empty:
    print("cells without a layout: %s" % " ".join(sorted(empty)[:20]))
    sys.exit(1)

# Write the merged layout
layout.write(gds_file)
print("wrote %s" % gds_file)
