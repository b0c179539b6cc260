#!/usr/bin/env python3
"""Plant faults in copies of the link RTL and check that the testbenches catch each."""

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys

COMMON = ["rtl/rp_pkg.sv", "rtl/rp_cdc.sv", "rtl/rp_crc32.sv", "rtl/rp_link_ram.sv"]

# name, unit, file, text, replacement (a tuple of each for a fault on several lines)
MUTANTS = [
    ("rx-no-crc-check", "rx", "rtl/rp_link_rx.sv",
     "crc_bad     <= rx_word != crc;", "crc_bad     <= 1'b0;"),
    ("rx-no-cut", "rx", "rtl/rp_link_rx.sv",
     "late[p]          <= window[p] < cut;", "late[p]          <= 1'b0;"),
    ("rx-xoff-late", "rx", "rtl/rp_link_rx.sv",
     "localparam int XOFF_ON_UNITS  = XOFF_ON_WORDS / 2;",
     "localparam int XOFF_ON_UNITS  = XOFF_ON_WORDS / 2 + 200;"),
    ("rx-no-copy-wait", "rx", "rtl/rp_link_rx.sv",
     "(!copy_busy && (stopped_core || clock_dead))", "(stopped_core || clock_dead)"),
    ("rx-oversize-not-last", "rx", "rtl/rp_link_rx.sv",
     "{row_oversize, row_oversize || row_single, 1'b1, rx_word}",
     "{row_oversize, row_single, 1'b1, rx_word}"),
    ("rx-empty-to-zero", "rx", "rtl/rp_link_rx.sv",
     "assign read_next  = empty_now ? pub_ptr_core", "assign read_next  = empty_now ? '0"),
    ("rx-count-control-rows", "rx", "rtl/rp_link_rx.sv",
     "assign row_start  = unit_start && row_idle && !row_control;",
     "assign row_start  = unit_start && row_idle;"),
    ("rx-no-clock-monitor", "rx", "rtl/rp_link_rx.sv",
     "assign loss_now  = core_rst || soft_rst || failed_core || clock_dead;",
     "assign loss_now  = core_rst || soft_rst || failed_core;"),
    ("rx-slow-loss", "rx", "rtl/rp_link_rx.sv",
     "localparam int SETTLE_CYCLES  = 4;", "localparam int SETTLE_CYCLES  = 7;"),
    ("rx-publish-bad-frames", "rx", "rtl/rp_link_rx.sv",
     "&& frame_check && frame_data\n                     && !crc_bad;",
     "&& frame_check && frame_data;"),
    ("tx-report-once", "tx", "rtl/rp_link_tx.sv",
     "        end else if (resumed[l]) begin\n          pending[l] <= 1'b0;",
     "        end else if (resumed[l] || mailbox_ack) begin\n          pending[l] <= 1'b0;"),
    ("tx-kept-never-committed", "tx", "rtl/rp_link_tx.sv",
     "    end else if (commit) begin", "    end else if (1'b0) begin"),
    ("tx-no-full-margin", "tx", "rtl/rp_link_tx.sv",
     ("(write_ptr - read_ptr_core) >= ptr_t'(DEPTH - FULL_MARGIN)",
      "(write_inc - read_ptr_core) >= ptr_t'(DEPTH - FULL_MARGIN)"),
     ("(write_ptr - read_ptr_core) >= ptr_t'(DEPTH + 8)",
      "(write_inc - read_ptr_core) >= ptr_t'(DEPTH + 8)")),
    ("tx-short-training", "tx", "rtl/rp_link_tx.sv",
     "localparam int TRAINING_FRAMES = 64;", "localparam int TRAINING_FRAMES = 32;"),
    ("tx-no-flush", "tx", "rtl/rp_link_tx.sv",
     "assign read_next  = flush_load ? write_ptr_tx", "assign read_next  = 1'b0 ? write_ptr_tx"),
    ("tx-bit-order", "tx", "rtl/rp_link_tx.sv",
     "assign tx_nib[p][t] = line[8*t+p];", "assign tx_nib[p][t] = line[4*p+t];"),
    ("tx-report-after-hard-reset", "tx", "rtl/rp_link_tx.sv",
     "if (restore_queue && !hard_start) begin", "if (restore_queue) begin"),
    ("tx-no-wrap", "tx", "rtl/rp_link_tx.sv",
     "(result_seq < work_seq[l][19:0] || result_seq == 20'hF_FFFF)",
     "(result_seq < work_seq[l][19:0])"),
    ("tx-parity-first-xors", "tx", "rtl/rp_link_tx.sv",
     "parity_acc[acc_addr_c] <= acc_first_c ? word_c : word_c ^ acc_word;",
     "parity_acc[acc_addr_c] <= word_c ^ acc_word;"),
    ("tx-flush-next-commit", "tx", "rtl/rp_link_tx.sv",
     "assign flush_load = flushing && !flush_done && !open_current && !open_previous;",
     "assign flush_load = flushing && !flush_done && commit;"),
    ("tx-commit-every-frame", "tx", "rtl/rp_link_tx.sv",
     "assign commit = crc_sent && end_sent;", "assign commit = crc_sent;"),
    ("tx-commit-first-parity", "tx", "rtl/rp_link_tx.sv",
     "end_a       <= last_word && frame_type == FRAME_PARITY && frame_pos[0];",
     "end_a       <= last_word && frame_type == FRAME_PARITY && !frame_pos[0];"),
    ("tx-position-off-by-one", "tx", "rtl/rp_link_tx.sv",
     "{10'd0, block_pos, report_pending, up_tx, xoff_tx, type_next, FRAME_SYNC}",
     "{10'd0, 3'(block_pos + 1'b1), report_pending, up_tx, xoff_tx, type_next, FRAME_SYNC}"),
    ("tx-full-margin-1", "tx", "rtl/rp_link_tx.sv",
     "localparam int FULL_MARGIN     = 4;", "localparam int FULL_MARGIN     = 1;"),
    ("tx-full-margin-0", "tx", "rtl/rp_link_tx.sv",
     "localparam int FULL_MARGIN     = 4;", "localparam int FULL_MARGIN     = 0;"),
    ("tx-parity-verdict-ignored", "tx", "rtl/rp_link_tx.sv",
     "result_bad  <= pick_a && ^{parity_a, bank_a, result_a};",
     "result_bad  <= 1'b0;"),
    ("tx-parity-crc-not-inverted", "tx", "rtl/rp_link_tx.sv",
     "out_word   <= crc_c ? crc ^ {32{crc_invert}} : word_c;",
     "out_word   <= crc_c ? crc : word_c;"),
    ("tx-parity-commit-not-gated", "tx", "rtl/rp_link_tx.sv",
     "end_out  <= end_c && !crc_invert;", "end_out  <= end_c;"),
    ("tx-parity-long-training", "tx", "rtl/rp_link_tx.sv",
     "training_left   <= short_training ? 7'(SHORT_TRAINING) : 7'(TRAINING_FRAMES);",
     "training_left   <= 7'(TRAINING_FRAMES);"),
    ("tx-parity-address-late", "tx", "rtl/rp_link_tx.sv",
     "error_address  <= address_b;", "error_address  <= address_a;"),
    ("tx-parity-short-training-kept", "tx", "rtl/rp_link_tx.sv",
     "end else if (work_stale && !tx_sync_rst) begin", "end else if (1'b0) begin"),
    ("tx-parity-gate-at-commit", "tx", "rtl/rp_link_tx.sv",
     ("end_out  <= end_c && !crc_invert;", "assign commit = crc_sent && end_sent;"),
     ("end_out  <= end_c;", "assign commit = crc_sent && end_sent && !crc_invert;")),
    ("tx-parity-inject-repeats", "tx", "rtl/rp_link_tx.sv",
     "inject_used        <= result_inject_arm && (inject_used || (inject_live && accept));",
     "inject_used        <= 1'b0;"),
]


def plant(folder, unit, path, text, replacement):
    """Copy the unit's sources into folder and plant the fault; an error text or None."""
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "rtl").mkdir(parents=True)
    sources = COMMON + [f"rtl/rp_link_{unit}.sv"]
    for source in sources:
        shutil.copy(source, folder / source)
    if path is None:
        return None
    target = folder / path
    mutated = target.read_text()
    texts = [text] if isinstance(text, str) else list(text)
    replacements = [replacement] if isinstance(replacement, str) else list(replacement)
    if len(texts) != len(replacements):
        return "fault texts and replacements differ in number"
    for old, new in zip(texts, replacements):
        if mutated.count(old) != 1:
            return f"fault text found {mutated.count(old)} times"
        mutated = mutated.replace(old, new)
    target.write_text(mutated)
    return None


def simulate(folder, unit):
    """Build and run a testbench on the sources in folder.

    Returns a dictionary with the state ("ran", "build", "time-out" or
    "no result line"), the failures and the failures of each phase."""
    sources = COMMON + [f"rtl/rp_link_{unit}.sv"]
    top = f"tb_link_{unit}"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Mdir", str(folder / "obj"),
               *[str(folder / source) for source in sources],
               f"tb/unit/link/{top}.sv", "--top-module", top]
    built = subprocess.run(command, capture_output=True, text=True)
    if built.returncode != 0:
        return {"state": "build"}
    try:
        ran = subprocess.run([str(folder / "obj" / f"V{top}")], capture_output=True, text=True,
                             timeout=600)
    except subprocess.TimeoutExpired:
        return {"state": "time-out"}
    (folder / "sim.log").write_text(ran.stdout)
    closing = re.findall(r"^(\d+) passed, (\d+) failed$", ran.stdout, re.M)
    if not closing:
        return {"state": "no result line"}
    phases = {name: int(count)
              for name, count in re.findall(r"^phase (.+): (\d+) failed$", ran.stdout, re.M)}
    return {"state": "ran", "failed": int(closing[-1][1]), "phases": phases}


# A mutant is caught when it fails a check that the unmutated RTL passes:
# in a phase that passes unmutated, or anywhere if the unmutated run passes.
def judge(base, result):
    if result["state"] == "build":
        return "does not build"
    if result["state"] != "ran":
        return f"caught ({result['state']})"
    if result["phases"] and base["phases"]:
        new = [name for name, count in result["phases"].items()
               if count and not base["phases"].get(name, 0)]
        if new:
            return f"caught ({result['failed']} failed, in {', '.join(new)})"
        if result["failed"]:
            return "survived (fails only in phases that fail unmutated)"
        return "survived"
    if base["failed"]:
        return "not judged (the unmutated run fails)"
    return f"caught ({result['failed']} failed)" if result["failed"] else "survived"


def run_mutant(build, bases, name, unit, path, text, replacement):
    folder = build / name
    error = plant(folder, unit, path, text, replacement)
    if error:
        return error
    return judge(bases[unit], simulate(folder, unit))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/link/mutants")
    parser.add_argument("--jobs", type=int, default=2, help="mutants built at once, two threads each")
    parser.add_argument("names", nargs="*", help="run only these mutants")
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    unknown = sorted(set(args.names) - {mutant[0] for mutant in MUTANTS})
    if unknown:
        print(f"no such mutants: {', '.join(unknown)}")
        return 1
    chosen = [mutant for mutant in MUTANTS if not args.names or mutant[0] in args.names]
    units = sorted({mutant[1] for mutant in chosen})

    # Run each testbench on the unmutated RTL first
    bases = {}
    for unit in units:
        print(f"unmutated {unit} ...", flush=True)
        plant(build / f"unmutated-{unit}", unit, None, None, None)
        bases[unit] = simulate(build / f"unmutated-{unit}", unit)
        if bases[unit]["state"] != "ran":
            print(f"unmutated {unit}: {bases[unit]['state']}, no mutant can be judged")
            return 1
        failing = [name for name, count in bases[unit]["phases"].items() if count]
        print(f"unmutated {unit}: {bases[unit]['failed']} failed"
              + (f" (phases {', '.join(failing)})" if failing else ""), flush=True)

    misses = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        running = {}
        for mutant in chosen:
            print(f"mutant {mutant[0]} ...", flush=True)
            running[pool.submit(run_mutant, build, bases, *mutant)] = mutant[0]
        for done in concurrent.futures.as_completed(running):
            outcome = done.result()
            print(f"mutant {running[done]}: {outcome}", flush=True)
            if not outcome.startswith("caught"):
                misses += 1
    print(f"{misses} mutants not caught")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
