#!/usr/bin/env python3
# Macro pins against the pin order file

import argparse
import csv
import sys

EDGES = ("N", "E", "S", "W")
SUPPLY_USES = ("POWER", "GROUND")

# LEF writes microns with three decimals, so an edge is matched to half a nanometre.
TOLERANCE_UM = 0.0005

results = []


def pins_text(count):
    return f"{count} pin{'' if count == 1 else 's'}"


def verdict(status, item, text):
    results.append(status)
    print(f"{status:4}  {item:8}  {text}", flush=True)


class Unreadable(Exception):
    pass


def read_lef(path):
    """The macro's size and, for every pin, its direction, use and shapes."""
    macro = None
    size = None
    pins = {}
    state = "top"
    pin = None
    layer = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, start=1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        word = words[0]
        where = f"{path} line {number}: {line.strip()}"
        if state == "top":
            if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE"):
                continue
            if word == "UNITS":
                state = "units"
            elif word == "MACRO":
                if macro is not None:
                    raise Unreadable(f"a second macro at {where}")
                macro = words[1]
                state = "macro"
            elif words == ["END", "LIBRARY"]:
                state = "done"
            else:
                raise Unreadable(f"unparsed {where}")
        elif state == "units":
            if words == ["END", "UNITS"]:
                state = "top"
            elif word != "DATABASE":
                raise Unreadable(f"unparsed {where}")
        elif state == "macro":
            if word in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                continue
            if word == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif word == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                state = "pin"
            elif word == "OBS":
                state = "obs"
            elif words == ["END", macro]:
                state = "top"
            else:
                raise Unreadable(f"unparsed {where}")
        elif state == "pin":
            if word == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif word == "USE":
                pin["use"] = words[1]
            elif word == "SHAPE":
                continue
            elif word == "PORT":
                state = "port"
            elif words == ["END", pin["name"]]:
                if pin["name"] in pins:
                    raise Unreadable(f"pin {pin['name']} twice, again at {where}")
                pins[pin["name"]] = pin
                state = "macro"
            else:
                raise Unreadable(f"unparsed {where}")
        elif state == "port":
            if word == "LAYER":
                layer = words[1]
            elif word == "RECT":
                if layer is None:
                    raise Unreadable(f"a shape without a layer at {where}")
                pin["shapes"].append((layer, [float(value) for value in words[1:5]]))
            elif words == ["END"]:
                state = "pin"
                layer = None
            else:
                raise Unreadable(f"unparsed {where}")
        elif state == "obs":
            if word in ("LAYER", "RECT"):
                continue
            if words == ["END"]:
                state = "macro"
            else:
                raise Unreadable(f"unparsed {where}")
        else:
            raise Unreadable(f"text after END LIBRARY at {where}")
    if macro is None or size is None:
        raise Unreadable(f"{path} holds no macro with a size")
    if state != "done":
        raise Unreadable(f"{path} ends inside a {state} block")
    return macro, size, pins


def pin_places(size, pins):
    """Edge, layer and position along the edge of every signal pin."""
    width, height = size
    places = {}
    faults = []
    for name, pin in pins.items():
        if pin["use"] in SUPPLY_USES:
            continue
        edges = set()
        layers = set()
        centres = []
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            layers.add(layer)
            touching = [edge for edge, touches in (
                ("N", abs(y1 - height) < TOLERANCE_UM),
                ("E", abs(x1 - width) < TOLERANCE_UM),
                ("S", abs(y0) < TOLERANCE_UM),
                ("W", abs(x0) < TOLERANCE_UM)) if touches]
            edges.update(touching)
            centres.append(((x0 + x1) / 2, (y0 + y1) / 2))
        if not pin["shapes"]:
            faults.append(f"{name} has no shape")
        elif len(edges) != 1 or len(layers) != 1:
            faults.append(f"{name} lies on edges {''.join(sorted(edges)) or 'none'} and layers {', '.join(sorted(layers))}")
        else:
            edge = edges.pop()
            along = [centre[0] if edge in ("N", "S") else centre[1] for centre in centres]
            places[name] = {"edge": edge, "layer": layers.pop(), "position": sum(along) / len(along),
                            "direction": pin["direction"]}
    for edge in EDGES:
        on_edge = sorted((name for name in places if places[name]["edge"] == edge), key=lambda name: places[name]["position"])
        for order, name in enumerate(on_edge, start=1):
            places[name]["order"] = order
    return places, faults


def read_order(path):
    """Rows of the pin order file by pin name."""
    rows = {}
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.DictReader(lines)
    expected = ["pin", "direction", "edge", "layer", "order"]
    if reader.fieldnames != expected:
        raise Unreadable(f"{path} has columns {reader.fieldnames}, expected {expected}")
    for row in reader:
        if None in row.values() or row["edge"] not in EDGES or not row["order"].isdigit():
            raise Unreadable(f"{path}: unparsed row {row}")
        if row["pin"] in rows:
            raise Unreadable(f"{path}: {row['pin']} listed twice")
        rows[row["pin"]] = {"direction": row["direction"], "edge": row["edge"], "layer": row["layer"], "order": int(row["order"])}
    if not rows:
        raise Unreadable(f"{path} lists no pin")
    return rows


def compare_edge(edge, places, rows):
    in_lef = {name for name, place in places.items() if place["edge"] == edge}
    in_file = {name for name, row in rows.items() if row["edge"] == edge}
    if not in_lef and not in_file:
        return
    faults = []
    if in_lef - in_file:
        faults.append(f"{pins_text(len(in_lef - in_file))} here that the file puts elsewhere, first {sorted(in_lef - in_file)[0]}")
    if in_file - in_lef:
        faults.append(f"{pins_text(len(in_file - in_lef))} of the file missing here, first {sorted(in_file - in_lef)[0]}")
    both = sorted(in_lef & in_file, key=lambda name: places[name]["order"])
    layer = [name for name in both if places[name]["layer"] != rows[name]["layer"]]
    if layer:
        faults.append(f"{pins_text(len(layer))} on another layer, first {layer[0]} on {places[layer[0]]['layer']} (file {rows[layer[0]]['layer']})")
    direction = [name for name in both if places[name]["direction"] != rows[name]["direction"]]
    if direction:
        faults.append(f"{pins_text(len(direction))} of another direction, first {direction[0]}")
    order = [name for name in both if places[name]["order"] != rows[name]["order"]]
    if order:
        faults.append(f"{pins_text(len(order))} out of order, first {order[0]} at {places[order[0]]['order']} (file {rows[order[0]]['order']})")
    if faults:
        verdict("FAIL", f"edge {edge}", "; ".join(faults))
        return
    layers = sorted({places[name]["layer"] for name in both})
    verdict("PASS", f"edge {edge}", f"{pins_text(len(both))} on {', '.join(layers)} in the file's order, {both[0]} to {both[-1]}")


def main():
    parser = argparse.ArgumentParser(description="Hold a macro LEF's pins to the pin order file: edge, layer, direction and order.")
    parser.add_argument("lef")
    parser.add_argument("order")
    args = parser.parse_args()

    print(f"pin_order: {args.lef} against {args.order}", flush=True)
    try:
        macro, size, pins = read_lef(args.lef)
        rows = read_order(args.order)
    except (OSError, Unreadable, ValueError, IndexError) as error:
        verdict("FAIL", "read", str(error))
        print("pin_order: FAIL, the inputs could not be read", flush=True)
        return 1

    places, faults = pin_places(size, pins)
    supply = sorted(name for name, pin in pins.items() if pin["use"] in SUPPLY_USES)
    missing = sorted(set(rows) - set(pins))
    extra = sorted(set(places) - set(rows))
    if faults or missing or extra:
        text = faults[:2]
        if missing:
            text.append(f"{pins_text(len(missing))} of the file not in the LEF, first {missing[0]}")
        if extra:
            text.append(f"{pins_text(len(extra))} of the LEF not in the file, first {extra[0]}")
        verdict("FAIL", "pins", "; ".join(text))
    else:
        verdict("PASS", "pins", f"{macro} {size[0]:.3f} x {size[1]:.3f} um, {len(places)} signal pins in both, "
                f"supply pins {', '.join(supply) or 'none'} left out")
    for edge in EDGES:
        compare_edge(edge, places, rows)

    failed = results.count("FAIL")
    print(f"pin_order: {'FAIL' if failed else 'PASS'}, {failed} of {len(results)} items failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
