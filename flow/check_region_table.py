#!/usr/bin/env python3
"""Region table check: every shell instance of the top level has a region, and
every lane of each variant has one that keeps clear of the others and of the shell"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from region_table import prefixes_of, read_table  # noqa: E402

# The I/O ring sits at the pins, and the core (the lanes with their result
# senders, the histogram and the parity registers) has the lane tables or
# fills the rest of the die
UNCONSTRAINED = {"u_io", "u_reset", "u_lane", "u_send"}
DIE = (0, 0, 125, 94)


def on_die(row):
    return DIE[0] <= row[1] <= row[3] <= DIE[2] and DIE[1] <= row[2] <= row[4] <= DIE[3]


def overlap(a, b):
    return max(a[1], b[1]) <= min(a[3], b[3]) and max(a[2], b[2]) <= min(a[4], b[4])


def check_shell(top, table):
    text = open(top).read()
    instances = set(re.findall(r"^\s*\w+\s*(?:#\s*\(.*?\))?\s*(u_\w+)\s*\(", text, re.M))
    if not instances:
        raise ValueError(f"no instances found in {top}")
    shell = sorted(instances - UNCONSTRAINED)
    print(f"check_region_table: {len(shell)} shell instances in {top}")

    rows = read_table(table)
    regions = {}
    failed = False
    for row in rows:
        if row[0] in regions or row[5] == "ebr":
            print(f"  FAIL {row[0]}: a shell region is one rectangle of every site or of logic sites")
            failed = True
        regions[row[0]] = row
    for name in shell:
        if name not in regions:
            print(f"  FAIL {name}: no region")
            failed = True
            continue
        row = regions[name]
        if not on_die(row):
            print(f"  FAIL {name}: rectangle ({row[1]},{row[2]})-({row[3]},{row[4]}) is not on the die")
            failed = True
            continue
        print(f"  PASS {name}: ({row[1]},{row[2]})-({row[3]},{row[4]})")
    for name in sorted(set(regions) - set(shell)):
        print(f"  FAIL {name}: region for an instance the top level does not have")
        failed = True
    return rows, failed


def check_lanes(table, count, shell_rows):
    rows = read_table(table)
    print(f"check_region_table: {table}, {count} lanes")
    failed = False
    expected = [f"g_lane[{lane}]" for lane in range(count)]
    if prefixes_of(rows) != expected:
        print(f"  FAIL lanes listed {prefixes_of(rows)}, expected {expected} in that order")
        failed = True
    for prefix in prefixes_of(rows):
        shape = [row for row in rows if row[0] == prefix]
        problems = []
        if not any(row[5] is None for row in shape):
            problems.append("no rectangle of every site kind")
        problems += [f"({r[1]},{r[2]})-({r[3]},{r[4]}) is not on the die" for r in shape if not on_die(r)]

        # block RAM rows may reach into a shell rectangle, logic never
        for row in shape:
            for shell in shell_rows:
                if row[5] is None and overlap(row, shell):
                    problems.append(f"({row[1]},{row[2]})-({row[3]},{row[4]}) overlaps {shell[0]}")
            for other in rows:
                if other[0] != prefix and overlap(row, other):
                    problems.append(f"({row[1]},{row[2]})-({row[3]},{row[4]}) overlaps {other[0]}")
        if problems:
            print(f"  FAIL {prefix}: " + "; ".join(problems))
            failed = True
        else:
            print(f"  PASS {prefix}: {len(shape)} rectangles")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="rtl/rp_top.sv")
    parser.add_argument("--table", default="flow/regions.txt")
    parser.add_argument("--lanes", action="append", default=[], metavar="TABLE=COUNT",
                        help="lane table of a variant and its lane count")
    args = parser.parse_args()

    try:
        shell_rows, failed = check_shell(args.top, args.table)
        for item in args.lanes:
            table, _, count = item.partition("=")
            if not count.isdigit():
                raise ValueError(f"--lanes {item}: expected TABLE=COUNT")
            failed = check_lanes(table, int(count), shell_rows) or failed
    except (OSError, ValueError) as error:
        print(f"check_region_table: FAIL, {error}")
        return 1

    print(f"check_region_table: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
