#!/usr/bin/env python3
"""Stage input stamp."""

import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a stage's input hashes, only when they change.")
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("inputs", nargs="*", type=pathlib.Path)
    parser.add_argument("--settings", default="", help="make settings that the stage reads")
    args = parser.parse_args()

    # Hash every input's content
    lines = []
    for path in args.inputs:
        if not path.is_file():
            sys.exit(f"stamp: missing input {path}")
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{digest}  {path}")
    settings = hashlib.sha256(args.settings.encode()).hexdigest()
    lines.append(f"{settings}  (settings)")
    text = "\n".join(lines) + "\n"

    # Keep the old file, and its date, when nothing changed
    if args.stamp.is_file() and args.stamp.read_text() == text:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(text)
    print(f"stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()
