#!/usr/bin/env python3
"""Scan shift bench and trace check."""

import argparse
import json
import random
import re
import sys

EXTRA_BITS = 256
PERIOD_NS = 10

# Chains of each partition and their first numbers at the top
PARTITIONS = {"asd_row": (4, [0, 4, 8, 12]), "asd_fe": (8, [16])}


def fail(message):
    print(f"scan_shift: {message}")
    sys.exit(1)


def load_chains(path):
    try:
        with open(path) as handle:
            record = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    chains = {}
    for entry in record:
        index = int(re.fullmatch(r"scan_in\[(\d+)\]", entry["scan_in"]).group(1))
        if entry["scan_out"] != f"scan_out[{index}]":
            fail(f"{path}: {entry['scan_in']} ends on {entry['scan_out']}")
        chains[index] = {"length": len(entry["flops"]), "flops": entry["flops"], "clock": entry["clock"]}
    return chains


def module_text(netlist, module):
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(rf"^module {module} \(.*?^endmodule", text, re.S | re.M)
    if match is None:
        fail(f"{netlist} holds no module {module}")
    return match.group(0)


def ports(text):
    found = []
    for direction, width, name in re.findall(r"^ (input|output) (?:\[(\d+):0\] )?(\w+);", text, re.M):
        found.append((direction, int(width) + 1 if width else 1, name))
    return found


def scan_flops(text):
    return {name for name in re.findall(r"^ SDFH\w+ \\?(\S+) ", text, re.M)}


def port_drivers(text, name, width):
    """Drivers of each bit of an output port, as the netlist connects them."""
    drivers = {}
    for bit in range(width):
        net = re.escape(f"{name}[{bit}]")
        found = [f"assign from {source}" for source in re.findall(rf"^ assign {net} = ([^\s;]+)", text, re.M)]
        for cell, instance, pin in re.findall(rf"^ (\w+) (\S+) \((?:[^;]*?)\.(Y|QN|Q|GCLK|H|L)\({net}\)", text, re.M | re.S):
            found.append(f"{cell} {instance} pin {pin}")
        drivers[bit] = found
    return drivers


def unescape(name):
    return name.replace("\\", "")


def chain_table(level, chain_files, netlists):
    """Every chain that the level's ports reach, with its length."""
    table = {}
    own = load_chains(chain_files[level])

    # Match the record to the netlist
    flops = scan_flops(module_text(netlists[level], level))
    recorded = [unescape(name) for chain in own.values() for name in chain["flops"]]
    missing = [name for name in recorded if name not in flops]
    if missing:
        fail(f"{len(missing)} recorded {level} flops are not in the netlist, first {missing[0]}")
    if len(recorded) != len(flops):
        fail(f"{level} netlist has {len(flops)} scan flops, its chain record {len(recorded)}")
    print(f"scan_shift: {level} chain record matches the netlist, {len(flops)} scan flops")
    for index, chain in own.items():
        table[index] = dict(chain, path=level)

    # Chains through the partitions, at the top
    if level == "asd_top":
        for partition, (width, offsets) in PARTITIONS.items():
            inner = load_chains(chain_files[partition])
            flops = scan_flops(module_text(netlists[partition], partition))
            recorded = sum(chain["length"] for chain in inner.values())
            if recorded != len(flops):
                fail(f"{partition} netlist has {len(flops)} scan flops, its chain record {recorded}")
            for offset in offsets:
                for index in range(width):
                    table[offset + index] = dict(inner[index], path=f"{partition} chain {index}")
    return table


def write_bench(arguments):
    netlists = dict(item.split("=", 1) for item in arguments.netlist)
    chain_files = dict(item.split("=", 1) for item in arguments.chains)
    level = arguments.level
    table = chain_table(level, chain_files, netlists)
    longest = max(chain["length"] for chain in table.values())
    pattern_bits = longest + EXTRA_BITS
    cycles = longest + pattern_bits
    top_ports = ports(module_text(netlists[level], level))
    width = next(width for direction, width, name in top_ports if name == "scan_in")
    if sorted(table) != list(range(width)):
        fail(f"chains {sorted(table)} do not cover scan_in[{width - 1}:0]")

    # Report scan outputs with more than one driver
    for module, netlist in netlists.items():
        text = module_text(netlist, module)
        outputs = next(size for _, size, name in ports(text) if name == "scan_out")
        for bit, found in port_drivers(text, "scan_out", outputs).items():
            if len(found) > 1:
                print(f"scan_shift: {module} scan_out[{bit}] has {len(found)} drivers in the netlist: {'; '.join(found)}")

    # Pattern of each chain
    patterns = []
    for index in range(width):
        generator = random.Random(1000 + index)
        patterns.append("".join(str(generator.getrandbits(1)) for _ in range(pattern_bits)))
    with open(arguments.patterns, "w") as handle:
        json.dump({"level": level, "cycles": cycles, "patterns": patterns,
                   "chains": {str(index): {"length": chain["length"], "path": chain["path"], "clock": chain["clock"]}
                              for index, chain in table.items()}}, handle)

    # Tie the functional inputs
    fixed = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_core_n": "1'b1", "rst_cfg_n": "1'b1",
             "clk_core": "clock", "clk_cfg": "clock", "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for direction, size, name in top_ports:
        if name in fixed:
            connections.append(f"    .{name}({fixed[name]})")
        elif direction == "input":
            connections.append(f"    .{name}({size}'d0)")
        else:
            connections.append(f"    .{name}()")
    missing = [name for name in ("scan_en", "test_mode", "clk_core", "scan_in", "scan_out")
               if name not in {port for _, _, port in top_ports}]
    if missing:
        fail(f"{level} has no port {missing[0]}")

    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", "",
             "  reg clock = 1'b0;",
             f"  reg [{width - 1}:0] scan_in = {width}'d0;",
             f"  wire [{width - 1}:0] scan_out;",
             f"  reg [{pattern_bits - 1}:0] pattern [0:{width - 1}];",
             "  integer cycle;",
             "  integer chain;",
             "  integer trace;", "",
             f"  always #{PERIOD_NS // 2} clock = ~clock;", "",
             f"  {level} dut (", ",\n".join(connections), "  );", "",
             "  initial begin",
             f"    $readmemb(\"{arguments.patterns}.bits\", pattern);",
             f"    trace = $fopen(\"{arguments.trace}\", \"w\");",
             f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
             "      @(negedge clock);",
             "      $fwrite(trace, \"%b\\n\", scan_out);",
             f"      for (chain = 0; chain < {width}; chain = chain + 1)",
             f"        scan_in[chain] = cycle < {pattern_bits} ? pattern[chain][cycle] : 1'b0;",
             "      if (cycle % 500 == 0) begin",
             f"        $display(\"scan_shift: cycle %0d of {cycles}\", cycle);",
             "        $fflush;",
             "      end",
             "    end",
             "    $fclose(trace);",
             "    $finish;",
             "  end", "", "endmodule", ""]
    with open(arguments.bench, "w") as handle:
        handle.write("\n".join(lines))

    # Bit 0 of each word is the first bit shifted in
    with open(f"{arguments.patterns}.bits", "w") as handle:
        for pattern in patterns:
            handle.write(pattern[::-1] + "\n")
    print(f"scan_shift: {level} bench has {width} chains, longest {longest}, {pattern_bits} pattern bits, {cycles} cycles")


def best_delay(observed, pattern, inverted):
    """The delay at which most bits agree, for a failing chain."""
    best = (0, None)
    for delay in range(0, len(observed)):
        window = [(observed[delay + bit], pattern[bit]) for bit in range(len(pattern)) if delay + bit < len(observed)]
        if len(window) < EXTRA_BITS:
            break
        agree = sum(1 for seen, sent in window if seen == str(int(sent) ^ inverted))
        if agree > best[0]:
            best = (agree, delay)
    return best


def check_trace(arguments):
    with open(arguments.patterns) as handle:
        setup = json.load(handle)
    try:
        with open(arguments.trace) as handle:
            rows = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        fail(f"cannot read the trace: {error}")
    if len(rows) != setup["cycles"]:
        fail(f"trace has {len(rows)} cycles, expected {setup['cycles']}")
    width = len(setup["patterns"])
    failures = 0
    for index in range(width):
        chain = setup["chains"][str(index)]
        length = chain["length"]
        pattern = setup["patterns"][index]
        inverted = length % 2
        observed = "".join(row[width - 1 - index] for row in rows)
        compared = observed[length:length + len(pattern)]
        expected = "".join(str(int(bit) ^ inverted) for bit in pattern)
        wrong = sum(1 for seen, sent in zip(compared, expected) if seen != sent)
        unknown = sum(1 for seen in compared if seen not in "01")
        polarity = "inverting" if inverted else "not inverting"
        name = f"chain {index} ({chain['path']}, {chain['clock']}, {length} flops, {polarity})"
        if wrong == 0 and len(compared) == len(pattern):
            print(f"PASS  {name}: {len(pattern)} bits out of scan_out[{index}] after {length} cycles")
            continue
        failures += 1
        agree, delay = best_delay(observed, pattern, inverted)
        fit = f"best fit {agree} bits at a delay of {delay} cycles" if delay is not None else "no delay fits any bit"
        print(f"FAIL  {name}: {wrong} of {len(pattern)} bits wrong, {unknown} unknown; {fit}")
    print(f"scan_shift: {setup['level']} {width - failures} of {width} chains pass")
    return 1 if failures else 0


parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)
bench = commands.add_parser("bench")
bench.add_argument("level")
bench.add_argument("--netlist", action="append", required=True, help="LEVEL=FILE")
bench.add_argument("--chains", action="append", required=True, help="LEVEL=FILE")
bench.add_argument("--bench", required=True)
bench.add_argument("--patterns", required=True)
bench.add_argument("--trace", required=True)
check = commands.add_parser("check")
check.add_argument("--patterns", required=True)
check.add_argument("--trace", required=True)
arguments = parser.parse_args()
if arguments.command == "bench":
    write_bench(arguments)
else:
    sys.exit(check_trace(arguments))
