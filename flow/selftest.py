#!/usr/bin/env python3
"""Flow checker self-test"""

import json
import os
import subprocess
import sys
import tempfile

CASES = "tests/cases/flow"
PYTHON = sys.executable


def case(name):
    return os.path.join(CASES, name)


def timing(report, log, lpf="timing.lpf", targets="timing_targets.txt"):
    return ["flow/check_timing.py", "--report", case(report), "--log", case(log), "--lpf", case(lpf),
            "--targets", case(targets), "--min-clocks", "3"]


def clock_targets(lpf, spec="clocks_spec.rst", targets="clocks_targets.txt"):
    return ["flow/check_clock_targets.py", "--lpf", case(lpf), "--spec", case(spec), "--targets", case(targets)]


def regions(routed):
    return ["flow/check_regions.py", "--routed", case(routed), "--table", case("regions.txt")]


def lanes(table, count):
    return ["flow/check_region_table.py", "--top", "rtl/rp_top.sv", "--table", "flow/regions.txt",
            "--lanes", f"{case(table)}={count}"]


def crossings(report, table):
    return ["flow/check_crossings.py", "--report", case(report), "--table", case(table)]


def register_port_case(scratch, name, pin_delay, output_delay):
    """Write a report with the given QSPI pin and output paths, and a table
    with the committed QSPI rows, for the budget's bounds"""
    with open(case("crossings_pass.json")) as handle:
        report = json.load(handle)
    for net in report["detailed_net_timings"]:
        if net["driver"] == "u_regs.qspi_cs_n_LUT4_D":
            net["endpoints"][0]["delay"] = [pin_delay, pin_delay]
    report["detailed_net_timings"].append(
        {"driver": "u_regs.qspi_io_oe_TRELLIS_FF_Q", "event": "posedge $glbnet$reg_clk", "net": "qspi_io_oe",
         "port": "Q", "endpoints": [{"cell": "u_io.g_qspi[0].u_buf", "delay": [output_delay, output_delay],
                                     "event": "<async>", "port": "T"}]})
    report_path = os.path.join(scratch, f"crossings_{name}.json")
    with open(report_path, "w") as handle:
        json.dump(report, handle)

    with open("flow/crossings.txt") as handle:
        committed = [line for line in handle if "pin_meta" in line or "g_qspi" in line]
    with open(case("crossings_pass.txt")) as handle:
        rows = [line for line in handle if "pin_meta" not in line]
    table_path = os.path.join(scratch, "crossings_register_port.txt")
    with open(table_path, "w") as handle:
        handle.writelines(rows + committed)
    return ["flow/check_crossings.py", "--report", report_path, "--table", table_path]


def steering_netlist(scratch, define):
    """Write the reset steering case, with one planted hazard, as a JSON netlist"""
    path = os.path.join(scratch, f"reset_steering_{define.lower()}.json")
    script = f"read_verilog -D {define} {case('reset_steering.v')}; hierarchy -top top; write_json {path}"
    try:
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    except OSError as error:
        print(f"  FAIL  reset steering netlist {define}: {error}")
        return None
    if result.returncode != 0:
        print(f"  FAIL  reset steering netlist {define}: yosys exit {result.returncode}")
        return None
    return path


def steering(netlist, exceptions=None):
    command = ["flow/check_reset_steering.py", "--netlist", netlist]
    return command + (["--exceptions", case(exceptions)] if exceptions else [])


def main():
    scratch = tempfile.mkdtemp(prefix="flow-selftest-")
    png = os.path.join(scratch, "placement.png")
    netlists = {define: steering_netlist(scratch, define)
                for define in ("CLEAN", "PLANT_FLOP", "PLANT_RAM", "PLANT_STOP", "PLANT_UNKNOWN")}
    checks = [
        ("pin plan as committed", ["flow/pinplan.py", "--plan", "flow/pinplan.csv"], 0),
        ("pin plan with four broken rules", ["flow/pinplan.py", "--plan", case("pinplan_bad.csv")], 1),
        ("committed LPF and pin table match the generator", ["flow/pinplan.py", "--check"], 0),
        ("timing that meets every clock", timing("timing_pass.json", "timing_pass.txt"), 0),
        ("setup missed on one clock", timing("timing_setup.json", "timing_pass.txt"), 1),
        ("hold violations in the log", timing("timing_pass.json", "timing_hold.txt"), 1),
        ("LPF clock constraint not applied", timing("timing_pass.json", "timing_unapplied.txt"), 1),
        ("clock left at the default target", timing("timing_unconstrained.json", "timing_pass.txt"), 1),
        ("report file missing", timing("no_such_report.json", "timing_pass.txt"), 1),
        ("too few clocks", timing("timing_pass.json", "timing_pass.txt")[:-1] + ["4"], 1),
        ("clock met against a lowered LPF, missed against the table",
         timing("timing_lowered.json", "timing_lowered.txt", lpf="timing_lowered.lpf"), 1),
        ("reported clock not in the clock table",
         timing("timing_pass.json", "timing_pass.txt", targets="timing_targets_short.txt"), 1),
        ("clock table with no row", timing("timing_pass.json", "timing_pass.txt", targets="clocks_empty.txt"), 1),
        ("clock table missing", timing("timing_pass.json", "timing_pass.txt", targets="no_such_targets.txt"), 1),
        ("committed clock targets, specification and LPF agree", ["flow/check_clock_targets.py"], 0),
        ("clock targets of a small design", clock_targets("clocks_pass.lpf"), 0),
        ("lowered FREQUENCY line", clock_targets("clocks_lowered.lpf"), 1),
        ("clock of the table with no FREQUENCY line", clock_targets("clocks_missing.lpf"), 1),
        ("FREQUENCY line of a clock the table does not list", clock_targets("clocks_extra.lpf"), 1),
        ("clock line that cannot be parsed", clock_targets("clocks_unparsable.lpf"), 1),
        ("LPF missing", clock_targets("no_such.lpf"), 1),
        ("clock target copy with no row", clock_targets("clocks_pass.lpf", targets="clocks_empty.txt"), 1),
        ("clock target copy differs from the specification",
         clock_targets("clocks_pass.lpf", spec="clocks_drift_spec.rst"), 1),
        ("lane table clear of the shell and of each other", lanes("lanes_pass.txt", 2), 0),
        ("lanes that overlap each other and the shell", lanes("lanes_overlap.txt", 2), 1),
        ("lane with block RAM sites only, a lane missing", lanes("lanes_missing.txt", 3), 1),
        ("lane table missing", lanes("no_such_lanes.txt", 2), 1),
        ("every cell inside its region", regions("routed_inside.json"), 0),
        ("a cell outside its region", regions("routed_outside.json"), 1),
        ("a region prefix with no cells", regions("routed_missing.json"), 1),
        ("placement picture", ["flow/plot_placement.py", "--routed", case("routed_inside.json"),
                               "--table", case("regions.txt"), "--out", png], 0),
        ("placement picture over its size limit", ["flow/plot_placement.py", "--routed", case("routed_inside.json"),
                                                   "--table", case("regions.txt"), "--out", png,
                                                   "--max-bytes", "10"], 1),
        ("netlist summary of a missing netlist", ["flow/synth_report.py", case("no_such_netlist.json"), "rp_top"], 1),
        ("every crossing within its bound", crossings("crossings_pass.json", "crossings_pass.txt"), 0),
        ("a crossing bound below the routed figure", crossings("crossings_pass.json", "crossings_tight.txt"), 1),
        ("a clock pair missing from the crossing table", crossings("crossings_pass.json", "crossings_unlisted.txt"), 1),
        ("a listed crossing missing from the run", crossings("crossings_pass.json", "crossings_missing.txt"), 1),
        ("a timed path on a crossing listed as untimed", crossings("crossings_pass.json", "crossings_timed.txt"), 1),
        ("a crossing table line without its skew", crossings("crossings_pass.json", "crossings_unparsed.txt"), 1),
        ("a report without detailed net timings", crossings("crossings_nodetail.json", "crossings_pass.txt"), 1),
        ("a report sink without its delay", crossings("crossings_unparsed.json", "crossings_pass.txt"), 1),
        ("crossing report file missing", crossings("no_such_report.json", "crossings_pass.txt"), 1),
        ("QSPI paths within the committed bounds", register_port_case(scratch, "port_pass", 2.8, 3.5), 0),
        ("QSPI input path of 8 ns against the committed bound",
         register_port_case(scratch, "port_slow_input", 8.0, 3.5), 1, "routed 8.00 ns exceeds its bound"),
        ("QSPI output path of 6 ns against the committed bound",
         register_port_case(scratch, "port_slow_output", 2.8, 6.0), 1, "routed 6.00 ns exceeds its bound"),
    ]
    steering_checks = [
        ("reset steering of a clean design", "CLEAN", None, 0, "PASS, 0 violations"),
        ("a kept pointer enabled by a flop of the core reset", "PLANT_FLOP", None, 1,
         "VIOLATION core_rst (from reg_clk) clears valid, which steers pointer (CE)"),
        ("RAM writes steered by a flop of the core reset", "PLANT_RAM", None, 1,
         "which steers RAM u_ram port A (enable, through 1 register stage)"),
        ("kept flops committed by flags cleared from the reference clock", "PLANT_STOP", None, 1,
         "VIOLATION stop_rst (from ref_clk) clears crc_sent, end_sent, which steers kept (CE)"),
        ("an unknown cell type on a steering path", "PLANT_UNKNOWN", None, 1, "unparsed cell type MYSTERY (u_mystery)"),
        ("a planted hazard that an exception row explains", "PLANT_FLOP", "reset_steering_excused.txt", 0,
         "1 pairs excused"),
        ("an exception row that explains nothing", "CLEAN", "reset_steering_unused.txt", 1, "UNUSED exception row"),
        ("an exception row without its reason", "CLEAN", "reset_steering_noreason.txt", 1, "a written reason"),
    ]
    checks += [(title, steering(netlists[define], exceptions), expected, text)
               for title, define, exceptions, expected, text in steering_checks if netlists[define]]
    checks.append(("reset steering netlist missing", steering(case("no_such_netlist.json")), 1, "cannot read"))

    passed = 0
    failed = sum(path is None for path in netlists.values())
    for title, command, expected, *text in checks:
        result = subprocess.run([PYTHON] + command, capture_output=True, text=True)
        code = 0 if result.returncode == 0 else 1
        if code == expected and all(line in result.stdout for line in text):
            passed += 1
            print(f"  pass  {title} (exit {result.returncode})")
        else:
            failed += 1
            print(f"  FAIL  {title}: exit {result.returncode}, expected {'success' if expected == 0 else 'failure'}"
                  + (f" with '{text[0]}'" if text else ""))
            print("        " + "\n        ".join((result.stdout + result.stderr).strip().splitlines()[-8:]))
    print(f"flow selftest: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
