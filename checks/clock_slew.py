#!/usr/bin/env python3
# Clock slew at every pin of the clock tree

import argparse
import os
import re
import sys

from flat_timing import MODES, PARTITIONS, ROOT, Inputs, Session, run_sessions

PLACES = ("asd_row", "asd_fe", "asd_top", "flat")
CORNERS = ("SS", "TT", "FF")

# Sign-off's clock pin slew at TT, in ps
# Sign-off holds the registers' clock pins to it. This check holds every pin
# of the tree to it, since a slow edge inside the tree reaches the sinks.
TYPICAL_SLEW_PS = 60.0

# Record every slew limit that the constraints set
# The wrapper stands only in this session, ahead of the constraints.
RECORDER_TCL = r"""
set ::clock_slew_limit_calls {}
rename set_max_transition clock_slew_set_max_transition
proc set_max_transition {args} {
    lappend ::clock_slew_limit_calls $args
    uplevel 1 [list clock_slew_set_max_transition {*}$args]
}
"""


class SlewSession(Session):
    before_sdc = RECORDER_TCL


def number(text):
    return None if text == "-" else float(text)


def parse(session):
    """Pins, source ports and clock limits that a clock_slew session printed."""
    found = {"pins": [], "ports": [], "clock_limits": {}, "count": None}
    for line in session.lines:
        if not line.startswith("clock_slew: "):
            continue
        words = line.split()
        if words[1] == "pin" and len(words) == 11:
            kind, direction, rise, fall, limit, clock_rise, clock_fall, name, net = words[2:]
            found["pins"].append({"kind": kind, "direction": direction, "rise": float(rise), "fall": float(fall),
                                  "timer_limit": number(limit), "clock_limit": (number(clock_rise), number(clock_fall)),
                                  "name": name, "net": net})
        elif words[1] == "port" and len(words) == 6:
            clock, rise, fall, name = words[2:]
            found["ports"].append({"kind": "port", "direction": "input", "rise": float(rise), "fall": float(fall),
                                   "timer_limit": None, "clock": clock, "name": name, "net": name})
        elif words[1] == "clock_limit" and len(words) == 5:
            found["clock_limits"][(words[2], words[3])] = float(words[4])
        elif re.fullmatch(r"clock_slew: (\d+) pins on the clock tree", line):
            found["count"] = int(words[1])
        elif line != "clock_slew: done":
            raise ValueError(f"unread line: {line}")
    if "clock_slew: done" not in session.lines:
        raise ValueError("the session did not finish its report")
    if found["count"] is None or found["count"] != len(found["pins"]):
        raise ValueError(f"{len(found['pins'])} pins reported of {found['count']} found on the tree")
    if not found["pins"]:
        raise ValueError("no pin on the clock tree")

    # A source port takes the limits of its clock
    for port in found["ports"]:
        port["clock_limit"] = (found["clock_limits"].get((port["clock"], "rise")),
                               found["clock_limits"].get((port["clock"], "fall")))
    return found


def judge(pin, corner):
    """Slew and limit in ps on the pin's edge nearer its limit, or None where nothing limits it."""
    worst = None
    for slew, clock_limit in zip((pin["rise"], pin["fall"]), pin["clock_limit"]):
        limits = [value for value in (pin["timer_limit"], clock_limit) if value is not None]
        if corner == "TT":
            limits.append(TYPICAL_SLEW_PS)
        if not limits:
            continue
        limit = min(limits)
        if worst is None or limit - slew < worst[1] - worst[0]:
            worst = (slew, limit)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Measure the slew at every pin of the clock tree of each level, corner and mode.")
    parser.add_argument("--build", default="build", help="folder that holds LEVEL/final.v and LEVEL/final.spef")
    parser.add_argument("--top-config", default="signoff/asd_top.toml", help="sign-off configuration that names the partitions' views for the top alone")
    parser.add_argument("--sdc", action="append", default=[], metavar="LEVEL.MODE=FILE", help="constraints in place of the committed ones")
    parser.add_argument("--levels", default=",".join(PLACES), help="flat is the top with the partitions' netlists and parasitics")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--out", default="build/checks/clock_slew")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    overrides = dict(entry.partition("=")[::2] for entry in args.sdc)
    inputs = Inputs(args.build, overrides, top_config=args.top_config)
    places = args.levels.split(",")
    corners = args.corners.split(",")
    modes = args.modes.split(",")
    if not set(places) <= set(PLACES) or not set(corners) <= set(CORNERS) or not set(modes) <= set(MODES):
        parser.error(f"levels are {', '.join(PLACES)}, corners {', '.join(CORNERS)}, modes {', '.join(MODES)}")
    results = []

    def verdict(status, item, text):
        results.append(status)
        print(f"{status:4}  {item:24}  {text}", flush=True)

    # One session for each level, corner and mode
    # The top alone has the partitions as macros of their own views, and the
    # flat session measures the partitions' pins behind the top's tree.
    sessions = []
    for place in places:
        for corner in corners:
            for mode in modes:
                level = "asd_top" if place == "flat" else place
                session = SlewSession(f"{place}_{corner}_{mode}", level, corner, mode, inputs, flat=place == "flat")
                session.place = place
                sessions.append(session)
    print(f"clock_slew: {args.build}/LEVEL/final.v and final.spef, corners {' '.join(corners)}, modes {' '.join(modes)}; "
          f"limits are Liberty's, the constraints' and {TYPICAL_SLEW_PS:.0f} ps at TT", flush=True)
    for session in sessions:
        if session.fault:
            print(f"clock_slew: {session.name} cannot run: {session.fault}", flush=True)
    run_sessions(sessions, os.path.join(ROOT, args.out), os.path.join(ROOT, "checks/clock_slew.tcl"), args.jobs, "clock_slew")

    found = {}
    for session in sessions:
        if session.fault is None:
            try:
                found[session.name] = parse(session)
            except ValueError as error:
                session.fault = str(error)

    # Judge every pin against its tightest limit
    judged = {}
    for session in sessions:
        if session.name in found:
            rows = []
            for pin in found[session.name]["pins"] + found[session.name]["ports"]:
                figures = judge(pin, session.corner)
                rows.append((pin, *figures) if figures else (pin, None, None))
            judged[session.name] = rows

    # Table of each session's worst pin
    print("clock_slew: slew in ps, the worse of rise and fall at each pin, against the tightest limit there")
    print(f"  {'level':7} {'corner':6} {'mode':5} {'pins':>6} {'over':>5}  {'worst':>7} {'limit':>6}  {'kind':9} worst pin")
    for session in sessions:
        rows = [row for row in judged.get(session.name, []) if row[1] is not None]
        if rows:
            over = [row for row in rows if row[1] > row[2]]
            worst = min(rows, key=lambda row: row[2] - row[1])
            print(f"  {session.place:7} {session.corner:6} {session.mode:5} {len(rows):6} {len(over):5}  {worst[1]:7.1f} "
                  f"{worst[2]:6.0f}  {worst[0]['kind']:9} {worst[0]['name']}")

    for session in sessions:
        item = f"{session.place} {session.corner} {session.mode}"
        if session.fault:
            verdict("FAIL", f"{item} run", session.fault)
            continue
        result = found[session.name]

        # Missing parasitics fail only where they touch the tree
        # Names in the constraints that match nothing fail as in the other checks.
        tree = {pin["name"] for pin in result["pins"]} | {pin["net"] for pin in result["pins"]}
        bare = [line.split()[-1] for line in session.lines if line.startswith(("session: no parasitics", "session: partial"))]
        bare_tree = [name for name in bare if name in tree]
        if bare_tree:
            verdict("FAIL", f"{item} inputs", f"{len(bare_tree)} clock tree drivers without full parasitics ({', '.join(bare_tree[:3])})")
        elif bare:
            print(f"clock_slew: {item}: {len(bare)} drivers off the tree without full parasitics ({', '.join(bare[:3])})")
        for doubt in session.doubts:
            if "match nothing" in doubt:
                verdict("FAIL", f"{item} inputs", doubt)

        # Pins with no limit at this corner are named, since nothing judged them
        rows = [row for row in judged[session.name] if row[1] is not None]
        unlimited = [row[0]["name"] for row in judged[session.name] if row[1] is None]
        if unlimited:
            print(f"clock_slew: {item}: {len(unlimited)} pins with no slew limit at {session.corner} "
                  f"({', '.join(unlimited[:3])}{', ...' if len(unlimited) > 3 else ''})")

        # Count the pins over by kind, and in the flat run by partition
        over = [row for row in rows if row[1] > row[2]]
        worst = min(rows, key=lambda row: row[2] - row[1])
        counts = {}
        for pin, _, _ in over:
            label = pin["name"].split("/")[0] if session.flat and pin["name"].split("/")[0] in PARTITIONS else pin["kind"]
            counts[label] = counts.get(label, 0) + 1
        split = ", ".join(f"{label} {count}" for label, count in sorted(counts.items()))
        verdict("FAIL" if over else "PASS", f"{item} slew",
                f"worst {worst[1]:.1f} ps (at most {worst[2]:.0f}) at {worst[0]['name']} ({worst[0]['kind']}); "
                f"{len(over)} of {len(rows)} pins over" + (f" ({split})" if split else ""))

        # Show what the top delivers to each partition
        if session.place == "asd_top":
            figures = [f"{pin['name'].split('/')[0]} {max(pin['rise'], pin['fall']):.1f}" for pin in result["pins"]
                       if pin["kind"] == "partition" and pin["direction"] == "input"]
            if figures:
                print(f"clock_slew: {item}: partition clock pins at {', '.join(figures)} ps")

    failed = results.count("FAIL")
    print(f"clock_slew: {'FAIL' if failed else 'PASS'}, {failed} of {len(results)} items failed", flush=True)
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
