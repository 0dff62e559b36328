# Stream of the routed DEF with the kit's cell and SRAM layouts, through KLayout
#
# Run as: python gds.py DEF GDS, with PDK_ROOT and FLOW_HOME set.

import glob
import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
macros = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
]

# Reader settings from the platform's technology, with absolute paths, since
# the .lyt counts its LEF and map paths from the DEF's folder.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.read_lef_with_def = False
lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
for macro in macros:
    platform_lef = os.path.join(platform, "lef", macro + ".lef")
    lef_files.append(platform_lef if os.path.exists(platform_lef) else os.path.join(kit, "sg13g2_sram", "lef", macro + ".lef"))
lefdef.lef_files = lef_files
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell views from the kit's GDS
# The DEF reader leaves each cell with its LEF view. These are emptied and
# filled from the kit's files, and whatever those files hold beyond the
# design's own cells is pruned.
used = {layout.cell(index).name for index in top.each_child_cell()}
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layouts = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
layouts += [os.path.join(kit, "sg13g2_sram", "gds", macro + ".gds") for macro in macros]
for path in layouts:
    layout.read(path, gds_options)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = sorted(name for name in used if layout.cell(name).is_empty() and not name.startswith("VIA_"))
if missing:
    sys.exit("gds: no layout for " + ", ".join(missing))
if len(list(layout.top_cells())) != 1:
    sys.exit("gds: more than one top cell")

layout.write(gds_file)
print(f"gds: {gds_file}, top cell {top.name}, {layout.cells()} cells")
