"""Vector files"""

import os

from . import registers
from .case import Case


def _host_lines(case: Case) -> list[str]:
    lines = []
    for record in case.host:
        code = record[0]
        if code == "B":
            _, address, words = record
            lines.append(f"B {address:06x} {len(words):x}")
            lines += [f"D {word:08x}" for word in words]
        elif code in ("R", "P"):
            _, address, data, mask = record
            lines.append(f"{code} {address:06x} {data:08x} {mask:08x}")
        elif code == "W":
            lines.append(f"W {record[1]} {record[2]:x}")
        elif code == "M":
            lines.append(f"M {record[1]}")
        elif code == "T":
            lines.append(f"T {record[1]}")
        elif code == "G":
            lines.append("G")
        else:
            raise ValueError(f"unknown host record {record}")
    return lines


def _link_lines(link) -> list[str]:
    lines = []
    for record in link.records:
        code = record[0]
        if code == "R":
            _, seq, units = record
            lines.append(f"R {seq:x} {len(units):x}")
        elif code == "C":
            units = record[1]
            lines.append(f"C {len(units):x}")
        else:
            _, kind, argument = record
            lines.append(f"F {kind} {argument}")
            continue
        lines += [f"U {unit:016x}" for unit in units]
    return lines


def _parity_lines(case: Case) -> list[str]:
    lines = []
    injected = case.collation_injection
    if injected is not None:
        lines.append(f"I {injected['code']:x} {injected['entry']:x}")
        for number, link in enumerate(case.links):
            lines += [f"Y {number} {seq:x} {failed:x}" for seq, failed in link.collation_rows]

    # restarts that the queue errors cause, where no fault adds its own
    if not case.parity_checks:
        return lines
    rams = [injection["ram"] for injection in case.parity_injections]
    rams += [load.broken["ram"] for load in case.loads if load.broken is not None]
    quiet = not any(link.faults for link in case.links)
    for number in range(len(case.links)):
        losses = sum(1 for injection in case.parity_injections
                     if injection["ram"] == "ingest" and injection["code"] == registers.CODE_INGEST + number)
        lines.append(f"C {number} parity {losses}")
        if quiet:
            lines.append(f"C {number} reset {rams.count('result') + rams.count('order')}")
    if quiet:
        lines.append(f"S {rams.count('result')}")
    return lines


def write(case: Case, folder: str) -> list[tuple[str, int]]:
    """Write every vector file of a case and return (name, records)."""
    os.makedirs(folder, exist_ok=True)
    files = {
        "case.txt": [f"V {case.variant.lower()}", f"K {case.key_bytes}",
                     f"L {sum(1 for link in case.links if link.expected)}", f"S {case.seed}"],
        "host.txt": _host_lines(case),
    }
    for number, link in enumerate(case.links):
        files[f"link{number}.txt"] = _link_lines(link)
        files[f"expect{number}.txt"] = [f"X {seq:x} {range_index:03x} {error}"
                                        for seq, range_index, error in link.expected]
    files["counters.txt"] = [
        f"N ECC_CORRECTED {case.ecc_corrected:x}",
        f"N ECC_FATAL {case.ecc_fatal:x}",
        f"N ERROR_ROWS {case.error_rows:x}",
    ]
    if case.collation_injection is not None:
        files["counters.txt"].append(f"N PARITY_COLLATION {case.collation_count:x}")
    files["parity.txt"] = _parity_lines(case)

    written = []
    for name, lines in files.items():
        path = os.path.join(folder, name)
        with open(path + ".tmp", "w") as handle:
            handle.write("\n".join(lines + ["E"]) + "\n")
        os.replace(path + ".tmp", path)
        written.append((name, len(lines) + 1))
    return written
