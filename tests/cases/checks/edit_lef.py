#!/usr/bin/env python3
# Edited copy of a macro LEF

import argparse
import re
import sys


def port_span(lines, pin):
    """First and last line of a pin's PORT block."""
    start = lines.index(f"  PIN {pin}") if f"  PIN {pin}" in lines else None
    if start is None:
        sys.exit(f"edit_lef: no pin {pin}")
    first = next(index for index in range(start, len(lines)) if lines[index].strip() == "PORT")
    last = next(index for index in range(first, len(lines)) if lines[index].strip() == "END")
    return first, last


def main():
    parser = argparse.ArgumentParser(description="Swap two pins' shapes, or move a pin to another layer, in a copy of a LEF.")
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--swap", nargs=2, metavar="PIN")
    parser.add_argument("--layer", nargs=2, metavar=("PIN", "LAYER"))
    args = parser.parse_args()

    with open(args.lef) as handle:
        lines = handle.read().splitlines()

    # Swap the shapes of two pins
    if args.swap:
        first, second = args.swap
        span_a = port_span(lines, first)
        span_b = port_span(lines, second)
        block_a = lines[span_a[0]:span_a[1] + 1]
        block_b = lines[span_b[0]:span_b[1] + 1]
        for span, block in sorted(((span_a, block_b), (span_b, block_a)), reverse=True):
            lines[span[0]:span[1] + 1] = block
        print(f"edit_lef: swapped the shapes of {first} and {second}")

    # Move one pin's shapes to another layer
    if args.layer:
        pin, layer = args.layer
        first, last = port_span(lines, pin)
        for index in range(first, last):
            lines[index] = re.sub(r"LAYER \S+ ;", f"LAYER {layer} ;", lines[index])
        print(f"edit_lef: moved {pin} to {layer}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
