"""Scan chain cut."""

# Deliberate test bug: one flop's scan input is left open, so the scan shift check must fail on that chain.

import json
import sys

import odb

source, chain_file, chain, position, target = sys.argv[1:6]

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Find the flop in the chain record
with open(chain_file) as handle:
    record = json.load(handle)
entry = next(item for item in record if item["scan_in"] == f"scan_in[{chain}]")
name = entry["flops"][int(position)]
inst = block.findInst(name)
if inst is None:
    raise SystemExit(f"cut_chain: no instance {name}")

# Open its scan input
scan_input = inst.findITerm("SI")
print(f"cut_chain: chain {chain} flop {position} ({name}) loses its scan input net {scan_input.getNet().getName()}")
scan_input.disconnect()
odb.write_db(db, target)
