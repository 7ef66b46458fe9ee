#!/usr/bin/env python3
"""Compare the pins and outline of two abstracts (LEF) of the block."""

import argparse
import re
import sys


class ReadError(Exception):
    pass


def read_abstract(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    size = None
    pins = {}
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            match = re.fullmatch(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;\s*", line)
            if not match:
                raise ReadError(f"{path}:{number}: cannot read SIZE line")
            size = (match[1], match[2])
        elif words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            if pin in pins:
                raise ReadError(f"{path}:{number}: pin {pin} twice")
            pins[pin] = {"direction": None, "shapes": []}
        elif pin is not None and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            if layer is None or len(words) < 6:
                raise ReadError(f"{path}:{number}: cannot read RECT line")
            pins[pin]["shapes"].append((layer, *words[-5:-1]))
        elif pin is not None and words == ["END", pin]:
            pin = None
            layer = None
    if size is None:
        raise ReadError(f"{path}: no SIZE line")
    if not pins:
        raise ReadError(f"{path}: no PIN")
    if pin is not None:
        raise ReadError(f"{path}: pin {pin} has no END, the file is cut short")
    return size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="abstract to compare with")
    parser.add_argument("abstract", help="abstract to check")
    parser.add_argument("--strap-pitch", nargs=2, type=float, metavar=("PITCH", "CENTRE"),
                        help="compare supply shapes only where their centre lies on this strap pitch; "
                             "the others, straps placed over each level's own macros, are listed")
    args = parser.parse_args()
    try:
        reference_size, reference = read_abstract(args.reference)
        size, pins = read_abstract(args.abstract)
    except ReadError as error:
        print(f"compare_pins: FAIL, {error}")
        return 1

    problems = []
    if size != reference_size:
        problems.append(f"outline {size[0]} x {size[1]} against {reference_size[0]} x {reference_size[1]}")
    own = {}
    if args.strap_pitch:
        pitch, centre = args.strap_pitch
        for name in ("VDD", "VSS"):
            for table, side in ((reference, "reference"), (pins, "abstract")):
                if name not in table:
                    continue
                kept = []
                for shape in table[name]["shapes"]:
                    phase = ((float(shape[1]) + float(shape[3])) / 2 - centre) % pitch
                    if min(phase, pitch - phase) < 0.01:
                        kept.append(shape)
                    else:
                        own.setdefault(side, []).append((name, shape))
                if not kept:
                    problems.append(f"{name} has no strap on the pitch in the {side}")
                table[name]["shapes"] = kept
    names = set(reference) | set(pins)
    for name in sorted(names):
        if name not in pins:
            problems.append(f"{name} missing")
        elif name not in reference:
            problems.append(f"{name} added")
        elif pins[name]["direction"] != reference[name]["direction"]:
            problems.append(f"{name} is {pins[name]['direction']}, was {reference[name]['direction']}")
        elif sorted(pins[name]["shapes"]) != sorted(reference[name]["shapes"]):
            problems.append(f"{name} shapes {sorted(pins[name]['shapes'])[:2]} against {sorted(reference[name]['shapes'])[:2]}")
    shapes = sum(len(pins[name]["shapes"]) for name in names if name in pins)
    if problems:
        print(f"compare_pins: FAIL, {len(problems)} differences, first: {'; '.join(problems[:5])}")
        return 1
    print(f"compare_pins: PASS, outline {size[0]} x {size[1]} um, {len(names)} pins and {shapes} shapes equal")
    for side in ("reference", "abstract"):
        if args.strap_pitch:
            print(f"compare_pins: {len(own.get(side, []))} supply shapes of the {side} off the strap pitch, not compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
