#!/usr/bin/env python3
# Final files of two builds compared

import argparse
import hashlib
import pathlib
import sys

REVISIONS = {"base": "", "eco": "eco"}
CORNERS = ("SS", "TT", "FF")


def final_files(level):
    names = [f"final.{suffix}" for suffix in ("odb", "def", "v", "gds", "spef")]
    names.append(f"{level}.lef")
    for corner in CORNERS:
        names.append(f"{level}_{corner}.lib")
        names.append(f"{level}_{corner}.latency")
    return names


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compare by SHA-256 the final databases and views of one level in two build folders.")
    parser.add_argument("first", type=pathlib.Path, help="build folder, such as build")
    parser.add_argument("second", type=pathlib.Path)
    parser.add_argument("level")
    parser.add_argument("--revisions", nargs="+", choices=sorted(REVISIONS), default=["base", "eco"])
    args = parser.parse_args()

    print(f"compare_builds: {args.level} in {args.first} and {args.second}, revisions {' '.join(args.revisions)}", flush=True)
    counts = {"same": 0, "differs": 0, "missing": 0}
    for revision in args.revisions:
        for name in final_files(args.level):
            relative = pathlib.Path(args.level, REVISIONS[revision], name)
            paths = [args.first / relative, args.second / relative]

            # Hash both copies
            missing = [str(path) for path in paths if not path.is_file()]
            if missing:
                status, text = "missing", f"no {' and no '.join(missing)}"
            else:
                try:
                    digests = [digest(path) for path in paths]
                except OSError as error:
                    status, text = "missing", f"unreadable: {error}"
                else:
                    if digests[0] == digests[1]:
                        status, text = "same", digests[0][:16]
                    else:
                        status, text = "differs", f"{digests[0][:16]} against {digests[1][:16]}"
            counts[status] += 1
            print(f"{status:8}  {str(relative):32}  {text}", flush=True)

    total = sum(counts.values())
    failed = counts["differs"] + counts["missing"]
    verdict = "FAIL" if failed else "PASS"
    print(f"compare_builds: {verdict}, {counts['same']} of {total} files the same, "
          f"{counts['differs']} differ, {counts['missing']} missing", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
