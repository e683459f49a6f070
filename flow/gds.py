import os
import re

import pya

# TECHNOLOGY
# The platform's technology lists its LEF files relative to the DEF's folder,
# so a run-time copy names the flow's LEF files by their full paths.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

# DESIGN
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each standard cell's placeholder takes the cell's layout from the GDS
# files. Cells that the DEF does not use are left out.
used = {cell.name for cell in layout.each_cell()}
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name not in used:
            continue
        target = layout.cell(cell.name)
        target.clear()
        target.copy_tree(cell)

# EMPTY CELLS
empty = re.compile(allow_empty)
missing = [cell.name for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and cell.is_empty() and not empty.fullmatch(cell.name)]
if missing:
    raise RuntimeError(f"cells without a layout: {' '.join(sorted(missing)[:20])}")

layout.write(out)
print(f"gds: {out}, top cell {top.name}, {layout.cells()} cells")
