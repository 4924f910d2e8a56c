import sys

import klayout.db as db

# design_def, output_gds, lefs, layouts and map come from -rd
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = False

# every cell and macro comes from its own layout, never from its LEF
config.macro_resolution_mode = 2
macro_layouts = []
for path in layouts.split():
    layout = db.Layout()
    layout.read(path)
    macro_layouts.append(layout)
config.macro_layouts = macro_layouts

design = db.Layout()
design.read(design_def, options)
top = design.top_cell()

# a cell that no layout holds comes in empty
empty = []
for index in top.each_child_cell():
    cell = design.cell(index)
    if cell.bbox().empty():
        empty.append(cell.name)
if empty:
    print(f"stream: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:10])}")
    sys.exit(1)

# the GDS library keeps its creation and modification time fields at zero,
# so that the same DEF streams to the same bytes
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
design.write(output_gds, save)
box = top.dbbox()
print(f"stream: {top.name}, {len(list(top.each_child_cell()))} cells, {box.width():.2f} x {box.height():.2f} um, to {output_gds}")
