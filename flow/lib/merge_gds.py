# GDS merge

import glob
import os
import re
import sys

import pya

platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
sram = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram")
srams = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

# take the part's SRAMs where the command line names them (pce_long's delay SRAM differs)
if "macros" in globals() and macros.strip():
    srams = macros.split()

# The SRAM layouts hold bit-cell placeholders that are empty by design.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                           r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# read the DEF with the LEF views named here, not those beside the DEF
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
    [os.path.join(sram, "lef", name + ".lef") for name in srams]
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()
print("merge_gds: read %s" % def_file)

# empty the abstract cells, keep the vias, and read the real layouts in their place
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
cells = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] + [os.path.join(sram, "gds", name + ".gds") for name in srams]
for path in cells:
    layout.read(path)
    print("merge_gds: merged %s" % path)

# copy the top and all below it, and refuse a cell that stayed empty
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))
empty = [cell.name for cell in merged.each_cell()
         if cell.is_empty() and not cell.name.startswith("VIA_") and not allowed_empty.fullmatch(cell.name)]
if empty:
    print("merge_gds: no layout for %d cells, such as %s" % (len(empty), ", ".join(sorted(empty)[:5])))
    sys.exit(1)
# write without the library's and cells' dates, so that the same layout gives the same file
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
merged.write(gds_file, save)
print("merge_gds: wrote %s" % gds_file)
