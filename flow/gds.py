# Run as: klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS
import os
import sys

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
sram_masters = ["fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256", "fakeram7_128x64"]
if os.environ.get("DERIVATIVE") == "widemem":
    sram_masters = ["fakeram7_256x256", "fakeram7_256x32", "fakeram7_64x256", "fakeregfile_128x64"]

# TECHNOLOGY
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
config.lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
config.lef_files += [os.path.join(platform, "lef", f"{name}.lef") for name in sram_masters]
config.read_lef_with_def = False

# CELL LAYOUTS
# The standard cells come from the kit's GDS. The SRAMs and register files have none, so they keep their
# LEF abstracts (pins and obstructions), as the sign-off command expects for these macros.
cell_layouts = []
for vt in ("L", "R", "SL"):
    cells = pya.Layout()
    cells.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    cell_layouts.append(cells)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 0

# MERGE
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()
# KLayout ends with status 0 on SystemExit with a message, so the failure is printed and the status set.
if len(top) != 1:
    print(f"gds.py: {len(top)} top cells in {def_file}", file=sys.stderr)
    sys.exit(1)
layout.write(gds_file)
print(f"gds.py: wrote {gds_file} with top cell {top[0].name}")
