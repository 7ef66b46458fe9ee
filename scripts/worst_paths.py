#!/usr/bin/env python3
"""Worst setup and hold endpoints of a sign-off run, and where its worst setup path lies."""

import argparse
import contextlib
import io
import os
import re
import sys
from collections import defaultdict

SRAM_LEF = os.path.join("ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

NUMBER = r"-?\d+\.\d+"
OUTPUT_PIN = re.compile(rf"^\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)\s+\((.+)\)$")
INPUT_PIN = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)\s+\((.+)\)$")
EDGE_STEP = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})\s+([\^v])\s+(input external delay)$")
STEP = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})\s+([a-z_].*)$")
TOTAL = re.compile(rf"^\s+({NUMBER})\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))$")
RULE = re.compile(r"^-{20,}$")
HEADER = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")

# table lines that this script does not use
OTHER_TAGS = {"sdc", "call", "cell", "cell_arc", "clock", "diode", "loaded", "macro_pin", "nearest",
              "reference", "register", "sink", "width"}


class ReadError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def unit_of(name, ports):
    if name in ports:
        return "port"
    parts = instance_of(name).split(".")
    if len(parts) == 1:
        return "top"
    if re.fullmatch(r"gen_\w+\[\d+\]", parts[0]) and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def need(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path}: no such file")
    return path


# sign-off table

def read_table(path):
    slacks = defaultdict(list)
    worst = {}
    ports = set()
    ended = False
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if ended:
                raise ReadError(f"{where}: text after the end line")
            tag = fields[0]
            if tag == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                    raise ReadError(f"{where}: cannot read slack line")
                try:
                    value = float(fields[4])
                except ValueError:
                    raise ReadError(f"{where}: slack {fields[4]!r} is no number")
                if not fields[5]:
                    raise ReadError(f"{where}: slack line without an endpoint")
                slacks[(fields[1], fields[2])].append((value, fields[5], fields[6]))
            elif tag == "worst":
                if len(fields) != 3 or fields[1] not in ("max", "min"):
                    raise ReadError(f"{where}: cannot read worst line")
                try:
                    worst[fields[1]] = float(fields[2])
                except ValueError:
                    raise ReadError(f"{where}: worst slack {fields[2]!r} is no number")
            elif tag == "port":
                if len(fields) < 3 or fields[2] not in ("input", "output", "inout"):
                    raise ReadError(f"{where}: cannot read port line")
                ports.add(fields[1])
            elif tag == "end":
                ended = True
            elif tag not in OTHER_TAGS:
                raise ReadError(f"{where}: unknown line")
    if not ended:
        raise ReadError(f"{path}: no end line, the table is incomplete")
    for side in ("max", "min"):
        rows = [row for (kind, _), found in slacks.items() if kind == side for row in found]
        if side not in worst or not rows:
            raise ReadError(f"{path}: no {side} slacks or no worst {side} line")
        if abs(min(row[0] for row in rows) - worst[side]) > 1e-6:
            raise ReadError(f"{path}: worst {side} line {worst[side]} differs from the slack lines")
    if not ports:
        raise ReadError(f"{path}: no port lines")
    return slacks, ports


def endpoints(slacks, roles, count):
    best = {}
    for role in roles:
        for value, end, start in slacks.get(role, []):
            if end not in best or value < best[end][0]:
                best[end] = (value, end, start)
    if len(best) < count:
        raise ReadError(f"only {len(best)} endpoints of {', '.join(r[1] for r in roles)}, {count} asked for")
    return sorted(best.values())


# path report

def read_report(path):
    paths = []
    current = None
    section = None
    with open(need(path)) as stream:
        lines = stream.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if line.startswith("Startpoint: "):
            if current is not None and "slack" not in current:
                raise ReadError(f"{where}: path before this one has no slack")
            current = {"start": line.split()[1], "points": [], "line": number}
            paths.append(current)
            section = "head"
            continue
        if current is None:
            if line.startswith("[WARNING ") or not line.strip():
                continue
            raise ReadError(f"{where}: cannot read line before the first path")
        if section == "head":
            if line.startswith("Endpoint: "):
                current["end"] = line.split()[1]
            elif line.startswith("Path Group: "):
                current["group"] = line[len("Path Group: "):]
            elif line.startswith("Path Type: "):
                current["type"] = line[len("Path Type: "):]
            elif re.fullmatch(r"\s+\(.*\)", line) or not line.strip() or RULE.match(line):
                pass
            elif HEADER.match(line):
                for key in ("end", "group", "type"):
                    if key not in current:
                        raise ReadError(f"{where}: path has no {key} line")
            else:
                raise ReadError(f"{where}: cannot read path header line")
            if RULE.match(line):
                section = "arrival"
            continue
        if not line.strip() or RULE.match(line):
            continue
        if "slack" in current:
            raise ReadError(f"{where}: line after the slack")
        point = parse_point(line, where)
        if point["kind"] == "total":
            label = point["text"]
            if label == "data arrival time" and "arrival" not in current:
                current["arrival"] = point["time"]
                section = "required"
            elif label == "data arrival time":
                if abs(point["time"] + current["arrival"]) > 1e-4 and abs(point["time"] - current["arrival"]) > 1e-4:
                    raise ReadError(f"{where}: summary arrival differs from the data arrival time")
            elif label == "data required time" and "required" not in current:
                current["required"] = point["time"]
            elif label == "data required time":
                if abs(point["time"] - current["required"]) > 1e-4:
                    raise ReadError(f"{where}: summary required time differs from the data required time")
            else:
                current["slack"] = point["time"]
                for key in ("arrival", "required"):
                    if key not in current:
                        raise ReadError(f"{where}: slack without a {key} time")
                margin = current["required"] - current["arrival"]
                if abs((margin if current["type"] == "max" else -margin) - current["slack"]) > 2e-4:
                    raise ReadError(f"{where}: slack is not required minus arrival")
        elif section == "arrival":
            current["points"].append(point)
    if current is None:
        raise ReadError(f"{path}: no path")
    if "slack" not in current:
        raise ReadError(f"{path}: last path has no slack, the report is cut short")
    for found in paths:
        check_arithmetic(found, path)
    return paths


def parse_point(line, where):
    match = OUTPUT_PIN.match(line)
    if match:
        return {"kind": "output", "fanout": int(match[1]), "cap": float(match[2]), "slew": float(match[3]),
                "delay": float(match[4]), "time": float(match[5]), "pin": match[7], "cell": match[8]}
    match = INPUT_PIN.match(line)
    if match:
        return {"kind": "input", "slew": float(match[1]), "delay": float(match[2]), "time": float(match[3]),
                "pin": match[5], "cell": match[6]}
    match = EDGE_STEP.match(line)
    if match:
        return {"kind": "step", "delay": float(match[1]), "time": float(match[2]), "text": match[4]}
    match = TOTAL.match(line)
    if match:
        return {"kind": "total", "time": float(match[1]), "text": match[2]}
    match = STEP.match(line)
    if match:
        return {"kind": "step", "delay": float(match[1]), "time": float(match[2]), "text": match[3]}
    raise ReadError(f"{where}: cannot read timing line")


def check_arithmetic(path, name):
    points = path["points"]
    if not points or "arrival" not in path:
        raise ReadError(f"{name}:{path['line']}: path has no arrival lines")
    time = 0.0
    for point in points:
        if abs(time + point["delay"] - point["time"]) > 2e-4:
            raise ReadError(f"{name}:{path['line']}: arrival steps do not add up at {point.get('pin', point.get('text'))}")
        time = point["time"]
    if abs(time - path["arrival"]) > 2e-4:
        raise ReadError(f"{name}:{path['line']}: last arrival step differs from the data arrival time")


def worst_path(paths, kind, table_worst, name):
    checked = [path for path in paths if path["type"] == kind and path["group"] != "asynchronous"]
    if not checked:
        raise ReadError(f"{name}: no {kind} path outside the asynchronous group")
    worst = min(checked, key=lambda path: path["slack"])
    value, end, _ = table_worst
    if abs(worst["slack"] - value) > 1e-4 or worst["end"] != instance_of(end):
        raise ReadError(f"{name}: worst path ({worst['end']}, {worst['slack']}) differs from the table "
                        f"({end}, {value})")
    return worst


# layout

def read_def(path, instances, driver_pins):
    """Placement of the given instances, and the nets on the given driver pins with their routed length."""
    places = {}
    nets = {}
    geometry = {"macros": [], "rows": []}
    section = None
    statement = []
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    geometry["dbu"] = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = re.findall(r"-?\d+", text)
                    geometry["die"] = [int(value) for value in values]
                elif text.startswith("ROW "):
                    fields = text.split()
                    geometry["rows"].append((int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])))
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text in ("END COMPONENTS", "END NETS"):
                section = None
                continue
            if not text:
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            if section == "components":
                read_component(whole, number, path, instances, places, geometry)
            else:
                read_net(whole, number, path, driver_pins, nets)
    if "dbu" not in geometry or "die" not in geometry or not geometry["rows"]:
        raise ReadError(f"{path}: no UNITS, DIEAREA or ROW lines")
    if not geometry["macros"]:
        raise ReadError(f"{path}: no fixed macro")
    missing = sorted(set(instances) - set(places))
    if missing:
        raise ReadError(f"{path}: {len(missing)} path instances not placed, first {missing[0]}")
    found = {pin for net in nets.values() for pin in net["pins"]}
    missing = sorted(set(driver_pins) - found)
    if missing:
        raise ReadError(f"{path}: no net on {len(missing)} driver pins, first {missing[0]}")
    return places, nets, geometry


def read_component(whole, number, path, instances, places, geometry):
    match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", whole)
    if not match:
        if re.match(r"- \S+ \S+ .*;$", whole) and "PLACED" not in whole and "FIXED" not in whole:
            return
        raise ReadError(f"{path}:{number}: cannot read component")
    name = unescape(match[1])
    if match[3] == "FIXED" and match[2].startswith("RM_"):
        geometry["macros"].append((name, match[2], int(match[4]), int(match[5]), match[6]))
    if name in instances:
        places[name] = (int(match[4]), int(match[5]), match[2])


def read_net(whole, number, path, driver_pins, nets):
    match = re.match(r"- (\S+) (.*?)(?: \+ |;$)", whole)
    if not match:
        raise ReadError(f"{path}:{number}: cannot read net")
    pins = [f"{unescape(instance)}/{pin}" if instance != "PIN" else pin
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", match[2])]
    if not any(pin in driver_pins for pin in pins):
        return
    nets[unescape(match[1])] = {"pins": pins, "length": routed_length(whole, number, path)}


def routed_length(whole, number, path):
    length = 0
    for part in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |\bNEW ", whole)[1:]:
        part = part.split(" + ")[0].rstrip(" ;")
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        previous = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3):
                    raise ReadError(f"{path}:{number}: cannot read route point")
                if previous is None:
                    point = (int(values[0]), int(values[1]))
                else:
                    point = (previous[0] if values[0] == "*" else int(values[0]),
                             previous[1] if values[1] == "*" else int(values[1]))
                    length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
                index = close + 1
            elif token == "RECT":
                index = tokens.index(")", index) + 1
            elif token == "VIRTUAL":
                close = tokens.index(")", index)
                values = tokens[index + 2:close]
                previous = (int(values[0]), int(values[1]))
                index = close + 1
            elif token in ("TAPER",):
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif re.fullmatch(r"[A-Za-z_][\w\[\]]*", token):
                index += 1
            else:
                raise ReadError(f"{path}:{number}: cannot read route token {token!r}")
    return length


def read_macro_sizes(masters, lef_paths):
    """Outline (width, height) in um of every master, from the LEF files given or the PDK's SRAM library."""
    if not lef_paths:
        root = os.environ.get("PDK_ROOT")
        if not root:
            raise ReadError("PDK_ROOT is not set and no --lef given, the macro sizes are unknown")
        lef_paths = [os.path.join(root, SRAM_LEF, f"{master}.lef") for master in sorted(masters)]
    sizes = {}
    for path in lef_paths:
        current = None
        with open(need(path)) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    current = fields[1]
                elif len(fields) == 2 and fields[0] == "END" and fields[1] == current:
                    current = None
                elif fields and fields[0] == "SIZE" and current is not None:
                    if len(fields) != 5 or fields[2] != "BY" or fields[4] != ";":
                        raise ReadError(f"{path}:{number}: cannot read SIZE line")
                    try:
                        sizes[current] = (float(fields[1]), float(fields[3]))
                    except ValueError:
                        raise ReadError(f"{path}:{number}: cannot read SIZE line")
    missing = sorted(set(masters) - set(sizes))
    if missing:
        raise ReadError(f"no SIZE of {', '.join(missing)} in {', '.join(lef_paths)}")
    return sizes


def floorplan(geometry, sizes, lanes, share):
    """Core, macro row, spine, side regions and lane band, laid out as the floorplan step makes them."""
    if lanes < 1 or not 0 < share <= 1:
        raise ReadError(f"{lanes} lanes with a lane share of {share}, "
                        f"expected at least one lane and a share in (0, 1]")
    dbu = geometry["dbu"]
    rows = [(x / dbu, y / dbu, (x + count * step) / dbu) for x, y, count, step in geometry["rows"]]
    left = min(row[0] for row in rows)
    right = max(row[2] for row in rows)
    bottom = min(row[1] for row in rows)
    heights = sorted({row[1] for row in rows})
    row_height = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0.0)
    if row_height <= 0:
        raise ReadError("fewer than two row heights in the DEF, cannot tell the row height")

    # outlines; a quarter turn swaps the master's width and height
    boxes = []
    for name, master, x, y, orientation in geometry["macros"]:
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        elif orientation not in ("N", "S", "FN", "FS"):
            raise ReadError(f"macro {name}: orientation {orientation!r}")
        boxes.append((x / dbu, y / dbu, x / dbu + width, y / dbu + height, name))
    macro_bottom = min(box[1] for box in boxes)
    macro_top = max(box[3] for box in boxes)
    if not left <= min(box[0] for box in boxes) < max(box[2] for box in boxes) <= right + 1e-6:
        raise ReadError("a macro lies outside the rows of the DEF")

    # macro columns (macros overlapping in x) and the gaps between them
    columns = []
    for x0, _, x1, _, _ in sorted(boxes):
        if columns and x0 < columns[-1][1]:
            columns[-1][1] = max(columns[-1][1], x1)
        else:
            columns.append([x0, x1])
    if len(columns) < 2:
        raise ReadError("fewer than two macro columns, there is no spine")
    gaps = sorted(((second[0] - first[1], first[1], second[0]) for first, second in zip(columns, columns[1:])),
                  reverse=True)
    if len(gaps) > 1 and gaps[0][0] - gaps[1][0] < row_height:
        raise ReadError(f"two gaps between macro columns are about as wide ({gaps[0][0]:.2f} and "
                        f"{gaps[1][0]:.2f} um), cannot tell the spine")

    # Rows stop a halo short of every macro. The nearest row end gives the halo to within a
    # site, and exactly at a macro edge on the site grid, which the placed x of a macro is.
    halo = None
    for x0, y0, x1, y1, _ in boxes:
        for row_x0, row_y, row_x1 in rows:
            if row_y + row_height <= y0 or row_y >= y1:
                continue
            if row_x1 <= x0:
                halo = x0 - row_x1 if halo is None else min(halo, x0 - row_x1)
            if row_x0 >= x1:
                halo = row_x0 - x1 if halo is None else min(halo, row_x0 - x1)
    if halo is None:
        raise ReadError("no row beside a macro, cannot tell the macro halo")
    for x0, y0, x1, y1, name in boxes:
        for row_x0, row_y, row_x1 in rows:
            if row_x0 < x1 and row_x1 > x0 and row_y < y1 + halo - 1e-6 and row_y + row_height > y0 - halo + 1e-6:
                raise ReadError(f"row at ({row_x0:.2f}, {row_y:.2f}) um lies within {halo:.2f} um of {name}, "
                                f"cannot tell the macro halo")
    side_bottom = macro_bottom - halo

    return {"dbu": dbu, "left": left, "right": right, "bottom": bottom, "macro_bottom": macro_bottom,
            "macro_top": macro_top, "halo": halo, "side_bottom": side_bottom,
            "band_top": bottom + share * (side_bottom - bottom), "lanes": lanes, "share": share,
            "lane_width": (right - left) / lanes, "west_edge": columns[0][0], "east_edge": columns[-1][1],
            "spine": (gaps[0][1], gaps[0][2]), "columns": len(columns)}


def region(plan, x, y):
    column = max(0, min(plan["lanes"] - 1, int((plan["right"] - x) / plan["lane_width"])))
    if y < plan["band_top"]:
        return f"lane {column}"
    if y < plan["side_bottom"]:
        return f"strip above lane {column}"
    if x < plan["west_edge"]:
        return "west region"
    if x >= plan["east_edge"]:
        return "east region"
    if plan["spine"][0] <= x < plan["spine"][1]:
        return "spine"
    if y >= plan["macro_top"]:
        return "street above the macros"
    return "channel between macros"


# parasitics

def read_spef(path, net_names):
    names = {}
    scale = {}
    wanted = {}
    found = {}
    section = None
    lines = []
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if section == "net":
                lines.append(text)
                if text == "*END":
                    found[wanted[current]] = parse_dnet(lines, names, scale, path, number)
                    section = None
                continue
            if text.startswith("*C_UNIT") or text.startswith("*R_UNIT"):
                fields = text.split()
                units = {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}
                if len(fields) != 3 or fields[2] not in units:
                    raise ReadError(f"{path}:{number}: cannot read unit line")
                scale[fields[0][1:]] = float(fields[1]) * units[fields[2]]
            elif text == "*NAME_MAP":
                section = "map"
            elif section == "map" and text.startswith("*") and not text.startswith("*PORTS") \
                    and not text.startswith("*D_NET"):
                index, name = text.split(None, 1)
                names[index] = unescape(name)
            elif text.startswith("*PORTS"):
                section = "ports"
            elif text.startswith("*D_NET"):
                if not wanted:
                    wanted = {index: name for index, name in names.items() if name in net_names}
                fields = text.split()
                if len(fields) != 3:
                    raise ReadError(f"{path}:{number}: cannot read net header")
                current = fields[1]
                if current in wanted:
                    section = "net"
                    lines = [text]
    if "C_UNIT" not in scale or "R_UNIT" not in scale:
        raise ReadError(f"{path}: no C_UNIT or R_UNIT line")
    missing = sorted(set(net_names) - set(found))
    if missing:
        raise ReadError(f"{path}: no parasitics for {len(missing)} nets, first {missing[0]}")
    return found


def parse_dnet(lines, names, scale, path, number):
    net_index = lines[0].split()[1]
    total = float(lines[0].split()[2]) * scale["C_UNIT"]

    def node(text):
        if ":" in text and text.startswith("*"):
            index, pin = text.split(":", 1)
            if index == net_index:
                return text
            if index not in names:
                raise ReadError(f"{path}:{number}: unknown name {index}")
            return f"{names[index]}/{pin}"
        return names.get(text, unescape(text))

    section = None
    pins = {}
    caps = defaultdict(float)
    resistors = []
    for text in lines[1:]:
        if text in ("*CONN", "*CAP", "*RES"):
            section = text
            continue
        if text == "*END":
            break
        fields = text.split()
        if section == "*CONN":
            if fields[0] not in ("*I", "*P") or len(fields) < 3:
                raise ReadError(f"{path}: net {net_index}: cannot read connection {text!r}")
            pins[node(fields[1])] = (fields[0], fields[2])
        elif section == "*CAP":
            if len(fields) == 3:
                caps[node(fields[1])] += float(fields[2]) * scale["C_UNIT"]
            elif len(fields) == 4:
                first, second = node(fields[1]), node(fields[2])
                own = first if first.startswith(net_index + ":") or first in pins else second
                caps[own] += float(fields[3]) * scale["C_UNIT"]
            else:
                raise ReadError(f"{path}: net {net_index}: cannot read capacitance {text!r}")
        elif section == "*RES":
            if len(fields) != 4:
                raise ReadError(f"{path}: net {net_index}: cannot read resistor {text!r}")
            resistors.append((node(fields[1]), node(fields[2]), float(fields[3]) * scale["R_UNIT"]))
        else:
            raise ReadError(f"{path}: net {net_index}: line outside a section {text!r}")
    drivers = [pin for pin, (kind, direction) in pins.items()
               if (kind, direction) in (("*I", "O"), ("*I", "B"), ("*P", "I"), ("*P", "B"))]
    if len(drivers) != 1:
        raise ReadError(f"{path}: net {net_index} has {len(drivers)} drivers")
    if abs(sum(caps.values()) - total) > max(1e-18, 1e-3 * total):
        raise ReadError(f"{path}: net {net_index}: capacitances do not add up to its total")
    return {"pins": pins, "caps": caps, "resistors": resistors, "total": total, "driver": drivers[0]}


def elmore(net, load, pin_caps):
    """Elmore delay in s from the net's driver to one load, with pin capacitance at every load."""
    caps = defaultdict(float, net["caps"])
    for pin, value in pin_caps.items():
        caps[pin] += value
    neighbours = defaultdict(list)
    for first, second, ohms in net["resistors"]:
        neighbours[first].append((second, ohms))
        neighbours[second].append((first, ohms))
    root = net["driver"]
    parent = {root: (None, 0.0)}
    order = [root]
    for current in order:
        for other, ohms in neighbours[current]:
            if other == parent[current][0]:
                continue
            if other in parent:
                raise ReadError(f"resistor loop in the net of {root}")
            parent[other] = (current, ohms)
            order.append(other)
    if load not in parent:
        raise ReadError(f"{load} is not reached from {root} through the net's resistors")
    downstream = defaultdict(float)
    for current in reversed(order):
        downstream[current] += caps[current]
        if parent[current][0] is not None:
            downstream[parent[current][0]] += downstream[current]
    delay = 0.0
    current = load
    while parent[current][0] is not None:
        delay += parent[current][1] * downstream[current]
        current = parent[current][0]
    return delay


def late_derate(path):
    derate = None
    with open(need(path)) as stream:
        for line in stream:
            match = re.match(r"set_timing_derate\s+(.*)$", line.strip())
            if match and "-late" in match[1].split():
                words = match[1].split()
                if any(word in words for word in ("-cell_delay", "-cell_check")) and "-net_delay" not in words:
                    continue
                derate = float(words[-1])
    if derate is None:
        raise ReadError(f"{path}: no late derate of net delays")
    return derate


# worst setup path

def stages(path):
    points = path["points"]
    launch = None
    for index, point in enumerate(points):
        if point["kind"] == "input" and instance_of(point["pin"]) == path["start"]:
            launch = index
        elif point["kind"] == "step" and point["text"] == "input external delay":
            launch = index
    if launch is None:
        raise ReadError(f"worst path: no launch clock pin of {path['start']}")
    data = points[launch + 1:]
    cells = [point for point in data if point["kind"] == "output"]
    if not cells or data[-1]["kind"] != "input" or instance_of(data[-1]["pin"]) != path["end"]:
        raise ReadError("worst path: data path does not end on the endpoint's pin")
    if any(point["kind"] not in ("output", "input") for point in data) \
            or any(point["kind"] != "output" for point in data[:-1]):
        raise ReadError("worst path: unexpected line inside the data path")
    return points[launch], cells, data[-1]


def wire_of(driver, load, nets_by_pin, parasitics, report_cap, derate):
    name, net = nets_by_pin[driver]
    rc = parasitics[name]
    loads = [pin for pin in rc["pins"] if pin != rc["driver"]]
    if load not in rc["pins"]:
        raise ReadError(f"{load} is not on net {name}")
    # The report's load less the SPEF's wire is what the pins add. Without the Liberty
    # each pin's part is not known, so it is split evenly over the loads.
    pin_total = report_cap * 1e-15 - rc["total"]
    if pin_total < -0.05e-15:
        raise ReadError(f"net {name}: report's load {report_cap} fF is below its wire capacitance")
    share = max(pin_total, 0.0) / len(loads)
    seconds = elmore(rc, load, {pin: share for pin in loads})
    return {"net": name, "delay": seconds * 1e9 * derate, "wire_cap": rc["total"] * 1e15,
            "length": net["length"], "loads": len(loads)}


def load_pin(net_pins, instance, name):
    found = [pin for pin in net_pins if instance_of(pin) == instance]
    if len(found) != 1:
        raise ReadError(f"net {name}: {len(found)} pins on {instance}, cannot tell the path's input")
    return found[0]


def print_endpoints(title, rows, ports):
    print(title)
    print(f"  {'slack ns':>9}  {'start unit':<20} {'end unit':<20} endpoint (startpoint)")
    groups = defaultdict(list)
    for value, end, start in rows:
        pair = (unit_of(start, ports), unit_of(end, ports))
        groups[pair].append(value)
        print(f"  {value:+9.4f}  {pair[0]:<20} {pair[1]:<20} {end} ({start})")
    print("  by start and end unit (endpoints, slack):")
    for pair, values in sorted(groups.items(), key=lambda item: min(item[1])):
        print(f"    {pair[0]:<20} -> {pair[1]:<20} {len(values):3d}  {min(values):+.4f} to {max(values):+.4f} ns")
    print()


def report(files, layout, count, margins, lanes, share):
    setup_slacks, ports = read_table(files["setup_table"])
    hold_slacks, hold_ports = read_table(files["hold_table"])
    setup_all = endpoints(setup_slacks, [("max", "setup"), ("max", "output setup")], count)
    hold_all = endpoints(hold_slacks, [("min", "hold"), ("min", "output hold")], count)
    setup_rows, hold_rows = setup_all[:count], hold_all[:count]
    setup_paths = read_report(files["setup_report"])
    hold_paths = read_report(files["hold_report"])
    worst = worst_path(setup_paths, "max", setup_rows[0], files["setup_report"])
    worst_hold = worst_path(hold_paths, "min", hold_rows[0], files["hold_report"])

    print_endpoints(f"Worst {count} func setup endpoints, slow corner ({files['setup_table']})", setup_rows, ports)
    print_endpoints(f"Worst {count} func hold endpoints, fast corner ({files['hold_table']})",
                    hold_rows, hold_ports)
    for title, rows, limit in (("setup", setup_all, margins[0]), ("hold", hold_all, margins[1])):
        near = defaultdict(int)
        for value, end, _ in rows:
            if value < limit:
                near[unit_of(end, ports)] += 1
        ranked = sorted(near.items(), key=lambda item: (-item[1], item[0]))
        units = [f"{unit} {number}" for unit, number in ranked[:6]]
        if len(ranked) > 6:
            units.append(f"{len(ranked) - 6} other units {sum(number for _, number in ranked[6:])}")
        print(f"{title} endpoints under {limit} ns: {sum(near.values())} of {len(rows)} "
              f"({', '.join(units) or 'none'})")
    print(f"Report paths agree with the tables: setup {worst['end']} {worst['slack']:+.4f} ns, "
          f"hold {worst_hold['end']} {worst_hold['slack']:+.4f} ns")
    print()

    # the worst path and every wire the setup report gives exactly
    launch, cells, endpoint = stages(worst)
    drivers = [cell["pin"] for cell in cells]
    measured = []
    for path in setup_paths:
        previous = None
        for point in path["points"]:
            if point["kind"] == "input" and previous is not None:
                measured.append((previous, point))
            if point["kind"] == "output":
                previous = point
    instances = {instance_of(pin) for pin in drivers} | {worst["start"], worst["end"]}
    places, nets, geometry = read_def(layout, instances,
                                      set(drivers) | {driver["pin"] for driver, _ in measured})
    sizes = read_macro_sizes({macro[1] for macro in geometry["macros"]}, files["lef"])
    plan = floorplan(geometry, sizes, lanes, share)
    nets_by_pin = {}
    for name, net in nets.items():
        for pin in net["pins"]:
            nets_by_pin[pin] = (name, net)
    parasitics = read_spef(files["spef"], set(nets))
    derate = late_derate(files["sdc"])

    # wires of the data path
    wires = []
    for index, cell in enumerate(cells):
        name, net = nets_by_pin[cell["pin"]]
        if index + 1 < len(cells):
            load = load_pin(net["pins"], instance_of(cells[index + 1]["pin"]), name)
        else:
            load = endpoint["pin"]
        wires.append(dict(wire_of(cell["pin"], load, nets_by_pin, parasitics, cell["cap"], derate),
                          driver=cell["pin"], load=load))

    # the estimate against the report's own wire steps
    errors = []
    for driver, point in measured:
        estimate = wire_of(driver["pin"], point["pin"], nets_by_pin, parasitics, driver["cap"], derate)
        errors.append((point["delay"], estimate["delay"], point["pin"]))
    final = wires[-1]["delay"]
    if abs(final - endpoint["delay"]) > 0.002:
        raise ReadError(f"wire estimate {final:.4f} ns to {endpoint['pin']} differs from the report's "
                        f"{endpoint['delay']:.4f} ns")

    clock = launch["time"]
    arrival = worst["arrival"]
    wire_total = sum(wire["delay"] for wire in wires[:-1]) + endpoint["delay"]
    cell_total = arrival - clock - wire_total
    data = arrival - clock
    print(f"Worst setup path: {worst['start']} -> {worst['end']}, group {worst['group']}, "
          f"slack {worst['slack']:+.4f} ns")
    print(f"  data arrival {arrival:.4f} ns: launch clock {clock:.4f} ns ({100 * clock / arrival:.1f}%), "
          f"cells {cell_total:.4f} ns ({100 * cell_total / arrival:.1f}%), "
          f"wires {wire_total:.4f} ns ({100 * wire_total / arrival:.1f}%)")
    print(f"  data path {data:.4f} ns: cells {100 * cell_total / data:.1f}%, wires {100 * wire_total / data:.1f}%; "
          f"{len(cells)} stages (clock-to-Q and {len(cells) - 1} gates)")
    print(f"  wires are Elmore estimates on the SPEF times the late derate {derate}, the last one "
          f"({endpoint['delay']:.4f} ns) from the report")
    worst_error = max(errors, key=lambda error: abs(error[0] - error[1]))
    print(f"  estimate against the report's {len(errors)} exact wire steps (pin lines, "
          f"{min(error[0] for error in errors):.4f} to {max(error[0] for error in errors):.4f} ns) of "
          f"{files['setup_report']}: largest difference {1000 * (worst_error[1] - worst_error[0]):+.1f} ps "
          f"at {worst_error[2]}")
    wire_cap = sum(wire["wire_cap"] for wire in wires)
    load_cap = sum(cell["cap"] for cell in cells)
    print(f"  load driven by the path's cells {load_cap:.1f} fF, of which wire {wire_cap:.1f} fF "
          f"({100 * wire_cap / load_cap:.0f}%); routed length of its nets "
          f"{sum(wire['length'] for wire in wires) / plan['dbu']:.0f} um")

    long_nets = [(cell, wire) for cell, wire in zip(cells, wires) if wire["length"] > 100 * plan["dbu"]]
    long_delay = sum(cell["delay"] for cell, _ in long_nets)
    print(f"  {len(long_nets)} stages drive a net routed over 100 um; their steps add up to {long_delay:.4f} ns "
          f"({100 * long_delay / data:.0f}% of the data path)")

    def place(instance):
        x, y, _ = places[instance]
        return x / plan["dbu"], y / plan["dbu"]

    start_xy = place(worst["start"])
    end_xy = place(worst["end"])
    hops = 0.0
    chain = [worst["start"]] + [instance_of(pin) for pin in drivers[1:]] + [worst["end"]]
    for first, second in zip(chain, chain[1:]):
        a, b = place(first), place(second)
        hops += abs(a[0] - b[0]) + abs(a[1] - b[1])
    longest = max(wires, key=lambda wire: wire["length"])
    driver_xy = place(instance_of(longest["driver"]))
    load_xy = place(instance_of(longest["load"]))
    print(f"  start {worst['start']} at ({start_xy[0]:.2f}, {start_xy[1]:.2f}) um, {region(plan, *start_xy)}")
    print(f"  end   {worst['end']} at ({end_xy[0]:.2f}, {end_xy[1]:.2f}) um, {region(plan, *end_xy)}")
    print(f"  start to end {abs(start_xy[0] - end_xy[0]) + abs(start_xy[1] - end_xy[1]):.1f} um Manhattan "
          f"(dx {abs(start_xy[0] - end_xy[0]):.1f}, dy {abs(start_xy[1] - end_xy[1]):.1f}); "
          f"cell to cell along the path {hops:.0f} um")
    print(f"  longest wire {longest['net']}, {longest['length'] / plan['dbu']:.1f} um routed, "
          f"{longest['wire_cap']:.1f} fF, {longest['loads']} loads, {longest['delay']:.4f} ns to the path's load")
    print(f"    driver {longest['driver']} at ({driver_xy[0]:.2f}, {driver_xy[1]:.2f}) um, {region(plan, *driver_xy)}")
    print(f"    load   {longest['load']} at ({load_xy[0]:.2f}, {load_xy[1]:.2f}) um, {region(plan, *load_xy)}")
    print(f"  places are cell origins (lower left) from {layout}; lane band below y {plan['band_top']:.2f} um, "
          f"strip to y {plan['side_bottom']:.2f} um, lanes {plan['lane_width']:.2f} um wide")
    print(f"  floorplan from the DEF: {len(geometry['macros'])} macros in {plan['columns']} columns, "
          f"y {plan['macro_bottom']:.2f} to {plan['macro_top']:.2f} um, halo {plan['halo']:.2f} um; "
          f"west region to x {plan['west_edge']:.2f} um, spine {plan['spine'][0]:.2f} to {plan['spine'][1]:.2f} um, "
          f"east region from x {plan['east_edge']:.2f} um; {plan['lanes']} lanes, lane share {plan['share']}")
    print()

    print("  stage  cell                          type               step ns  wire ns  cell ns  load fF  "
          "wire fF  routed um  place")
    previous_wire = 0.0
    for index, (cell, wire) in enumerate(zip(cells, wires), 1):
        instance = instance_of(cell["pin"])
        x, y = place(instance)
        print(f"  {index:5d}  {cell['pin']:<29} {cell['cell']:<18} {cell['delay']:8.4f} {previous_wire:8.4f} "
              f"{cell['delay'] - previous_wire:8.4f} {cell['cap']:8.2f} {wire['wire_cap']:8.2f} "
              f"{wire['length'] / plan['dbu']:10.1f}  ({x:.1f}, {y:.1f}) {region(plan, x, y)}")
        previous_wire = wire["delay"]
    print(f"  {'end':>5}  {endpoint['pin']:<29} {'':<18} {endpoint['delay']:8.4f} {endpoint['delay']:8.4f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default="build/signoff/a0_release", help="sign-off output folder")
    parser.add_argument("--def", dest="layout", default="build/psync/final.def", help="routed DEF")
    parser.add_argument("--count", type=int, default=20, help="endpoints listed")
    parser.add_argument("--setup-margin", type=float, default=0.5, help="setup slack (ns) counted as near")
    parser.add_argument("--hold-margin", type=float, default=0.1, help="hold slack (ns) counted as near")
    parser.add_argument("--setup-report")
    parser.add_argument("--setup-table")
    parser.add_argument("--hold-report")
    parser.add_argument("--hold-table")
    parser.add_argument("--spef")
    parser.add_argument("--sdc")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF with the macro masters (default: the PDK's SRAM library under PDK_ROOT)")
    parser.add_argument("--lanes", type=int, default=24, help="lane regions across the core")
    parser.add_argument("--lane-share", type=float, default=0.72,
                        help="part of the south band, below the macro halo, that the lane regions take")
    arguments = parser.parse_args()
    slow = os.path.join(arguments.signoff, "timing", "func", "slow_1p08V_125C")
    fast = os.path.join(arguments.signoff, "timing", "func", "fast_1p32V_m40C")
    files = {
        "setup_report": arguments.setup_report or os.path.join(slow, "setup.rpt"),
        "setup_table": arguments.setup_table or os.path.join(slow, "sta.tsv"),
        "hold_report": arguments.hold_report or os.path.join(fast, "hold.rpt"),
        "hold_table": arguments.hold_table or os.path.join(fast, "sta.tsv"),
        "spef": arguments.spef or os.path.join(arguments.signoff, "parasitics", "slow_1p08V_125C.spef"),
        "sdc": arguments.sdc or os.path.join(slow, "effective.sdc"),
        "lef": arguments.lef,
    }
    # nothing is printed unless every input was read
    text = io.StringIO()
    try:
        with contextlib.redirect_stdout(text):
            report(files, arguments.layout, arguments.count, (arguments.setup_margin, arguments.hold_margin),
                   arguments.lanes, arguments.lane_share)
    except ReadError as error:
        print(f"worst_paths: FAIL, {error}", file=sys.stderr)
        return 1
    sys.stdout.write(text.getvalue())
    return 0


if __name__ == "__main__":
    sys.exit(main())
