# GDS merge and layout picture

import os
import pya

# The reader takes relative paths from the DEF's folder, so make them absolute
design = globals()["design"]
names = [os.path.abspath(name) for name in globals()["lefs"].split()]
cell_layouts = [os.path.abspath(name) for name in globals()["cells"].split()]

# Read the DEF, taking every cell's layout from the GDS files in place of its LEF view
technology = pya.Technology()
technology.load(globals()["tech"])
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = names
config.macro_layout_files = cell_layouts
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(globals()["def_file"], options)
top = layout.cell(design)
print(f"gds: read {globals()['def_file']} with {len(cell_layouts)} cell layouts, dbu {layout.dbu}")

# Fold the copies of library cells that a block's GDS brought in back into the library's cells
folded = 0
for cell in list(layout.each_cell()):
    base, _, number = cell.name.rpartition("$")
    if not base or not number.isdigit() or not layout.has_cell(base):
        continue
    original = layout.cell(base).cell_index()
    # Point the placed instances themselves at the library cell; inst() would give copies
    instances = [parent.child_inst() for parent in cell.each_parent_inst()]
    for instance in instances:
        instance.cell_index = original
    if not cell.is_top():
        raise RuntimeError(f"gds: {cell.name} is still placed after folding")
    layout.delete_cell(cell.cell_index())
    folded += 1
print(f"gds: folded {folded} copies of library cells")

# Fail on any cell that has neither shapes nor instances
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.child_cells() == 0 and cell.is_empty():
        empty.append(cell.name)
if empty:
    raise RuntimeError("gds: no layout for " + ", ".join(sorted(empty)))

# Write the design's own tree only, without dates, so that a rebuild gives the same file
save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
save.gds2_write_timestamps = False
layout.write(globals()["output"], save)
print(f"gds: wrote {globals()['output']}, {len(top.called_cells())} cells under {design}")

# Draw the layout with the platform's layer colours
view = pya.LayoutView()
view.show_layout(layout, False)
view.active_cellview().cell = top
view.load_layer_props(globals()["layers"])

# Show the metals M4 to M9 alone, since the cells' own layers hide them
metals = {40, 50, 60, 70, 80, 90}
for node in view.each_layer():
    node.visible = node.source_layer in metals and node.source_datatype == 0
view.max_hier()
view.zoom_fit()
box = top.dbbox()
view.save_image(globals()["picture"], 800, round(800 * box.height() / box.width()))
print(f"gds: drew {globals()['picture']}")
