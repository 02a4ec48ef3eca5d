# Flip one register-file macro

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Mirror the westmost macro, so that its pins face away from its channel
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getBBox().xMin())
if not macros:
    sys.exit(f"flip_macro: {source} holds no macro")
macro = macros[0]
flipped = "R0" if macro.getOrient() == "MY" else "MY"
print(f"flip_macro: {macro.getName()} from {macro.getOrient()} to {flipped}", flush=True)

# Free a fixed macro for the change, keep its outline in place, and fix it again
status = macro.getPlacementStatus()
box = macro.getBBox()
x, y = box.xMin(), box.yMin()
macro.setPlacementStatus("PLACED")
macro.setOrient(flipped)
macro.setLocation(x, y)
macro.setPlacementStatus(status)
odb.write_db(db, target)
