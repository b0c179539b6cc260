#!/usr/bin/env python3
"""Placement region check"""

import argparse
import json
import re
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from region_table import covers, describe, holds, prefixes_of, read_table  # noqa: E402

BEL_NAME = re.compile(r"^X(\d+)/Y(\d+)/")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, action="append", help="routed JSON from nextpnr --write")
    parser.add_argument("--table", required=True, action="append", help="region table, repeated for each")
    parser.add_argument("--skip", action="append", default=[],
                        help="prefix that this design does not have")
    args = parser.parse_args()

    try:
        rows = []
        for table in args.table:
            rows += read_table(table)
    except (OSError, ValueError) as error:
        print(f"check_regions: FAIL, {error}")
        return 1

    failures = 0
    for routed in args.routed:
        try:
            with open(routed) as handle:
                modules = json.load(handle)["modules"]
            tops = [m for m in modules.values() if int(m.get("attributes", {}).get("top", "0"), 2)]
            if len(tops) != 1:
                raise ValueError(f"{len(tops)} top modules")
            cells = tops[0]["cells"]
        except (OSError, ValueError, KeyError) as error:
            print(f"check_regions: FAIL, cannot read {routed}: {error!r}")
            failures += 1
            continue
        print(f"check_regions: {routed}, {len(cells)} cells")
        for prefix in prefixes_of(rows):
            shape = [row for row in rows if row[0] == prefix]
            where = describe(shape)
            inside = outside = free = 0
            for name, cell in cells.items():
                if not name.startswith(prefix + "."):
                    continue
                if not holds(shape, cell.get("type", "")):
                    free += 1
                    continue
                bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
                match = BEL_NAME.match(bel)
                if not match:
                    print(f"  {prefix}: {name} has no placement ({bel!r})")
                    outside += 1
                    continue
                x, y = int(match.group(1)), int(match.group(2))
                if any(covers(row, x, y, cell.get("type", "")) for row in shape):
                    inside += 1
                else:
                    outside += 1
                    if outside <= 5:
                        print(f"  {prefix}: {name} ({cell.get('type', '')}) at ({x},{y}) outside {where}")
            if inside + outside == 0 and prefix in args.skip:
                print(f"  SKIP {prefix}: not in this design")
            elif inside + outside == 0:
                print(f"  FAIL {prefix}: no cell under this prefix")
                failures += 1
            elif outside:
                print(f"  FAIL {prefix}: {outside} of {inside + outside} cells outside")
                failures += 1
            else:
                print(f"  PASS {prefix}: {inside} cells inside {where}{f', {free} free' if free else ''}")

    if failures:
        print(f"check_regions: FAIL, {failures} regions broken")
        return 1
    print("check_regions: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
