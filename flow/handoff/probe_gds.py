import sys

import klayout.db as db

source, target, name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
cell = layout.cell(name)
if cell is None:
    sys.exit(f"{source} has no cell {name}")
layout.prune_subcells(cell.cell_index())
cell.clear_shapes()
layout.write(target)
print(f"{target}: {name} of {source} emptied")
