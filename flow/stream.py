"""Tau slice GDS stream"""

import os
import sys

import pya

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
TOP = "tau_slice"
LEF_FILES = ["lef/asap7_tech_1x_201209.lef", "lef/asap7sc7p5t_28_R_1x_220121a.lef",
             "lef/asap7sc7p5t_28_L_1x_220121a.lef", "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
             "lef/fakeram7_64x256.lef"]
GDS_FILES = ["gds/asap7sc7p5t_28_R_220121a.gds", "gds/asap7sc7p5t_28_L_220121a.gds",
             "gds/asap7sc7p5t_28_SL_220121a.gds"]
# The platform ships no layout for the SRAM, so its cell stays empty and sign-off treats it as a black box
NO_LAYOUT = {"fakeram7_64x256"}

# Read the DEF with the platform's layer map
# The LEF paths are given whole, because the technology file counts relative ones from the DEF's folder.
print(f"Reading {def_file}", flush=True)  # noqa: F821, set by klayout -rd
technology = pya.Technology()
technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(PLATFORM, path) for path in LEF_FILES]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(TOP)

# Replace each cell's LEF view by its layout, keeping the vias that the DEF made
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in GDS_FILES:
    print(f"Merging {path}", flush=True)
    layout.read(os.path.join(PLATFORM, path))

# Keep the design's own tree, with the cells as instances
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(TOP).copy_tree(top)
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and cell.name not in NO_LAYOUT:
        print(f"Error: cell {cell.name} has no layout", flush=True)
        errors += 1
    if cell.name != TOP and cell.parent_cells() == 0:
        print(f"Error: cell {cell.name} is not placed in {TOP}", flush=True)
        errors += 1
if errors:
    sys.exit(f"{errors} errors, no GDS written")

output.write(gds_file)  # noqa: F821
print(f"Wrote {gds_file}: {output.cells()} cells", flush=True)  # noqa: F821
