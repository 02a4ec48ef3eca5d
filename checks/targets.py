# Layout targets of the routed levels

import argparse
import os
import re
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "signoff"))

import check_floorplan as floorplan  # noqa: E402

odb = floorplan.odb

LEVELS = ("asd_row", "asd_fe", "asd_top")
SLVT_SHARE_PCT = 28.0
CHANNEL_UM = 12.0
OUTLINE_RATIO = 1.6
PARTITIONS = ("u_row0", "u_row1", "u_row2", "u_row3", "u_fe")
FILL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")

# The die sits on the placement grid, so its ratio is held to two decimals.
OUTLINE_TOLERANCE = 0.005

results = []


def verdict(status, item, text):
    results.append(status)
    print(f"{status:4}  {item:20}  {text}", flush=True)


def logic_cells(block):
    """Instances that are cells of the netlist: no macro, filler, decap or tap."""
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getType() not in FILL_TYPES]


def check_slvt(level, block):
    flavours = {}
    unknown = []
    for inst in logic_cells(block):
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", inst.getMaster().getName())
        if match is None:
            unknown.append(inst.getMaster().getName())
            continue
        flavours[match.group(1)] = flavours.get(match.group(1), 0) + 1
    total = sum(flavours.values())
    if unknown or not total:
        verdict("FAIL", f"{level} SLVT", f"{len(unknown)} cells of no known threshold ({', '.join(sorted(set(unknown))[:3])})"
                if unknown else "no cells")
        return
    share = 100.0 * flavours.get("SL", 0) / total
    status = "PASS" if share < SLVT_SHARE_PCT else "FAIL"
    verdict(status, f"{level} SLVT", f"{flavours.get('SL', 0)} of {total} cells, {share:.1f}% (under {SLVT_SHARE_PCT:.0f}%), "
            f"LVT {flavours.get('L', 0)}, RVT {flavours.get('R', 0)}")


# Utilization as the floorplan check measures it at placement
# Every instance but fillers and decaps counts, macros and taps included.
# Clock tree and repair buffers raise the figure after placement, and the
# floorplan's tolerance still applies.
def check_utilization(level, block):
    target = floorplan.TARGETS[level]["utilization"]
    if target is None:
        return
    core = block.getCoreArea()
    core_area = floorplan.microns(block, core.dx()) * floorplan.microns(block, core.dy())
    areas = {"cells": 0.0, "macros": 0.0, "taps": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        area = floorplan.microns(block, master.getWidth()) * floorplan.microns(block, master.getHeight())
        kind = "macros" if master.isBlock() else "taps" if master.getType() in ("CORE_WELLTAP", "ENDCAP") else "cells"
        areas[kind] += area
    measured = 100.0 * sum(areas.values()) / core_area
    tolerance = floorplan.UTILIZATION_TOLERANCE
    status = "PASS" if abs(measured - target) <= tolerance else "FAIL"
    verdict(status, f"{level} utilization", f"{measured:.1f}% of {core_area:.0f} um2 (target {target:.0f}% +/- {tolerance:.0f}): "
            f"cells {areas['cells']:.0f}, macros {areas['macros']:.0f}, taps {areas['taps']:.0f} um2")


def layer_list(numbers):
    return ", ".join(f"M{number}" for number in sorted(numbers)) or "none"


def check_layers(level, block):
    target = floorplan.TARGETS[level]
    limit = floorplan.layer_number(target["top_layer"])
    supply_limit = floorplan.layer_number(target["supply_layer"])
    high = set()
    used = set()
    supply_used = set()
    routed = 0
    for bterm in block.getBTerms():
        power = bterm.getSigType() in ("POWER", "GROUND")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                name = box.getTechLayer().getName()
                if floorplan.layer_number(name) > (supply_limit if power else limit):
                    high.add(f"pin {bterm.getName()} on {name}")
    for net in block.getNets():
        power = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is None or layer.getType() != "ROUTING":
                    continue
                number = floorplan.layer_number(layer.getName())
                if power:
                    supply_used.add(number)
                if number > (supply_limit if power else limit):
                    high.add(f"{'supply' if power else 'special wire of'} {net.getName()} on {layer.getName()}")
        wire = net.getWire()
        if wire is None or power:
            continue
        routed += 1
        for name in floorplan.wire_layers(wire):
            used.add(floorplan.layer_number(name))
            if floorplan.layer_number(name) > limit:
                high.add(f"wire {net.getName()} on {name}")

    # An unrouted database would pass the layer rule with nothing to judge
    if not routed:
        verdict("FAIL", f"{level} layers", "no signal net is routed")
        return
    status = "FAIL" if high else "PASS"
    detail = "; ".join(sorted(high)[:4]) if high else (
        f"{routed} routed nets on {layer_list(used)} (at most {target['top_layer']}), supplies on {layer_list(supply_used)} "
        f"(at most {target['supply_layer']})")
    verdict(status, f"{level} layers", detail)


def check_top(level, block):
    die = block.getDieArea()
    width = floorplan.microns(block, die.dx())
    height = floorplan.microns(block, die.dy())
    ratio = width / height
    status = "PASS" if abs(ratio - OUTLINE_RATIO) <= OUTLINE_TOLERANCE else "FAIL"
    verdict(status, "asd_top outline", f"{width:.2f} x {height:.2f} um, {ratio:.3f}:1 (target {OUTLINE_RATIO}:1)")

    # Channels between FE and each ROW
    boxes = {}
    for name in PARTITIONS:
        inst = block.findInst(name)
        if inst is None or not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER"):
            verdict("FAIL", "asd_top channels", f"{name} is missing or not placed")
            return
        box = inst.getBBox()
        boxes[name] = [floorplan.microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
    fe = boxes["u_fe"]
    widths = []
    faults = []
    for name in PARTITIONS[:4]:
        x0, y0, x1, y1 = boxes[name]
        if min(x1, fe[2]) - max(x0, fe[0]) <= 0:
            faults.append(f"{name} does not face FE")
            continue
        gap = y0 - fe[3] if y0 >= (fe[1] + fe[3]) / 2 else fe[1] - y1
        widths.append(f"{name} {gap:.2f} um")
        if gap < 0:
            faults.append(f"{name} overlaps FE by {-gap:.2f} um")
        elif gap > CHANNEL_UM:
            faults.append(f"{name} is {gap:.2f} um from FE")

    # The top's own logic regions between the ROW pairs, for the record
    regions = []
    for west, east in (("u_row0", "u_row1"), ("u_row2", "u_row3")):
        first, second = sorted((boxes[west], boxes[east]))
        regions.append(f"{west}-{east} {second[0] - first[2]:.2f} um")
    status = "FAIL" if faults else "PASS"
    verdict(status, "asd_top channels", ("; ".join(faults) if faults else f"FE to {', '.join(widths)} (at most {CHANNEL_UM:.0f})")
            + f"; logic regions {', '.join(regions)}")


def main():
    parser = argparse.ArgumentParser(description="Hold each routed level to the layout targets that sign-off does not measure.")
    parser.add_argument("--db", action="append", default=[], metavar="LEVEL=FILE", help="a database in place of build/LEVEL/final.odb")
    parser.add_argument("--only", choices=("slvt", "utilization", "layers", "outline"), action="append", default=[],
                        help="run this item only (repeatable); the 1.00 ns revision is held to its SLVT share")
    parser.add_argument("levels", nargs="*", default=list(LEVELS))
    args = parser.parse_args()

    databases = {level: os.path.join("build", level, "final.odb") for level in LEVELS}
    for entry in args.db:
        level, _, path = entry.partition("=")
        databases[level] = path
    if not set(args.levels) <= set(LEVELS):
        parser.error(f"levels are {', '.join(LEVELS)}")
    if odb is None:
        verdict("FAIL", "read", "no odb module: run this under openroad -python")
        return 1

    for level in args.levels:
        path = databases[level]
        print(f"targets: {level} from {path}", flush=True)

        # Stop at a missing file here, since read_db aborts the whole process on it
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            verdict("FAIL", f"{level} read", f"no readable database at {path}")
            continue
        db = odb.dbDatabase.create()
        try:
            odb.read_db(db, path)
        except Exception as error:
            verdict("FAIL", f"{level} read", f"{path}: {error}")
            continue
        chip = db.getChip()
        block = chip.getBlock() if chip is not None else None
        if block is None or block.getName() != level:
            verdict("FAIL", f"{level} read", f"{path} holds no block {level}")
            continue

        checks = [check_slvt, check_utilization, check_layers]
        if level == "asd_top":
            checks.append(check_top)
        if args.only:
            items = {check_slvt: "slvt", check_utilization: "utilization", check_layers: "layers", check_top: "outline"}
            checks = [check for check in checks if items[check] in args.only]
        for check in checks:
            try:
                check(level, block)
            except Exception as error:
                verdict("FAIL", f"{level} {check.__name__}", f"could not be checked: {error}")
        odb.dbDatabase.destroy(db)

    failed = results.count("FAIL")
    print(f"targets: {'FAIL' if failed else 'PASS'}, {failed} of {len(results)} items failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
