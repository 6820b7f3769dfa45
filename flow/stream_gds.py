# ==========================================================================
# stream_gds.py: GDS of the final DEF with the kit's cell layouts
# ==========================================================================

import os
import re
import sys

import klayout.db as kdb

def_path, gds_path = sys.argv[1], sys.argv[2]
design = os.environ["DESIGN"]
platform = os.environ["PLATFORM_DIR"]

# --------------------------------------------------------------------------
# DEF with the platform's layer map
# --------------------------------------------------------------------------
# The LEF paths are given here, absolute, because the technology file's own
# list counts from the DEF's folder and would lose the vias.
technology = kdb.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split() \
    + os.environ["MACRO_LEFS"].split()
options.lefdef_config.read_lef_with_def = False

layout = kdb.Layout()
layout.read(def_path, options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# --------------------------------------------------------------------------
# Cell layouts, kept as instances
# --------------------------------------------------------------------------
for vt in os.environ["VT_LIST"].split():
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

streamed = kdb.Layout()
streamed.dbu = layout.dbu
top = streamed.create_cell(design)
top.copy_tree(layout.cell(design))

# The SRAMs are abstracts without a layout in the kit.
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty():
        if re.match(r"^fake(ram|regfile)", cell.name):
            print(f"stream_gds: {cell.name} has no layout in the kit and stays an empty cell")
        else:
            print(f"stream_gds: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"stream_gds: ERROR orphan cell {cell.name}")
        errors += 1

streamed.write(gds_path)
print(f"stream_gds: {gds_path}")
sys.exit(1 if errors else 0)
