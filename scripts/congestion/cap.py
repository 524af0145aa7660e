import odb, numpy as np
db = odb.dbDatabase.create()
odb.read_db(db, "5_1_grt_trial.odb")
grid = db.getChip().getBlock().getGCellGrid()
tech = db.getTech()
nx, ny = len(grid.getGridX()), len(grid.getGridY())
print(nx, ny, grid.getGridX()[:3])
out = {}
for name in ["M2", "M3", "M4", "M5", "M6", "M7"]:
    layer = tech.findLayer(name)
    cap = np.zeros((ny, nx), np.int32)
    use = np.zeros((ny, nx), np.int32)
    for i in range(nx):
        for j in range(ny):
            cap[j, i] = grid.getCapacity(layer, i, j)
            use[j, i] = grid.getUsage(layer, i, j)
    out[name + "_cap"] = cap
    out[name + "_use"] = use
    over = np.maximum(use - cap, 0)
    print(name, cap.sum(), use.sum(), over.sum())
np.savez_compressed("gcells.npz", **out)
