# Cell area by kind

import argparse
import re
import sys

import odb

# Kinds by the instance names that the flow and its tools give
# Fillers count nowhere, as in the utilization target.
KINDS = (
    ("taps", None),
    ("clock tree", r"^(clkbuf|clkload|clk_core_|clk_cfg_|delaybuf)"),
    ("hold buffers", r"^hold"),
    ("port buffers", r"^(input|output)\d"),
    ("repair buffers", r"^(place|load_slew|wire|rebuffer|split|clone|gre)\d"),
    ("registers and logic", r""),
)


def kind_of(inst):
    master = inst.getMaster()
    if master.getType() in ("CORE_WELLTAP", "ENDCAP"):
        return "taps"
    for kind, pattern in KINDS[1:]:
        if re.match(pattern, inst.getName()):
            return kind
    raise ValueError(f"no kind for {inst.getName()}")


def measure(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    areas = {kind: 0.0 for kind, _ in KINDS}
    areas["macros"] = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        areas["macros" if master.isBlock() else kind_of(inst)] += area
    return core_area, areas


parser = argparse.ArgumentParser(description="Cell area of a level's database by kind, in um2 and points of its core")
parser.add_argument("databases", nargs="+")
arguments = parser.parse_args()

# Print one column for each database
measured = []
for path in arguments.databases:
    print(f"cell_area: reading {path}", flush=True)
    measured.append(measure(path))
print(f"{'kind':22}" + "".join(f"{'um2':>10}{'%':>7}" for _ in measured))
for kind in [kind for kind, _ in KINDS] + ["macros"]:
    print(f"{kind:22}" + "".join(f"{areas[kind]:10.1f}{100 * areas[kind] / core:7.1f}" for core, areas in measured))
print(f"{'all':22}" + "".join(f"{sum(areas.values()):10.1f}{100 * sum(areas.values()) / core:7.1f}" for core, areas in measured))
print(f"{'core':22}" + "".join(f"{core:10.1f}{'':7}" for core, _ in measured))
sys.exit(0)
