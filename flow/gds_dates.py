#!/usr/bin/env python3
# A stream file's library and structure dates set to one fixed date, in place
# The stream writer stamps each library (BGNLIB) and structure (BGNSTR) with
# the time of writing, so two builds of one commit wrote stream files that
# differed in those records only (ROW, run 26: 129 records). With the dates
# fixed, the files are the same byte for byte. Every other record is left as
# it is. A file that does not end in ENDLIB, or whose records do not fit it,
# is an error.

import mmap
import struct
import sys

BGNLIB, BGNSTR, ENDLIB = 0x0102, 0x0502, 0x0400
DATE = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)


def fix_dates(path):
    changed = 0
    with open(path, "r+b") as handle, mmap.mmap(handle.fileno(), 0) as data:
        size, offset, ended = len(data), 0, False
        while offset + 4 <= size:
            length, kind = struct.unpack_from(">HH", data, offset)
            if length < 4 or offset + length > size:
                raise ValueError(f"record of {length} bytes at byte {offset} of {size}")
            if kind in (BGNLIB, BGNSTR):
                if length != 4 + len(DATE):
                    raise ValueError(f"date record of {length} bytes at byte {offset}")
                if data[offset + 4:offset + length] != DATE:
                    data[offset + 4:offset + length] = DATE
                    changed += 1
            offset += length
            if kind == ENDLIB:
                ended = True
                break
        if not ended:
            raise ValueError(f"no ENDLIB record in {size} bytes")
    return changed


def main():
    if len(sys.argv) != 2:
        print("usage: gds_dates.py FILE.gds", file=sys.stderr)
        return 2
    try:
        changed = fix_dates(sys.argv[1])
    except (OSError, ValueError) as error:
        print(f"gds_dates: {sys.argv[1]}: {error}", file=sys.stderr)
        return 1
    print(f"gds_dates: {sys.argv[1]}, {changed} date records set to 2000-01-01 00:00:00")
    return 0


if __name__ == "__main__":
    sys.exit(main())
