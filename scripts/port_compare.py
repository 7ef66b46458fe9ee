#!/usr/bin/env python3
"""Compare two port traces of psync edge by edge."""

import argparse
import re
import sys

TITLE = "psync port trace"
DATA = re.compile(r"([cfb]) ([0-9a-fA-FxXzZ]+)")
END = re.compile(r"end (\d+)")
PORT = re.compile(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)")


class TraceError(Exception):
    pass


def rtl_ports(path):
    """Name and width of every port of module psync in an RTL file."""
    try:
        text = open(path).read()
    except OSError as error:
        raise TraceError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"\bmodule\s+psync\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not header:
        raise TraceError(f"no module psync header in {path}")
    ports = {}
    for item in header.group(1).split(","):
        match = PORT.search(item)
        if not match:
            raise TraceError(f"unparsed port declaration in {path}: {item.strip()}")
        high, low = match.group(2), match.group(3)
        ports[match.group(4)] = abs(int(high) - int(low)) + 1 if high else 1
    return ports


class Trace:
    """A trace file read line by line, checked as it goes."""

    def __init__(self, path):
        self.path = path
        try:
            self.file = open(path)
        except OSError as error:
            raise TraceError(f"{path} is missing or unreadable: {error.strerror}")
        title = self.file.readline()
        if title == "":
            raise TraceError(f"{path} is empty")
        if title.rstrip("\n") != TITLE:
            raise TraceError(f"{path} line 1: not a port trace: {title.strip()[:60]}")
        self.line = 1
        self.edges = 0
        self.ended = False
        self.ports = self.port_list(self.next_line())
        self.bits = sum(width for _, width in self.ports)
        self.digits = (self.bits + 3) // 4

    def next_line(self):
        text = self.file.readline()
        self.line += 1
        if text == "":
            raise TraceError(f"{self.path} is truncated: no end line after {self.edges} edges")
        if not text.endswith("\n"):
            raise TraceError(f"{self.path} is truncated: line {self.line} is cut off")
        return text[:-1]

    def port_list(self, text):
        fields = text.split()
        if not fields or fields[0] != "ports" or len(fields) < 2:
            raise TraceError(f"{self.path} line {self.line}: no port list")
        ports = []
        for field in fields[1:]:
            name, _, width = field.partition(":")
            if not name or not width.isdigit() or int(width) == 0:
                raise TraceError(f"{self.path} line {self.line}: unparsed port {field}")
            ports.append((name, int(width)))
        if len({name for name, _ in ports}) != len(ports):
            raise TraceError(f"{self.path} line {self.line}: a port is listed twice")
        return ports

    def __iter__(self):
        return self

    def __next__(self):
        """The next edge as (clock tag, hex value), or StopIteration after the end line."""
        if self.ended:
            raise StopIteration
        text = self.next_line()
        match = DATA.fullmatch(text)
        if match:
            if len(match.group(2)) != self.digits:
                raise TraceError(f"{self.path} line {self.line}: {len(match.group(2))} digits, "
                                 f"{self.digits} expected")
            self.edges += 1
            return match.group(1), match.group(2)
        match = END.fullmatch(text)
        if not match:
            raise TraceError(f"{self.path} line {self.line}: unparsed line: {text[:60]}")
        if int(match.group(1)) != self.edges:
            raise TraceError(f"{self.path}: end line counts {match.group(1)} edges, "
                             f"the file holds {self.edges}")
        rest = self.file.read()
        if rest.strip():
            raise TraceError(f"{self.path} line {self.line + 1}: text after the end line")
        self.ended = True
        raise StopIteration


def bits_of(value, total):
    """Bit string of a hex value, MSB first, cut to total bits. x and z cover the whole digit."""
    bits = []
    for digit in value:
        if digit in "xXzZ":
            bits.append(digit.lower() * 4)
        else:
            bits.append(format(int(digit, 16), "04b"))
    return "".join(bits)[-total:]


def port_values(ports, value, total):
    bits = bits_of(value, total)
    values = {}
    start = 0
    for name, width in ports:
        values[name] = bits[start:start + width]
        start += width
    return values


def shown(bits):
    if set(bits) <= {"0", "1"}:
        return f"0x{int(bits, 2):x}"
    return f"'b{bits}"


def compare(reference, candidate):
    """Core and front-end edges, differing edges, edges with x or z, and the first difference."""
    if reference.ports != candidate.ports:
        raise TraceError(f"the port lists of {reference.path} and {candidate.path} differ")
    first = None
    differing = 0
    unknown = 0
    core = fe = 0
    for (tag_ref, value_ref), (tag_cand, value_cand) in zip(reference, candidate):
        core += tag_ref in "cb"
        fe += tag_ref in "fb"
        value_ref = value_ref.lower()
        value_cand = value_cand.lower()
        if "x" in value_ref or "z" in value_ref:
            unknown += 1
        if tag_ref == tag_cand and value_ref == value_cand:
            continue
        differing += 1
        if first is None:
            where = f"edge {reference.edges} (clk_core edge {core}, clk_fe edge {fe}, line {reference.line})"
            if tag_ref != tag_cand:
                first = f"{where}: the clocks differ, '{tag_ref}' in the reference, '{tag_cand}' in the candidate"
            else:
                ref_ports = port_values(reference.ports, value_ref, reference.bits)
                cand_ports = port_values(candidate.ports, value_cand, candidate.bits)
                changed = [f"{name} {shown(ref_ports[name])} in the reference, {shown(cand_ports[name])} in the candidate"
                           for name, _ in reference.ports if ref_ports[name] != cand_ports[name]]
                first = f"{where}: " + "; ".join(changed)
    # Read both to their end lines, so that a longer or broken tail is still seen.
    for trace in (reference, candidate):
        for _ in trace:
            pass
    return core, fe, differing, unknown, first


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="trace of the reference level")
    parser.add_argument("candidate", help="trace of the level under test")
    parser.add_argument("--rtl", action="append", default=[],
                        help="RTL file with module psync, whose ports the traces must list exactly")
    parser.add_argument("--name", help="name of the run in the messages")
    args = parser.parse_args()
    name = args.name or args.candidate

    try:
        reference = Trace(args.reference)
        candidate = Trace(args.candidate)
        for path in args.rtl:
            ports = rtl_ports(path)
            listed = dict(reference.ports)
            if listed != ports:
                missing = sorted(set(ports) - set(listed))
                extra = sorted(set(listed) - set(ports))
                widths = sorted(port for port in set(ports) & set(listed) if ports[port] != listed[port])
                raise TraceError(f"the trace's ports do not match {path}: missing {missing or 'none'}, "
                                 f"not in the RTL {extra or 'none'}, other width {widths or 'none'}")
        core, fe, differing, unknown, first = compare(reference, candidate)
    except TraceError as error:
        print(f"port-compare {name}: FAIL, {error}")
        return 1
    except UnicodeDecodeError:
        print(f"port-compare {name}: FAIL, a trace holds bytes that are not text")
        return 1

    if reference.edges != candidate.edges:
        where = f"; before that, first difference at {first}" if first else ""
        print(f"port-compare {name}: FAIL, unequal length: {reference.edges} edges in {reference.path}, "
              f"{candidate.edges} in {candidate.path}{where}")
        return 1
    if reference.edges == 0:
        print(f"port-compare {name}: FAIL, no edges in either trace")
        return 1
    if first:
        print(f"port-compare {name}: FAIL, {differing} of {reference.edges} edges differ, first at {first}")
        return 1
    print(f"port-compare {name}: PASS, {reference.edges} edges ({core} clk_core, {fe} clk_fe), "
          f"{len(reference.ports)} ports equal, {unknown} edges with x or z")
    return 0


if __name__ == "__main__":
    sys.exit(main())
