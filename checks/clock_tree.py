#!/usr/bin/env python3
# Clock tree insertion and skew, flat and for each partition

import argparse
import os
import re
import sys

from flat_timing import PARTITIONS, ROOT, Inputs, Session, run_sessions

# Clock limits of the specification, in ps
INSERTION_PS = 595.0
WINDOW_PS = 100.0
REGISTER_SKEW_PS = 35.0
PARTITION_SKEW_PS = 15.0
SRAM_LEAD_PS = (25.0, 30.0)
CORNERS = ("SS", "TT", "FF")

# Twelve register files of two clock pins each, at 512 buckets
SRAM_PINS = {"asd_row": 24, "asd_fe": 0}


def parse(session):
    """Sources, sinks and faults that a clock_tree session printed."""
    found = {"sources": {}, "sinks": [], "falling": {}, "unclocked": [], "srams": None}
    for line in session.lines:
        if not line.startswith("clock_tree: "):
            continue
        words = line.split()
        if words[1] == "sink" and len(words) == 8:
            clock, kind, group, early, late, name = words[2:]
            found["sinks"].append({"clock": clock, "kind": kind, "group": group, "name": name,
                                   "arrival": (float(early) + float(late)) / 2, "late": float(late)})
        elif words[1] == "source" and len(words) == 6:
            found["sources"][words[2]] = (float(words[3]) + float(words[4])) / 2
        elif words[1] == "falling" and len(words) == 4:
            found["falling"][words[2]] = int(words[3])
        elif words[1] == "unclocked":
            found["unclocked"].append(words[2])
        elif re.fullmatch(r"clock_tree: (\d+) register file clock pins", line):
            found["srams"] = int(words[1])
        elif line != "clock_tree: done":
            raise ValueError(f"unread line: {line}")
    if "clock_tree: done" not in session.lines:
        raise ValueError("the session did not finish its report")
    if found["srams"] is None:
        raise ValueError("no count of register file clock pins")
    return found


def statistics(values):
    if not values:
        return None
    return {"min": min(values), "mean": sum(values) / len(values), "max": max(values), "count": len(values)}


def main():
    parser = argparse.ArgumentParser(description="Measure clk_core insertion and skew at every flip-flop and register file clock pin.")
    parser.add_argument("--build", default="build", help="folder that holds LEVEL/final.v and LEVEL/final.spef")
    parser.add_argument("--top-config", default="signoff/asd_top.toml", help="sign-off configuration that names the partitions' views for the top alone")
    parser.add_argument("--sdc", action="append", default=[], metavar="LEVEL.func=FILE", help="constraints in place of the committed ones")
    parser.add_argument("--levels", default="asd_top,asd_row,asd_fe", help="asd_top is timed flat, a partition alone")
    parser.add_argument("--out", default="build/checks/clock_tree")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    overrides = dict(entry.partition("=")[::2] for entry in args.sdc)
    inputs = Inputs(args.build, overrides, top_config=args.top_config)
    levels = args.levels.split(",")
    if not set(levels) <= {"asd_top", "asd_row", "asd_fe"}:
        parser.error("levels are asd_top, asd_row and asd_fe")
    results = []

    def verdict(status, item, text):
        results.append(status)
        print(f"{status:4}  {item:30}  {text}", flush=True)

    sessions = []
    for level in levels:
        for corner in CORNERS:
            flat = level == "asd_top"
            name = f"{'flat' if flat else level}_{corner}"
            sessions.append(Session(name, level, corner, "func", inputs, flat=flat))
    print(f"clock_tree: {args.build}/LEVEL/final.v and final.spef in functional mode at {', '.join(CORNERS)}", flush=True)
    for session in sessions:
        if session.fault:
            print(f"clock_tree: {session.name} cannot run: {session.fault}", flush=True)
    run_sessions(sessions, os.path.join(ROOT, args.out), os.path.join(ROOT, "checks/clock_tree.tcl"), args.jobs, "clock_tree")

    for session in sessions:
        place = "flat" if session.flat else session.level
        prefix = f"{place} {session.corner}"
        if session.fault is None:
            try:
                found = parse(session)
            except ValueError as error:
                session.fault = str(error)
        if session.fault:
            verdict("FAIL", f"{prefix} run", session.fault)
            continue

        # Figures of doubtful inputs are shown, and the inputs fail
        for doubt in session.doubts:
            verdict("FAIL", f"{prefix} inputs", doubt)

        # Every sink must be clocked on its rising edge
        faults = [f"{len(found['unclocked'])} sinks reached by no clock ({found['unclocked'][0]})"] if found["unclocked"] else []
        faults += [f"{count} falling-edge flip-flops on {clock}" for clock, count in found["falling"].items() if count]
        if "clk_core" not in found["sources"]:
            faults.append("no clk_core source")
        expected = 4 * SRAM_PINS["asd_row"] if session.flat else SRAM_PINS[session.level]
        if found["srams"] != expected:
            faults.append(f"{found['srams']} register file clock pins, expected {expected}")
        verdict("FAIL" if faults else "PASS", f"{prefix} sinks", "; ".join(faults) if faults else
                f"{len(found['sinks'])} sinks, each clocked on its rising edge")
        if "clk_core" not in found["sources"]:
            continue

        # Arrival from the clk_core pin, midway between early and late
        # The constraints derate every cell and net by 5% either way, so the
        # midpoint is the arrival without derates.
        source = found["sources"]["clk_core"]
        core = [sink for sink in found["sinks"] if sink["clock"] == "clk_core"]
        groups = list(PARTITIONS) + ["own"] if session.flat else ["own"]
        table = {}
        for group in groups:
            registers = statistics([sink["arrival"] - source for sink in core if sink["group"] == group and sink["kind"] == "register"])
            srams = statistics([sink["arrival"] - source for sink in core if sink["group"] == group and sink["kind"] == "sram"])
            table[group] = (registers, srams)
        print(f"clock_tree: clk_core at {session.corner}, {'flat' if session.flat else session.level + ' alone'}, "
              "ps from the clk_core pin, midway between early and late arrival")
        print(f"  {'group':7} {'registers':>9} {'min':>7} {'mean':>7} {'max':>7} {'skew':>6}  {'SRAM pins':>9} {'SRAM mean':>9} {'lead':>6}")
        for group, (registers, srams) in table.items():
            label = group if session.flat else session.level
            if registers is None:
                print(f"  {label:7} {0:9}")
                continue
            skew = registers["max"] - registers["min"]
            sram_text = f"{srams['count']:9} {srams['mean']:9.1f} {registers['mean'] - srams['mean']:6.1f}" if srams else f"{0:9} {'-':>9} {'-':>6}"
            print(f"  {label:7} {registers['count']:9} {registers['min']:7.1f} {registers['mean']:7.1f} {registers['max']:7.1f} {skew:6.1f}  {sram_text}")

        # Insertion and the window of every sink, at every corner
        every = statistics([sink["arrival"] - source for sink in core])
        late = max(sink["late"] for sink in core) - source if core else None
        if every is None:
            verdict("FAIL", f"{prefix} insertion", "no clk_core sink")
            continue
        status = "PASS" if every["max"] <= INSERTION_PS else "FAIL"
        verdict(status, f"{prefix} insertion", f"{every['min']:.1f} to {every['max']:.1f} ps (at most {INSERTION_PS:.0f}), "
                f"late arrival at most {late:.1f} ps")
        window = every["max"] - every["min"]
        status = "PASS" if window <= WINDOW_PS else "FAIL"
        verdict(status, f"{prefix} sink window", f"{window:.1f} ps over {every['count']} sinks (at most {WINDOW_PS:.0f})")

        # Skew budget at SS
        # The top's own registers join the partitions' means in one window.
        if session.corner == "SS":
            for group, (registers, srams) in table.items():
                label = f"{prefix} {group}" if session.flat else prefix
                level = PARTITIONS.get(group, "asd_top") if session.flat else session.level
                if level == "asd_top":
                    continue
                if registers is None:
                    verdict("FAIL", f"{label} register skew", "no registers")
                    continue
                skew = registers["max"] - registers["min"]
                status = "PASS" if skew <= REGISTER_SKEW_PS else "FAIL"
                verdict(status, f"{label} register skew", f"{skew:.1f} ps (at most {REGISTER_SKEW_PS:.0f})")
                if SRAM_PINS[level]:
                    if srams is None:
                        verdict("FAIL", f"{label} SRAM lead", "no register file clock pins")
                        continue
                    lead = registers["mean"] - srams["mean"]
                    status = "PASS" if SRAM_LEAD_PS[0] <= lead <= SRAM_LEAD_PS[1] else "FAIL"
                    verdict(status, f"{label} SRAM lead", f"{lead:.1f} ps before the registers' mean "
                            f"({SRAM_LEAD_PS[0]:.0f} to {SRAM_LEAD_PS[1]:.0f})")
            if session.flat:
                means = {group: registers["mean"] for group, (registers, _) in table.items() if registers}
                if len(means) != len(groups):
                    verdict("FAIL", f"{prefix} partition skew", f"registers found in {len(means)} of {len(groups)} groups")
                else:
                    spread = max(means.values()) - min(means.values())
                    status = "PASS" if spread <= PARTITION_SKEW_PS else "FAIL"
                    verdict(status, f"{prefix} partition skew", f"register means {min(means.values()):.1f} to "
                            f"{max(means.values()):.1f} ps, {spread:.1f} ps apart with the top's own (at most {PARTITION_SKEW_PS:.0f})")

        # The clk_cfg tree, which the specification gives no limit
        if session.flat:
            cfg = [sink for sink in found["sinks"] if sink["clock"] == "clk_cfg"]
            if "clk_cfg" not in found["sources"] or not cfg:
                verdict("FAIL", f"{prefix} clk_cfg tree", "no clk_cfg source or sink")
            else:
                spread = statistics([sink["arrival"] - found["sources"]["clk_cfg"] for sink in cfg])
                verdict("PASS", f"{prefix} clk_cfg tree", f"{spread['count']} registers at {spread['min']:.1f} to "
                        f"{spread['max']:.1f} ps, mean {spread['mean']:.1f}, skew {spread['max'] - spread['min']:.1f} ps "
                        "(reported only)")

    failed = results.count("FAIL")
    print(f"clock_tree: {'FAIL' if failed else 'PASS'}, {failed} of {len(results)} items failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
