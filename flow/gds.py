# ============================================================================
# gds.py
# Final DEF merged with the cell GDS into one stream
# ============================================================================

import os
import sys

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build_dir = os.environ["BUILD_DIR"]
def_file = os.path.join(build_dir, "6_final.def")
gds_file = os.path.join(build_dir, "6_final.gds")
top_name = "bullfinch"

flavours = ["L", "SL", "R"]
macros = ["fakeram_256x64", "fakeram7_128x64"]

lef_files = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
              for flavour in flavours]
lef_files += [os.path.join(platform_dir, "lef", f"{macro}.lef") for macro in macros]
gds_files = [os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds")
             for flavour in flavours]

# ----------------------------------------------------------------------------
# Read the DEF
# ----------------------------------------------------------------------------

# The LEF files are named with full paths, because the kit's technology
# file finds its own relative to the DEF and drops the vias, with only a
# warning, when the DEF lies elsewhere.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: {def_file} has no cell {top_name}")

# ----------------------------------------------------------------------------
# Cells from the kit's GDS
# ----------------------------------------------------------------------------

# The DEF reader makes each cell from its LEF abstract. Those are emptied
# and filled from the GDS, but for the vias that the DEF itself defines.
used = set()
for index in top.each_child_cell():
    used.add(layout.cell(index).name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in gds_files:
    layout.read(path)

# The macros have no drawn view in the kit, so they stay empty, as their
# abstracts do at the top level.
missing = []
for name in sorted(used):
    cell = layout.cell(name)
    if cell.is_empty() and name not in macros and not name.startswith("VIA"):
        missing.append(name)
if missing:
    sys.exit("gds: no drawn view for " + ", ".join(missing))

# ----------------------------------------------------------------------------
# Write the top and what it holds
# ----------------------------------------------------------------------------

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)
result.write(gds_file)
print(f"gds: wrote {gds_file}, {len(used)} cell masters, "
      f"{len([m for m in macros if m in used])} macro abstracts left empty")
