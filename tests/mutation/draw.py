#!/usr/bin/env python3
# Planted bug draw

import argparse
import pathlib
import random
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
TABLE = HERE / "table.txt"
OPERATORS = HERE / "operators"
SEED = 1

# Files to draw from, each with the fastest CI check that runs it
GROUPS = {
    "design": {
        "rtl/rp_dispatch.sv": "make sim-core CORE_SEEDS=1",
        "rtl/rp_bank_ctl.sv": "make sim-core CORE_SEEDS=1",
        "rtl/rp_merge.sv": "make sim-core CORE_SEEDS=1",
        "rtl/rp_histogram.sv": "make sim-core CORE_SEEDS=1",
        "rtl/rp_link_rx.sv": "make sim-link",
        "rtl/rp_link_tx.sv": "make sim-link",
        "rtl/rp_regs.sv": "make sim-regs",
        "rtl/rp_core_regs.sv": "make sim-regs",
        "rtl/rp_search.sv": "make sim-search",
        "rtl/rp_secded_pkg.sv": "make sim-search",
        "rtl/rp_key_asm.sv": "make sim-key-asm",
    },
    # No CI check short of a full synthesis reads the region table, so its
    # rows carry no check and are reported as not caught
    "constraints": {
        "flow/rp_pins.lpf": "make pinplan-check",
        "flow/regions.txt": "none",
    },
}

# A FREQUENCY line lies outside the pin section that pinplan-check compares,
# so a fault on it is run by the check of the clock targets instead
OPERATOR_CHECKS = {
    "clock-frequency": "make clock-targets-check",
}

KEYS = ("id", "file", "after", "anchor", "operator", "replace", "check", "equivalent")
REQUIRED = ("id", "file", "anchor", "operator", "replace", "check")

HEADER = f"""\
# Planted bugs, drawn by tests/mutation/draw.py with seed {SEED}
#
# Each row names a line of a file by its text (anchor, compared without
# leading and trailing blanks) and the text that replaces it (an empty
# replace removes the line). Where the anchor text occurs more than once,
# after names a unique earlier line and the first match after it is used.
# Rows are added only by draw.py. When a line is renamed, moved or
# rewritten, its anchor and replace are edited so that the same fault
# follows it. A row is removed only if it does not build or its logic is
# deleted. A fault shown to be equivalent keeps its row with the reason in
# an equivalent field, and another row is drawn.
"""


# Table

def read_table(path=TABLE):
    rows = []
    if not path.exists():
        return rows
    record = {}
    lines = path.read_text().splitlines() + [""]
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        if not line.strip():
            if record:
                missing = [key for key in REQUIRED if key not in record]
                if missing:
                    raise ValueError(f"{path}:{number}: row {record.get('id', '?')} lacks {', '.join(missing)}")
                rows.append(record)
                record = {}
            continue
        key, separator, value = line.partition(":")
        key = key.strip()
        if not separator or key not in KEYS:
            raise ValueError(f"{path}:{number}: cannot parse: {line}")
        if key in record:
            raise ValueError(f"{path}:{number}: {key} given twice")
        record[key] = value.strip()
    ids = [row["id"] for row in rows]
    if len(set(ids)) != len(ids):
        raise ValueError(f"{path}: duplicate row ids")
    return rows


def format_row(row):
    return "".join(f"{key + ':':11s} {row[key]}".rstrip() + "\n" for key in KEYS if key in row)


def read_operators(path=OPERATORS):
    operators = {}
    for line in path.read_text().splitlines():
        words = line.split(None, 2)
        if words and not words[0].startswith("#"):
            operators[words[0]] = words[1]
    return operators


# Verilog lexing

DECLARATION = re.compile(r"^(logic|input|output|inout|wire|reg|typedef|module|endmodule|import|package|"
                         r"endpackage|function|endfunction|parameter|genvar|struct|enum)\b")
OPERAND = r"(?:[A-Za-z_][\w.$]*(?:\[[^\[\]]*\])*|\d+\s*'\s*[sS]?[dDhHbBoO]\s*[0-9a-fA-F_]+|'[01]|\d+)"
LEFT_BOUNDARY = ("(", "?", ":", "&&", "||", ",")
RIGHT_BOUNDARY = (")", ";", "?", ":", "&&", "||", ",")


def split_comment(line):
    index = line.find("//")
    return (line, "") if index < 0 else (line[:index], line[index:])


def matching(code, start):
    """Index of the bracket that closes the one at start, or None."""
    pairs = {"(": ")", "[": "]", "{": "}"}
    opening, closing = code[start], pairs[code[start]]
    depth = 0
    for index in range(start, len(code)):
        if code[index] == opening:
            depth += 1
        elif code[index] == closing:
            depth -= 1
            if depth == 0:
                return index
    return None


def matching_back(code, end):
    """Index of the ( that opens the ) at end, or None."""
    depth = 0
    for index in range(end, -1, -1):
        if code[index] == ")":
            depth += 1
        elif code[index] == "(":
            depth -= 1
            if depth == 0:
                return index
    return None


def masked_spans(code):
    """Spans where a change would alter a width: selects, casts, replications."""
    spans = []
    for index, char in enumerate(code):
        if char == "[":
            end = matching(code, index)
            if end is not None:
                spans.append((index, end))
        elif char == "(":
            end = matching(code, index)
            if end is not None and code[end + 1:].lstrip().startswith("'"):
                spans.append((index, end))
    return spans


def masked(spans, position):
    return any(start <= position <= end for start, end in spans)


def left_is_clean(code, start):
    before = code[:start].rstrip()
    if before == "" or before.endswith(LEFT_BOUNDARY):
        return True

    # An assignment, not a comparison, ends in = or in the <= of a statement
    if before.endswith("<="):
        return re.search(r"(^|\)|\belse|\bbegin)\s*[A-Za-z_][\w.]*(\[[^\[\]]*\])*\s*$", before[:-2]) is not None
    return before.endswith("=") and not before.endswith(("==", "!=", ">="))


def right_is_clean(code, end):
    after = code[end:].lstrip()
    return after == "" or after.startswith(RIGHT_BOUNDARY)


def term_after(code, position):
    """(start, end) of the operand that begins at or after position, or None."""
    start = position
    while start < len(code) and code[start] == " ":
        start += 1
    index = start
    while index < len(code) and code[index] in "!~":
        index += 1
    if index < len(code) and code[index] == "(":
        end = matching(code, index)
        return None if end is None else (start, end + 1)
    match = re.compile(OPERAND).match(code, index)
    return (start, match.end()) if match else None


def term_before(code, position):
    """(start, end) of the operand that ends at or before position, or None."""
    end = position
    while end > 0 and code[end - 1] == " ":
        end -= 1
    if end == 0:
        return None
    if code[end - 1] == ")":
        start = matching_back(code, end - 1)
        if start is None:
            return None
    else:
        match = re.search(OPERAND + r"$", code[:end])
        if not match:
            return None
        start = match.start()
        if start > 0 and (code[start - 1].isalnum() or code[start - 1] in "_.$')]"):
            return None
    while start > 0 and code[start - 1] in "!~":
        start -= 1
    return start, end


# Operators on Verilog lines; each returns every mutated code text

def invert_condition(code):
    results = []
    for match in re.finditer(r"\bif\s*\(", code):
        opening = match.end() - 1
        closing = matching(code, opening)
        if closing is not None:
            condition = code[opening + 1:closing]
            results.append(code[:opening + 1] + f"!({condition})" + code[closing:])
    return results


def swap_eq_ne(code):
    results = []
    for match in re.finditer(r"(?<![=!<>])(==|!=)(?!=)", code):
        other = "!=" if match.group(1) == "==" else "=="
        results.append(code[:match.start()] + other + code[match.end():])
    return results


def constant_by_one(code):
    results = []
    spans = masked_spans(code)

    # Sized literals, within their width
    sized = re.compile(r"(?<![\w$])(\d+)(\s*'\s*[sS]?)([dDhHbBoO])(\s*)([0-9a-fA-F_]+)")
    covered = []
    for match in sized.finditer(code):
        covered.append((match.start(), match.end()))
        if masked(spans, match.start()) or "_" in match.group(5):
            continue
        width = int(match.group(1))
        base = {"d": 10, "h": 16, "b": 2, "o": 8}[match.group(3).lower()]
        try:
            value = int(match.group(5), base)
        except ValueError:
            continue
        digits = match.group(5)
        for new in (value + 1, value - 1):
            if 0 <= new < 2 ** width:
                text = {10: str, 16: lambda v: format(v, "x"), 2: lambda v: format(v, "b"),
                        8: lambda v: format(v, "o")}[base](new)
                if base != 10:
                    text = text.zfill(len(digits))
                if digits.isupper():
                    text = text.upper()
                results.append(code[:match.start(5)] + text + code[match.end(5):])

    # Unsized fill literals
    for match in re.finditer(r"(?<![\w)\]])'([01])(?!\w)", code):
        if not masked(spans, match.start()):
            results.append(code[:match.start(1)] + ("1" if match.group(1) == "0" else "0") + code[match.end(1):])

    # Plain decimals, not widths or replication counts
    for match in re.finditer(r"(?<![\w'$.])(\d+)(?![\w'.])", code):
        if masked(spans, match.start()) or any(start <= match.start() < end for start, end in covered):
            continue
        if code[match.end():].lstrip().startswith(("'", "{")):
            continue
        value = int(match.group(1))
        for new in (value + 1, value - 1):
            if new >= 0:
                results.append(code[:match.start()] + str(new) + code[match.end():])
    return results


def swap_operands(code):
    results = []
    spans = masked_spans(code)
    operator = re.compile(r"(?<![<>=!\-])(>=|<|>|-)(?![<>=\-:])")
    for match in operator.finditer(code):
        if masked(spans, match.start()):
            continue
        left = term_before(code, match.start())
        right = term_after(code, match.end())
        if left is None or right is None:
            continue
        if not left_is_clean(code, left[0]) or not right_is_clean(code, right[1]):
            continue
        left_text = code[left[0]:left[1]]
        right_text = code[right[0]:right[1]]
        if left_text == right_text:
            continue
        results.append(code[:left[0]] + right_text + code[left[1]:right[0]] + left_text + code[right[1]:])
    return results


def drop_term(code):
    results = []
    for match in re.finditer(r"&&|\|\|", code):
        right = term_after(code, match.end())
        if right is not None and right_is_clean(code, right[1]):
            start = match.start()
            while start > 0 and code[start - 1] == " ":
                start -= 1
            results.append(code[:start] + code[right[1]:])
        left = term_before(code, match.start())
        if left is not None and left_is_clean(code, left[0]):
            end = match.end()
            while end < len(code) and code[end] == " ":
                end += 1
            results.append(code[:left[0]] + code[end:])
    return results


def stuck_at_old(code):
    rest = code.lstrip()
    prefix = len(code) - len(rest)

    # Step over an if condition or an else in front of the assignment
    while True:
        match = re.match(r"(end\s+)?else\b\s*|begin\b\s*", rest)
        if match:
            prefix += match.end()
            rest = rest[match.end():]
            continue
        match = re.match(r"if\s*\(", rest)
        if match:
            closing = matching(rest, match.end() - 1)
            if closing is None:
                return []
            skipped = len(rest[closing + 1:]) - len(rest[closing + 1:].lstrip())
            prefix += closing + 1 + skipped
            rest = rest[closing + 1 + skipped:]
            continue
        break
    match = re.fullmatch(r"([A-Za-z_][\w.]*(?:\[[^\[\]]*\])*)(\s*<=\s*)([^;]+?)(\s*;\s*)", rest)
    if not match or match.group(3).strip() == match.group(1):
        return []
    start = prefix + match.start(3)
    return [code[:start] + match.group(1) + code[prefix + match.end(3):]]


# Operators on constraint lines

FREQUENCY = re.compile(r'^(FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+)([0-9.]+)(\s*MHz\s*;)$')
LOCATE = re.compile(r'^(LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")([^"]+)(";)$')


def clock_frequency(lines, index):
    match = FREQUENCY.match(lines[index].strip())
    if not match:
        return []
    value = float(match.group(2)) * 0.9
    text = f"{value:.1f}".rstrip("0").rstrip(".")
    return [match.group(1) + text + match.group(3)]


def move_pin(lines, index):
    match = LOCATE.match(lines[index].strip())
    if not match:
        return []
    sites = [(k, m.group(2)) for k, line in enumerate(lines) for m in [LOCATE.match(line.strip())] if m]
    position = [k for k, _ in sites].index(index)
    site = sites[(position + 1) % len(sites)][1]
    return [match.group(1) + site + match.group(3)]


def io_standard(lines, index):
    line = lines[index].strip()
    match = re.search(r"IO_TYPE=(\w+)", line)
    if not line.startswith("IOBUF") or not match or match.group(1) == "LVCMOS25":
        return []
    return [line[:match.start(1)] + "LVCMOS25" + line[match.end(1):]]


def drop_attribute(lines, index):
    line = lines[index].strip()
    if not line.startswith("IOBUF"):
        return []
    return [line[:match.start()] + line[match.end():]
            for match in re.finditer(r" (DIFFRESISTOR|DRIVE|OPENDRAIN)=\w+", line)]


def region_words(line):
    words = line.split("#", 1)[0].split()
    if len(words) != 5 or not all(word.isdigit() for word in words[1:]):
        return None
    return words


def remove_region(lines, index):
    return [""] if region_words(lines[index]) else []


def region_edge(lines, index):
    words = region_words(lines[index])
    if not words:
        return []
    stripped = lines[index].strip()
    results = []
    for match in list(re.finditer(r"\d+", stripped))[-4:]:
        value = int(match.group())
        for new in (value + 1, value - 1):
            if new >= 0:
                results.append(stripped[:match.start()] + str(new) + stripped[match.end():])
    return results


def verilog(operator):
    def apply(lines, index):
        line = lines[index].strip()
        if not line or line.startswith(("//", "`", "/*", "*")) or '"' in line or DECLARATION.match(line):
            return []
        code, comment = split_comment(line)
        return list(dict.fromkeys((new + comment).strip() for new in operator(code) if new != code))
    return apply


IMPLEMENTATIONS = {
    "invert-condition": verilog(invert_condition),
    "swap-eq-ne": verilog(swap_eq_ne),
    "constant-by-one": verilog(constant_by_one),
    "swap-operands": verilog(swap_operands),
    "drop-term": verilog(drop_term),
    "stuck-at-old": verilog(stuck_at_old),
    "clock-frequency": clock_frequency,
    "move-pin": move_pin,
    "io-standard": io_standard,
    "drop-attribute": drop_attribute,
    "remove-region": remove_region,
    "region-edge": region_edge,
}


def kind_of(path):
    if path.endswith(".lpf"):
        return "lpf"
    if path.endswith(".txt"):
        return "regions"
    return "rtl"


def context_for(lines, index):
    """Anchor context for a line whose text is not unique, or None."""
    stripped = [line.strip() for line in lines]
    for earlier in range(index - 1, -1, -1):
        if stripped[earlier] and stripped.count(stripped[earlier]) == 1:
            following = next(k for k in range(earlier + 1, len(lines)) if stripped[k] == stripped[index])
            return stripped[earlier] if following == index else None
    return None


# Draw

def candidates(files, operators):
    found = []
    for path in files:
        lines = (ROOT / path).read_text().splitlines()
        stripped = [line.strip() for line in lines]
        applicable = [name for name, kind in operators.items() if kind == kind_of(path)]
        for index, text in enumerate(stripped):
            faults = [(name, new) for name in applicable for new in IMPLEMENTATIONS[name](lines, index)]
            if not faults:
                continue
            after = None
            if stripped.count(text) > 1:
                after = context_for(lines, index)
                if after is None:
                    continue
            found.append((path, index, text, after, faults))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--group", choices=sorted(GROUPS), required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--operator", help="draw only lines that take this fault, from a shuffle of their own")
    parser.add_argument("--dry-run", action="store_true", help="print the rows without adding them")
    args = parser.parse_args()

    operators = read_operators()
    unknown = set(operators) ^ set(IMPLEMENTATIONS)
    if unknown:
        sys.exit(f"draw: operators listed or implemented but not both: {sorted(unknown)}")
    try:
        table = read_table()
    except ValueError as error:
        sys.exit(f"draw: {error}")

    files = GROUPS[args.group]
    pool = candidates(files, operators)
    print(f"draw: {len(pool)} lines in {len(files)} files of the {args.group} group can take a fault")

    # Keep the lines that take the one fault; the shuffle below then has its
    # own seed, so the order of the whole group's draws is unchanged
    order = f"{SEED}:{args.group}"
    if args.operator:
        if args.operator not in operators:
            sys.exit(f"draw: no operator {args.operator}")
        pool = [(path, index, text, after, [fault for fault in faults if fault[0] == args.operator])
                for path, index, text, after, faults in pool
                if any(name == args.operator for name, _ in faults)]
        order += f":{args.operator}"
        print(f"draw: {len(pool)} of them take {args.operator}")

    # Shuffle once per group, then skip lines that already carry a row
    random.Random(order).shuffle(pool)
    taken = {(row["file"], row["anchor"]) for row in table}
    number = max([int(row["id"].lstrip("M")) for row in table] or [0])
    drawn = []
    for path, index, text, after, faults in pool:
        if len(drawn) == args.count:
            break
        if (path, text) in taken:
            continue

        # Pick the operator, then the site, from the line's own stream
        stream = random.Random(f"{SEED}:{path}:{text}")
        operator = stream.choice(sorted({name for name, _ in faults}))
        replacement = stream.choice([new for name, new in faults if name == operator])
        number += 1
        row = {"id": f"M{number:02d}", "file": path}
        if after:
            row["after"] = after
        row.update(anchor=text, operator=operator, replace=replacement,
                   check=OPERATOR_CHECKS.get(operator, files[path]))
        drawn.append(row)
        print(f"draw: {row['id']} {path}:{index + 1} {operator}")
    if len(drawn) < args.count:
        sys.exit(f"draw: only {len(drawn)} new lines left in the {args.group} group")

    text = "".join("\n" + format_row(row) for row in drawn)
    if args.dry_run:
        print(text)
        return 0
    if not TABLE.exists():
        TABLE.write_text(HEADER)
    with TABLE.open("a") as handle:
        handle.write(text)
    print(f"draw: {len(drawn)} rows added to {TABLE.relative_to(ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
