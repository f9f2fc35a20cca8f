# ============================================================================
# gds.py  GDS stream of the routed DEF with KLayout
# ============================================================================

import os
import sys

import klayout.db as db

definition, output = sys.argv[1:3]
design = "fmc_enc"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
srams = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# ---- Technology -------------------------------------------------------------
# The kit's .lyt names its LEF files and layer map relative to the DEF's
# folder, and a DEF read from elsewhere silently loses its vias. Every path
# is therefore given here in full.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", f"{name}.lef") for name in srams]
config.read_lef_with_def = False

# ---- Routed DEF -------------------------------------------------------------
layout = db.Layout()
layout.read(definition, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"{definition} has no cell {design}")

# The LEF abstracts are emptied and refilled from the kit's GDS below. Via
# cells stay, since they exist only in the DEF.
abstracts = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        abstracts.append(cell.name)

# ---- Cell layouts -----------------------------------------------------------
views = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
views += [os.path.join(kit, "sg13g2_sram", "gds", f"{name}.gds") for name in srams]
for view in views:
    layout.read(view)

# ---- Top cell only ----------------------------------------------------------
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# Some SRAM leaf cells are empty in the kit's own GDS. Only an abstract
# that no GDS filled is an error.
errors = 0
for name in abstracts:
    if layout.cell(name).is_empty():
        print(f"ERROR cell {name} has no layout")
        errors += 1
for cell in result.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed in {design}")
        errors += 1
if errors:
    sys.exit(f"{errors} errors, no GDS written")

result.write(output)
print(f"{output}: {result.cells()} cells")
