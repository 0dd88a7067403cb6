# ============================================================================
# gds_merge.py
# Final GDS of smap from the DEF and the cell layouts
# ============================================================================
# Run as: DEF=... GDS=... klayout -zz -r flow/gds_merge.py

import os
import sys

import pya

# ---------------------------------------------------------------- inputs
flow_home = os.environ["FLOW_HOME"]
platform = os.path.join(flow_home, "platforms", "asap7")
def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]

lef_files = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeregfile_128x64.lef",
]
cell_gds = [
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_SL_220121a.gds",
]

# The memories have no layout in the kit. They keep the pins and
# obstructions of their LEF, which the DEF reader draws.
abstract_only = ["fakeram_256x64", "fakeregfile_128x64"]

# ---------------------------------------------------------------- layer map
# Taken from the platform's KLayout technology, so that the GDS numbers are
# those of the kit's rule decks.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in lef_files]
lefdef.read_lef_with_def = False

# ---------------------------------------------------------------- merge
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

cells_options = pya.LoadLayoutOptions()
cells_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for name in cell_gds:
    library = pya.Layout()
    library.read(os.path.join(platform, "gds", name))
    drawn.update(library.cell(index).name for index in range(library.cells()))
    layout.read(os.path.join(platform, "gds", name), cells_options)

# Every standard cell that the design places must have a layout of the kit,
# and the memories keep their abstract.
placed = set(layout.cell(index).name for index in top.each_child_cell())
missing = sorted(name for name in placed if "_ASAP7_75t_" in name and name not in drawn)
unknown = sorted(name for name in placed if "_ASAP7_75t_" not in name
                 and name not in abstract_only and not name.startswith("VIA") and "via" not in name.lower())
if missing or unknown:
    print("gds_merge: cells without a layout: " + " ".join((missing + unknown)[:20]))
    sys.exit(1)

# Cells of the kit's files that the design does not place are dropped.
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

layout.write(gds_file)
print("gds_merge: wrote %s, top cell %s, %d cells" % (gds_file, top.name, layout.cells()))
