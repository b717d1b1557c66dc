import os
import sys

import klayout.db as db

level, def_file, gds_file = sys.argv[1:4]
# The reader takes relative LEF and layout paths from the DEF's folder.
blocks = [os.path.abspath(path) for path in sys.argv[4:]]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
config.lef_files += [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef")
                     for name in ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")]
config.lef_files += [lef for lef, gds in zip(blocks[0::2], blocks[1::2])]

# MACRO LAYOUTS
# Every macro takes its drawn layout, not its LEF view, so that the GDS holds real cells.
config.macro_layout_files = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
config.macro_layout_files += [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds")
                              for name in ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")]
config.macro_layout_files += blocks[1::2]
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(level)
if top is None:
    sys.exit(f"{def_file} holds no cell {level}")

# CHECK
# A macro without a drawn layout would leave a hole in the GDS. Only the cells that the DEF
# places are checked, because the SRAM layouts hold empty cells of their own.
placed = {layout.cell(instance.cell_index) for instance in top.each_inst()}
empty = [cell.name for cell in placed if cell.is_empty()]
if empty:
    sys.exit(f"cells without layout: {' '.join(sorted(empty)[:10])}")

layout.write(gds_file)
print(f"{gds_file}: {layout.cells()} cells, top {level}")
