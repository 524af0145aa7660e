import odb, json
db = odb.dbDatabase.create()
odb.read_db(db, "3_place.odb")
block = db.getChip().getBlock()
boxes = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        b = inst.getBBox()
        boxes.append([inst.getName(), b.xMin(), b.yMin(), b.xMax(), b.yMax()])
for bl in block.getBlockages():
    b = bl.getBBox()
    boxes.append(["keep-out", b.xMin(), b.yMin(), b.xMax(), b.yMax()])
json.dump(boxes, open("boxes.json", "w"))
