# Floorplan and scan check

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    odb = None

# Specification targets for each level
# The top's 28 chains include the 24 that pass through the partitions, and
# its flow stitches only its own four.
TARGETS = {
    "asd_row": {"utilization": 53.0, "top_layer": "M6", "supply_layer": "M6", "chains": 4, "own_chains": 4},
    "asd_fe": {"utilization": 58.0, "top_layer": "M6", "supply_layer": "M6", "chains": 8, "own_chains": 8},
    "asd_top": {"utilization": None, "top_layer": "M7", "supply_layer": "M9", "chains": 28, "own_chains": 4},
}

# The core is sized from the synthesised area, and repair and taps move the
# placed figure by a few points, so utilization is held to 3 points either way.
UTILIZATION_TOLERANCE = 3.0
MAX_CHAIN_FLOPS = 1000
END_SPILL_UM = 30.0
CLOCK_PIN_TOLERANCE_UM = 10.0

results = []


def report(status, item, text):
    results.append(status)
    print(f"{status:4}  {item:14}  {text}", flush=True)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"^([A-Z_][A-Z0-9_]*)\s*(?::=|\?=|=)\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"{name} is not a metal layer")
    return int(match.group(1))


# Geometry helpers
def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def port_sides(block, bterm):
    die = block.getDieArea()
    sides = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.xMin() <= die.xMin():
                sides.add("west")
            if box.xMax() >= die.xMax():
                sides.add("east")
            if box.yMin() <= die.yMin():
                sides.add("south")
            if box.yMax() >= die.yMax():
                sides.add("north")
    return sides


def port_centre_x(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    return sum((box.xMin() + box.xMax()) / 2 for box in boxes) / len(boxes)


# Pin-side rules by level
def row_side(name, sides, x, die):
    return "south" in sides


def fe_side(name, sides, x, die):
    spill = END_SPILL_UM
    edge = bool(sides & {"north", "south"})
    if name.startswith(("ig_desc", "fl_")):
        return "west" in sides or (edge and x - die[0] <= spill)
    if name.startswith("eg_desc"):
        return "east" in sides or (edge and die[1] - x <= spill)
    if name.startswith("key0_"):
        return edge and x <= (die[0] + die[1]) / 2
    if name.startswith("key1_"):
        return edge and x >= (die[0] + die[1]) / 2
    return edge


def top_side(name, sides, x, die):
    if name.startswith(("ig_", "fl_")):
        return sides == {"west"}
    if name.startswith("eg_"):
        return sides == {"east"}
    return sides == {"north"}


SIDE_RULES = {"asd_row": row_side, "asd_fe": fe_side, "asd_top": top_side}
CLOCK_EDGE = {"asd_row": "south", "asd_fe": "north", "asd_top": "north"}


def check_utilization(level, block, settings):
    target = TARGETS[level]["utilization"]
    if target is None:
        report("N/A", "utilization", "the specification sets none for the top")
        return
    planned = float(settings["UTILIZATION"]) * 100
    status = "PASS" if abs(planned - target) <= 0.5 else "FAIL"
    report(status, "utilization", f"settings {planned:.1f}% (target {target:.0f}%)")
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    measured = 100 * used / core_area
    status = "PASS" if abs(measured - target) <= UTILIZATION_TOLERANCE else "FAIL"
    report(status, "utilization", f"database {measured:.1f}% of {core_area:.0f} um2 (target {target:.0f}% +/- {UTILIZATION_TOLERANCE:.0f})")


def check_keepouts(block, settings):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        report("N/A", "keep-out", "no macros at this level")
        return
    halo_x = float(settings["MACRO_HALO_X"])
    halo_y = float(settings["MACRO_HALO_Y"])
    if halo_x <= 0 or halo_y <= 0:
        report("FAIL", "keep-out", f"settings give a halo of {halo_x} by {halo_y} um")
        return
    grow_x = round(halo_x * block.getDbUnitsPerMicron())
    grow_y = round(halo_y * block.getDbUnitsPerMicron())

    # Judge the rows, since global placement may still overlap a halo that legalisation will clear
    rows = [row.getBBox() for row in block.getRows()]
    if not rows:
        report("FAIL", "keep-out", "the database has no rows")
        return
    worst = []
    for macro in macros:
        box = macro.getBBox()
        x0, y0 = box.xMin() - grow_x, box.yMin() - grow_y
        x1, y1 = box.xMax() + grow_x, box.yMax() + grow_y
        inside = sum(1 for row in rows if row.xMax() > x0 and row.xMin() < x1 and row.yMax() > y0 and row.yMin() < y1)
        if inside:
            worst.append(f"{macro.getName()} ({inside} rows)")
    status = "FAIL" if worst else "PASS"
    detail = ", ".join(worst[:4]) if worst else f"no row within {halo_x} um beside or {halo_y} um above and below {len(macros)} macros"
    report(status, "keep-out", detail)


def check_pins(level, block):
    die = block.getDieArea()
    span = (microns(block, die.xMin()), microns(block, die.xMax()))
    rule = SIDE_RULES[level]
    wrong = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        name = bterm.getName()
        if not bterm.getBPins():
            wrong.append(f"{name} (no pin)")
            continue
        sides = port_sides(block, bterm)
        x = microns(block, port_centre_x(bterm))
        if not sides or not rule(name, sides, x, span):
            wrong.append(f"{name} ({'/'.join(sorted(sides)) or 'inside'})")
    status = "FAIL" if wrong else "PASS"
    detail = f"{len(wrong)} of {count} ports off their side: {', '.join(wrong[:4])}" if wrong else f"{count} ports on their sides"
    report(status, "pin sides", detail)

    clock = block.findBTerm("clk_core")
    if clock is None or not clock.getBPins():
        report("FAIL", "clock pin", "clk_core has no pin")
        return
    offset = microns(block, abs(port_centre_x(clock) - (die.xMin() + die.xMax()) / 2))
    on_edge = CLOCK_EDGE[level] in port_sides(block, clock)
    status = "PASS" if on_edge and offset <= CLOCK_PIN_TOLERANCE_UM else "FAIL"
    report(status, "clock pin", f"clk_core {offset:.1f} um from the centre of the {CLOCK_EDGE[level]} edge")


def check_orientation(level, block):
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getBBox().xMin())
    if level == "asd_fe":
        report("N/A", "orientation", "no macros at this level")
        return
    wrong = []
    if level == "asd_top":
        expected = {"u_row0": "R0", "u_row1": "R0", "u_row2": "MX", "u_row3": "MX", "u_fe": "R0"}
        for name, orient in expected.items():
            inst = block.findInst(name)
            if inst is None:
                wrong.append(f"{name} missing")
            elif inst.getOrient() != orient:
                wrong.append(f"{name} {inst.getOrient()}, not {orient}")
        detail = f"{len(expected)} partitions checked"
    else:
        # Group macros into columns by their left edge
        columns = []
        for inst in macros:
            if columns and inst.getBBox().xMin() - columns[-1][0].getBBox().xMin() < inst.getBBox().getDX() / 2:
                columns[-1].append(inst)
            else:
                columns.append([inst])
        if len(columns) != 6:
            wrong.append(f"{len(columns)} macro columns, not 6")
        for index, column in enumerate(columns):
            orient = "MY" if index % 2 == 0 else "R0"
            for inst in column:
                if inst.getOrient() != orient:
                    wrong.append(f"{inst.getName()} {inst.getOrient()}, not {orient}")
        detail = f"{len(macros)} macros in {len(columns)} columns, MY west and R0 east of each channel"
    status = "FAIL" if wrong else "PASS"
    report(status, "orientation", "; ".join(wrong[:4]) if wrong else detail)


def wire_layers(wire):
    names = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            names.add(decoder.getLayer().getName())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            names.add(decoder.getTechVia().getTopLayer().getName())
        opcode = decoder.next()
    return names


def check_layers(level, block, settings):
    target = TARGETS[level]
    bottom, top = settings["ROUTING_LAYERS"].split("-")
    status = "PASS" if layer_number(bottom) >= 1 and layer_number(top) <= layer_number(target["top_layer"]) else "FAIL"
    report(status, "layers", f"settings route {bottom} to {top} (top layer at most {target['top_layer']})")

    limit = layer_number(target["top_layer"])
    supply_limit = layer_number(target["supply_layer"])
    high = set()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                name = box.getTechLayer().getName()
                power = bterm.getSigType() in ("POWER", "GROUND")
                if layer_number(name) > (supply_limit if power else limit):
                    high.add(f"pin {bterm.getName()} on {name}")
    for net in block.getNets():
        power = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING" and layer_number(layer.getName()) > supply_limit:
                    high.add(f"supply {net.getName()} on {layer.getName()}")
        wire = net.getWire()
        if wire is not None and not power:
            for name in wire_layers(wire):
                if layer_number(name) > limit:
                    high.add(f"wire {net.getName()} on {name}")
    status = "FAIL" if high else "PASS"
    detail = ", ".join(sorted(high)[:4]) if high else f"signals up to {target['top_layer']}, supplies up to {target['supply_layer']}"
    report(status, "layers", detail)


# Scan chain tracing
def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def clock_root(iterm, cache):
    net = iterm.getNet()
    seen = []
    root = None
    while net is not None:
        if net.getName() in cache:
            root = cache[net.getName()]
            break
        seen.append(net.getName())
        if net.getBTerms():
            root = net.getBTerms()[0].getName()
            break
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            root = None
            break
        inst = drivers[0].getInst()
        inputs = [term for term in inst.getITerms() if term.isInputSignal() and term.getNet() is not None]
        clocks = [term for term in inputs if term.getMTerm().getName() in ("CLK", "A")]
        net = clocks[0].getNet() if clocks else None
    for name in seen:
        cache[name] = root
    return root


def trace_chain(block, index, cache):
    start = block.findBTerm(f"scan_in[{index}]")
    end_name = f"scan_out[{index}]"
    if start is None or start.getNet() is None:
        return None, "scan input missing or unconnected"
    net = start.getNet()
    flops = 0
    domains = set()
    blocks = []
    for _ in range(100000):
        if any(bterm.getName() == end_name for bterm in net.getBTerms()):
            return (flops, domains, blocks), None
        loads = [term for term in net.getITerms() if term.isInputSignal()]
        scan = [term for term in loads if term.getMTerm().getName() == "SI"]
        ports = [term for term in loads if term.getInst().getMaster().isBlock() and term.getMTerm().getName().startswith("scan_in")]
        if len(scan) == 1:
            flop = scan[0].getInst()
            flops += 1
            clock = flop.findITerm("CLK")
            domains.add(clock_root(clock, cache) if clock is not None else None)
            net = output_net(flop)
        elif len(ports) == 1 and not scan:
            inst = ports[0].getInst()
            blocks.append(inst.getName())
            outgoing = inst.findITerm(ports[0].getMTerm().getName().replace("scan_in", "scan_out"))
            net = outgoing.getNet() if outgoing is not None else None
        elif len(loads) == 1 and len([term for term in loads[0].getInst().getITerms() if term.isInputSignal()]) == 1:
            net = output_net(loads[0].getInst())
        elif len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith(("DLL", "DHL")):
            net = output_net(loads[0].getInst())
        else:
            return None, f"stops at net {net.getName()} after {flops} flops"
        if net is None:
            return None, f"stops after {flops} flops"
    return None, "does not end"


def check_scan(level, block, settings):
    expected = TARGETS[level]["chains"]
    own = TARGETS[level]["own_chains"]
    planned = int(settings["SCAN_CHAINS"])
    status = "PASS" if planned == own else "FAIL"
    report(status, "scan chains", f"settings stitch {planned} chains (target {own})")

    cache = {}
    longest = 0
    faults = []
    for index in range(expected):
        chain, fault = trace_chain(block, index, cache)
        if fault:
            faults.append(f"chain {index} {fault}")
            continue
        flops, domains, blocks = chain
        longest = max(longest, flops)
        if flops > MAX_CHAIN_FLOPS:
            faults.append(f"chain {index} has {flops} flops")
        if len(domains) > 1 or None in domains:
            faults.append(f"chain {index} spans {sorted(str(name) for name in domains)}")
        if not flops and not blocks:
            faults.append(f"chain {index} holds no flop")
    status = "FAIL" if faults else "PASS"
    detail = "; ".join(faults[:4]) if faults else f"{expected} chains, longest {longest} flops (at most {MAX_CHAIN_FLOPS}), one clock each"
    report(status, "scan chains", detail)


def main():
    parser = argparse.ArgumentParser(description="Hold a placed database and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("database")
    parser.add_argument("settings")
    args = parser.parse_args()

    print(f"check_floorplan: {args.level} from {args.database} and {args.settings}", flush=True)
    if odb is None:
        report("FAIL", "read", "no odb module: run this under openroad -python")
        return 1
    try:
        settings = read_settings(args.settings)
    except OSError as error:
        report("FAIL", "read", f"settings: {error}")
        return 1
    # Stop at a missing file here, since read_db aborts the whole process on it
    if not os.path.isfile(args.database) or not os.access(args.database, os.R_OK):
        report("FAIL", "read", f"no readable database at {args.database}")
        return 1
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, args.database)
    except Exception as error:
        report("FAIL", "read", f"database: {error}")
        return 1
    chip = db.getChip()
    block = chip.getBlock() if chip is not None else None
    if block is None or block.getName() != args.level:
        report("FAIL", "read", f"{args.database} holds no block {args.level}")
        return 1

    checks = [
        ("utilization", lambda: check_utilization(args.level, block, settings)),
        ("keep-out", lambda: check_keepouts(block, settings)),
        ("pin sides", lambda: check_pins(args.level, block)),
        ("orientation", lambda: check_orientation(args.level, block)),
        ("layers", lambda: check_layers(args.level, block, settings)),
        ("scan chains", lambda: check_scan(args.level, block, settings)),
    ]
    for item, run in checks:
        try:
            run()
        except KeyError as error:
            report("FAIL", item, f"the settings give no {error.args[0]}")
        except Exception as error:
            report("FAIL", item, f"could not be checked: {error}")

    failed = results.count("FAIL")
    print(f"check_floorplan: {args.level} {'FAIL' if failed else 'PASS'}, {failed} of {len(results)} items failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
