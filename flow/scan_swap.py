"""Scan flop swap."""

import os
import re

import odb

FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN_DB"])
block = db.getChip().getBlock()

# Find the scan enable
scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    raise SystemExit("scan_swap: no scan_en port with a net")
enable_net = scan_enable.getNet()

# Replace each flop by its scan twin
# SDFH has the same CLK, D and QN pins, so only SE and SI are new; SI is joined when the chains are stitched.
swapped = 0
for inst in list(block.getInsts()):
    match = FLOP.match(inst.getMaster().getName())
    if not match:
        continue
    drive, vt = match.groups()
    scan_master = db.findMaster(f"SDFHx{drive}_ASAP7_75t_{vt}")
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
    name = inst.getName()
    odb.dbInst_destroy(inst)
    scan_flop = odb.dbInst_create(block, scan_master, name)
    for pin, net in nets.items():
        if net is not None:
            scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(enable_net)
    swapped += 1

# Report what is left unswapped
others = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isSequential() and not master.getName().startswith(("SDFH", "ICG")):
        others[master.getName()] = others.get(master.getName(), 0) + 1
print(f"scan_swap: {swapped} flops swapped to SDFH")
for name, count in sorted(others.items()):
    print(f"scan_swap: {count} {name} left out of the chains")

odb.write_db(db, os.environ["OUT_DB"])
