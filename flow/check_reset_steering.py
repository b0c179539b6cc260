#!/usr/bin/env python3
"""Reset steering check"""

import argparse
import itertools
import json
import re
import sys
import time

CONSTANT_NETS = {"0": -1, "1": -2, "x": -3, "z": -3}

# Combinational cells: output port -> input ports that it depends on
COMBINATIONAL = {
    "LUT4": {"Z": ["A", "B", "C", "D"]},
    "PFUMX": {"Z": ["ALUT", "BLUT", "C0"]},
    "L6MUX21": {"Z": ["D0", "D1", "SD"]},
    "CCU2C": {output: ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"] for output in ("S0", "S1", "COUT")},
    "DELAYF": {"Z": ["A"]},
    "DELAYG": {"Z": ["A"]},
    "TRELLIS_DPR16X4": {"DO": ["RAD"]},
}

# Pads, clocking and DDR registers: a path starts or ends at them, and they
# hold no state that this check covers
BOUNDARY = {"TRELLIS_IO", "EHXPLLL", "DCCA", "DCSC", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF", "OSCG", "EXTREFB",
            "IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F", "GSR", "SGSR", "PUR", "USRMCLK"}
IGNORED = {"$scopeinfo"}
RAMS = {"DP16KD", "TRELLIS_DPR16X4"}
AUTONAME = re.compile(r"_(TRELLIS_FF|LUT4|CCU2C|PFUMX|L6MUX21|TRELLIS_DPR16X4|DP16KD)_")


def parameter(cell, name, default=""):
    value = cell["parameters"].get(name, default)
    return value.rstrip(" ") if isinstance(value, str) else str(value)


def number(text):
    return int(text, 2) if text and set(text) <= {"0", "1"} else int(text or 0)


def strip_index(name):
    return re.sub(r"(\[\d+\])+$", "", name)


def wildcard(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        if top is None:
            tops = [name for name, module in modules.items() if number(str(module.get("attributes", {}).get("top", "0")))]
            if len(tops) != 1:
                raise ValueError(f"cannot tell the top module ({tops})")
            top = tops[0]
        if top not in modules:
            raise ValueError(f"no module {top}")
        self.modules = modules
        self.cells = []
        self.names = {}
        self.next_net = 0
        top_bits = {bit: self.new_net() for port in modules[top]["ports"].values()
                    for bit in port["bits"] if not isinstance(bit, str)}
        self.inputs = {top_bits[bit] for port in modules[top]["ports"].values() if port["direction"] != "output"
                       for bit in port["bits"] if not isinstance(bit, str)}
        self.flatten(top, "", top_bits)
        self.driver = {}
        self.readers = {}
        for index, cell in enumerate(self.cells):
            for port, bits in cell["connections"].items():
                output = cell["directions"].get(port) == "output"
                for position, net in enumerate(bits):
                    if net < 0:
                        continue
                    if output:
                        self.driver[net] = (index, port, position)
                    else:
                        self.readers.setdefault(net, []).append((index, port, position))

    def new_net(self):
        self.next_net += 1
        return self.next_net

    def flatten(self, module_name, prefix, bound):
        module = self.modules[module_name]
        local = dict(bound)

        def net(bit):
            if isinstance(bit, str):
                return CONSTANT_NETS.get(bit, -3)
            if bit not in local:
                local[bit] = self.new_net()
            return local[bit]

        for name, entry in module.get("netnames", {}).items():
            hidden = bool(entry.get("hide_name", 0)) or name.startswith("$")
            offset = entry.get("offset", 0)
            width = len(entry["bits"])
            for position, bit in enumerate(entry["bits"]):
                if not isinstance(bit, str):
                    label = prefix + name + (f"[{offset + position}]" if width > 1 or offset else "")
                    self.names.setdefault(net(bit), []).append((hidden, label))

        for name, cell in module.get("cells", {}).items():
            kind = cell["type"]
            child = self.modules.get(kind)
            if child is not None and not number(str(child.get("attributes", {}).get("blackbox", "0"))):
                child_bound = {}
                for port, bits in cell["connections"].items():
                    for child_bit, bit in zip(child["ports"][port]["bits"], bits):
                        if not isinstance(child_bit, str):
                            child_bound[child_bit] = net(bit)
                self.flatten(kind, prefix + name + ".", child_bound)
                continue
            directions = dict(cell.get("port_directions", {}))
            if child is not None:
                directions.update({port: entry["direction"] for port, entry in child["ports"].items()})
            sources = str(cell.get("attributes", {}).get("src", "")).split("|")
            source = next((entry for entry in sources if "/share/yosys/" not in entry), "")
            self.cells.append({
                "name": prefix + name,
                "prefix": prefix,
                "type": kind,
                "source": re.sub(r"^.*/|\.\d+(-\d+\.\d+)?$", "", source),
                "parameters": cell.get("parameters", {}),
                "directions": directions,
                "connections": {port: [net(bit) for bit in bits] for port, bits in cell["connections"].items()},
            })

    def name(self, net, prefix=""):
        if net < 0:
            return {-1: "constant 0", -2: "constant 1"}.get(net, "constant x")
        labels = self.names.get(net, [])
        if not labels:
            return f"net {net}"
        return min(labels, key=lambda label: (label[0], not label[1].startswith(prefix),
                                              bool(AUTONAME.search(label[1])), label[1].count("."), len(label[1])))[1]

    def pin(self, index, port, position=0):
        bits = self.cells[index]["connections"].get(port, [])
        return bits[position] if position < len(bits) else -1


class Check:
    def __init__(self, netlist):
        self.netlist = netlist
        self.errors = []
        self.clock_names = {}
        self.cause_sets = {}
        self.hold_cache = {}
        self.flops = {index: self.describe_flop(index, cell) for index, cell in enumerate(netlist.cells)
                      if cell["type"] == "TRELLIS_FF"}

    # Flop modes, from the cell parameters
    def describe_flop(self, index, cell):
        netlist = self.netlist
        lsr = netlist.pin(index, "LSR")
        ce = netlist.pin(index, "CE")
        mode = parameter(cell, "SRMODE", "LSR_OVER_CE")
        lsr_used = lsr != -1 and parameter(cell, "LSRMUX", "LSR") in ("LSR", "INV")
        ce_used = parameter(cell, "CEMUX", "CE") not in ("1", "0") and ce not in (-2,)
        inputs = ["DI"] + (["CE"] if ce_used else []) + (["LSR"] if lsr_used and mode != "ASYNC" else [])
        if parameter(cell, "LSRMODE", "LSR") == "PRLD":
            inputs.append("M")
        name = netlist.name(netlist.pin(index, "Q"), cell["prefix"])
        return {
            "clock": self.clock_root(netlist.pin(index, "CLK")),
            "async": lsr if lsr_used and mode == "ASYNC" else None,
            "sync": lsr if lsr_used and mode != "ASYNC" else None,
            "set": parameter(cell, "REGSET", "RESET") == "SET",
            "ce_used": ce_used,
            "inputs": inputs,
            "q": netlist.pin(index, "Q"),
            "name": name,
            "group": (f"{cell['prefix']}{{{cell['source']}}}" if AUTONAME.search(name) and cell["source"]
                      else strip_index(name)),
        }

    # Clock domain of a clock pin, through global buffers
    def clock_root(self, net):
        netlist = self.netlist
        seen = set()
        while net >= 0 and net not in seen:
            seen.add(net)
            driver = netlist.driver.get(net)
            if driver is None or netlist.cells[driver[0]]["type"] != "DCCA":
                break
            net = netlist.pin(driver[0], "CLKI")
        if net not in self.clock_names:
            self.clock_names[net] = netlist.name(net)
        return net

    # Sequential sources of a net through combinational logic
    def sources(self, net, trace):
        netlist = self.netlist
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current is None or current < 0 or current in seen:
                continue
            seen.add(current)
            driver = netlist.driver.get(current)
            if current in netlist.inputs or driver and netlist.cells[driver[0]]["type"] == "TRELLIS_IO":
                found.add(("input", current))
                continue
            if driver is None:
                found.add(("undriven", current))
                continue
            index, port, _ = driver
            cell = netlist.cells[index]
            kind = cell["type"]
            if kind in COMBINATIONAL:
                for source in COMBINATIONAL[kind].get(port, []):
                    stack.extend(cell["connections"].get(source, []))
            elif kind == "TRELLIS_FF":
                found.add(("flop", index))
            elif kind in BOUNDARY or kind in RAMS:
                found.add(("cell", index))
            else:
                self.errors.append(f"unparsed cell type {kind} ({cell['name']}) on {trace}")
        return found

    # Assertion causes of a reset net: the flops and pins that drive it and,
    # through every asynchronous set or reset on the way, theirs
    def causes(self, net):
        if net is None:
            return frozenset()
        if net not in self.cause_sets:
            found = set()
            pending = [net]
            visited = set()
            while pending:
                current = pending.pop()
                if current in visited:
                    continue
                visited.add(current)
                for source in self.sources(current, f"the reset net {self.netlist.name(current)}"):
                    found.add(source)
                    if source[0] == "flop" and self.flops[source[1]]["async"] is not None:
                        pending.append(self.flops[source[1]]["async"])
            self.cause_sets[net] = frozenset(found)
        return self.cause_sets[net]

    # Resets of a flop: its asynchronous set or reset, and a synchronous one
    # that comes from a reset synchronizer
    def clearing_causes(self, index):
        flop = self.flops[index]
        found = set(self.causes(flop["async"]))
        if flop["sync"] is not None:
            for source in self.sources(flop["sync"], f"the reset of {flop['name']}"):
                if source[0] == "flop" and source[1] in self.synchronizers:
                    found |= self.causes(self.flops[source[1]]["q"])
        return found

    def is_board(self, cause):
        return cause[0] == "input" or cause[0] == "flop" and cause[1] in self.board

    def cause_clock(self, cause):
        return self.flops[cause[1]]["clock"] if cause[0] == "flop" else None

    def cause_name(self, cause):
        if cause[0] == "flop":
            return self.flops[cause[1]]["group"]
        return self.netlist.cells[cause[1]]["name"] if cause[0] == "cell" else self.netlist.name(cause[1])

    def clock_label(self, cause):
        clock = self.cause_clock(cause)
        return self.clock_names[clock] if clock is not None else self.netlist.cells[cause[1]]["type"] \
            if cause[0] == "cell" else f"{cause[0]} {self.netlist.name(cause[1])}"

    # Board reset: an input pin on a reset tree, and every flop that leaves
    # its idle value only through an asynchronous set or reset from the
    # board reset, or while its inputs from the board reset are active
    def find_board_reset(self, resets):
        self.synchronizers = set()
        for net in resets:
            for cause in self.sources(net, f"the reset net {self.netlist.name(net)}"):
                if cause[0] == "flop":
                    self.synchronizers.add(cause[1])
        tree = {cause[1] for net in resets for cause in self.causes(net) if cause[0] == "flop"}
        level = set(tree)
        for _ in range(6):
            level = {source[1] for index in level for port in ("DI", "CE")
                     for source in self.sources(self.netlist.pin(index, port), f"the input of {self.flops[index]['name']}")
                     if source[0] == "flop" and source[1] not in tree}
            tree |= level
        self.board = {}
        changed = True
        while changed:
            changed = False
            for index in sorted(tree - set(self.board)):
                idle = self.idle_value(index)
                if idle is not None:
                    self.board[index] = idle
                    changed = True

    # Value that a flop keeps while the board reset is idle, or None if
    # another input can move it
    def idle_value(self, index):
        netlist = self.netlist
        flop = self.flops[index]
        if flop["sync"] is not None:
            return None
        if flop["async"] is not None:
            lsr_causes = self.sources(flop["async"], f"the reset of {flop['name']}")
            if not all(self.is_board(cause) for cause in lsr_causes):
                return None
            candidates = [0 if flop["set"] else 1]
        else:
            candidates = [0, 1]
        roots = [netlist.pin(index, "DI")] + ([netlist.pin(index, "CE")] if flop["ce_used"] else [])
        leaves = set()
        stack = [(root, 0) for root in roots]
        while stack:
            net, depth = stack.pop()
            if net < 0:
                continue
            driver = netlist.driver.get(net)
            if driver is not None and netlist.cells[driver[0]]["type"] in ("LUT4", "PFUMX", "L6MUX21"):
                if depth > 8:
                    return None
                cell = netlist.cells[driver[0]]
                stack.extend((bit, depth + 1) for source in COMBINATIONAL[cell["type"]][driver[1]]
                             for bit in cell["connections"].get(source, []))
            else:
                leaves.add(net)
        fixed = {}
        free = []
        for net in sorted(leaves):
            driver = netlist.driver.get(net)
            if net == flop["q"]:
                continue
            if driver is not None and driver[0] in self.board:
                fixed[net] = self.board[driver[0]]
            else:
                free.append(net)
        if len(free) > 12:
            return None
        inverted = parameter(netlist.cells[index], "CEMUX", "CE") == "INV"
        steady = []
        for idle in candidates:
            for values in itertools.product((0, 1), repeat=len(free)):
                assignment = dict(fixed)
                assignment.update(zip(free, values))
                assignment[flop["q"]] = idle
                data = self.evaluate(roots[0], assignment)
                enable = self.evaluate(roots[1], assignment) if flop["ce_used"] else 1
                if data is None or enable is None or (enable ^ inverted if flop["ce_used"] else 1) and data != idle:
                    break
            else:
                steady.append(idle)
        return steady[0] if len(steady) == 1 else None

    def evaluate(self, net, assignment):
        if net in (-1, -2):
            return 1 if net == -2 else 0
        if net in assignment:
            return assignment[net]
        driver = self.netlist.driver.get(net)
        if driver is None:
            return None
        index, port, _ = driver
        cell = self.netlist.cells[index]
        values = {source: self.evaluate(self.netlist.pin(index, source), assignment)
                  for source in COMBINATIONAL.get(cell["type"], {}).get(port, [])}
        if not values or None in values.values():
            return None
        if cell["type"] == "LUT4":
            init = parameter(cell, "INIT", "0")
            address = values["A"] | values["B"] << 1 | values["C"] << 2 | values["D"] << 3
            return (number(init) >> address) & 1
        if cell["type"] == "PFUMX":
            return values["ALUT"] if values["C0"] else values["BLUT"]
        if cell["type"] == "L6MUX21":
            return values["D1"] if values["SD"] else values["D0"]
        return None

    # A flop holds state when it has a clock enable or its own output
    # reaches its inputs
    def holds_state(self, index):
        if index not in self.hold_cache:
            flop = self.flops[index]
            self.hold_cache[index] = flop["ce_used"] or any(
                ("flop", index) in self.sources(self.netlist.pin(index, port), f"the input of {flop['name']}")
                for port in flop["inputs"])
        return self.hold_cache[index]

    # A flop with no reset and no enable that loads on every edge passes a
    # torn value on to the next stage unchanged
    def passes_through(self, index, clock):
        flop = self.flops[index]
        return (flop["clock"] == clock and flop["async"] is None and not self.clearing_causes(index)
                and not self.holds_state(index))

    # Flop and RAM pins reached from a flop's output through combinational
    # logic and through register stages that load on every edge
    def sinks(self, index):
        netlist = self.netlist
        origin = self.flops[index]
        found = []
        stack = [(origin["q"], 0)]
        seen = {origin["q"]}
        while stack:
            current, stages = stack.pop()
            for reader, port, _ in netlist.readers.get(current, []):
                cell = netlist.cells[reader]
                kind = cell["type"]
                outputs = [output for output, inputs in COMBINATIONAL.get(kind, {}).items() if port in inputs]
                if outputs:
                    nets = [bit for output in outputs for bit in cell["connections"].get(output, [])]
                elif kind == "TRELLIS_FF" and port in self.flops[reader]["inputs"] \
                        and self.passes_through(reader, origin["clock"]):
                    net = self.flops[reader]["q"]
                    if net >= 0 and net not in seen:
                        seen.add(net)
                        stack.append((net, stages + 1))
                    continue
                elif kind == "TRELLIS_FF" or kind in RAMS:
                    found.append((reader, port, stages))
                    continue
                elif kind in BOUNDARY or kind in IGNORED:
                    continue
                else:
                    self.errors.append(f"unparsed cell type {kind} ({cell['name']}) on a path from {origin['name']}")
                    continue
                for net in nets:
                    if net >= 0 and net not in seen:
                        seen.add(net)
                        stack.append((net, stages))
        return found


def ram_write_ports(netlist, index):
    """Write ports of a RAM cell as (clock net, pins that steer the write)"""
    cell = netlist.cells[index]
    if cell["type"] == "TRELLIS_DPR16X4":
        return [] if parameter(cell, "WREMUX", "WRE") == "0" else [(netlist.pin(index, "WCK"), {"WRE", "WAD", "DI"}, "")]
    ports = []
    for side, other in (("A", "B"), ("B", "A")):
        enable = netlist.pin(index, f"WE{side}")
        mux = parameter(cell, f"WE{side}MUX", f"WE{side}")
        if mux == "0" or enable == -1 and mux != "INV" or enable == -2 and mux == "INV":
            continue
        pins = {f"WE{side}", f"CE{side}"} | {f"CS{side}{bit}" for bit in range(3)}
        pins |= {f"AD{side}{bit}" for bit in range(14)} | {f"DI{side}{bit}" for bit in range(18)}

        # A 36-bit port writes the other port's data pins too
        if number(parameter(cell, f"DATA_WIDTH_{side}", "18")) == 36:
            pins |= {f"DI{other}{bit}" for bit in range(18)}
        ports.append((netlist.pin(index, f"CLK{side}"), pins, f"port {side}"))
    return ports


def pin_class(netlist, index, port):
    """Write enable, address or data pin of a RAM write port"""
    cell = netlist.cells[index]
    address = re.fullmatch(r"AD([AB])(\d+)", port)
    if address and number(parameter(cell, f"DATA_WIDTH_{address.group(1)}", "18")) == 36 and int(address.group(2)) < 4:
        return "enable"
    if port.startswith(("WE", "CE", "CS", "WRE")):
        return "enable"
    return "address" if port.startswith(("AD", "WAD")) else "data"


def load_exceptions(path):
    rows = []
    for line_number, line in enumerate(open(path).read().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = [field.strip() for field in text.split("|")]
        if len(fields) != 4 or not all(fields) or len(fields[3].split()) < 6:
            raise ValueError(f"{path}:{line_number}: a row needs a reset, a clearing flop and a kept flop or RAM "
                             f"pattern and a written reason, separated by |: {text}")
        kept = re.fullmatch(r"(.*?)\s*\(([^()]*)\)", fields[2])
        pins = {pin.strip() for pin in kept.group(2).split(",")} if kept and kept.group(2) != "*" else None
        rows.append({"line": line_number, "patterns": [wildcard(field) for field in fields[:2]]
                     + [wildcard(kept.group(1) if kept else fields[2])],
                     "pins": pins, "text": " | ".join(fields[:3]), "used": 0})
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top")
    parser.add_argument("--exceptions")
    parser.add_argument("--title", default="")
    parser.add_argument("--all-flops", action="store_true",
                        help="count flops without any reset as kept state too")
    args = parser.parse_args()
    start = time.time()
    title = f" ({args.title})" if args.title else ""

    # Read the netlist and the exception table
    try:
        netlist = Netlist(args.netlist, args.top)
        exceptions = load_exceptions(args.exceptions) if args.exceptions else []
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"reset steering{title}: FAIL, cannot read the input: {error}")
        return 1
    print(f"reset steering{title}: {len(netlist.cells)} cells read from {args.netlist}, "
          f"{len(exceptions)} exception rows", flush=True)
    check = Check(netlist)
    known = set(COMBINATIONAL) | BOUNDARY | IGNORED | RAMS | {"TRELLIS_FF"}
    for kind in sorted({cell["type"] for cell in netlist.cells} - known):
        check.errors.append(f"unparsed cell type {kind} "
                            f"({sum(cell['type'] == kind for cell in netlist.cells)} cells)")

    # Find the reset nets, what asserts them and the board reset
    resets = {}
    for index, flop in check.flops.items():
        if flop["async"] is not None:
            resets.setdefault(flop["async"], []).append(index)
    check.find_board_reset(resets)
    print(f"reset steering: {len(check.flops)} flops, {sum(map(len, resets.values()))} of them cleared "
          f"asynchronously by {len(resets)} reset nets, {len(check.board)} flops on the board reset", flush=True)
    for net, group in sorted(resets.items(), key=lambda item: (-len(item[1]), netlist.name(item[0]))):
        clocks = sorted({check.clock_names[check.flops[index]["clock"]] for index in group})
        asserted = sorted({check.clock_label(cause) for cause in check.causes(net) if not check.is_board(cause)})
        print(f"  {netlist.name(net)}: clears {len(group)} flops on {', '.join(clocks)}, asserted by "
              f"{'flops of ' + ', '.join(asserted) if asserted else 'the board reset only'}")

    # Follow each flop cleared from another clock to the kept state it steers
    ram_ports = {index: [(check.clock_root(clock), pins, label) for clock, pins, label in ram_write_ports(netlist, index)]
                 for index, cell in enumerate(netlist.cells) if cell["type"] in RAMS}
    findings = {}
    skipped = set()
    for net, group in resets.items():
        for index in group:
            flop = check.flops[index]
            clock = flop["clock"]
            hazard = {cause for cause in check.causes(net) if not check.is_board(cause)
                      and check.cause_clock(cause) != clock}
            if not hazard:
                continue
            for sink, port, stages in check.sinks(index):
                if sink in check.flops:
                    kept = check.flops[sink]
                    if kept["clock"] != clock or port not in kept["inputs"] or not check.holds_state(sink):
                        continue
                    clearing = check.clearing_causes(sink)
                    if not clearing and not args.all_flops:
                        skipped.add(sink)
                        continue
                    open_causes = hazard - clearing
                    target = (kept["group"], port)
                else:
                    labels = [label for ram_clock, pins, label in ram_ports.get(sink, [])
                              if ram_clock == clock and port in pins]
                    if not labels:
                        continue
                    open_causes = hazard
                    memory = re.sub(r"(\.\d+)+$", "", netlist.cells[sink]["name"])
                    target = (f"RAM {memory}" + (f" {labels[0]}" if labels[0] else ""), pin_class(netlist, sink, port))
                if not open_causes:
                    continue
                key = (netlist.name(net, netlist.cells[index]["prefix"]), flop["group"], target[0])
                entry = findings.setdefault(key, {"pins": set(), "causes": set(), "sources": set(), "stages": stages})
                entry["pins"].add(target[1])
                entry["causes"] |= {check.clock_label(cause) for cause in open_causes}
                entry["sources"] |= {check.cause_name(cause) for cause in open_causes}
                entry["stages"] = min(entry["stages"], stages)

    # Take out the pairs that the exception table explains
    remaining = {}
    excused = 0
    for (reset, cleared, kept), entry in findings.items():
        texts = (f"{reset}@{','.join(sorted(entry['sources']))}", cleared, kept)
        rows = [row for row in exceptions if all(pattern.match(text) for pattern, text in zip(row["patterns"], texts))
                and (row["pins"] is None or entry["pins"] <= row["pins"])]
        for row in rows:
            row["used"] += 1
        if rows:
            excused += 1
            continue
        line = remaining.setdefault((reset, kept), {"cleared": set(), "pins": set(), "causes": set(), "stages": 9})
        line["cleared"].add(cleared)
        line["pins"] |= entry["pins"]
        line["causes"] |= entry["causes"]
        line["stages"] = min(line["stages"], entry["stages"])

    # Report one line per reset and kept flop or RAM port
    for (reset, kept), line in sorted(remaining.items()):
        cleared = sorted(line["cleared"])
        shown = ", ".join(cleared[:3]) + (f" and {len(cleared) - 3} more" if len(cleared) > 3 else "")
        stages = f", through {line['stages']} register stage{'s' if line['stages'] > 1 else ''}" if line["stages"] else ""
        print(f"VIOLATION {reset} (from {', '.join(sorted(line['causes']))}) clears {shown}, "
              f"which steers {kept} ({', '.join(sorted(line['pins']))}{stages})")
    unused = [row for row in exceptions if not row["used"]]
    for row in unused:
        print(f"UNUSED exception row at line {row['line']}: {row['text']}")
    errors = sorted(set(check.errors))
    for error in errors:
        print(f"ERROR {error}")

    if skipped:
        print(f"reset steering: {len(skipped)} steered flops without any reset taken as datapath, not as kept state")
    failed = bool(remaining or unused or errors)
    print(f"reset steering{title}: {'FAIL' if failed else 'PASS'}, {len(remaining)} violations, "
          f"{excused} pairs excused, {len(unused)} unused exception rows, {len(errors)} errors, "
          f"{time.time() - start:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
