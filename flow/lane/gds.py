import os
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
tech_dir = os.path.join(kit, "libs.tech", "klayout", "tech")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
memories = os.path.join(kit, "libs.ref", "sg13g2_sram")
sram = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# def reading
# The LEF files are named in full and the DEF's folder is not searched, since
# the build folder also holds the lane's own abstract.
tech = pya.Technology()
tech.load(os.path.join(tech_dir, "sg13g2.lyt"))
options = tech.load_layout_options
options.lefdef_config.map_file = os.path.join(tech_dir, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    os.path.join(cells, "lef", "sg13g2_tech.lef"),
    os.path.join(cells, "lef", "sg13g2_stdcell.lef"),
    os.path.join(memories, "lef", sram + ".lef"),
]

layout = pya.Layout()
layout.read(in_def, options)
top = layout.top_cell()
print(f"read {in_def}: top cell {top.name}")

# cell layouts
# The cells that the DEF made from LEF views are emptied and then filled from
# the kit's GDS, while the DEF's own vias stay.
def_vias = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA_")]
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.cell_index() not in def_vias:
        cell.clear()
layout.read(os.path.join(cells, "gds", "sg13g2_stdcell.gds"))
layout.read(os.path.join(memories, "gds", sram + ".gds"))

# vias into the lane cell
# The DEF's via cells are streamed as shapes of the lane cell, so the lane
# brings no via cell whose name could meet another where its stream is merged.
for layer in layout.layer_indexes():
    shapes = pya.Shapes()
    vias = top.begin_shapes_rec(layer)
    vias.unselect_all_cells()
    vias.select_cells(def_vias)
    shapes.insert(vias)
    top.shapes(layer).insert(shapes)
layout.delete_cells(def_vias)

# Only the lane's own tree is written, so the rest of the kit's libraries stays
# out of the stream.
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top.name).copy_tree(layout.cell(top.name))

# The kit's SRAM holds empty cells of its own, so only the cells that the lane
# places are checked.
placed = [stream.cell(index) for index in stream.cell(top.name).each_child_cell()]
empty = [cell.name for cell in placed if cell.is_empty()]
for name in empty:
    print(f"error: cell {name} has no layout")
orphans = [cell.name for cell in stream.each_cell() if cell.name != top.name and cell.parent_cells() == 0]
for name in orphans:
    print(f"error: cell {name} is not placed")

stream.write(out_gds)
print(f"wrote {out_gds}: {stream.cells()} cells")
sys.exit(1 if empty or orphans else 0)
