# ==========================================================================
# picture_dump.py: cell boxes by unit for the layout picture
# ==========================================================================

import sys

import odb

source, output = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

with open(output, "w") as table:
    for kind, box in (("die", block.getDieArea()), ("core", block.getCoreArea())):
        table.write(f"{kind}\t-\t{box.xMin()}\t{box.yMin()}\t{box.xMax()}\t{box.yMax()}\n")
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        kind = "soft" if blockage.isSoft() else "hard"
        table.write(f"{kind}\t-\t{box.xMin()}\t{box.yMin()}\t{box.xMax()}\t{box.yMax()}\n")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "ENDCAP") or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        box = inst.getBBox()
        if master.isBlock():
            unit = "sram"
        else:
            unit = inst.getName().split(".")[0] if "." in inst.getName() else "top"
        table.write(f"cell\t{unit}\t{box.xMin()}\t{box.yMin()}\t{box.xMax()}\t{box.yMax()}\n")
