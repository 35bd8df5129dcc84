# DEF to GDS with the kit cells merged
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
srams = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
lefs = [os.path.join(platform, "lef", name) for name in
        ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
lefs += [os.path.join(sram, "lef", name + ".lef") for name in srams]
cell_gds = [os.path.join(platform, "gds", name) for name in
            ("sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds")]
cell_gds += [os.path.join(sram, "gds", name + ".gds") for name in srams]

# The SRAM views hold empty placeholder cells by design.
empty_allowed = ("RM_IHPSG13_1P_BITKIT_16x2_", "RM_IHPSG13_2P_BITKIT_16x2_")

# Read the DEF with full LEF paths
# LEF paths in the technology file count from the DEF's folder, and a GDS streamed from
# elsewhere loses its vias with only a warning.
tech = pya.Technology()
tech.load(os.path.join(platform, "sg13g2.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
layout = pya.Layout()
print(f"gds: reading {def_file}")
layout.read(def_file, options)
top = layout.top_cell()

# Replace the LEF abstracts by the kit's drawn cells
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    names = {cell.name for cell in library.each_cell()}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in names:
            cell.clear()
    layout.read(path)
    print(f"gds: merged {path}")

# Drop the library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# Check that every cell has a drawing
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not cell.name.startswith(empty_allowed)]
if empty:
    print(f"gds: {len(empty)} cells have no drawing, such as {', '.join(sorted(empty)[:10])}")
    sys.exit(1)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(gds_file, options)
print(f"gds: wrote {gds_file}")
