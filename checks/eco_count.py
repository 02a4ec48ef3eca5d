# Cells that an ECO adds, removes, swaps and moves

import argparse
import os
import re
import sys

import odb

LIMIT_PCT = 4.0
FILL_TYPES = ("CORE_SPACER",)
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")

results = []


def verdict(status, item, text):
    results.append(status)
    print(f"{status:4}  {item:10}  {text}", flush=True)


def read_cells(path):
    """Every instance but fill and decap, by name, with its master, place and orientation."""
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"{path} holds no block")
    block = chip.getBlock()
    cells = {}
    fill = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in FILL_TYPES:
            fill += 1
            continue
        cells[inst.getName()] = (master.getName(), inst.getLocation(), inst.getOrient())
    if not cells:
        raise ValueError(f"{path} holds no cells")
    return block.getName(), cells, fill


def examples(names):
    names = sorted(names)
    return f" ({', '.join(names[:3])}{', ...' if len(names) > 3 else ''})" if names else ""


def main():
    parser = argparse.ArgumentParser(description="Count the cells that an ECO database adds, removes, resizes and moves against its base.")
    parser.add_argument("base", help="the level's routed database before the ECO")
    parser.add_argument("eco", help="the database after the ECO")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share of added and moved cells, in percent of the base")
    args = parser.parse_args()

    # Read both databases
    try:
        base_name, base, base_fill = read_cells(args.base)
        eco_name, eco, eco_fill = read_cells(args.eco)
    except (OSError, ValueError) as error:
        verdict("FAIL", "read", str(error))
        return 1
    print(f"eco_count: {args.base} ({base_name}, {len(base)} cells, {base_fill} fill)", flush=True)
    print(f"eco_count: {args.eco} ({eco_name}, {len(eco)} cells, {eco_fill} fill)", flush=True)
    if base_name != eco_name:
        verdict("FAIL", "read", f"the databases hold different blocks, {base_name} and {eco_name}")
        return 1

    # Compare by instance name
    added = set(eco) - set(base)
    removed = set(base) - set(eco)
    swapped, resized, moved = set(), set(), set()
    for name in set(base) & set(eco):
        base_master, base_location, base_orient = base[name]
        eco_master, eco_location, eco_orient = eco[name]
        if base_master != eco_master:
            if FLAVOUR.sub("", base_master) == FLAVOUR.sub("", eco_master):
                swapped.add(name)
            else:
                resized.add(name)
        if base_location != eco_location or base_orient != eco_orient:
            moved.add(name)

    verdict("INFO", "added", f"{len(added)}{examples(added)}")
    verdict("INFO", "removed", f"{len(removed)}{examples(removed)}")
    verdict("INFO", "swapped", f"{len(swapped)} threshold swaps in place{examples(swapped)}")
    verdict("INFO", "resized", f"{len(resized)}{examples(resized)}")
    verdict("INFO", "moved", f"{len(moved)} in place or orientation{examples(moved)}")

    # Hold added and moved cells to the limit
    share = 100.0 * (len(added) + len(moved)) / len(base)
    status = "PASS" if share <= args.limit else "FAIL"
    verdict(status, "changed", f"{len(added)} added and {len(moved)} moved of {len(base)} cells, "
            f"{share:.2f}% (at most {args.limit:g}%)")
    return 1 if "FAIL" in results else 0


if __name__ == "__main__":
    sys.exit(main())
