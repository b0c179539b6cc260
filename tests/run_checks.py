#!/usr/bin/env python3
# Check runner
#
# Runs the project's checks in parallel, prints each one's outcome as it
# ends, and closes with one line of counts. A check listed in
# tests/known_misses.txt still runs; its failure is reported as a listed
# miss and does not fail the run, but a listed miss that passes does, so
# the list never hides a fixed or changed check.

import argparse
import concurrent.futures
import pathlib
import shlex
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent


def load_checks(path):
    checks = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, separator, command = line.partition(":")
        if not separator or not command.strip():
            sys.exit(f"{path}:{number}: cannot parse check line: {line}")
        checks.append((name.strip(), command.strip()))
    return checks


def load_misses(path):
    misses = {}
    if not path.exists():
        return misses
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            name, _, reason = line.partition(":")
            misses[name.strip()] = reason.strip()
    return misses


def run(name, command, log_dir, timeout):
    log = log_dir / f"{name}.log"
    start = time.time()
    with log.open("w") as handle:
        try:
            result = subprocess.run(command, shell=True, cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return name, code, time.time() - start, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", default="tests/checks.txt")
    parser.add_argument("--jobs", type=int, default=10)
    parser.add_argument("--timeout", type=int, default=3000)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()

    checks = load_checks(ROOT / args.list)
    if args.only:
        checks = [check for check in checks if check[0] in args.only]
    if not checks:
        sys.exit("no checks to run")
    misses = load_misses(ROOT / "tests/known_misses.txt")
    unknown = set(misses) - {name for name, _ in load_checks(ROOT / args.list)}
    if unknown:
        sys.exit(f"known_misses.txt names checks that do not exist: {sorted(unknown)}")

    log_dir = ROOT / "build/checks"
    log_dir.mkdir(parents=True, exist_ok=True)
    print(f"running {len(checks)} checks, logs in {log_dir}", flush=True)

    passed = failed = listed = 0
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = [pool.submit(run, name, command, log_dir, args.timeout)
                   for name, command in checks]
        for future in concurrent.futures.as_completed(futures):
            name, code, seconds, log = future.result()
            ok = code == 0
            if name in misses:
                if ok:
                    failed += 1
                    print(f"FAIL  {name} ({seconds:.0f} s): listed as a miss but passed; "
                          f"update tests/known_misses.txt", flush=True)
                else:
                    listed += 1
                    print(f"MISS  {name} ({seconds:.0f} s): listed miss, {misses[name]}",
                          flush=True)
                continue
            if ok:
                passed += 1
                print(f"PASS  {name} ({seconds:.0f} s)", flush=True)
            else:
                failed += 1
                print(f"FAIL  {name} ({seconds:.0f} s, exit {code}); last lines of {log}:",
                      flush=True)
                for line in log.read_text(errors="replace").splitlines()[-25:]:
                    print(f"      {line}")

    print(f"listed misses that failed as listed: {listed}")
    print(f"checks: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
