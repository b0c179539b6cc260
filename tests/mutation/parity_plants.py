#!/usr/bin/env python3
# Planted parity faults
#
# Plants every fault of parity_plants.txt in one copy of the RTL, each behind
# its own switch (+parity_plant=<id>), so that one testbench build serves
# them all, then runs each fault's placed case and requires its FAIL line.
# The same runs without a switch must pass.

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys
import threading

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
TABLE = HERE / "parity_plants.txt"
KEYS = ("id", "file", "after", "anchor", "replace", "fault", "run", "expect", "ci")
PASSED = re.compile(r"^tb: [1-9]\d* passed, 0 failed$", re.M)

PRINTING = threading.Lock()


def report(text):
    with PRINTING:
        print(text, flush=True)


def read_rows(path=TABLE):
    rows, record = [], {}
    for number, line in enumerate(path.read_text().splitlines() + [""], 1):
        if line.startswith("#"):
            continue
        if not line.strip():
            if record:
                for key in ("id", "file", "anchor", "replace"):
                    if key not in record:
                        raise ValueError(f"{path}:{number}: row {record.get('id', '?')} lacks {key}")
                if "PLANT" not in record["replace"]:
                    raise ValueError(f"{path}:{number}: row {record['id']} has no PLANT switch")
                rows.append(record)
                record = {}
            continue
        key, separator, value = line.partition(":")
        key = key.strip()
        if not separator or key not in KEYS or key in record:
            raise ValueError(f"{path}:{number}: cannot parse: {line}")
        record[key] = value.strip()
    return rows


def faults(rows):
    """One entry per fault id, from the row that gives its run."""
    found = {}
    for row in rows:
        if "run" in row:
            if row["id"] in found:
                raise ValueError(f"fault {row['id']} gives its run twice")
            variant, kind = row["run"].split()
            found[row["id"]] = {"variant": variant, "kind": kind, "expect": row["expect"],
                                "fault": row.get("fault", ""), "ci": row.get("ci") == "yes"}
    for row in rows:
        if row["id"] not in found:
            raise ValueError(f"fault {row['id']} has no run")
    return found


def switch(name):
    return "plant_" + re.sub(r"\W", "_", name)


def anchor_line(row, lines):
    stripped = [line.strip() for line in lines]
    start = 0
    if "after" in row:
        hits = [k for k, text in enumerate(stripped) if text == row["after"]]
        if len(hits) != 1:
            raise ValueError(f"{row['id']}: after text found {len(hits)} times in {row['file']}")
        start = hits[0] + 1
        hits = [k for k in range(start, len(lines)) if stripped[k] == row["anchor"]][:1]
    else:
        hits = [k for k, text in enumerate(stripped) if text == row["anchor"]]
    if len(hits) != 1:
        raise ValueError(f"{row['id']}: anchor found {len(hits)} times in {row['file']}")
    return hits[0]


def plant(rows, out):
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for source in (ROOT / "rtl").glob("*.sv"):
        shutil.copy(source, out / source.name)

    by_file = {}
    for row in rows:
        by_file.setdefault(row["file"], []).append(row)
    for name, file_rows in by_file.items():
        path = out / pathlib.Path(name).name
        lines = path.read_text().splitlines(keepends=True)

        # replace the anchors first, then declare the switches after the port list
        for row in file_rows:
            index = anchor_line(row, lines)
            indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
            lines[index] = indent + row["replace"].replace("PLANT", switch(row["id"])) + "\n"
        module = next((k for k, line in enumerate(lines) if line.startswith("module")), None)
        close = next((k for k in range(module or 0, len(lines)) if lines[k].strip() == ");"), None)
        if module is None or close is None:
            raise ValueError(f"{name}: no module port list to declare the switches after")
        declared = []
        for fault in dict.fromkeys(row["id"] for row in file_rows):
            declared.append(f"  bit {switch(fault)};\n")
            declared.append(f"  initial {switch(fault)} = $test$plusargs(\"parity_plant={fault}\");\n")
        lines[close + 1:close + 1] = declared
        path.write_text("".join(lines))
        report(f"parity plants: {name}: {len(file_rows)} lines planted")


def run_one(testbench, case, kind, plusargs, log, pattern, limit):
    """Run until the pattern's FAIL line appears, or to the end."""
    command = [str(testbench), f"+case={case}", f"+parity_place={kind}", "+timeout_us=20000"] + plusargs
    found = None
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(limit, process.kill)
        timer.start()
        for line in process.stdout:
            handle.write(line)
            if pattern is not None and found is None and line.startswith("[") and "FAIL" in line \
                    and re.search(pattern, line):
                found = line.strip()
                process.kill()
        process.wait()
        timer.cancel()
    return found, log.read_text(errors="replace")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list")
    listing.add_argument("--ci", action="store_true")
    planting = commands.add_parser("plant")
    planting.add_argument("--out", type=pathlib.Path, required=True)
    running = commands.add_parser("run")
    running.add_argument("--testbench", type=pathlib.Path, required=True)
    running.add_argument("--cases", type=pathlib.Path, required=True)
    running.add_argument("--logs", type=pathlib.Path, required=True)
    running.add_argument("--jobs", type=int, default=4)
    running.add_argument("--limit", type=int, default=1500, help="seconds for one run")
    running.add_argument("ids", nargs="*")
    args = parser.parse_args()

    try:
        rows = read_rows()
        table = faults(rows)
    except ValueError as error:
        print(f"parity plants: FAIL, {error}")
        return 1

    if args.command == "list":
        print(" ".join(name for name, fault in table.items() if fault["ci"] or not args.ci))
        return 0
    if args.command == "plant":
        try:
            plant(rows, args.out)
        except (ValueError, OSError) as error:
            print(f"parity plants: FAIL, {error}")
            return 1
        return 0

    names = args.ids or list(table)
    unknown = [name for name in names if name not in table]
    if unknown:
        print(f"parity plants: FAIL, unknown faults {unknown}")
        return 1
    args.logs.mkdir(parents=True, exist_ok=True)

    # the references first, one for each case that a fault uses
    references = sorted({(table[name]["variant"], table[name]["kind"]) for name in names})
    jobs = [("reference", variant, kind) for variant, kind in references] + \
           [(name, table[name]["variant"], table[name]["kind"]) for name in names]
    outcomes = {}

    def work(job):
        name, variant, kind = job
        case = args.cases / f"parity_place_{variant.lower()}"
        log = args.logs / f"{name}-{variant}-{kind}.log"
        if name == "reference":
            _, text = run_one(args.testbench, case, kind, [], log, None, args.limit)
            good = bool(PASSED.search(text)) and f"parity place: {kind} closed" in text
            line = f"reference {variant} {kind}: {'passes' if good else 'FAILS, see ' + str(log)}"
        else:
            found, text = run_one(args.testbench, case, kind, [f"+parity_plant={name}"], log,
                                  table[name]["expect"], args.limit)
            good = found is not None
            line = (f"{name}: caught by {variant} {kind}: {found}" if good else
                    f"{name}: MISSED by {variant} {kind}, no FAIL line matching '{table[name]['expect']}'")
        report("parity plants: " + line)
        return job, good

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for job, good in pool.map(work, jobs):
            outcomes[job] = good

    missed = [job for job, good in outcomes.items() if not good]
    print(f"parity plants: {len(names)} faults, {sum(outcomes[j] for j in outcomes if j[0] != 'reference')} caught, "
          f"{len(references)} references, {sum(outcomes[j] for j in outcomes if j[0] == 'reference')} passed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
