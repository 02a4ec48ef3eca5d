"""Macro placement."""

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(__file__))
import plan  # noqa: E402

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN_DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
level = os.environ["LEVEL"]


def to_dbu(value):
    return int(round(value * dbu))


def place(inst, x, y, orient):
    """Place a macro with its lower left corner at (x, y) um, after orientation, and fix it."""
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    box = inst.getBBox()
    inst.setLocation(2 * to_dbu(x) - box.xMin(), 2 * to_dbu(y) - box.yMin())
    inst.setPlacementStatus("FIRM")
    print(f"macros: {inst.getName()} at ({x:.3f}, {y:.3f}) {orient}")


def place_row_arrays():
    core = block.getCoreArea()
    core_um = [core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu]
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_128x64"]
    if not macros:
        raise SystemExit("macros: no fakeregfile_128x64 in the ROW")
    width = macros[0].getMaster().getWidth() / dbu
    height = macros[0].getMaster().getHeight() / dbu
    columns, channels = plan.row_columns(core_um, width)

    # Stack two banks in each column, pins on M4 tracks
    bottom = plan.snap(core_um[1] + plan.ROW_STACK_BOTTOM_GAP, plan.M4_PITCH)
    for channel, array in enumerate(plan.ROW_ARRAYS):
        banks = sorted((inst for inst in macros if inst.getName().startswith(array + ".")), key=lambda inst: inst.getName())
        if len(banks) != 4:
            raise SystemExit(f"macros: {array} has {len(banks)} macros, 4 expected")
        for bank, inst in enumerate(banks):
            x, orient = columns[2 * channel + bank // 2]
            place(inst, x, bottom + (bank % 2) * height, orient)
        west, east = channels[channel]
        print(f"macros: channel {channel + 1} of {array} from {west:.3f} to {east:.3f} um ({east - west:.2f} um)")
    placed = sum(1 for inst in macros if inst.getPlacementStatus() == "FIRM")
    if placed != len(macros):
        raise SystemExit(f"macros: {len(macros) - placed} register files not matched to an array")


def place_partitions():
    row = block.findInst("u_row0").getMaster()
    fe = block.findInst("u_fe").getMaster()
    outline = plan.top_outline((row.getWidth() / dbu, row.getHeight() / dbu), (fe.getWidth() / dbu, fe.getHeight() / dbu))
    for name, position in outline.items():
        if name != "die":
            place(block.findInst(name), *position)

    # Keep the channels between FE and the ROWs plain
    fe_box = block.findInst("u_fe").getBBox()
    for name in ("u_row0", "u_row1", "u_row2", "u_row3"):
        row_box = block.findInst(name).getBBox()
        if row_box.yMin() > fe_box.yMax():
            bottom, top = fe_box.yMax(), row_box.yMin()
        else:
            bottom, top = row_box.yMax(), fe_box.yMin()
        odb.dbBlockage_create(block, row_box.xMin(), bottom, row_box.xMax(), top)
        print(f"macros: channel beside {name} is {(top - bottom) / dbu:.3f} um and kept free of cells")


# Place by level
if level == "asd_row":
    place_row_arrays()
elif level == "asd_top":
    place_partitions()
else:
    print(f"macros: {level} has no macros")

odb.write_db(db, os.environ["OUT_DB"])
