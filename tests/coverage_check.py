#!/usr/bin/env python3
# RTL line and point coverage check

import argparse
import collections
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
HEADER = "# SystemC::Coverage-3"
RECORD = re.compile(r"^C '(.*)' (\d+)$")
KINDS = ("block", "if", "elsif", "else", "case", "cond_then", "cond_else")

Point = collections.namedtuple("Point", "source line column kind span")


def fail(message):
    print(f"coverage_check: FAIL {message}")
    sys.exit(1)


def parse_lines(text):
    lines = set()
    for part in text.split(","):
        first, _, last = part.partition("-")
        if not first.isdigit() or (last and not last.isdigit()):
            raise ValueError(f"bad line list {text!r}")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def read_points(path, rtl_dir):
    """Return {Point: hits} for the line and branch points of the RTL.

    Verilator names a point by its file, line, column and kind, and keeps one
    count for every instance of a module. The same point from several files
    (both variants, several testbenches) is summed.
    """
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    rows = text.splitlines()
    if not rows or rows[0].strip() != HEADER:
        fail(f"{path} does not start with '{HEADER}'")

    hits = {}
    records = 0
    for number, row in enumerate(rows[1:], 2):
        if not row.strip():
            continue
        match = RECORD.match(row)
        if not match:
            fail(f"{path}:{number}: unparsed line: {row[:80]}")
        fields = match.group(1).split("\x01")[1:]
        keys = {}
        for field in fields:
            key, separator, value = field.partition("\x02")
            if not separator:
                fail(f"{path}:{number}: unparsed field {field!r}")
            keys[key] = value
        if "f" not in keys or "l" not in keys or "t" not in keys:
            fail(f"{path}:{number}: point without file, line or type")
        records += 1
        if keys["t"] not in ("line", "branch"):
            continue
        source = pathlib.PurePosixPath(keys["f"])
        if source.parent != rtl_dir or source.suffix != ".sv":
            continue
        if keys.get("o") not in KINDS or not keys.get("n", "").isdigit() or not keys["l"].isdigit():
            fail(f"{path}:{number}: point of unknown kind or place: {row[:80]}")
        try:
            span = parse_lines(keys["S"]) if keys.get("S") else {int(keys["l"])}
        except ValueError as error:
            fail(f"{path}:{number}: {error}")
        point = Point(str(source), int(keys["l"]), int(keys["n"]), keys["o"], frozenset(span))
        hits[point] = hits.get(point, 0) + int(match.group(2))
    if records == 0:
        fail(f"{path} holds no coverage points")
    print(f"coverage_check: {records} points read from {path}")
    return hits


def merge_points(tables):
    merged = {}
    for table in tables:
        for point, count in table.items():
            merged[point] = merged.get(point, 0) + count
    return merged


def line_hits(points):
    """A line is reached when any point whose span holds it was reached."""
    lines = {}
    for point, count in points.items():
        table = lines.setdefault(point.source, {})
        for line in point.span:
            table[line] = table.get(line, 0) + count
    return lines


def read_list(path, fields, shape):
    entries = []
    if not path.exists():
        fail(f"no exclusion list {path}")
    for number, row in enumerate(path.read_text().splitlines(), 1):
        row = row.strip()
        if not row or row.startswith("#"):
            continue
        parts = [part.strip() for part in row.split(" | ")]
        if len(parts) != fields or not all(parts):
            fail(f"{path}:{number}: expected '{shape}'")
        entries.append((number, *parts))
    return entries


def matching_lines(rows, line_text):
    """Line numbers that an entry names: whole lines equal to the text, or
    every line of a function for 'function <name>'."""
    if not line_text.startswith("function "):
        return [index + 1 for index, row in enumerate(rows) if row.strip() == line_text]
    name = line_text.split()[1]
    start = re.compile(r"^\s*function\b.*\b" + re.escape(name) + r"\s*\(")
    lines = []
    inside = False
    for index, row in enumerate(rows):
        if start.match(row):
            inside = True
        if inside:
            lines.append(index + 1)
            if re.match(r"^\s*endfunction\b", row):
                inside = False
    return lines


def percent(part, whole):
    return f"{100.0 * part / whole:7.1f}%" if whole else "       -"


def check_sources(args, hits, exclusions):
    """Fail on an RTL file with procedural code and no points."""
    sources = sorted(str(path.relative_to(ROOT)) for path in (ROOT / args.rtl).glob("*.sv"))
    packages = {source for _, source, line_text, _ in exclusions if line_text == "(package)"}

    # A file of only instances and continuous assignments has no points.
    # Verilator puts none into package functions either, so a package with
    # code must be listed as not measured; any other file with procedural
    # code and no points was left out of the build.
    procedural = re.compile(r"^\s*(always\w*|initial|function)\b", re.M)
    for source in sources:
        if source in hits:
            if source in packages:
                fail(f"{args.exclusions}: {source} is listed as a package but has points")
            continue
        code = (ROOT / source).read_text()
        if not procedural.search(code):
            print(f"coverage_check: {source} has no procedural code and no points")
        elif source in packages and re.search(r"^package\b", code, re.M):
            print(f"coverage_check: {source} not measured, package code has no points")
        else:
            fail(f"no coverage points for {source}")


def check_lines(args, hits, exclusions, text):
    """Judge the line figure of the top-level testbench."""
    excluded = {}
    for number, source, line_text, reason in exclusions:
        if line_text == "(package)":
            continue
        if source not in text:
            fail(f"{args.exclusions}:{number}: {source} is not in the coverage data")
        matches = [line for line in matching_lines(text[source], line_text) if line in hits[source]]
        if not matches:
            fail(f"{args.exclusions}:{number}: no instrumented line '{line_text}' in {source}")
        reached = [line for line in matches if hits[source][line] > 0]
        if reached:
            fail(f"{args.exclusions}:{number}: {source}:{reached[0]} is excluded but was reached")
        excluded.setdefault(source, set()).update(matches)

    total_lines = total_covered = 0
    report = []
    print("coverage_check: lines of the top-level testbench")
    print(f"{'file':32} {'lines':>6} {'covered':>8} {'percent':>8} {'excluded':>9}")
    for source in sorted(hits):
        lines = {line: count for line, count in hits[source].items()
                 if line not in excluded.get(source, set())}
        covered = sum(1 for count in lines.values() if count > 0)
        total_lines += len(lines)
        total_covered += covered
        print(f"{source:32} {len(lines):6} {covered:8} {percent(covered, len(lines))} "
              f"{len(excluded.get(source, ())):9}")
        for line in sorted(line for line, count in lines.items() if count == 0):
            report.append(f"{source}:{line}: {text[source][line - 1].strip()}")
    figure = 100.0 * total_covered / total_lines
    print(f"{'total':32} {total_lines:6} {total_covered:8} {figure:7.1f}%")

    if args.uncovered:
        args.uncovered.write_text("\n".join(report) + ("\n" if report else ""))
        print(f"coverage_check: {len(report)} missed lines listed in {args.uncovered}")
    return figure


def check_points(args, top, unit, text):
    """Judge the points of the listed units against the point list.

    The points are those of the top-level build. The unit testbenches only
    add hits to them, because a unit built on its own may elaborate code
    that the image never holds.
    """
    entries = read_list(args.point_exclusions, 4, "file | line text | kind | reason")
    units = [f"{args.rtl}/{name}.sv" for name in args.units]
    for source in units:
        if source not in text:
            fail(f"unit {source} has no points in the top-level data")
    both = {point: count + unit.get(point, 0) for point, count in top.items()}
    extra = len(set(unit) - set(top))
    if unit:
        print(f"coverage_check: {extra} points of the unit testbenches are not in the image, left out")

    # match each entry to its points, which must exist and stay unreached
    listed = {}
    by_place = collections.defaultdict(list)
    for point in both:
        by_place[(point.source, point.line, point.kind)].append(point)
    for number, source, line_text, kind, reason in entries:
        where = f"{args.point_exclusions}:{number}"
        if source not in units:
            fail(f"{where}: {source} is not one of the judged units")
        if kind not in KINDS:
            fail(f"{where}: unknown kind '{kind}', expected one of {', '.join(KINDS)}")
        lines = [index + 1 for index, row in enumerate(text[source]) if row.strip() == line_text]
        matches = [point for line in lines for point in by_place.get((source, line, kind), [])]
        if not matches:
            fail(f"{where}: no {kind} point on a line '{line_text}' in {source}")
        reached = [point for point in matches if both[point] > 0]
        if reached:
            fail(f"{where}: {source}:{reached[0].line} {kind} is listed but now reached "
                 f"({both[reached[0]]} hits), remove the entry")
        for point in matches:
            listed[point] = number

    # count per file
    report = []
    unlisted = []
    totals = [0, 0, 0, 0]
    print("coverage_check: points (blocks, branches of if and case, and of ?:)")
    header = f"{'file':32} {'points':>6} {'top':>6} {'percent':>8}"
    if unit:
        header += f" {'+units':>6} {'percent':>8}"
    print(header + f" {'listed':>7}")
    for source in sorted(text):
        points = [point for point in both if point.source == source]
        reached_top = sum(1 for point in points if top[point] > 0)
        reached_both = sum(1 for point in points if both[point] > 0)
        count_listed = sum(1 for point in points if point in listed)
        row = f"{source:32} {len(points):6} {reached_top:6} {percent(reached_top, len(points))}"
        if unit:
            row += f" {reached_both:6} {percent(reached_both, len(points))}"
        print(row + f" {count_listed:7}")
        for value, index in ((len(points), 0), (reached_top, 1), (reached_both, 2), (count_listed, 3)):
            totals[index] += value
        for point in sorted(points, key=lambda point: (point.line, point.column)):
            if both[point] > 0:
                continue
            state = f"listed at line {listed[point]}" if point in listed else "not listed"
            line_text = text[source][point.line - 1].strip()
            report.append(f"{source}:{point.line}:{point.column}: {point.kind}: {line_text} ({state})")
            if source in units and point not in listed:
                unlisted.append(report[-1])
    row = f"{'total':32} {totals[0]:6} {totals[1]:6} {percent(totals[1], totals[0])}"
    if unit:
        row += f" {totals[2]:6} {percent(totals[2], totals[0])}"
    print(row + f" {totals[3]:7}")

    # count per kind
    print(f"{'kind':32} {'points':>6} {'top':>6} {'+units':>6}")
    for kind in KINDS:
        points = [point for point in both if point.kind == kind]
        print(f"{kind:32} {len(points):6} {sum(1 for point in points if top[point] > 0):6} "
              f"{sum(1 for point in points if both[point] > 0):6}")

    if args.uncovered_points:
        args.uncovered_points.write_text("\n".join(report) + ("\n" if report else ""))
        print(f"coverage_check: {len(report)} unreached points listed in {args.uncovered_points}")
    for line in unlisted:
        print(f"coverage_check: unlisted {line}")
    if unlisted:
        fail(f"{len(unlisted)} unreached points of {', '.join(args.units)} are not listed "
             f"in {args.point_exclusions}")
    print(f"coverage_check: PASS every unreached point of {', '.join(args.units)} is listed "
          f"({totals[3]} points)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data", type=pathlib.Path, help="merged coverage.dat of the top level")
    parser.add_argument("--unit-data", type=pathlib.Path, nargs="*", default=[],
                        help="coverage.dat files of unit testbenches, counted for points only")
    parser.add_argument("--exclusions", type=pathlib.Path, required=True)
    parser.add_argument("--threshold", type=float, required=True, help="percent of lines")
    parser.add_argument("--point-exclusions", type=pathlib.Path, required=True)
    parser.add_argument("--units", nargs="+", required=True, help="units whose every point is judged")
    parser.add_argument("--rtl", default="rtl", help="RTL folder, relative to the repository")
    parser.add_argument("--uncovered", type=pathlib.Path, help="write the missed lines here")
    parser.add_argument("--uncovered-points", type=pathlib.Path, help="write the unreached points here")
    args = parser.parse_args()

    # read the data
    rtl_dir = pathlib.PurePosixPath(args.rtl)
    top = read_points(args.data, rtl_dir)
    if not top:
        fail(f"{args.data} has no line points in {args.rtl}/")
    unit = merge_points(read_points(path, rtl_dir) for path in args.unit_data)
    hits = line_hits(top)
    text = {source: (ROOT / source).read_text().splitlines() for source in hits}

    # judge lines, then points
    exclusions = read_list(args.exclusions, 3, "file | line text | reason")
    check_sources(args, hits, exclusions)
    figure = check_lines(args, hits, exclusions, text)
    if figure < args.threshold:
        fail(f"line coverage {figure:.1f}% is below {args.threshold:g}%")
    print(f"coverage_check: PASS line coverage {figure:.1f}% against {args.threshold:g}%")
    check_points(args, top, unit, text)


if __name__ == "__main__":
    main()
