"""Scan chain stitching by placement."""

import json
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN_DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
first_chain = int(os.environ.get("SCAN_FIRST_CHAIN") or 0)
chain_clocks = os.environ["SCAN_CLOCKS"].split()
if len(chain_clocks) != int(os.environ["SCAN_CHAINS"]):
    raise SystemExit(f"scan_stitch: {len(chain_clocks)} chain clocks for {os.environ['SCAN_CHAINS']} chains")
band = 10 * dbu


def output_net(inst):
    """The net on a flop's QN, made if the flop drives nothing."""
    pin = inst.findITerm("QN")
    net = pin.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_{inst.getName()}_QN")
        pin.connect(net)
    return net


def clock_root(inst):
    """The clock port that reaches a flop, through clock gates and buffers."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        inputs = [iterm for iterm in driver.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() in ("CLK", "A")]
        net = inputs[0].getNet() if inputs else None
    return None


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise SystemExit(f"scan_stitch: no port {name}")
    return bterm


# Order flops in a snake of 10 um vertical bands
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
if not flops:
    raise SystemExit("scan_stitch: no scan flops")
unplaced = [inst.getName() for inst in flops if not inst.isPlaced()]
if unplaced:
    raise SystemExit(f"scan_stitch: {len(unplaced)} flops are not placed")


def remove_idle(net):
    """Remove a net that feeds nothing, with the buffers that only drove it."""
    while net is not None and not net.getBTerms() and all(iterm.isOutputSignal() for iterm in net.getITerms()):
        drivers = [iterm.getInst() for iterm in net.getITerms()]
        print(f"scan_stitch: removing idle net {net.getName()}")
        odb.dbNet_destroy(net)
        net = None
        for inst in drivers:
            if inst.getMaster().getName().startswith(("BUF", "INV")):
                net = inst.findITerm("A").getNet()
                odb.dbInst_destroy(inst)


def snake(inst):
    x, y = inst.getLocation()
    column = x // band
    return (column, y if column % 2 == 0 else -y, x)


def clock_gate(inst):
    """The clock gate whose output clocks a flop, or None for a free flop."""
    net = inst.findITerm("CLK").getNet()
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net is not None else []
    if drivers and drivers[0].getInst().getMaster().getName().startswith("ICG"):
        return drivers[0].getInst().getName()
    return None


# Keep the flops of one clock gate together, in a snake inside the gate's group
# Neighbours in a chain then share the clock tree down to their gate, so the
# 5% derate of the tree below the root no longer falls on each shift path.
# Stitched by location alone, FE's shift paths took 3,045 hold buffers.
groups = {}
for inst in flops:
    groups.setdefault(clock_gate(inst), []).append(inst)
for members in groups.values():
    members.sort(key=snake)


def group_key(item):
    """A gate's group follows the snake at its middle flop."""
    members = item[1]
    return snake(members[len(members) // 2])


flops = [inst for _, members in sorted(groups.items(), key=group_key) for inst in members]

# Share each clock's flops among its own chains
# A chain never mixes clocks, so no lockup latch is needed.
domains = {}
for inst in flops:
    domains.setdefault(clock_root(inst), []).append(inst)
for clock in domains:
    if clock not in chain_clocks:
        raise SystemExit(f"scan_stitch: {len(domains[clock])} flops on clock {clock}, which has no chain")
record = []
for clock in sorted(set(chain_clocks)):
    indices = [first_chain + index for index, name in enumerate(chain_clocks) if name == clock]
    members_all = domains.get(clock, [])
    per_chain = (len(members_all) + len(indices) - 1) // len(indices)
    for position, chain in enumerate(indices):
        members = members_all[position * per_chain:(position + 1) * per_chain]
        if not members:
            raise SystemExit(f"scan_stitch: chain {chain} on {clock} has no flops")

        # Keep a synchroniser's first stage off the end of a chain
        if "first_stage" in members[-1].getName():
            members.insert(0, members.pop())

        # Join the scan input, each flop to the next, and the last flop to the scan output
        # SDFH has only QN, so every stage inverts and the chain's polarity alternates.
        scan_in = port_net(f"scan_in[{chain}]")
        scan_out = port_net(f"scan_out[{chain}]")
        in_net = scan_in.getNet()
        if in_net is None:
            in_net = odb.dbNet_create(block, f"scan_in_{chain}")
            scan_in.connect(in_net)
        previous = in_net
        for inst in members:
            inst.findITerm("SI").connect(previous)
            previous = output_net(inst)
        # Drop the tie that held the port before stitching
        # Its net keeps the port's name, and write_verilog would then give the port two drivers.
        old_net = scan_out.getNet()
        scan_out.disconnect()
        scan_out.connect(previous)
        remove_idle(old_net)
        record.append({"clock": clock, "scan_in": f"scan_in[{chain}]", "scan_out": f"scan_out[{chain}]",
                       "flops": [inst.getName() for inst in members]})
        print(f"scan_stitch: chain {chain} on {clock} has {len(members)} flops")

# Remove tie cells that now drive nothing
for inst in list(block.getInsts()):
    if inst.getMaster().getName().startswith("TIE"):
        net = inst.findITerm("L" if "TIELO" in inst.getMaster().getName() else "H").getNet()
        if net is None or (len(net.getITerms()) == 1 and len(net.getBTerms()) == 0):
            print(f"scan_stitch: removing idle {inst.getName()}")
            if net is not None:
                odb.dbNet_destroy(net)
            odb.dbInst_destroy(inst)

with open(os.environ["CHAIN_FILE"], "w") as handle:
    json.dump(record, handle, indent=1)
odb.write_db(db, os.environ["OUT_DB"])
