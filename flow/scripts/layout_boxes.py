"""Boxes of a placed level for its layout picture.

Usage: openroad -python -exit layout_boxes.py DATABASE OUTPUT.txt
"""

import sys

import odb

database, output = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(box):
    return f"{box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f} {box.xMax() / dbu:.3f} {box.yMax() / dbu:.3f}"


with open(output, "w") as out:
    out.write(f"die {microns(block.getDieArea())}\n")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            kind = "macro"
        elif master.getName().startswith("TAPCELL"):
            kind = "tap"
        else:
            kind = "cell"
        out.write(f"{kind} {microns(inst.getBBox())}\n")
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    out.write(f"pin {microns(box)}\n")
