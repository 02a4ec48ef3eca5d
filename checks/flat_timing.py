#!/usr/bin/env python3
# Flat timing across the levels

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
import tomllib

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
LEVELS = ("asd_row", "asd_fe", "asd_top")
PARTITIONS = {"u_row0": "asd_row", "u_row1": "asd_row", "u_row2": "asd_row", "u_row3": "asd_row", "u_fe": "asd_fe"}
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
MODES = ("func", "shift")
SESSION_SECONDS = 3600

# Standard-cell Liberty of one corner, LVT first as in the flow
LIBRARY_FILES = (
    "asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib",
)
REGISTER_FILE_LIB = "fakeregfile_128x64.lib"

# Count drivers without parasitics in sta
# A driver whose net reaches no other pin (a tree's dummy load, an unread
# input) has nothing to annotate and is counted apart.
ANNOTATION_TCL = r"""
proc count_annotation {} {
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set section ""
    set missing 0
    set partial 0
    set dangling 0
    foreach line [split $report \n] {
        if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
            continue
        }
        if {![regexp {^ (\S+)$} $line -> name]} {
            continue
        }
        if {$section eq "partially unannotated"} {
            incr partial
            puts "session: partial parasitics for $name"
            continue
        }
        set pins [get_pins -quiet $name]
        if {[llength $pins]} {
            set nets [get_nets -quiet -of_objects $pins]
            set own 1
        } else {
            set nets [get_nets -quiet $name]
            set own 0
        }
        if {$nets ne "" && $nets ne "NULL" && [llength [get_pins -quiet -of_objects $nets]] > $own} {
            incr missing
            puts "session: no parasitics for $name"
        } else {
            incr dangling
        }
    }
    puts "session: annotation missing $missing partial $partial dangling $dangling"
}
"""


class MissingInput(Exception):
    pass


class Inputs:
    """Where the final files of each level are, with any overrides."""

    def __init__(self, build="build", sdc_overrides=None, period=None, top_config="signoff/asd_top.toml"):
        self.build = build
        self.sdc_overrides = sdc_overrides or {}
        self.period = period
        self.top_config = top_config
        self.library_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")

    def file(self, path):
        if not os.path.isfile(os.path.join(ROOT, path)):
            raise MissingInput(f"{path} is missing")
        return path

    def netlist(self, level):
        return self.file(os.path.join(self.build, level, "final.v"))

    def spef(self, level):
        return self.file(os.path.join(self.build, level, "final.spef"))

    def sdc(self, level, mode):
        return self.file(self.sdc_overrides.get(f"{level}.{mode}", f"constraints/{level}.{mode}.sdc"))

    def libraries(self, corner):
        files = [os.path.join(self.library_dir, name.format(vt=vt, corner=corner))
                 for vt in ("LVT", "RVT", "SLVT") for name in LIBRARY_FILES]
        files.append(os.path.join(self.library_dir, REGISTER_FILE_LIB))
        for path in files:
            if not os.path.isfile(path):
                raise MissingInput(f"{path} is missing")
        return files

    def partition_library(self, level, corner):
        """A partition's timing view for the top alone, as the top's sign-off configuration names it."""
        config = self.top_config
        with open(os.path.join(ROOT, config), "rb") as handle:
            macros = tomllib.load(handle).get("macro", [])
        for macro in macros:
            if macro.get("name") == level and CORNERS[corner] in macro.get("lib", {}):
                return self.file(macro["lib"][CORNERS[corner]])
        raise MissingInput(f"{config} names no {CORNERS[corner]} view of {level}")


class Session:
    """One sta run: one design, one corner, one mode."""

    before_sdc = ""

    def __init__(self, name, level, corner, mode, inputs, flat):
        self.name = name
        self.level = level
        self.corner = corner
        self.mode = mode
        self.flat = flat
        self.lines = []
        self.fault = None
        self.doubts = []
        try:
            self.script = self.prepare(inputs)
        except (MissingInput, OSError, tomllib.TOMLDecodeError) as error:
            self.script = None
            self.fault = str(error)

    def prepare(self, inputs):
        libraries = inputs.libraries(self.corner)
        netlists = []
        parasitics = []
        if self.flat:
            for level in ("asd_row", "asd_fe", "asd_top"):
                netlists.append(inputs.netlist(level))

            # Read the top's SPEF first. OpenSTA joins a partition's nets to the
            # top's at the partition pins only in this order; read last, the
            # top's nets replace the partitions' halves of every crossing net.
            parasitics.append(("", inputs.spef("asd_top")))
            for instance, level in PARTITIONS.items():
                parasitics.append((instance, inputs.spef(level)))
        else:
            netlists.append(inputs.netlist(self.level))
            parasitics.append(("", inputs.spef(self.level)))
            if self.level == "asd_top":
                libraries += [inputs.partition_library(level, self.corner) for level in ("asd_row", "asd_fe")]
        sdc = inputs.sdc(self.level, self.mode)

        text = [f"# {self.name}", "sta::set_thread_count 1"]
        text.append(f"set ::SIGNOFF_ROLE {CORNERS[self.corner]}")
        text.append("set ::clock_tree_built 1")
        if inputs.period is not None:
            text.append(f"set ::core_period {inputs.period}")
        partitions = " ".join(PARTITIONS) if self.level == "asd_top" else ""
        text.append(f"set ::partition_instances {{{partitions}}}")
        text.append("suppress_msg 1212")
        for path in libraries:
            text.append(f"read_liberty {{{path}}}")
        for path in netlists:
            text.append(f"read_verilog {{{path}}}")
        text.append(f"link_design {self.level}")
        text.append('puts "session: reading parasitics"')
        for instance, path in parasitics:
            text.append(f"read_spef -path {instance} {{{path}}}" if instance else f"read_spef {{{path}}}")
        text.append(ANNOTATION_TCL)
        text.append("count_annotation")
        text.append(self.before_sdc)
        text.append(f'puts "session: reading {sdc}"')
        text.append(f"read_sdc {{{sdc}}}")
        text.append('puts "session: constraints read"')
        return "\n".join(text) + "\n"

    def run(self, out, body):
        if self.script is None:
            return self
        base = os.path.join(out, self.name)
        with open(base + ".tcl", "w") as handle:
            handle.write(self.script + f"source {{{body}}}\n")
        start = time.time()
        try:
            with open(base + ".log", "w") as log:
                result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", base + ".tcl"], cwd=ROOT,
                                        stdout=log, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
        except FileNotFoundError:
            self.fault = "sta not found"
            return self
        except subprocess.TimeoutExpired:
            self.fault = f"timed out after {SESSION_SECONDS} s"
            return self
        with open(base + ".log") as log:
            self.lines = log.read().splitlines()
        self.seconds = time.time() - start
        self.fault = self.judge_log(result.returncode, base + ".log")
        return self

    def judge_log(self, status, log):
        """A fault that leaves no figures, or None. Faults of the inputs are kept as doubts."""
        errors = [line for line in self.lines if line.startswith("Error")]
        if status != 0 or errors:
            return f"sta stopped ({errors[0] if errors else f'status {status}'}), see {log}"
        section = self.section("session: reading parasitics", "session: constraints read")
        if section is None:
            return f"the parasitics or constraints were not read, see {log}"
        counts = [line for line in self.lines if line.startswith("session: annotation ")]
        match = re.fullmatch(r"session: annotation missing (\d+) partial (\d+) dangling (\d+)", counts[0]) if counts else None
        if match is None:
            return f"no parasitic annotation count in {log}"
        missing, partial, _ = (int(value) for value in match.groups())
        if missing or partial:
            names = [line.split()[-1] for line in self.lines if line.startswith(("session: no parasitics", "session: partial"))]
            self.doubts.append(f"{missing} drivers without parasitics and {partial} partly without ({', '.join(names[:3])})")
        unmatched = [line for line in section if re.match(r"Warning.*(not found|no match|matches no)", line)]
        if unmatched:
            self.doubts.append(f"{len(unmatched)} names in the parasitics or constraints match nothing ({unmatched[0]})")
        return None

    def section(self, first, last):
        try:
            start = self.lines.index(first)
            end = self.lines.index(last, start)
        except ValueError:
            return None
        return self.lines[start:end]


def run_sessions(sessions, out, body, jobs, label):
    os.makedirs(out, exist_ok=True)
    runnable = [session for session in sessions if session.script is not None]
    print(f"{label}: {len(runnable)} sta sessions, {jobs} at a time, logs in {out}", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(session.run, out, body) for session in runnable]
        for future in concurrent.futures.as_completed(futures):
            session = future.result()
            state = f"failed: {session.fault}" if session.fault else f"done in {session.seconds:.0f} s"
            state += "".join(f"; {doubt}" for doubt in session.doubts)
            print(f"{label}: {session.name} {state}", flush=True)
    return sessions


def parse_figures(session):
    """{(side, group): {worst, tns, count, violating, at}} from a flat_timing session."""
    figures = {}
    for line in session.lines:
        match = re.match(r"flat_timing: slack (setup|hold) (\S+) worst (\S+) tns (\S+) endpoints (\d+) violating (\d+) at (\S+)$", line)
        if match:
            side, group, worst, tns, count, violating, at = match.groups()
            figures[(side, group)] = {"worst": float(worst), "tns": float(tns), "count": int(count),
                                      "violating": int(violating), "at": at}
            continue
        match = re.match(r"flat_timing: slack (setup|hold) (\S+) none$", line)
        if match:
            figures[match.groups()] = None
    if "flat_timing: done" not in session.lines:
        raise ValueError("the session did not finish its report")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Time the detector flat, with every partition's netlist and parasitics.")
    parser.add_argument("--build", default="build", help="folder that holds LEVEL/final.v and LEVEL/final.spef")
    parser.add_argument("--top-config", default="signoff/asd_top.toml", help="sign-off configuration that names the partitions' views for the top alone")
    parser.add_argument("--sdc", action="append", default=[], metavar="LEVEL.MODE=FILE", help="constraints in place of the committed ones")
    parser.add_argument("--period", type=float, help="clk_core period in ps, for the ECO revision")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--out", default="build/checks/flat_timing")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    overrides = {}
    for entry in args.sdc:
        key, _, path = entry.partition("=")
        overrides[key] = path
    inputs = Inputs(args.build, overrides, args.period, args.top_config)
    modes = args.modes.split(",")
    corners = args.corners.split(",")
    if not set(modes) <= set(MODES) or not set(corners) <= {"SS", "FF"}:
        parser.error("modes are func and shift, corners SS and FF")
    results = []

    def verdict(status, item, text):
        results.append(status)
        print(f"{status:4}  {item:22}  {text}", flush=True)

    # Flat and level-alone runs of every mode and corner
    sessions = []
    for mode in modes:
        for corner in corners:
            sessions.append(Session(f"flat_{mode}_{corner}", "asd_top", corner, mode, inputs, flat=True))
            for level in LEVELS:
                sessions.append(Session(f"{level}_{mode}_{corner}", level, corner, mode, inputs, flat=False))
    print(f"flat_timing: {args.build}/LEVEL/final.v and final.spef, modes {' '.join(modes)}, corners {' '.join(corners)}"
          + (f", clk_core at {args.period} ps" if args.period else ""), flush=True)
    for session in sessions:
        if session.fault:
            print(f"flat_timing: {session.name} cannot run: {session.fault}", flush=True)
    run_sessions(sessions, os.path.join(ROOT, args.out), os.path.join(ROOT, "checks/flat_timing.tcl"), args.jobs, "flat_timing")

    figures = {}
    for session in sessions:
        if session.fault is None:
            try:
                figures[session.name] = parse_figures(session)
            except ValueError as error:
                session.fault = str(error)

    # Table of flat against level-alone slack
    print("flat_timing: worst slack in ps, flat and each level alone with its own constraints")
    print(f"  {'mode':5} {'corner':6} {'check':5}  {'group':7} {'level':7}  {'flat':>9} {'alone':>9} {'flat-alone':>10}  {'flat TNS':>10}  worst endpoint (flat)")
    for mode in modes:
        for corner in corners:
            flat = figures.get(f"flat_{mode}_{corner}")
            for side in ("setup", "hold"):
                for group in list(PARTITIONS) + ["own"]:
                    level = PARTITIONS.get(group, "asd_top")
                    alone = figures.get(f"{level}_{mode}_{corner}")
                    here = flat.get((side, group)) if flat else None
                    there = alone.get((side, "own")) if alone else None
                    flat_text = f"{here['worst']:+9.2f}" if here else f"{'-':>9}"
                    alone_text = f"{there['worst']:+9.2f}" if there else f"{'-':>9}"
                    difference = f"{here['worst'] - there['worst']:+10.2f}" if here and there else f"{'-':>10}"
                    tns = f"{here['tns']:10.2f}" if here else f"{'-':>10}"
                    print(f"  {mode:5} {corner:6} {side:5}  {group:7} {level:7}  {flat_text} {alone_text} {difference}  {tns}  {here['at'] if here else '-'}")

    # Judge the flat runs
    for mode in modes:
        for corner in corners:
            session = next(item for item in sessions if item.name == f"flat_{mode}_{corner}")
            for side in ("setup", "hold"):
                item = f"{side} {mode} {corner}"
                if session.fault:
                    verdict("FAIL", item, f"flat run failed: {session.fault}")
                    continue
                groups = [values for (check, _), values in figures[session.name].items() if check == side and values]
                if not groups:
                    verdict("FAIL", item, "no constrained endpoint")
                    continue
                worst = min(groups, key=lambda values: values["worst"])
                tns = sum(values["tns"] for values in groups)
                count = sum(values["count"] for values in groups)
                violating = sum(values["violating"] for values in groups)
                status = "PASS" if worst["worst"] >= 0 and not session.doubts else "FAIL"
                verdict(status, item, f"flat worst {worst['worst']:+.2f} ps at {worst['at']}, TNS {tns:.2f} ps, "
                        f"{violating} of {count} endpoints violating" + "".join(f"; {doubt}" for doubt in session.doubts))

    # The level-alone figures must exist for the comparison
    for level in LEVELS:
        faults = [f"{session.name}: {problem}" for session in sessions if session.level == level and not session.flat
                  for problem in [session.fault] + session.doubts if problem]
        if faults:
            verdict("FAIL", f"{level} alone", "; ".join(faults[:2]))
        else:
            verdict("PASS", f"{level} alone", f"timed in {len(modes) * len(corners)} runs for the comparison")

    failed = results.count("FAIL")
    print(f"flat_timing: {'FAIL' if failed else 'PASS'}, {failed} of {len(results)} items failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
