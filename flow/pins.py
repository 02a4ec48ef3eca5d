"""Pin placement."""

import csv
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(__file__))
import plan  # noqa: E402

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN_DB"])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
level = os.environ["LEVEL"]
die = block.getDieArea()
die_width = die.xMax() / dbu
die_height = die.yMax() / dbu

PIN_LENGTH = 0.192
SPACING = 0.096
placed = {}


def to_dbu(value):
    return int(round(value * dbu))


def bit_order(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2) or 0)


def ports(pattern):
    """Ports whose names match a regular expression, in bus order."""
    found = [bterm for bterm in block.getBTerms() if re.match(pattern, bterm.getName())]
    if not found:
        raise SystemExit(f"pins: no port matches {pattern}")
    return sorted(found, key=lambda bterm: bit_order(bterm.getName()))


def make_pin(bterm, layer_name, edge, position):
    """Put a pin on an edge at position um along it, centred on a track of its layer."""
    if bterm.getName() in placed:
        raise SystemExit(f"pins: {bterm.getName()} placed twice")
    layer = tech.findLayer(layer_name)
    half = layer.getWidth() / dbu / 2
    if edge == "S":
        box = (position - half, 0, position + half, PIN_LENGTH)
    elif edge == "N":
        box = (position - half, die_height - PIN_LENGTH, position + half, die_height)
    elif edge == "W":
        box = (0, position - half, PIN_LENGTH, position + half)
    else:
        box = (die_width - PIN_LENGTH, position - half, die_width, position + half)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, *[to_dbu(value) for value in box])
    pin.setPlacementStatus("FIRM")
    placed[bterm.getName()] = {"layer": layer_name, "edge": edge, "position": round(position, 4)}


def track(layer_name):
    return {
        "M4": (plan.M4_PITCH, plan.M4_OFFSET),
        "M5": (plan.M5_PITCH, plan.M5_OFFSET),
        "M6": (plan.M6_PITCH, plan.M6_OFFSET),
        "M7": (plan.M7_PITCH, plan.M7_OFFSET),
    }[layer_name]


def spread(bterms, layer_name, edge, start, end):
    """Spread pins evenly over [start, end] um of an edge, at least two tracks apart."""
    pitch, offset = track(layer_name)
    step = (end - start) / max(len(bterms), 1)
    step = max(2 * pitch, step // pitch * pitch)
    if not bterms:
        return
    if step * (len(bterms) - 1) > end - start + 1e-6:
        raise SystemExit(f"pins: {len(bterms)} pins do not fit in {end - start:.2f} um of edge {edge}")
    first = plan.snap(start + (end - start - step * (len(bterms) - 1)) / 2, pitch, offset)
    for index, bterm in enumerate(bterms):
        make_pin(bterm, layer_name, edge, first + index * step)


def at_positions(bterms, layer_name, edge, positions):
    """Put pins at given positions, one for each port in order."""
    if len(bterms) != len(positions):
        raise SystemExit(f"pins: {len(bterms)} ports for {len(positions)} positions on edge {edge}")
    for bterm, position in zip(bterms, positions):
        make_pin(bterm, layer_name, edge, position)


def row_pins():
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    width = macros[0].getMaster().getWidth() / dbu
    core = block.getCoreArea()
    _, channels = plan.row_columns([core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu], width)
    margin = 1.0

    # Ingress key and estimate under the ingress channel
    west, east = channels[0]
    spread(ports(r"key_ig_") + ports(r"est_ig_count"), "M5", "S", west + margin, east - margin)

    # Egress key under the egress channel
    west, east = channels[2]
    spread(ports(r"key_eg_"), "M5", "S", west + margin, east - margin)

    # Clock at the centre, then the shared inputs around it in the lookup channel
    west, east = channels[1]
    centre = plan.snap(die_width / 2, plan.M5_PITCH, plan.M5_OFFSET)
    make_pin(ports(r"clk_core$")[0], "M5", "S", centre)
    spread(ports(r"key_epoch") + ports(r"est_eg_count") + ports(r"core_reset") + ports(r"scan_"), "M5", "S", west + margin, centre - 1.0)
    spread(ports(r"cfg_") + ports(r"test_mode"), "M5", "S", centre + 1.0, east - margin)


def fe_pins():
    row = plan.read_pins(os.environ["ROW_PIN_FILE"])
    row_width = row["die"][0]
    east_offset = die_width - row_width

    def row_positions(pattern, offset):
        names = sorted((name for name in row["pins"] if re.match(pattern, name)), key=bit_order)
        return [row["pins"][name]["position"] + offset for name in names]

    # Keys and estimates opposite each ROW's pins
    # Every ROW takes both key buses from the edge that faces it, so no key net crosses FE.
    for key, edge, offset in (("key0", "N", 0.0), ("key1", "N", east_offset), ("key2", "S", 0.0), ("key3", "S", east_offset)):
        at_positions(ports(rf"{key}_ig_"), "M5", edge, row_positions(r"key_ig_", offset))
        at_positions(ports(rf"{key}_epoch"), "M5", edge, row_positions(r"key_epoch", offset))
        at_positions(ports(rf"{key}_eg_"), "M5", edge, row_positions(r"key_eg_", offset))
    for index, edge, offset in ((0, "N", 0.0), (1, "N", east_offset), (2, "S", 0.0), (3, "S", east_offset)):
        at_positions(ports(rf"est{index}_ig_count"), "M5", edge, row_positions(r"est_ig_count", offset))
        at_positions(ports(rf"est{index}_eg_count"), "M5", edge, row_positions(r"est_eg_count", offset))

    # Descriptors and flags on the end edges, in the order of the macro's pins
    # The top's end pins face FE's across a strip, so no two of these nets cross.
    # M4 holds a pin every two tracks.
    edge_slots = int((die_height - 2.0) / SPACING)
    west = ports(r"ig_desc_") + ports(r"fl_")
    east = ports(r"eg_desc_")
    if max(len(west), len(east)) <= edge_slots:
        order = end_order(os.environ["PIN_ORDER"])
        for edge, bterms in (("W", west), ("E", east)):
            names = {bterm.getName(): bterm for bterm in bterms}
            if sorted(names) != sorted(order[edge]):
                raise SystemExit(f"pins: edge {edge} of {os.environ['PIN_ORDER']} does not hold FE's {len(bterms)} end ports")
            spread([names[name] for name in order[edge]], "M4", edge, 1.0, die_height - 1.0)
    else:
        spill_ends(west, east, edge_slots, row_positions, east_offset)

    # Configuration, records and clock in the middle, facing the top's own regions
    # Records and configuration go north to the register port and queue, events and epoch south to the statistics.
    middle_start = max(row_positions(r"key_eg_", 0.0) + row_positions(r"est_", 0.0)) + 1.0
    middle_end = min(row_positions(r"key_ig_", east_offset) + row_positions(r"est_", east_offset)) - 1.0
    centre = plan.snap(die_width / 2, plan.M5_PITCH, plan.M5_OFFSET)
    make_pin(ports(r"clk_core$")[0], "M5", "N", centre)
    north = ports(r"rec_") + ports(r"core_reset") + ports(r"scan_en") + ports(r"cfg_") + ports(r"rules_armed")
    west_share = round(len(north) * (centre - 0.5 - middle_start) / (middle_end - middle_start - 1.0))
    spread(north[:west_share], "M5", "N", middle_start, centre - 0.5)
    spread(north[west_share:], "M5", "N", centre + 0.5, middle_end)
    spread(ports(r"epoch") + ports(r"row_warming") + ports(r"ev_") + ports(r"scan_in") + ports(r"scan_out") + ports(r"test_mode"),
           "M5", "S", middle_start, middle_end)


def spill_ends(west, east, edge_slots, row_positions, east_offset):
    """End pins in bus order, the ends of each bus spilling onto north and south."""
    # Keep the spill clear of the first and last key channels
    key_start = min(row_positions(r"key_ig_", 0.0)) - 1.0
    key_end = max(row_positions(r"key_eg_", east_offset)) + 1.0
    spill = max(0, (len(west) - edge_slots + 1) // 2)
    spread(west[spill:len(west) - spill], "M4", "W", 1.0, die_height - 1.0)
    spread(west[:spill], "M5", "N", 0.5, key_start)
    spread(west[len(west) - spill:], "M5", "S", 0.5, key_start)
    spill = max(0, (len(east) - edge_slots + 1) // 2)
    spread(east[spill:len(east) - spill], "M4", "E", 1.0, die_height - 1.0)
    spread(east[:spill], "M5", "N", key_end, die_width - 0.5)
    spread(east[len(east) - spill:], "M5", "S", key_end, die_width - 0.5)


def end_order(path):
    """Pin names of the macro's west and east edges, south to north."""
    with open(path) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    order = {}
    for edge in ("W", "E"):
        on_edge = sorted((row for row in rows if row["edge"] == edge), key=lambda row: int(row["order"]))
        order[edge] = [row["pin"] for row in on_edge]
    return order


def read_order(path):
    """Ports of each edge in the order of the pin order file, with the edge's layer."""
    with open(path) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    edges = {}
    for row in rows:
        edges.setdefault(row["edge"], []).append(row)
    order = {}
    for edge, on_edge in edges.items():
        layers = sorted({row["layer"] for row in on_edge})
        if len(layers) != 1:
            raise SystemExit(f"pins: edge {edge} of {path} has layers {', '.join(layers)}, not one")
        on_edge.sort(key=lambda row: int(row["order"]))
        if [int(row["order"]) for row in on_edge] != list(range(1, len(on_edge) + 1)):
            raise SystemExit(f"pins: the order of edge {edge} in {path} does not run from 1 to {len(on_edge)}")
        bterms = []
        for row in on_edge:
            bterm = block.findBTerm(row["pin"])
            if bterm is None:
                raise SystemExit(f"pins: {row['pin']} in {path} is not a port of {level}")
            bterms.append(bterm)
        order[edge] = (bterms, layers[0])
    return order


def top_pins():
    # Take the frozen pin order
    # The chip team receives the same file, so the edges, layers and order come from it alone.
    path = os.environ["PIN_ORDER"]
    order = read_order(path)
    if sorted(order) != ["E", "N", "W"]:
        raise SystemExit(f"pins: {path} has edges {', '.join(sorted(order))}, the top has pins on E, N and W")
    middle = die_height / 2

    # Descriptors and flags on the end edges, centred on FE
    # Their order follows FE's pins round FE's ends, where FE spills some of them onto
    # its north and south edges, so that no two of these nets cross (run 11).
    for edge in ("W", "E"):
        bterms, layer = order[edge]
        spread(bterms, layer, edge, middle - 25.0, middle + 25.0)

    # Records, register port, clocks, resets and test on the north edge, clk_core at the centre
    # M7 passes over the ROWs, so these pins may spread beyond the region between ROW0 and ROW1.
    bterms, layer = order["N"]
    names = [bterm.getName() for bterm in bterms]
    if "clk_core" not in names:
        raise SystemExit(f"pins: {path} puts clk_core on no north position")
    pitch, offset = track(layer)
    centre = plan.snap(die_width / 2, pitch, offset)
    clock = names.index("clk_core")
    west = bterms[:clock]
    east = bterms[clock + 1:]
    make_pin(bterms[clock], layer, "N", centre)
    spread(west, layer, "N", centre - 0.5 - len(west) * 2 * pitch * 1.1, centre - 0.5)
    spread(east, layer, "N", centre + 0.5, centre + 0.5 + len(east) * 2 * pitch * 1.1)


# Place by level
if level == "asd_row":
    row_pins()
elif level == "asd_fe":
    fe_pins()
elif level == "asd_top":
    top_pins()
else:
    raise SystemExit(f"pins: no pin plan for {level}")

# Check that every port has a pin
missing = [bterm.getName() for bterm in block.getBTerms() if bterm.getName() not in placed]
if missing:
    raise SystemExit(f"pins: {len(missing)} ports without a pin, first {missing[:5]}")
print(f"pins: {len(placed)} pins placed on {level}")
plan.write_pins(os.environ["PIN_FILE"], {"die": [die_width, die_height], "pins": placed})

odb.write_db(db, os.environ["OUT_DB"])
