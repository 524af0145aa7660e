import sys

import klayout.db as db

# An empty wlr_part, placed eight times, as the top's GDS reads when the
# partition's own GDS is left out of the merge.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("wlr_top")
partition = layout.create_cell("wlr_part")
for index in range(8):
    top.insert(db.CellInstArray(partition.cell_index(), db.Trans(db.Point(index * 60000, 0))))
layout.write(sys.argv[1])
