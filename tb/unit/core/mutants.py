#!/usr/bin/env python3
"""Planted bugs in the core shell units, each of which tb_core must catch."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
UNITS = ["rp_pkg", "rp_dispatch", "rp_merge", "rp_result_send", "rp_bank_ctl", "rp_histogram"]

# name, file, original text, planted text. A mutant that needs several
# edits gives tuples of original and planted texts. A mutant named in
# EQUIVALENT cannot change what the testbench sees and is run only to show
# that.
EQUIVALENT = {
    # A unit with the first-unit flag never reaches the head inside a row,
    # because the receiver sends every unit of a row
    "start_inside_row",
}

MUTANTS = [
    ("start_inside_row", "rp_dispatch",
     "assign may_start  = seq_ready && link_ok[l] && !path_active[l] && unit_valid[l] &&",
     "assign may_start  = seq_ready && link_ok[l] && unit_valid[l] &&"),
    ("lane_busy_ignored", "rp_dispatch",
     "!(path_active[0] && !path_discard[0] && path_lane[0] == next_lane) &&",
     ""),
    ("start_before_published", "rp_dispatch",
     "if (take && !write_slot) whole0 <= head_avail[l] >= 11'(size_in);",
     "if (take && !write_slot) whole0 <= 1'b1;"),
    ("ignore_row_ready", "rp_dispatch",
     "assign lane_open = row_ready[next_lane] && !order_full &&",
     "assign lane_open = !order_full &&"),
    ("rotate_on_control", "rp_dispatch",
     "    else if (|start_data)\n      next_lane",
     "    else if (started)\n      next_lane"),
    ("short_row_limit", "rp_dispatch",
     "length_in > 16'(MAX_ROW_BYTES) || length_in < 16'd8;",
     "length_in > 16'(MAX_ROW_BYTES) || length_in < 16'd7;"),
    ("loss_before_restore", "rp_dispatch",
     "loss_valid <= loss & {3{seq_ready}};",
     "loss_valid <= loss;"),
    ("restore_ignored", "rp_dispatch",
     "seq_count <= restore_seq;",
     "seq_count <= '0;"),
    ("no_hold_for_loading", "rp_dispatch",
     "!(is_batch[l] && bank_blocked[control_bank[l]])",
     "1'b1"),
    ("serial_copies", "rp_dispatch",
     "assign may_start  = seq_ready && link_ok[l] && !path_active[l] && unit_valid[l] &&",
     "assign may_start  = seq_ready && link_ok[l] && path_active == 3'b000 && unit_valid[l] &&"),
    ("error_range_kept", "rp_merge",
     "row_error ? 9'd0 : pick_range",
     "pick_range"),
    ("order_full_late", "rp_merge",
     "(ADDR_BITS+1)'(ORDER_DEPTH - 3);",
     "(ADDR_BITS+1)'(ORDER_DEPTH + 1);"),
    ("race_write_wins", "rp_dispatch",
     "bank_loading[b] || bank_broken[b] || collation_check ||\n                             (write_check && write_bank == b[0]);",
     "bank_loading[b] || bank_broken[b] || collation_check;"),
    ("release_while_valid", "rp_bank_ctl",
     "else if (link_release[l] && !valid_q[l])\n          claim_q[l] <= 2'b00;",
     "else if (link_release[l])\n          claim_q[l] <= 2'b00;"),
    ("no_hold_at_loss", "rp_bank_ctl",
     "end else if ((restore || (link_lost[l] && seq_ready)) && !hold_q[l]) begin",
     "end else if (restore && !hold_q[l]) begin"),
    ("places_to_three", "rp_bank_ctl",
     ("localparam place_t PLACE_TOP = '1;",
      "past == '0 && hold_place[l] != PLACE_TOP &&"),
     ("localparam place_t PLACE_TOP = 3;",
      "past == '0 &&")),
    ("places_to_seven", "rp_bank_ctl",
     "parameter int PLACE_BITS     = 4",
     "parameter int PLACE_BITS     = 3"),
    ("top_place_passes", "rp_bank_ctl",
     "past == '0 && hold_place[l] != PLACE_TOP &&",
     "past == '0 &&"),
    ("no_end_by_row", "rp_bank_ctl",
     "(rows_dispatched[l] && past != '0 && !past[MARK_BITS-1])",
     "1'b0"),
    ("row_before_mark_ends_hold", "rp_bank_ctl",
     "(rows_dispatched[l] && past != '0 && !past[MARK_BITS-1])",
     "(rows_dispatched[l] && !past[MARK_BITS-1])"),
    ("hold_restarted", "rp_bank_ctl",
     "end else if ((restore || (link_lost[l] && seq_ready)) && !hold_q[l]) begin",
     "end else if (restore || (link_lost[l] && seq_ready)) begin"),
    ("hold_at_loss_before_restore", "rp_bank_ctl",
     "end else if ((restore || (link_lost[l] && seq_ready)) && !hold_q[l]) begin",
     "end else if ((restore || link_lost[l]) && !hold_q[l]) begin"),
    ("hold_at_every_loss", "rp_bank_ctl",
     "assign loss_reaches[l]   = rows_since[l] != '1 && !ahead_loss[MARK_BITS-1];",
     "assign loss_reaches[l]   = rows_since[l] != '1;"),
    ("places_kept_at_loss", "rp_bank_ctl",
     "if (restore || link_lost[l]) count_place[l] <= '0;",
     "if (restore) count_place[l] <= '0;"),
    ("claims_reset_by_core", "rp_bank_ctl",
     "always_ff @(posedge core_clk or posedge core_hard_rst) begin\n    if (core_hard_rst) begin\n      claim_q",
     "always_ff @(posedge core_clk or posedge core_rst) begin\n    if (core_rst) begin\n      claim_q"),
    ("no_forward_next", "rp_histogram",
     "s3_hit4  <= (s3_count || write_back) && s3_bank == s2_bank && s3_addr == s2_addr;",
     "s3_hit4  <= 1'b0;"),
    ("no_forward_third", "rp_histogram",
     "s3_hit6  <= s5_we && s5_bank == s2_bank && s5_addr == s2_addr;",
     "s3_hit6  <= 1'b0;"),
    ("no_saturation", "rp_histogram",
     "s4_data   <= s3_read ? base : carry ? base : sum;",
     "s4_data   <= s3_read ? base : sum;"),
    ("fifo_verdict_ignored", "rp_merge",
     "assign fire = ahead_count != '0 && ahead_good[ahead_head] && res_valid[merge_lane]",
     "assign fire = ahead_count != '0 && res_valid[merge_lane]"),
    ("fifo_parity_unchecked", "rp_merge",
     "assign check_good = !(^check_word);",
     "assign check_good = 1'b1;"),
    ("fifo_no_parity_written", "rp_merge",
     "assign write_word  = {^order_data, order_data} ^ inject_mask;",
     "assign write_word  = {1'b0, order_data} ^ inject_mask;"),
    ("fifo_read_pointer_zeroed", "rp_merge",
     "if (rewind) read_ptr <= write_ptr;",
     "if (rewind) read_ptr <= '0;"),
    ("fifo_pointers_core_reset", "rp_merge",
     "always_ff @(posedge core_clk or posedge core_hard_rst) begin\n    if (core_hard_rst) begin\n      write_ptr",
     "always_ff @(posedge core_clk or posedge core_rst) begin\n    if (core_rst) begin\n      write_ptr"),
    ("fifo_inject_repeats", "rp_merge",
     "assign inject_now  = order_we && order_inject_arm && !inject_taken;",
     "assign inject_now  = order_we && order_inject_arm;"),
    ("drop_ignored", "rp_merge",
     "assign dropped   = |drop_hit;",
     "assign dropped   = 1'b0;"),
    ("drop_any_link", "rp_merge",
     "drop_valid[l] && pick.link == 2'(l) && pick.seq == drop_seq[l];",
     "drop_valid[l] && pick.seq == drop_seq[l];"),
    ("drop_still_counted", "rp_merge",
     "out_count <= out_count + 2'(keep) - 2'(res_we);",
     "out_count <= out_count + 2'(pick_valid) - 2'(res_we);"),
    ("drop_not_decremented", "rp_merge",
     "merge_dec  <= pick_valid && pick.bank.valid;",
     "merge_dec  <= keep && pick.bank.valid;"),
    ("hist_unchecked", "rp_histogram",
     "assign ram_bad   = s3_valid && !forwarded && ^ram_word;",
     "assign ram_bad   = 1'b0;"),
    ("hist_checks_forwarded", "rp_histogram",
     "assign ram_bad   = s3_valid && !forwarded && ^ram_word;",
     "assign ram_bad   = s3_valid && ^ram_word;"),
    ("hist_clear_bad_parity", "rp_histogram",
     "counts0[sweep_addr[0]] <= '0;",
     "counts0[sweep_addr[0]] <= 33'h1_0000_0000;"),
    ("hist_no_write_back", "rp_histogram",
     "assign write_back = ram_bad && s3_read && s3_open;",
     "assign write_back = 1'b0;"),
    ("hist_write_back_in_clear", "rp_histogram",
     "s2_open  <= !clear_busy[s1_bank];",
     "s2_open  <= 1'b1;"),
    ("hist_inject_repeats", "rp_histogram",
     "assign inject_now[b]   = update_write[b] && hist_inject_arm[b] && !inject_taken[b];",
     "assign inject_now[b]   = update_write[b] && hist_inject_arm[b];"),
]

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$", re.M)


def run_mutant(build, name, unit, original, planted, seed):
    work = build / name
    if work.exists():
        shutil.rmtree(work)
    (work / "rtl").mkdir(parents=True)
    for u in UNITS:
        shutil.copy(ROOT / "rtl" / f"{u}.sv", work / "rtl" / f"{u}.sv")
    target = work / "rtl" / f"{unit}.sv"
    text = target.read_text()
    if isinstance(original, str):
        original, planted = (original,), (planted,)
    for before, after in zip(original, planted):
        if text.count(before) != 1:
            return "does not apply"
        text = text.replace(before, after)
    target.write_text(text)

    tb = ROOT / "tb" / "unit" / "core"
    build_cmd = ["verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps",
                 "--top-module", "tb_core", "-Mdir", str(work / "obj"), str(tb / "lint.vlt")]
    build_cmd += [str(work / "rtl" / f"{u}.sv") for u in UNITS] + [str(tb / "tb_core.sv")]
    built = subprocess.run(build_cmd, capture_output=True, text=True)
    if built.returncode != 0:
        return "does not build"

    try:
        run = subprocess.run([str(work / "obj" / "Vtb_core"), f"+seed={seed}"],
                             capture_output=True, text=True, timeout=600)
        out = run.stdout
    except subprocess.TimeoutExpired:
        return "caught (time-out)"
    (work / "run.log").write_text(out)
    found = SUMMARY.findall(out)
    if not found:
        return "caught (no summary)"
    passed, failed = map(int, found[-1])
    if failed == 0:
        return "MISSED"
    return f"caught ({failed} tests failed)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()

    bad = 0
    for name, unit, original, planted in MUTANTS:
        if args.only and name not in args.only:
            continue
        print(f"mutant {name} in {unit} ...", flush=True)
        verdict = run_mutant(args.build.resolve(), name, unit, original, planted, args.seed)
        if name in EQUIVALENT:
            print(f"  {verdict}, listed as equivalent", flush=True)
            if verdict in ("does not apply", "does not build"):
                bad += 1
            continue
        print(f"  {verdict}", flush=True)
        if not verdict.startswith("caught"):
            bad += 1
    print(f"{bad} mutants missed or not applied")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
