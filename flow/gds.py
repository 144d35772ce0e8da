# ==============================================================================
# gds.py   Final DEF merged with the cell layouts into GDS
# ==============================================================================

import glob
import os
import sys

import pya

platform = os.path.abspath(platform)
lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")

# ------------------------------------------------------------------------------
# DEF with the technology's reader settings
# ------------------------------------------------------------------------------

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# LEF paths in full, so that the result does not hang on the DEF's folder
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef_dir, "fakeram_256x64.lef"),
]

layout = pya.Layout()
layout.read(os.path.abspath(def_file), options)
top = layout.top_cell()

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------

# The kit's SRAM has no GDS and keeps the pins and outline from its LEF
keep_abstract = {"fakeram_256x64"}

replaced = set()
for path in sorted(glob.glob(os.path.join(gds_dir, "asap7sc7p5t_28_*.gds"))):
    library = pya.Layout()
    library.read(path)
    for cell in layout.each_cell():
        name = cell.name
        if cell.cell_index() == top.cell_index() or name in replaced or name in keep_abstract:
            continue
        if not library.has_cell(name):
            continue
        source = library.cell(name)
        cell.clear()
        cell.copy_tree(source)
        replaced.add(name)

used = {layout.cell(index).name for index in top.called_cells()}
missing = sorted(name for name in used
                 if name not in replaced and name not in keep_abstract
                 and not name.startswith("VIA") and layout.cell(name).is_empty())
if missing:
    print("gds: cells without a layout: " + " ".join(missing))
    sys.exit(1)

layout.write(os.path.abspath(out))
print("gds: %s, %d cell layouts merged" % (out, len(replaced)))
