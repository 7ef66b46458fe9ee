#!/usr/bin/env python3
"""Power of a sign-off power folder by unit and by kind, as reST tables."""

import argparse
import io
import json
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

UNITS = ["u_fft_rx", "u_diff", "u_store", "gen_bank[*].u_bank", "u_rdmux", "u_bcast", "u_pattern",
         "gen_lane[*].u_lane", "u_peak", "u_phase", "u_loop", "u_cdc", "u_cfg"]

# parts of the split units, by the flop's name inside its unit (None for the unit's SRAMs)
PARTS = {
    "gen_bank[*].u_bank": [
        ("bank data-in registers", r"din"),
        ("bank address and control registers", r"select|write|addr"),
        ("bank capture registers", r"read_data"),
        ("bank read flags", r"read_pending|read_valid"),
        ("bank SRAMs", None),
    ],
    "gen_lane[*].u_lane": [
        ("lane accumulators", r"acc_[iq]"),
        ("lane copies", r"magnitude|sum_i|sum_q"),
    ],
    "u_peak": [
        ("peak group stage", r"group_(magnitude|lane|i|q)"),
        ("peak strip stage", r"strip_(magnitude|lane|i|q)"),
        ("peak best over passes", r"first_pass|pass_base|best_offset|result_magnitude|result_i|result_q"),
        ("peak rest", r"pass_end|search_end|result_valid|result_offset|result_lock"),
    ],
}

# cells the flow adds at the top level, by name
FLOW_CELLS = [
    ("repair buffers", r"(rebuffer|fanout|load_slew|max_cap|max_length|split|wire)\d+"),
    ("repair logic", r"remap\d+"),
    ("hold buffers", r"hold\d+"),
    ("port buffers", r"(input|output|port_buffer)\d+"),
    ("reset and scan-enable trees", r"(reset|reset_net\d+|reset_ucdc\d+|scan_enable)(_\d+)+"),
    ("scan-out gates", r"scan_out_gate_\d+"),
    ("spares", r"spare_\d+_\w+"),
    ("top-level logic", r"_\d+_"),
    ("physical cells", r"(ANTENNA|FILLER|TAP|PHY)_\w+"),
]

# instances of the top that are no unit
REST_INSTANCES = ("u_reset_core", "u_reset_fe")

GATE_KINDS = [
    ("bank capture", r"gen_bank\[\d+\]\.u_bank\."),
    ("lane group accumulators", r"gen_group\[\d+\]\."),
    ("loop filter state", r"u_loop\."),
    ("table load path", r"u_cfg\."),
]

TOTAL_TOLERANCE_MW = 0.01


class ReadError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path}: no such file")
    return path


def fold(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# sign-off report

def read_report(folder):
    path = need(os.path.join(folder, "report.json"))
    try:
        with open(path) as stream:
            report = json.load(stream)
    except json.JSONDecodeError as error:
        raise ReadError(f"{path}: {error}")
    check = report.get("checks", {}).get("power")
    if not check:
        raise ReadError(f"{path}: the power check did not run")
    if check.get("status") not in ("pass", "fail"):
        raise ReadError(f"{path}: the power check ended with status {check.get('status')!r}")
    figures = report.get("figures", {})
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise ReadError(f"{path}: no figure {key}")
    if not report.get("name"):
        raise ReadError(f"{path}: no design name")
    return report["name"], check["status"], figures


def read_instances(path):
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    instances = {}
    with open(need(path)) as stream:
        first = stream.readline().rstrip("\n")
        if first != header:
            raise ReadError(f"{path}:1: unexpected header {first!r}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise ReadError(f"{path}:{number}: cannot read line")
            try:
                internal, switching, leakage, total = (float(field) * 1e3 for field in fields[2:])
            except ValueError:
                raise ReadError(f"{path}:{number}: power is no number")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise ReadError(f"{path}:{number}: parts do not add up to the total")
            if fields[0] in instances:
                raise ReadError(f"{path}:{number}: instance {fields[0]} twice")
            instances[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not instances:
        raise ReadError(f"{path}: no instances")
    return instances


def read_cycles(path):
    with open(need(path)) as stream:
        for line in stream:
            match = re.match(r"SIGNOFF clock clk_core (\S+) (\d+)$", line.strip())
            if match:
                return float(match.group(1)), int(match.group(2))
    raise ReadError(f"{path}: no clk_core line")


# liberty

# A simple attribute may end at the line end without its semicolon, as in the SRAM models.
LIBERTY_TOKEN = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)[ \t]*:[ \t]*("[^"]*"|[^;\n]*?)[ \t]*(?:;|(?=\n))'
                           r'|(\w+)\s*\(([^)]*)\)\s*;|(\}))', re.S)


def read_liberty(path, cells):
    with open(need(path)) as stream:
        text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S).replace("\\\n", " ")
    stack = []
    cell = None
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            line = text.count("\n", 0, position) + 1
            raise ReadError(f"{path}: cannot read near line {line}")
        position = match.end()
        group, name, attribute, value, _, _, close = match.groups()
        if group:
            name = name.strip().strip('"')
            stack.append((group, name))
            if group == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, {"pins": {}, "clock_pins": set(), "kind": "logic", "functions": {}})
            elif cell is not None and group in ("ff", "latch") and cell["kind"] == "logic":
                cell["kind"] = "flop" if group == "ff" else "latch"
            elif cell is not None and group == "memory":
                cell["kind"] = "memory"
            elif cell is not None and group in ("pin", "bus"):
                cell["pins"].setdefault(re.sub(r"\[.*", "", name), None)
        elif attribute:
            value = value.strip().strip('"')
            pins = [entry for entry in stack if entry[0] in ("pin", "bus")]
            if cell is None or len(stack) < 2:
                continue
            if attribute == "clock_gating_integrated_cell":
                cell["kind"] = "gate"
            elif pins and attribute == "direction":
                cell["pins"][re.sub(r"\[.*", "", pins[-1][1])] = value
            elif pins and attribute == "clock" and value == "true":
                cell["clock_pins"].add(re.sub(r"\[.*", "", pins[-1][1]))
            elif pins and attribute == "function" and len(stack) == 3:
                cell["functions"][pins[-1][1]] = value.replace(" ", "")
        elif close:
            if not stack:
                raise ReadError(f"{path}: unbalanced braces")
            if stack.pop()[0] == "cell" and len(stack) == 1:
                cell = None
    if stack:
        raise ReadError(f"{path}: unbalanced braces at the end")


def liberty_paths(folder):
    """Libraries of the power run; those the run wrote into its own folder are read from FOLDER."""
    path = need(os.path.join(folder, "power", "power.tcl"))
    here = found = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("set ::so::here "):
                here = re.findall(r'"([^"]+)"', line)
            elif line.startswith("set ::so::libs [list "):
                found = re.findall(r'"([^"]+)"', line)
    if not here or not found:
        raise ReadError(f"{path}: no folder or no list of libraries")
    root = os.path.dirname(here[0].rstrip("/")) + "/"
    return [os.path.join(folder, entry[len(root):]) if entry.startswith(root) else entry for entry in found]


def is_buffer(master):
    inputs = [pin for pin, direction in master["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in master["pins"].items() if direction == "output"]
    return (len(inputs) == 1 and len(outputs) == 1
            and re.sub(r"[()]", "", master["functions"].get(outputs[0], "")) in (inputs[0], f"!{inputs[0]}"))


# netlist

STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


def read_netlist(path, cells):
    with open(need(path)) as stream:
        text = stream.read()
    body = re.search(r"\bmodule\s+\w+\s*\([^;]*\);(.*)\bendmodule\b", text, re.S)
    if not body:
        raise ReadError(f"{path}: no module")
    instances = {}
    drivers = {}
    loads = defaultdict(list)
    ports = set()
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\S+)$", statement)
        if declaration:
            if declaration.group(1) == "input":
                name = unescape(declaration.group(5))
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.add(f"{name}[{bit}]")
                else:
                    ports.add(name)
            continue
        if statement.startswith("assign "):
            raise ReadError(f"{path}: assign statements are not read: {statement[:80]}")
        match = STATEMENT.match(statement)
        if not match or match.group(1) not in cells:
            raise ReadError(f"{path}: cannot read statement {statement[:80]!r}")
        master, name = match.group(1), unescape(match.group(2))
        if name in instances:
            raise ReadError(f"{path}: instance {name} twice")
        pins = []
        for pin, expression in CONNECTION.findall(match.group(3)):
            if expression.startswith("{"):
                parts = expression[1:-1].split(",")
                for index, part in enumerate(parts):
                    pins.append((f"{pin}[{len(parts) - 1 - index}]", unescape(part)))
            elif expression:
                pins.append((pin, unescape(expression)))
        instances[name] = (master, pins)
        for pin, net in pins:
            if re.fullmatch(r"\d+'[bhd]\w+", net):
                continue
            direction = cells[master]["pins"].get(re.sub(r"\[.*", "", pin))
            if direction is None:
                raise ReadError(f"{path}: {master} has no pin {pin} in the libraries")
            if direction == "output":
                if net in drivers:
                    raise ReadError(f"{path}: net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return instances, drivers, loads, ports


# clock tree

def trace_tree(root, instances, cells, loads, outputs):
    """Buffers below a clock port by level from the root or from their gate, and the clocked cells."""
    buffers = {}
    gates = {}
    sinks = {}
    other = []
    pending = [(root, 0, None)]
    while pending:
        net, level, gate = pending.pop()
        for name, pin in loads.get(net, []):
            master = cells[instances[name][0]]
            if pin in master["clock_pins"]:
                if master["kind"] == "gate":
                    gates[name] = gate
                    pending.append((outputs.get(name), 0, name))
                else:
                    sinks[name] = gate
            elif is_buffer(master):
                if name in buffers:
                    raise ReadError(f"clock buffer {name} reached twice")
                buffers[name] = {"level": level + 1, "gate": gate, "leaf": True}
                pending.append((outputs.get(name), level + 1, gate))
            else:
                other.append(name)
    for name, entry in buffers.items():
        if any(load in buffers for load, _ in loads.get(outputs.get(name), [])):
            entry["leaf"] = False
    return buffers, gates, sinks, other


# activity

def read_activity(path):
    activity = {}
    line_pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            match = line_pattern.match(line.rstrip("\n"))
            if match:
                try:
                    activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise ReadError(f"{path}:{number}: activity is no number")
    if not activity:
        raise ReadError(f"{path}: no activity lines")
    return activity


# classification

def unit_of(name):
    if "." not in name:
        return None
    parts = name.split(".")
    if re.fullmatch(r"gen_\w+\[\d+\]", parts[0]) and len(parts) > 1:
        return fold(f"{parts[0]}.{parts[1]}")
    return parts[0]


def flow_kind(name):
    for label, pattern in FLOW_CELLS:
        if re.fullmatch(pattern, name):
            return label
    return None


def part_of(unit, name):
    local = name[name.index(unit.split(".")[-1]) + len(unit.split(".")[-1]) + 1:]
    for label, pattern in PARTS[unit]:
        if pattern is not None and re.match(rf"({pattern})(\[\d+\])?(\$|$)", local):
            return label
    return None


class Run:
    def __init__(self, folder):
        self.folder = folder
        self.name, self.status, self.figures = read_report(folder)
        self.power = read_instances(os.path.join(folder, "power", "instances.tsv"))
        self.cells = {}
        for path in liberty_paths(folder):
            read_liberty(path, self.cells)
        missing = sorted({entry[0] for entry in self.power.values()} - set(self.cells))
        if missing:
            raise ReadError(f"no liberty cell for {', '.join(missing[:5])}")
        netlist = os.path.join(folder, "layout", "final.v")
        self.instances, self.drivers, self.loads, self.ports = read_netlist(netlist, self.cells)
        # the netlist leaves out cells without pins, the fillers
        only_power = {name for name in set(self.power) - set(self.instances)
                      if self.cells[self.power[name][0]]["pins"]}
        only_netlist = set(self.instances) - set(self.power)
        if only_power or only_netlist:
            sample = sorted(only_power)[:3] + sorted(only_netlist)[:3]
            raise ReadError(f"power table and netlist differ in {len(only_power)} + {len(only_netlist)} "
                            f"instances ({', '.join(sample)})")
        self.outputs = {}
        for net, (name, _) in self.drivers.items():
            self.outputs.setdefault(name, net)
        self.period, self.cycles = read_cycles(os.path.join(folder, "activity", "run.log"))
        self.activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
        self.classify()

    def master(self, name):
        return self.cells[self.instances[name][0]]

    def classify(self):
        for port in ("clk_core", "clk_fe"):
            if port not in self.ports:
                raise ReadError(f"no port {port} in the netlist")
        self.tree = {}
        self.gates = {}
        self.sinks = {}
        for port in ("clk_core", "clk_fe"):
            buffers, gates, sinks, other = trace_tree(port, self.instances, self.cells, self.loads, self.outputs)
            if other:
                raise ReadError(f"{len(other)} cells other than buffers and gates on the {port} tree "
                                f"({', '.join(sorted(other)[:3])})")
            for name, entry in buffers.items():
                entry["clock"] = port
            self.tree.update(buffers)
            self.gates.update({name: port for name in gates})
            self.sinks.update({name: (port, gate) for name, gate in sinks.items()})
        self.kind = {}
        self.row = {}
        for name, (cell, *_) in self.power.items():
            master = self.cells[cell]
            unit = unit_of(name)
            if name in self.tree:
                kind = "clock buffer"
            elif master["kind"] == "gate":
                kind = "clock gate"
            elif master["kind"] == "memory":
                kind = "SRAM"
            elif master["kind"] in ("flop", "latch"):
                kind = "flop"
            elif unit is not None:
                kind = "logic"
            else:
                if name.startswith("clkbuf"):
                    raise ReadError(f"clock buffer {name} is not on a traced tree")
                kind = flow_kind(name)
                if kind is None:
                    raise ReadError(f"cannot place cell {name} ({cell})")
            self.kind[name] = kind
            place = flow_kind(name) if unit is None else None
            if kind in ("clock buffer", "clock gate"):
                self.row[name] = "clock tree"
            elif unit is not None and unit not in REST_INSTANCES:
                self.row[name] = unit
            elif place in ("spares", "repair buffers", "hold buffers"):
                self.row[name] = place
            else:
                self.row[name] = "the rest"
            if kind == "flop" and name not in self.sinks:
                raise ReadError(f"flop {name} is not clocked from a traced tree")
        self.split_units()
        total = sum(entry[4] for entry in self.power.values())
        if abs(total - self.figures["power_mw"]) > TOTAL_TOLERANCE_MW:
            raise ReadError(f"instances add up to {total:.3f} mW, "
                            f"the report gives {self.figures['power_mw']:.3f} mW")
        self.total = total

    def split_units(self):
        """Flops by name, logic by the parts of the flops whose input cones hold it."""
        self.part = {}
        for unit in PARTS:
            members = [name for name, row in self.row.items() if row == unit]
            flops = [name for name in members if self.kind[name] == "flop"]
            if not flops:
                raise ReadError(f"no flops in {unit}")
            labels = defaultdict(set)
            for name in flops:
                label = part_of(unit, name)
                if label is None:
                    raise ReadError(f"flop {name} is in no part of {unit}")
                self.part[name] = label
                labels[label].add(name)
            for name in members:
                if self.kind[name] == "SRAM":
                    label = next((label for label, pattern in PARTS[unit] if pattern is None), None)
                    if label is None:
                        raise ReadError(f"SRAM {name} is in no part of {unit}")
                    self.part[name] = label
            for label, pattern in PARTS[unit]:
                if pattern is not None and not labels[label]:
                    raise ReadError(f"no flops of the part {label!r} in {unit}")
            reached = defaultdict(set)
            for label, starts in labels.items():
                seen = set()
                pending = []
                for name in starts:
                    master = self.master(name)
                    for pin, net in self.instances[name][1]:
                        if master["pins"].get(pin) == "input" and pin not in master["clock_pins"]:
                            pending.append(net)
                while pending:
                    driver = self.drivers.get(pending.pop())
                    if driver is None or driver[0] in seen:
                        continue
                    name = driver[0]
                    if self.kind[name] in ("flop", "SRAM", "clock gate", "clock buffer"):
                        continue
                    seen.add(name)
                    if self.row[name] == unit:
                        reached[name].add(label)
                    master = self.master(name)
                    pending.extend(net for pin, net in self.instances[name][1]
                                   if master["pins"].get(pin) == "input")
            for name in members:
                if name in self.part:
                    continue
                found = reached.get(name, set())
                if len(found) == 1:
                    self.part[name] = next(iter(found))
                elif found:
                    self.part[name] = f"{unit}, logic of several parts"
                else:
                    self.part[name] = f"{unit}, logic outside the parts"

    # tables

    def by_unit(self):
        """Rows by unit or part; a split unit also gets a subtotal row, marked so."""
        rows = defaultdict(Counter)
        for name, (cell, internal, switching, leakage, total) in self.power.items():
            row = self.row[name]
            label = self.part.get(name, row)
            kind = self.kind[name]
            column = {"flop": "flop_mw", "SRAM": "sram_mw"}.get(kind, "other_mw")
            for key in {label, row}:
                entry = rows[key]
                entry["flops"] += kind == "flop"
                entry[column] += total
                entry["total_mw"] += total
            if label != row:
                rows[row]["subtotal"] = 1
        return rows

    def by_kind(self):
        rows = defaultdict(lambda: Counter())

        def add(label, name):
            _, internal, switching, leakage, total = self.power[name]
            entry = rows[label]
            entry["cells"] += 1
            entry["internal_mw"] += internal
            entry["switching_mw"] += switching
            entry["leakage_mw"] += leakage
            entry["total_mw"] += total

        for name, kind in self.kind.items():
            if kind == "clock buffer":
                entry = self.tree[name]
                if entry["clock"] == "clk_fe":
                    add("clk_fe tree", name)
                elif entry["gate"] is not None:
                    add(f"below the {self.gate_kind(entry['gate'])} gates", name)
                elif entry["leaf"]:
                    add(f"clk_core leaf buffers, level {entry['level']}", name)
                else:
                    add(f"clk_core level {entry['level']}", name)
            elif kind == "clock gate":
                add("clock gates", name)
            elif kind == "SRAM":
                add("SRAMs", name)
            elif kind == "flop":
                add("spare flops" if self.row[name] == "spares" else "flops", name)
            elif kind == "spares":
                add("spare logic", name)
            else:
                add(kind, name)
        return rows

    def gate_kind(self, gate):
        for label, pattern in GATE_KINDS:
            if re.match(pattern, gate):
                return label
        return "other"

    def flops_by_clock(self):
        """Flops by the clock that reaches them, with the share of cycles in which it toggles."""
        port_density = {port: self.activity[port][0] for port in ("clk_core", "clk_fe") if port in self.activity}
        rows = defaultdict(lambda: {"flops": 0, "internal_mw": 0.0, "switching_mw": 0.0, "clocked": []})
        for name, kind in self.kind.items():
            if kind != "flop":
                continue
            port, gate = self.sinks[name]
            if port not in port_density:
                raise ReadError(f"no activity for the port {port}")
            clock, data, output = (self.activity.get(f"{name}.{pin}") for pin in ("CLK", "D", "Q"))
            if None in (clock, data, output):
                raise ReadError(f"no activity for the CLK, D or Q pin of {name}")
            labels = [port if gate is None else f"{port} below the {self.gate_kind(gate)} gates"]
            if gate is None and data[0] == 0 and output[0] == 0:
                labels.append(f"{port}, of which D and Q at rest")
            for label in labels:
                entry = rows[label]
                entry["flops"] += 1
                entry["internal_mw"] += self.power[name][1]
                entry["switching_mw"] += self.power[name][2]
                entry["clocked"].append(clock[0] / port_density[port])
        return rows

    def driven_buffers(self):
        """Repair and hold buffers by the unit of the first cell upstream that is not a buffer."""
        rows = defaultdict(Counter)
        for name, kind in self.kind.items():
            if kind not in ("repair buffers", "hold buffers"):
                continue
            current = name
            for _ in range(100):
                master = self.master(current)
                nets = [net for pin, net in self.instances[current][1] if master["pins"].get(pin) == "input"]
                driver = self.drivers.get(nets[0]) if nets else None
                if driver is None:
                    source = "ports"
                    break
                current = driver[0]
                if self.kind[current] not in ("repair buffers", "hold buffers"):
                    source = self.part.get(current, self.row[current])
                    break
            else:
                raise ReadError(f"buffer chain from {name} does not end")
            rows[source][kind] += self.power[name][4]
            rows[source]["cells"] += 1
        return rows


# output

def table(headers, rows, aligns):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(cells):
        text = [value.ljust(width) if align == "l" or number == 0 else value.rjust(width)
                for value, width, align in zip(row, widths, aligns)]
        lines.append("  ".join(text).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value:.3f}"


def level_order(label):
    match = re.match(r"clk_core (leaf buffers, )?level (\d+)$", label)
    if match:
        return (0, bool(match.group(1)), int(match.group(2)))
    gates = [f"below the {kind} gates" for kind, _ in GATE_KINDS]
    if label in gates:
        return (1, gates.index(label), 0)
    order = ["below the other gates", "clock gates", "clk_fe tree", "flops", "spare flops", "SRAMs", "logic",
             "top-level logic", "repair logic", "scan-out gates", "spare logic", "repair buffers", "hold buffers",
             "port buffers", "reset and scan-enable trees", "physical cells"]
    return (2, order.index(label) if label in order else len(order), label)


def unit_order(label):
    order = []
    for unit in UNITS:
        if unit in PARTS:
            order += [unit] + [part for part, _ in PARTS[unit]] + [f"{unit}, logic of several parts",
                                                                  f"{unit}, logic outside the parts"]
        else:
            order.append(unit)
    order += ["clock tree", "spares", "repair buffers", "hold buffers", "the rest", "ports"]
    # a unit that is not in the list goes after the listed units
    return (order.index(label) if label in order else order.index("clock tree") - 0.5, label)


def report(runs, out):
    labels = [run.name for run in runs]
    if len(set(labels)) < len(labels):
        labels = [os.path.basename(os.path.normpath(run.folder)) for run in runs]
    compare = len(runs) == 2

    for run in runs:
        figures = run.figures
        out.write(f"{run.name}: {run.folder}, power check {run.status}, {run.total:.3f} mW over "
                  f"{run.cycles} clk_core cycles of {run.period} ns; sign-off groups: clock "
                  f"{figures['clock_power_mw']:.3f}, sequential {figures['sequential_power_mw']:.3f}, "
                  f"combinational {figures['combinational_power_mw']:.3f}, macros {figures['macro_power_mw']:.3f} mW\n")
    out.write("\n")

    # by unit
    units = [run.by_unit() for run in runs]
    names = sorted(set().union(*units), key=unit_order)
    headers = ["unit or part"]
    for label in labels:
        headers += [f"flops {label}", f"flops mW {label}", f"SRAM mW {label}", f"other mW {label}",
                    f"total mW {label}", f"share {label}"]
    if compare:
        headers.append("change mW")
    rows = []
    for name in names:
        row = [name]
        for run, unit in zip(runs, units):
            entry = unit.get(name)
            if entry is None:
                row += ["-"] * 6
            else:
                row += [f"{entry['flops']:,}", mw(entry["flop_mw"]), mw(entry["sram_mw"]), mw(entry["other_mw"]),
                        mw(entry["total_mw"]), f"{100 * entry['total_mw'] / run.total:.1f}%"]
        if compare:
            row.append(mw(units[1].get(name, Counter())["total_mw"] - units[0].get(name, Counter())["total_mw"]))
        rows.append(row)
    total = []
    for run, unit in zip(runs, units):
        whole = Counter()
        for entry in unit.values():
            if not entry["subtotal"]:
                whole.update(entry)
        total += [f"{whole['flops']:,}", mw(whole["flop_mw"]), mw(whole["sram_mw"]), mw(whole["other_mw"]),
                  mw(whole["total_mw"]), "100.0%"]
    rows.append(["total"] + total + ([mw(runs[1].total - runs[0].total)] if compare else []))
    out.write("By unit\n\n")
    out.write(table(headers, rows, "l" + "r" * (len(headers) - 1)) + "\n\n")

    # by kind
    kinds = [run.by_kind() for run in runs]
    names = sorted(set().union(*kinds), key=level_order)
    headers = ["kind"]
    for label in labels:
        headers += [f"cells {label}", f"internal mW {label}", f"switching mW {label}", f"leakage uW {label}",
                    f"total mW {label}"]
    if compare:
        headers.append("change mW")
    rows = []
    for name in names:
        row = [name]
        for kind in kinds:
            entry = kind.get(name)
            if entry is None:
                row += ["-"] * 5
            else:
                row += [f"{entry['cells']:,}", mw(entry["internal_mw"]), mw(entry["switching_mw"]),
                        f"{1e3 * entry['leakage_mw']:.1f}", mw(entry["total_mw"])]
        if compare:
            row.append(mw(kinds[1].get(name, Counter())["total_mw"] - kinds[0].get(name, Counter())["total_mw"]))
        rows.append(row)
    out.write("By kind\n\n")
    out.write(table(headers, rows, "l" + "r" * (len(headers) - 1)) + "\n\n")

    # clock tree summary
    headers = ["clock tree"] + sum(([f"cells {label}", f"total mW {label}"] for label in labels), [])
    groups = [
        ("clk_core buffers above the gates", lambda name: name.startswith("clk_core")),
        ("of which leaf buffers", lambda name: name.startswith("clk_core leaf")),
        ("buffers below the gates", lambda name: name.startswith("below the")),
        ("clock gates", lambda name: name == "clock gates"),
        ("clk_fe tree", lambda name: name == "clk_fe tree"),
        ("all", lambda name: name.startswith(("clk_core", "below the")) or name in ("clock gates", "clk_fe tree")),
    ]
    rows = []
    for label, member in groups:
        row = [label]
        for kind in kinds:
            chosen = [entry for name, entry in kind.items() if member(name)]
            row += [f"{sum(entry['cells'] for entry in chosen):,}", mw(sum(entry["total_mw"] for entry in chosen))]
        rows.append(row)
    rows.append(["sign-off clock figure"] + sum((["", mw(run.figures["clock_power_mw"])] for run in runs), []))
    out.write("Clock tree\n\n")
    out.write(table(headers, rows, "l" + "r" * (len(headers) - 1)) + "\n\n")

    # flops by clock
    clocks = [run.flops_by_clock() for run in runs]
    names = sorted(set().union(*clocks), key=lambda name: (not name.startswith("clk_core"), "below" in name,
                                                           "rest" in name, name))
    headers = ["flops clocked by"] + sum(([f"flops {label}", f"clocked {label}", f"internal mW {label}",
                                           f"switching mW {label}", f"internal uW each {label}"]
                                          for label in labels), [])
    rows = []
    for name in names:
        row = [name]
        for clock in clocks:
            entry = clock.get(name)
            row += ["-"] * 5 if entry is None else [
                f"{entry['flops']:,}", f"{100 * statistics.mean(entry['clocked']):.2f}%", mw(entry["internal_mw"]),
                mw(entry["switching_mw"]), f"{1e3 * entry['internal_mw'] / entry['flops']:.3f}"]
        rows.append(row)
    out.write("Flops by clock, with the share of cycles in which their clock pin toggles\n\n")
    out.write(table(headers, rows, "l" + "r" * (len(headers) - 1)) + "\n\n")

    # repair and hold buffers by the unit that drives them
    driven = [run.driven_buffers() for run in runs]
    names = sorted(set().union(*driven), key=unit_order)
    headers = ["driven by"] + sum(([f"cells {label}", f"repair mW {label}", f"hold mW {label}"]
                                   for label in labels), [])
    rows = []
    for name in names:
        row = [name]
        for entry in (drive.get(name) for drive in driven):
            row += ["-"] * 3 if entry is None else [f"{entry['cells']:,}", mw(entry["repair buffers"]),
                                                      mw(entry["hold buffers"])]
        rows.append(row)
    out.write("Repair and hold buffers by the unit that drives them\n\n")
    out.write(table(headers, rows, "l" + "r" * (len(headers) - 1)) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folders", nargs="+", help="sign-off output folder with the power check; "
                                                    "two compare the second against the first")
    parser.add_argument("--out", help="write the tables here as well as to standard output")
    args = parser.parse_args()
    if len(args.folders) > 2:
        parser.error("one or two folders")
    text = io.StringIO()
    try:
        report([Run(folder) for folder in args.folders], text)
    except ReadError as error:
        print(f"power_report: FAIL, {error}", file=sys.stderr)
        return 1
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text.getvalue())
    sys.stdout.write(text.getvalue())
    return 0


if __name__ == "__main__":
    sys.exit(main())
