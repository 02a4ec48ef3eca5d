# Edited copy of a routed database

import argparse
import sys

import odb


def move(block, name, distance_um):
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"edit_layout: no instance {name}")
    x, y = inst.getLocation()
    step = round(distance_um * block.getDbUnitsPerMicron())
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x, y + step)
    inst.setPlacementStatus("FIRM")
    print(f"edit_layout: moved {name} by {distance_um} um in y")


def reroute(block, layer_name):
    layer = block.getTech().findLayer(layer_name)
    if layer is None:
        sys.exit(f"edit_layout: no layer {layer_name}")

    # Take the first signal net with a driver and a load
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK") or len(net.getITerms()) < 2:
            continue
        box = net.getITerms()[0].getBBox()
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        wire = odb.dbWire_create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        encoder.newPath(layer, "ROUTED")
        encoder.addPoint(box.xMin(), box.yMin())
        encoder.addPoint(box.xMin(), box.yMin() + 2 * layer.getPitch())
        encoder.end()
        print(f"edit_layout: net {net.getName()} rerouted on {layer_name}")
        return
    sys.exit("edit_layout: no signal net")


def mirror(block, percent):
    flips = {"R0": "MY", "MY": "R0", "MX": "R180", "R180": "MX"}
    cells = [inst for inst in block.getInsts()
             if inst.getMaster().getType() == "CORE" and inst.getPlacementStatus() == "PLACED"]
    step = max(1, round(100.0 / percent))
    count = 0
    for inst in cells[::step]:
        inst.setOrient(flips[inst.getOrient()])
        count += 1
    print(f"edit_layout: mirrored {count} of {len(cells)} cells in place")


def swap_slvt(block, percent):
    db = block.getDataBase()
    cells = [inst for inst in block.getInsts()
             if inst.getMaster().getType() == "CORE" and inst.getMaster().getName().endswith(("_ASAP7_75t_L", "_ASAP7_75t_R"))]
    wanted = round(len(cells) * percent / 100.0)
    count = 0
    for inst in cells:
        if count == wanted:
            break
        name = inst.getMaster().getName()
        master = db.findMaster(name[:name.rindex("_")] + "_SL")
        if master is None:
            continue
        inst.swapMaster(master)
        count += 1
    print(f"edit_layout: swapped {count} of {len(cells)} LVT and RVT cells to SLVT")


def main():
    parser = argparse.ArgumentParser(description="Write an edited copy of a routed database.")
    parser.add_argument("database")
    parser.add_argument("output")
    parser.add_argument("--move", nargs=2, metavar=("INSTANCE", "MICRONS"))
    parser.add_argument("--reroute", metavar="LAYER")
    parser.add_argument("--mirror", type=float, metavar="PERCENT")
    parser.add_argument("--slvt", type=float, metavar="PERCENT")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    if args.move:
        move(block, args.move[0], float(args.move[1]))
    if args.reroute:
        reroute(block, args.reroute)
    if args.mirror:
        mirror(block, args.mirror)
    if args.slvt:
        swap_slvt(block, args.slvt)
    odb.write_db(db, args.output)
    print(f"edit_layout: wrote {args.output}")


if __name__ == "__main__":
    main()
