#!/usr/bin/env python3
"""E0's RTL with its new clock gates held open against the patched RTL"""

import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

GATE_TYPE = "psync_clock_gate"
GATE_FILE = "psync_clock_gate.sv"
TOP = "psync"
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]
FF_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
            "$dffsre", "$aldff", "$aldffe"}
PLAIN_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe"}
PASS_THROUGH = {"$buf", "$pos"}

GATE_STUB = f"""(* blackbox *)
module {GATE_TYPE} (input clk, input enable, input test_enable, output gated_clk);
endmodule
"""

# Gates and macros are kept even when nothing reads them, so that they are still
# counted and compared.
READ_SCRIPT = """read_verilog -sv {stub}
read_liberty -lib {libs}
read_slang --top {top} {files}
hierarchy -check -top {top}
setattr -set keep 1 t:{gate} t:RM_*
proc -norom
memory -nomap
memory_map
flatten
opt_clean
write_json {json}
"""

# Same cells on the same inputs are merged first, which leaves the solver only
# what differs. Flops and compare cells are kept, so every point is still proved
# on its own. One step back only: each register's next value follows from the
# compare points and inputs, which holds for any clocks, and the core and
# front-end clocks are one clock to the checker.
PROOF_SCRIPT = """read_json {gold}
read_json {gate}
equiv_make gold gate equiv
hierarchy -top equiv
setattr -set keep 1 t:$equiv t:$dff
opt_merge
equiv_simple -seq 1
equiv_status
equiv_status -assert
"""


class CannotRun(Exception):
    pass


class NotEquivalent(Exception):
    pass


def param(value):
    return format(value, "032b")


def width(cell):
    return int(cell["parameters"]["WIDTH"], 2)


# Netlist of one side

class Netlist:
    def __init__(self, path, side):
        design = json.loads(Path(path).read_text())
        if TOP not in design["modules"]:
            raise CannotRun(f"{side}: no module {TOP} in {path}")
        self.side = side
        self.blackboxes = {name for name, module in design["modules"].items()
                           if "blackbox" in module.get("attributes", {})}
        self.module = design["modules"][TOP]
        self.cells = self.module["cells"]
        self.ports = self.module["ports"]
        self.netnames = self.module["netnames"]
        used = [bit for net in self.netnames.values() for bit in net["bits"]]
        used += [bit for cell in self.cells.values() for bits in cell["connections"].values() for bit in bits]
        self.next_bit = 1 + max([bit for bit in used if isinstance(bit, int)] + [1])
        stray = sorted({cell["type"] for cell in self.cells.values()
                        if not cell["type"].startswith("$") and cell["type"] not in self.blackboxes})
        if stray:
            raise CannotRun(f"{side}: cells of unknown type {', '.join(stray)}")
        memories = sorted(name for name, cell in self.cells.items() if cell["type"].startswith("$mem"))
        if memories:
            raise CannotRun(f"{side}: memories left after memory_map: {', '.join(memories[:5])}")
        self.index()

    def index(self):
        self.driver = {}
        self.readers = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"][port]
                for offset, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port, offset)
                    else:
                        self.readers[bit].append((name, port, offset))
        self.port_bit = {}
        for name, port in self.ports.items():
            for offset, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.port_bit[bit] = name
                else:
                    self.readers[bit].append((None, name, offset))

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit - 1

    def add_cell(self, name, kind, parameters, connections, directions):
        self.cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                            "port_directions": directions, "connections": connections}

    def gates(self):
        return {name for name, cell in self.cells.items() if cell["type"] == GATE_TYPE}

    def flops(self):
        return {name: cell for name, cell in self.cells.items() if cell["type"] in FF_TYPES}

    def names_of_bits(self):
        names = collections.defaultdict(set)
        for name, net in self.netnames.items():
            if net.get("hide_name") or name.startswith("$"):
                continue
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    names[bit].add(f"{name}[{offset + index}]")
        return names

    def pass_through(self, bit):
        while bit in self.driver:
            name, port, offset = self.driver[bit]
            cell = self.cells[name]
            if cell["type"] not in PASS_THROUGH:
                break
            bit = cell["connections"]["A"][offset]
        return bit

    def gate_of(self, bit):
        bit = self.pass_through(bit)
        if bit in self.driver:
            name, port, _ = self.driver[bit]
            if self.cells[name]["type"] == GATE_TYPE and port == "gated_clk":
                return name, bit
        return None, bit

    # registers and enable of every gate, for the report
    def gate_report(self, names):
        labels = self.names_of_bits()
        registers = collections.defaultdict(list)
        bits = collections.Counter()
        for name, cell in self.flops().items():
            gate, _ = self.gate_of(cell["connections"]["CLK"][0])
            if gate in names:
                register = name[len("$driver$"):] if name.startswith("$driver$") else name
                registers[gate].append(f"{register} ({width(cell)})")
                bits[gate] += width(cell)
        lines = []
        for gate in sorted(names):
            enable = self.cells[gate]["connections"]["enable"][0]
            source = min(labels.get(self.pass_through(enable), {"unnamed logic"}))
            lines.append(f"{gate}: enable {source}, {bits[gate]} bits: {', '.join(sorted(registers[gate]))}")
        return lines, sum(bits.values())

    # Held open: the gated clock is replaced by the gate's input clock wherever it is read.
    def open_gates(self, names):
        replace = {}
        for name in names:
            connections = self.cells[name]["connections"]
            replace[connections["gated_clk"][0]] = connections["clk"][0]

        def resolve(bit):
            seen = set()
            while bit in replace:
                if bit in seen:
                    raise NotEquivalent(f"{self.side}: clock gates form a loop")
                seen.add(bit)
                bit = replace[bit]
            return bit

        for name in names:
            del self.cells[name]
        for cell in self.cells.values():
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] != "output":
                    cell["connections"][port] = [resolve(bit) for bit in bits]
        for port in self.ports.values():
            if port["direction"] == "output":
                port["bits"] = [resolve(bit) for bit in port["bits"]]
        self.index()

    # A kept gate becomes the load enable (enable | test_enable) of every flop behind it.
    # The checker steps every register on one global clock, so left as a clock the
    # gate would not be seen at all.
    def gates_to_enables(self):
        terms = {}
        behind = collections.Counter()

        def term(gate):
            if gate not in terms:
                connections = self.cells[gate]["connections"]
                bit = self.new_bit()
                self.add_cell(f"$open_proof$enable${gate}", "$or",
                              {"A_SIGNED": param(0), "B_SIGNED": param(0), "A_WIDTH": param(1),
                               "B_WIDTH": param(1), "Y_WIDTH": param(1)},
                              {"A": connections["enable"], "B": connections["test_enable"], "Y": [bit]},
                              {"A": "input", "B": "input", "Y": "output"})
                terms[gate] = bit
            return terms[gate]

        for name, cell in list(self.flops().items()):
            gate, bit = self.gate_of(cell["connections"]["CLK"][0])
            chain = []
            while gate is not None:
                chain.append(gate)
                gate, bit = self.gate_of(self.cells[gate]["connections"]["clk"][0])
            if not chain:
                continue
            if cell["parameters"].get("CLK_POLARITY") != param(1):
                raise NotEquivalent(f"{self.side}: {name} takes the falling edge of a gated clock")
            enable = term(chain[0])
            for gate in chain[1:]:
                joined = self.new_bit()
                self.add_cell(f"$open_proof$chain${name}${gate}", "$and",
                              {"A_SIGNED": param(0), "B_SIGNED": param(0), "A_WIDTH": param(1),
                               "B_WIDTH": param(1), "Y_WIDTH": param(1)},
                              {"A": [enable], "B": [term(gate)], "Y": [joined]},
                              {"A": "input", "B": "input", "Y": "output"})
                enable = joined
            size = width(cell)
            loaded = [self.new_bit() for _ in range(size)]
            self.add_cell(f"$open_proof$load${name}", "$mux", {"WIDTH": param(size)},
                          {"A": cell["connections"]["Q"], "B": cell["connections"]["D"],
                           "S": [enable], "Y": loaded},
                          {"A": "input", "B": "input", "S": "input", "Y": "output"})
            cell["connections"]["D"] = loaded
            cell["connections"]["CLK"] = [bit]
            behind[chain[0]] += size

        gated = {}
        for gate in self.gates():
            gated[self.cells[gate]["connections"]["gated_clk"][0]] = gate
            del self.cells[gate]
        self.index()
        for bit, gate in gated.items():
            for reader, port, _ in self.readers.get(bit, []):
                where = f"output {port}" if reader is None else f"{reader} ({port})"
                raise NotEquivalent(f"{self.side}: the gated clock of {gate} also reaches {where}")
        return behind

    def mux(self, select, low, high, name):
        out = [self.new_bit() for _ in low]
        self.add_cell(name, "$mux", {"WIDTH": param(len(low))},
                      {"A": low, "B": high, "S": [select], "Y": out},
                      {"A": "input", "B": "input", "S": "input", "Y": "output"})
        return out

    # Asynchronous resets and loads are modelled as async2sync does, but in front of
    # a plain flop whose own output is the compare point, so that every point
    # follows in one step from the others. The flops are split into bits, which
    # keeps each point's cone to its own bit. Returns the flop output behind each
    # register bit.
    def flops_to_plain(self):
        state = {}
        for name, cell in list(self.flops().items()):
            kind, parameters, connections = cell["type"], cell["parameters"], cell["connections"]
            if kind not in PLAIN_TYPES:
                raise CannotRun(f"{self.side}: no model for {kind} {name}")
            visible = inner = connections["Q"]
            data = connections["D"]
            if "EN" in connections:
                low, high = (data, visible) if parameters["EN_POLARITY"] == param(0) else (visible, data)
                data = self.mux(connections["EN"][0], low, high, f"$open_proof$enable${name}")

            if "ALOAD" in connections or "ARST" in connections:
                if "ALOAD" in connections:
                    select, level = connections["ALOAD"][0], parameters["ALOAD_POLARITY"]
                    value = connections["AD"]
                else:
                    select, level = connections["ARST"][0], parameters["ARST_POLARITY"]
                    value = list(reversed(parameters["ARST_VALUE"]))
                inner = [self.new_bit() for _ in visible]
                low, high = (value, data) if level == param(0) else (data, value)
                data = self.mux(select, low, high, f"$open_proof$reset${name}")
                low, high = (value, inner) if level == param(0) else (inner, value)
                self.add_cell(f"$open_proof$output${name}", "$mux", {"WIDTH": param(len(visible))},
                              {"A": low, "B": high, "S": [select], "Y": visible},
                              {"A": "input", "B": "input", "S": "input", "Y": "output"})

            del self.cells[name]
            for offset, (next_bit, bit) in enumerate(zip(data, inner)):
                self.add_cell(f"{name}[{offset}]", "$dff",
                              {"WIDTH": param(1), "CLK_POLARITY": parameters["CLK_POLARITY"]},
                              {"CLK": connections["CLK"], "D": [next_bit], "Q": [bit]},
                              {"CLK": "input", "D": "input", "Q": "output"})
            state.update(zip(visible, inner))
        self.index()
        return state

    # Every flop must hang off a clock input of the top, possibly through open gates.
    def root_clocks(self):
        roots = {}
        for name, cell in self.flops().items():
            bit = self.pass_through(cell["connections"]["CLK"][0])
            if bit not in self.port_bit:
                raise NotEquivalent(f"{self.side}: the clock of {name} is not an input of {TOP}")
            roots[name] = (self.port_bit[bit], cell["parameters"].get("CLK_POLARITY"))
        return roots

    # SRAM outputs become shared inputs, SRAM inputs compare points.
    def cut_macros(self):
        compare = {}
        self.macros = {}
        for name in sorted(self.cells):
            cell = self.cells[name]
            if cell["type"] not in self.blackboxes:
                continue
            if cell["type"] == GATE_TYPE:
                raise CannotRun(f"{self.side}: clock gate {name} left in the netlist")
            self.macros[name] = cell["type"]
            for port, bits in cell["connections"].items():
                label = f"macro:{name}.{port}"
                if cell["port_directions"][port] == "input":
                    compare[label] = bits
                else:
                    self.ports[label] = {"direction": "input", "bits": bits}
            del self.cells[name]
        self.index()
        return compare


# Reading and pairing

def source_files(folder, side):
    if not folder.is_dir():
        raise CannotRun(f"{side}: source folder {folder} is missing")
    files = sorted(folder.glob("*.sv"))
    if not files:
        raise CannotRun(f"{side}: no .sv files in {folder}")
    return files


def run_yosys(script, log, timeout):
    env = dict(os.environ, TMPDIR="/tmp")
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], env=env,
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"yosys timed out after {timeout} s ({log})")
    return result


def read_side(folder, side, work, libraries, timeout):
    files = [path for path in source_files(folder, side) if path.name != GATE_FILE]
    stub = work / "clock_gate_stub.v"
    stub.write_text(GATE_STUB)
    script = work / f"read_{side}.ys"
    netlist = work / f"{side}_read.json"
    script.write_text(READ_SCRIPT.format(stub=stub, gate=GATE_TYPE, libs=" ".join(map(str, libraries)), top=TOP,
                                         files=" ".join(str(path.resolve()) for path in files),
                                         json=netlist))
    result = run_yosys(script, work / f"read_{side}.log", timeout)
    if result.returncode != 0 or not netlist.is_file():
        message = (result.stderr or result.stdout).strip().splitlines()
        raise CannotRun(f"{side}: yosys could not read {folder}: {message[-1] if message else 'no message'}")
    return Netlist(netlist, side)


def check_inputs(gold_dir, gate_dir, libraries):
    for path in libraries:
        if not path.is_file():
            raise CannotRun(f"SRAM liberty {path} is missing")
    gold_files = {path.name for path in source_files(gold_dir, "gold")}
    gate_files = {path.name for path in source_files(gate_dir, "gate")}
    if GATE_FILE not in gold_files:
        raise CannotRun(f"gold: {GATE_FILE} is missing in {gold_dir}")
    missing = sorted(gold_files - gate_files)
    if missing:
        raise CannotRun(f"gate: {', '.join(missing)} missing in {gate_dir}")
    if (gold_dir / GATE_FILE).read_bytes() != (gate_dir / GATE_FILE).read_bytes():
        raise NotEquivalent(f"{GATE_FILE} differs between {gold_dir} and {gate_dir}")


Pair = collections.namedtuple("Pair", "gold_bit gold_cell gate_bit gate_cell")


def pair_registers(gold, gate, problems):
    gold_names = gold.names_of_bits()
    gate_names = gate.names_of_bits()
    gate_by_name = {}
    for name, cell in gate.flops().items():
        for bit in cell["connections"]["Q"]:
            for label in gate_names.get(bit, ()):
                gate_by_name[label] = (bit, name)

    pairs = {}
    unpaired = []
    for name, cell in sorted(gold.flops().items()):
        base = name[len("$driver$"):] if name.startswith("$driver$") else None
        for offset, bit in enumerate(cell["connections"]["Q"]):
            shared = sorted(label for label in gold_names.get(bit, ()) if label in gate_by_name)
            partners = {gate_by_name[label] for label in shared}
            if len(partners) != 1:
                unpaired.append(min(gold_names.get(bit, {f"{name}[{offset}]"})))
                if partners:
                    problems.append(f"the names {', '.join(shared)} point at different E0 registers")
                continue
            label = "reg:" + (f"{base}[{offset}]" if base and width(cell) > 1 else (base or shared[0]))
            if label in pairs:
                problems.append(f"two registers of the patched RTL are named {label}")
            (gate_bit, gate_cell), = partners
            pairs[label] = Pair(bit, name, gate_bit, gate_cell)

    if unpaired:
        problems.append(f"register bits of the patched RTL without a partner: {len(unpaired)}, "
                        f"first {', '.join(unpaired[:8])}")
    taken = collections.Counter(pair.gate_bit for pair in pairs.values())
    doubled = sum(1 for count in taken.values() if count > 1)
    if doubled:
        problems.append(f"{doubled} E0 register bits pair with more than one patched register")
    return pairs


# An E0 register without a partner may feed new gate enables and nothing else.
def enable_only_registers(gate, pairs, new_gates, problems):
    paired = {pair.gate_bit for pair in pairs.values()}
    extra = {}
    for name, cell in gate.flops().items():
        for offset, bit in enumerate(cell["connections"]["Q"]):
            if bit not in paired:
                extra[bit] = (name, offset)
    extra_cells = {name for name, _ in extra.values()}

    readers = set()
    seen, todo = set(extra), list(extra)
    while todo:
        bit = todo.pop()
        for reader, port, _ in gate.readers.get(bit, []):
            cell = gate.cells[reader] if reader else None
            if cell is None:
                readers.add(f"output {port}")
                continue
            if cell["type"] == GATE_TYPE and reader in new_gates and port == "enable":
                continue
            if cell["type"] in FF_TYPES and reader in extra_cells and port != "CLK":
                outputs = cell["connections"]["Q"]
            elif cell["type"].startswith("$") and cell["type"] not in FF_TYPES:
                outputs = [out for name, bits in cell["connections"].items()
                           if cell["port_directions"][name] == "output" for out in bits]
            else:
                readers.add(f"{reader} ({port})")
                continue
            for out in outputs:
                if isinstance(out, int) and out not in seen:
                    seen.add(out)
                    todo.append(out)
    if readers:
        problems.append(f"unpaired E0 registers reach more than new gate enables: "
                        f"{', '.join(sorted(readers)[:8])}")

    names = gate.names_of_bits()
    listed = collections.Counter()
    for bit, (name, offset) in extra.items():
        listed[min(names.get(bit, {f"{name}[{offset}]"})).rsplit("[", 1)[0]] += 1
    return [f"{label} ({count} bit{'s' if count > 1 else ''})" for label, count in sorted(listed.items())]


# Only ports and compare points keep a name, so equiv_make matches nothing else.
def prepare(gold, gate, pairs, work):
    gold_compare = gold.cut_macros()
    gate_compare = gate.cut_macros()
    differ = sorted((set(gold_compare) | set(gold.ports)) ^ (set(gate_compare) | set(gate.ports)))
    if differ:
        raise NotEquivalent(f"macro pins or ports differ: {', '.join(differ[:8])}")
    swapped = sorted(name for name, kind in gold.macros.items() if gate.macros[name] != kind)
    if swapped:
        raise NotEquivalent(f"macros of another type in E0: {', '.join(swapped)}")
    for name, port in gold.ports.items():
        other = gate.ports[name]
        if port["direction"] != other["direction"] or len(port["bits"]) != len(other["bits"]):
            raise NotEquivalent(f"port {name} differs")

    for side, compare, module in ((gold, gold_compare, "gold"), (gate, gate_compare, "gate")):
        nets = {name: {"hide_name": 0, "bits": port["bits"]} for name, port in side.ports.items()}
        for label, bits in compare.items():
            nets[label] = {"hide_name": 0, "bits": bits}
        for label, pair in pairs.items():
            nets[label] = {"hide_name": 0, "bits": [pair.gold_bit if side is gold else pair.gate_bit]}
        side.module["netnames"] = nets
        (work / f"{module}.json").write_text(json.dumps({"creator": "e0/open_proof.py",
                                                         "modules": {module: side.module}}))
    return {
        "registers": len(pairs),
        "macro inputs": sum(len(bits) for bits in gold_compare.values()),
        "outputs": sum(len(port["bits"]) for name, port in gold.ports.items()
                       if port["direction"] == "output"),
    }


def prove(work, timeout):
    script = work / "proof.ys"
    script.write_text(PROOF_SCRIPT.format(gold=work / "gold.json", gate=work / "gate.json"))
    log = work / "proof.log"
    result = run_yosys(script, log, timeout)
    text = log.read_text() if log.is_file() else ""
    found = re.findall(r"Found (\d+) \$equiv cells in equiv:", text)
    status = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven\.", text)
    if not found or not status:
        raise CannotRun(f"no equiv_status summary in {log}")
    total = int(found[0])
    proven, unproven = map(int, status[0])
    failing = list(dict.fromkeys(re.sub(r"_gold$", "", point) for point in
                                 re.findall(r"Unproven \$equiv \S+: \\(\S+) \\\S+", text)))
    if unproven == 0 and result.returncode != 0:
        raise CannotRun(f"yosys failed after the proof ({log})")
    return total, proven, unproven, failing


def main_proof(gold_dir, gate_dir, work, timeout):
    start = time.monotonic()
    if not os.environ.get("PDK_ROOT"):
        raise CannotRun("PDK_ROOT is not set")
    if shutil.which("yosys") is None:
        raise CannotRun("yosys is not on PATH")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    libraries = [kit / f"{macro}_slow_1p08V_125C.lib" for macro in MACROS]
    check_inputs(gold_dir, gate_dir, libraries)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    gold = read_side(gold_dir, "gold", work, libraries, timeout)
    gate = read_side(gate_dir, "gate", work, libraries, timeout)

    # gates by instance path
    problems = []
    kept = gold.gates()
    lost = sorted(kept - gate.gates())
    if lost:
        problems.append(f"gates of the patched RTL missing in E0: {', '.join(lost)}")
    opened = sorted(gate.gates() - kept)

    pairs = pair_registers(gold, gate, problems)
    extra = enable_only_registers(gate, pairs, set(opened), problems)

    report, gated_bits = gate.gate_report(set(opened))
    (work / "new_gates.txt").write_text("".join(f"{line}\n" for line in report))
    gate.open_gates(opened)
    gold_behind = gold.gates_to_enables()
    gate_behind = gate.gates_to_enables()
    moved = sorted(name for name in kept if gold_behind[name] != gate_behind[name])
    if moved:
        problems.append(f"kept gates clock other register widths in E0: {', '.join(moved)}")

    gold_roots, gate_roots = gold.root_clocks(), gate.root_clocks()
    moved = sorted({f"{label.rsplit('[', 1)[0]} ({gold_roots[pair.gold_cell][0]} to {gate_roots[pair.gate_cell][0]})"
                    for label, pair in pairs.items() if gold_roots[pair.gold_cell] != gate_roots[pair.gate_cell]})
    if moved:
        problems.append(f"registers on another clock or edge in E0: {', '.join(moved[:8])}")

    gold_state, gate_state = gold.flops_to_plain(), gate.flops_to_plain()
    pairs = {label: pair._replace(gold_bit=gold_state[pair.gold_bit], gate_bit=gate_state[pair.gate_bit])
             for label, pair in pairs.items()}
    counts = prepare(gold, gate, pairs, work)
    expected = sum(counts.values())
    total, proven, unproven, failing = prove(work, timeout)
    seconds = time.monotonic() - start

    units = collections.Counter(re.sub(r"\[\d+\]", "[*]", name.rsplit(".", 1)[0]) for name in opened)
    print(f"open proof: {len(opened)} new gates opened "
          f"({', '.join(f'{unit} {count}' for unit, count in sorted(units.items()))}), "
          f"{gated_bits} register bits behind them, listed in {work / 'new_gates.txt'}")
    print(f"open proof: {len(kept)} kept gates modelled as load enables on both sides, "
          f"{sum(gold_behind.values())} register bits behind them")
    print(f"open proof: {len(pairs)} register bits paired by name in "
          f"{len({pair.gold_cell for pair in pairs.values()})} registers")
    print(f"open proof: E0 registers without a partner: {', '.join(extra) or 'none'}")
    print(f"open proof: {expected} compare points expected "
          f"({', '.join(f'{count} {kind}' for kind, count in counts.items())}), {total} in the proof")
    print(f"open proof: {proven} proved, {unproven} unproven")
    for point in failing[:20]:
        print(f"  unproven {point}")
    if len(failing) > 20:
        print(f"  and {len(failing) - 20} more in {work / 'proof.log'}")
    (work / "unproven.txt").write_text("".join(f"{point}\n" for point in failing))
    if unproven:
        problems.append(f"{unproven} of {total} compare points unproven")
    if total != expected:
        problems.append(f"{expected} compare points expected and {total} in the proof")
    if problems:
        raise NotEquivalent("\n".join(problems + [f"after {seconds:.0f} s"]))
    print(f"open proof: PASS in {seconds:.0f} s")


# exit 0 proved, 1 not equivalent or not proved, 2 could not run
def run(gold_dir, gate_dir, work, timeout):
    try:
        main_proof(gold_dir, gate_dir, work, timeout)
    except NotEquivalent as error:
        print("open proof: FAIL")
        for line in str(error).splitlines():
            print(f"  {line}")
        return 1, str(error)
    except CannotRun as error:
        print(f"open proof: FAIL, could not run: {error}")
        return 2, str(error)
    return 0, ""


# Probes: each must make the proof fail in the expected way.

def edit(changes):
    def apply(folder, name):
        path = folder / name
        text = path.read_text()
        for pattern, replacement in changes:
            found = len(re.findall(pattern, text))
            if found != 1:
                raise CannotRun(f"{found} matches of {pattern!r} in {name}")
            text = re.sub(pattern, replacement, text)
        path.write_text(text)
    return apply


def move_lane_register(folder, name):
    """The lane's register behind the new gate goes onto its group's accumulator clock."""
    path = folder / name
    text = path.read_text()
    heads = [match for match in re.finditer(r"always_ff @\(posedge (\w+) or negedge rst_n\)", text)
             if match.group(1) not in ("clk", "acc_clk")]
    if len(heads) != 1:
        raise CannotRun(f"{len(heads)} always_ff blocks of {name} on a new clock")
    start, end = heads[0].span(1)
    path.write_text(text[:start] + "acc_clk" + text[end:])


def delete_file(folder, name):
    (folder / name).unlink()


# A register that only adds to the beat gate's enable is allowed, so the probe also
# lets it reach operand_valid.
ENABLE_REGISTER = [
    (r"(\n  logic \[47:0\] history \[16\];\n)", r"\1  logic        beat_seen;\n"),
    (r"\.enable      \(beat_valid\),", ".enable      (beat_valid | beat_seen),"),
    (r"\nendmodule", "\n  always_ff @(posedge clk or negedge rst_n) begin\n"
                   "    if (!rst_n) begin\n      beat_seen <= 1'b0;\n    end else begin\n"
                   "      beat_seen <= beat_valid;\n    end\n  end\n\nendmodule"),
]

# name, file, change, exit status, expected unproven point or message
PROBES = [
    ("history_bit", "psync_diff.sv",
     edit([(r"history\[0\] <= beat_data;", "history[0] <= beat_data ^ 48'd1;")]), 1, "reg:u_diff.history[0]"),
    ("lane_copy_on_acc_clock", "psync_lane.sv", move_lane_register, 1, "reg:gen_lane[0].u_lane.magnitude"),
    ("enable_register_reaches_logic", "psync_diff.sv",
     edit(ENABLE_REGISTER + [(r"operand_valid <= beat_valid & pair_stored;",
                              "operand_valid <= (beat_valid | beat_seen) & pair_stored;")]),
     1, "unpaired E0 registers reach"),
    ("missing_file", "psync_peak.sv", delete_file, 2, "psync_peak.sv missing"),
]


def run_probes(gold_dir, gate_dir, work, timeout):
    if not gate_dir.is_dir():
        print(f"open proof probe: FAIL, {gate_dir} is missing")
        return 1
    caught = 0
    for name, file, change, status, expect in PROBES:
        folder = work / name
        if folder.exists():
            shutil.rmtree(folder)
        shutil.copytree(gate_dir, folder / "rtl")
        try:
            change(folder / "rtl", file)
        except CannotRun as error:
            print(f"{name}: FAIL, probe not applied: {error}")
            continue
        print(f"{name}: probe applied to {file}")
        result, message = run(gold_dir, folder / "rtl", folder / "proof", timeout)
        unproven = folder / "proof" / "unproven.txt"
        points = unproven.read_text().split() if unproven.is_file() else []
        if result != status:
            print(f"{name}: FAIL, proof exit {result}, expected {status}")
        elif expect.startswith("reg:") and not any(point.startswith(expect) for point in points):
            print(f"{name}: FAIL, no unproven point starts with {expect}")
        elif not expect.startswith("reg:") and expect not in message:
            print(f"{name}: FAIL, the proof failed for another reason")
        else:
            print(f"{name}: caught (exit {result})")
            caught += 1
    print(f"open proof probe: {'PASS' if caught == len(PROBES) else 'FAIL'}, "
          f"{caught} of {len(PROBES)} probes caught")
    return 0 if caught == len(PROBES) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gold", type=Path, required=True, help="patched RTL folder")
    parser.add_argument("--gate", type=Path, required=True, help="E0 RTL folder")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--probe", action="store_true", help="run the probes instead of the proof")
    args = parser.parse_args()
    if args.probe:
        return run_probes(args.gold, args.gate, args.out, args.timeout)
    return run(args.gold, args.gate, args.out, args.timeout)[0]


if __name__ == "__main__":
    sys.exit(main())
