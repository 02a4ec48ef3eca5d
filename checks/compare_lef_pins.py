#!/usr/bin/env python3
# Outline and pins of a macro in two LEF files compared

import argparse
import re
import sys


class LefError(Exception):
    pass


def read_macro(path, name):
    """Outline and pins of one macro: SIZE, FOREIGN and, for each pin, its direction, use and shapes."""
    with open(path) as handle:
        lines = [line.split("#")[0].strip() for line in handle]

    macro = {"size": None, "foreign": None, "pins": {}}
    inside = False
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        words = line.rstrip(";").split()
        if not inside:
            if words[:2] == ["MACRO", name]:
                inside = True
            continue
        if words[:2] == ["END", name]:
            break
        if pin is None:
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "FOREIGN":
                macro["foreign"] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = words[1]
                if pin in macro["pins"]:
                    raise LefError(f"{path}:{number}: pin {pin} given twice")
                macro["pins"][pin] = {"direction": None, "use": None, "shapes": []}
            continue
        if words[:2] == ["END", pin]:
            pin = None
            layer = None
        elif words[0] == "DIRECTION":
            macro["pins"][pin]["direction"] = words[1]
        elif words[0] == "USE":
            macro["pins"][pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None:
                raise LefError(f"{path}:{number}: RECT of pin {pin} before any LAYER")
            coordinates = tuple(round(float(value), 4) for value in words[1:5])
            if len(coordinates) != 4:
                raise LefError(f"{path}:{number}: cannot read {line!r}")
            macro["pins"][pin]["shapes"].append((layer, coordinates))
        elif words[0] in ("PORT", "END", "SHAPE", "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAPARTIALMETALAREA",
                          "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL", "ANTENNAPARTIALMETALSIDEAREA"):
            continue
        else:
            raise LefError(f"{path}:{number}: unknown line in pin {pin}: {line!r}")
    if not inside:
        raise LefError(f"{path}: no MACRO {name}")
    if macro["size"] is None:
        raise LefError(f"{path}: macro {name} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"{path}: macro {name} has no pin")
    for pin, entry in macro["pins"].items():
        entry["shapes"].sort()
    return macro


def main():
    parser = argparse.ArgumentParser(description="Compare a macro's outline and every pin (direction, use, layer and shapes) between a reference LEF and a new one.")
    parser.add_argument("reference")
    parser.add_argument("new")
    parser.add_argument("--macro", default="asd_top")
    args = parser.parse_args()

    print(f"compare_lef_pins: macro {args.macro} in {args.new} against {args.reference}", flush=True)
    try:
        reference = read_macro(args.reference, args.macro)
        new = read_macro(args.new, args.macro)
    except (OSError, LefError, ValueError, IndexError) as error:
        print(f"FAIL  cannot read: {error}")
        return 1

    misses = []
    for figure in ("size", "foreign"):
        if reference[figure] != new[figure]:
            misses.append(f"{figure}: {reference[figure]} against {new[figure]}")
    for pin in sorted(set(reference["pins"]) | set(new["pins"])):
        if pin not in new["pins"]:
            misses.append(f"pin {pin}: missing")
            continue
        if pin not in reference["pins"]:
            misses.append(f"pin {pin}: not in the reference")
            continue
        for field in ("direction", "use", "shapes"):
            if reference["pins"][pin][field] != new["pins"][pin][field]:
                misses.append(f"pin {pin}: {field} {reference['pins'][pin][field]} against {new['pins'][pin][field]}")
    for miss in misses:
        print(f"differs  {miss}")
    shapes = sum(len(entry["shapes"]) for entry in new["pins"].values())
    size = new["size"]
    if misses:
        print(f"compare_lef_pins: FAIL, {len(misses)} differences")
        return 1
    print(f"compare_lef_pins: PASS, outline {size[0]} by {size[1]} um and {len(new['pins'])} pins with {shapes} shapes the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
