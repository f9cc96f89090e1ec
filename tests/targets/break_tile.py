import sys

import odb

source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
die = block.getDieArea()

# MOVE ONE PIN TO THE NORTH EDGE
for bterm in block.getBTerms():
    if bterm.getName().startswith("res_"):
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                height = box.yMax() - box.yMin()
                odb.dbBox_destroy(box)
                odb.dbBox_create(bpin, layer, box.xMin(), die.yMax() - height, box.xMax(), die.yMax())
        print(f"moved {bterm.getName()} to the north edge")
        break

# BREAK ONE SCAN LINK
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDF"):
        scan_input = inst.findITerm("SI")
        scan_input.disconnect()
        print(f"disconnected {inst.getName()}/SI")
        break

odb.write_db(database, target)
