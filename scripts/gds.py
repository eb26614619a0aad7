# klayout -zz -rd def_file=... -rd out=... -rd tech_lef=... -rd lefs="..." -rd gds="..." -rd layer_map=... -r gds.py
import sys

import pya

# the kit's own layouts of the cells and macros stand in for their LEF views
cell_libraries = []
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    cell_libraries.append(library)

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = [tech_lef] + lefs.split()
config.read_lef_with_def = True
config.macro_layouts = cell_libraries
config.macro_resolution_mode = 2
config.produce_lef_pins = True

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# every cell placed in the design must come from a kit layout, not from its LEF abstract
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or (cell.is_empty() and not cell.name.startswith("VIA")):
        missing.append(cell.name)
if missing:
    print("gds: cells without a layout: " + " ".join(sorted(missing)[:20]))
    sys.exit(1)

layout.write(out)
print("gds: %s, top cell %s, %d cells" % (out, top.name, layout.cells()))
