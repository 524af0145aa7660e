import sys

import klayout.db as db

gds_file, copies = sys.argv[1], int(sys.argv[2])
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cells()
if len(top) != 1 or top[0].name != "wlr_top":
    sys.exit(f"FAIL gds: top cells {[cell.name for cell in top]}, wlr_top expected")

# MERGED PARTITION
partition = layout.cell("wlr_part")
if partition is None:
    sys.exit("FAIL gds: no wlr_part cell")
placed = sum(1 for instance in top[0].each_inst() if instance.cell.name == "wlr_part")
cells = partition.child_instances()
shapes = sum(partition.shapes(layer).size() for layer in layout.layer_indexes())
print(f"gds: {placed} wlr_part copies, each with {cells} cell instances and {shapes} shapes of its own")
if placed != copies:
    sys.exit(f"FAIL gds: {placed} wlr_part copies placed, {copies} expected")
if cells == 0 or shapes == 0:
    sys.exit("FAIL gds: wlr_part is an empty abstract, the partition's GDS was not merged")
print("PASS gds")
