#!/usr/bin/env python3
"""Figures of one or more revisions' hand-off views, as the integration notes quote them.

For each views folder (build/views/REV) it prints the abstract's outline, the pins of
each edge with their layer and the span of their centres, the clock pins' places, the
supply shapes, the functional and shift models' mean clock-to-output with their arc
counts, each clock's tree delay (rising, at zero input slew) and minimum period, the
shift models' setup arc of rst_core_n, the worst slack that each model's session
logged, and the signal nets of the extraction. It exits 1 if a file or a figure that it
reads is missing, so that no figure is left out silently."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")


class Missing(Exception):
    pass


def read(path):
    if not path.is_file():
        raise Missing(f"no file {path}")
    return path.read_text()


def abstract(folder):
    text = read(folder / "psync.lef")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise Missing(f"no SIZE in {folder / 'psync.lef'}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                shapes.append((layer, *map(float, found.groups())))
        if not shapes:
            raise Missing(f"pin {name} has no shape in {folder / 'psync.lef'}")
        pins[name] = shapes
    return width, height, pins


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    if y1 >= height - 1e-3:
        return "top"
    if y0 <= 1e-3:
        return "bottom"
    if x0 <= 1e-3:
        return "left"
    if x1 >= width - 1e-3:
        return "right"
    return None


def lib_text(folder, name):
    return read(folder / name)


def mean_clock_to_output(text):
    """Mean over every rising-edge clock-to-output arc of the first cell_rise value."""
    values = []
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        body = pin.group(2)
        if "direction : output" not in body:
            continue
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            arc = timing.group(1)
            if "timing_type : rising_edge" not in arc:
                continue
            rise = re.search(r'cell_rise\([^)]*\)\s*\{\s*values\("([^"]+)"', arc)
            if not rise:
                raise Missing(f"clock-to-output arc of {pin.group(1)} without cell_rise")
            values.append(float(rise.group(1).split(",")[0]))
    if not values:
        raise Missing("no clock-to-output arc")
    return sum(values) / len(values), len(values)


def clock_figures(text, clock):
    pin = re.search(r'pin\("%s"\)\s*\{(.*?)\n    \}' % re.escape(clock), text, re.S)
    if not pin:
        raise Missing(f"no pin {clock}")
    body = pin.group(1)
    figures = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        arc = re.search(r"timing_type : %s;\s*cell_rise\([^)]*\)\s*\{\s*values\(\"([^\"]+)\"" % kind, body)
        if not arc:
            raise Missing(f"no {kind} of {clock}")
        figures[kind] = float(arc.group(1).split(",")[0])
    period = re.search(r'timing_type : minimum_period;\s*rise_constraint\([^)]*\)\s*\{\s*values\("([^"]+)"', body)
    if not period:
        raise Missing(f"no minimum_period of {clock}")
    figures["minimum_period"] = float(period.group(1))
    return figures


def reset_setup(text):
    pin = re.search(r'pin\("rst_core_n"\)\s*\{(.*?)\n    \}', text, re.S)
    if not pin:
        raise Missing("no pin rst_core_n")
    arc = re.search(r'related_pin : "clk_core";\s*timing_type : setup_rising;\s*rise_constraint\([^)]*\)\s*\{\s*values\("([^"]+)"',
                    pin.group(1))
    if not arc:
        return None
    return float(arc.group(1).split(",")[0])


def session_slack(folder, mode, corner):
    log = folder / "logs" / (f"{corner}.log" if mode == "func" else f"shift_{corner}.log")
    found = re.search(r"^views: %s %s setup (\S+) ns, hold (\S+) ns" % (mode, corner), read(log), re.M)
    if not found:
        raise Missing(f"no slack line in {log}")
    return float(found.group(1)), float(found.group(2))


def spef_nets(folder):
    found = re.findall(r"^views: PASS spef\s+(\d+) signal nets", read(folder / "logs" / "extract.log"), re.M)
    if len(found) != 3:
        raise Missing(f"{folder / 'logs' / 'extract.log'} has {len(found)} passed SPEF lines, not 3")
    return int(found[0])


def report(folder):
    lines = [f"{folder.name}:"]
    width, height, pins = abstract(folder)
    lines.append(f"  outline {width:,.2f} x {height:,.2f} um")
    edges = {}
    for name, shapes in pins.items():
        if name in ("VDD", "VSS"):
            continue
        edge = edge_of(shapes[0], width, height)
        if edge is None:
            raise Missing(f"pin {name} is off the outline")
        layer, x0, y0, x1, y1 = shapes[0]
        centre = (x0 + x1) / 2 if edge in ("top", "bottom") else (y0 + y1) / 2
        edges.setdefault(edge, []).append((centre, layer, name))
    for edge in ("top", "bottom", "left", "right"):
        entries = sorted(edges.get(edge, []))
        if not entries:
            raise Missing(f"no pin on the {edge} edge")
        layers = sorted({layer for _, layer, _ in entries})
        axis = "x" if edge in ("top", "bottom") else "y"
        lines.append(f"  {edge:6s} {len(entries):3d} pins on {'/'.join(layers)}, {axis} {entries[0][0]:,.2f} to {entries[-1][0]:,.2f} um")
        for centre, _, name in entries:
            if name in ("clk_core", "clk_fe"):
                lines.append(f"         {name} at {axis} {centre:,.2f} um")
    for supply in ("VDD", "VSS"):
        shapes = pins.get(supply)
        if not shapes:
            raise Missing(f"no {supply} pin")
        tall = [s for s in shapes if s[4] - s[2] > 0.9 * height]
        layers = sorted({s[0] for s in shapes})
        heights = sorted({round(s[4] - s[2], 2) for s in shapes if s not in tall})
        lines.append(f"  {supply} {len(shapes)} shapes on {'/'.join(layers)}, {len(tall)} of full height"
                     + (f", the others {', '.join(f'{h:g}' for h in heights)} um long" if heights else ""))
    for mode, prefix in (("func", "psync_"), ("shift", "psync_shift_")):
        means = []
        for corner in CORNERS:
            mean, arcs = mean_clock_to_output(lib_text(folder, f"{prefix}{corner}.lib"))
            means.append(f"{corner} {mean:.3f} ns ({arcs} arcs)")
        lines.append(f"  {mode} mean clock to output: {', '.join(means)}")
    for corner in CORNERS:
        text = lib_text(folder, f"psync_{corner}.lib")
        core, fe = clock_figures(text, "clk_core"), clock_figures(text, "clk_fe")
        lines.append(f"  {corner}: clk_core tree {core['min_clock_tree_path']:.3f} to {core['max_clock_tree_path']:.3f} ns, "
                     f"clk_fe tree {fe['min_clock_tree_path']:.3f} to {fe['max_clock_tree_path']:.3f} ns, "
                     f"minimum period {core['minimum_period']:.3f} / {fe['minimum_period']:.3f} ns")
    setup = reset_setup(lib_text(folder, "psync_shift_slow.lib"))
    lines.append(f"  shift slow rst_core_n setup against clk_core: {'none' if setup is None else f'{setup:.3f} ns'}")
    for corner in CORNERS:
        func, shift = session_slack(folder, "func", corner), session_slack(folder, "shift", corner)
        lines.append(f"  {corner}: func setup {func[0]:+.3f} hold {func[1]:+.3f} ns; shift setup {shift[0]:+.3f} hold {shift[1]:+.3f} ns")
    lines.append(f"  signal nets in each SPEF: {spef_nets(folder):,}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folders", nargs="+", type=Path)
    args = parser.parse_args()
    status = 0
    for folder in args.folders:
        try:
            print("\n".join(report(folder)))
        except Missing as error:
            print(f"views_figures: FAIL {folder}: {error}")
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
