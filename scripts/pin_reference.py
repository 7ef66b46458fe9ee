#!/usr/bin/env python3
"""Write the signal pins of a layout's DEF as a pin reference, or compare a layout with one.

usage: pin_reference.py write DEF REFERENCE NOTE
       pin_reference.py check DEF REFERENCE

A reference holds the units and the PINS section of a placed DEF with its supply pins
left out, under a comment line with NOTE. check fails unless every pin of the reference
stands in DEF on the same layer and at the same place, and DEF has no other signal pin.
"""
import re
import sys


def read_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"pin_reference: FAIL, cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not units or not section:
        sys.exit(f"pin_reference: FAIL, {path} has no units or no PINS section")
    pins = {}
    for block in re.split(r"\n(?=\s*- )", section.group(1)):
        head = re.match(r"\s*- (\S+) \+ NET \S+( \+ SPECIAL)?", block)
        if not head:
            continue
        name = head.group(1)
        if head.group(2):
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", block)
        if not layer or not place:
            sys.exit(f"pin_reference: FAIL, cannot read pin {name} in {path}")
        pins[name] = (layer.groups(), place.groups(), block.rstrip())
    if not pins:
        sys.exit(f"pin_reference: FAIL, {path} has no signal pin")
    return int(units.group(1)), pins


def write(def_path, reference, note):
    units, pins = read_pins(def_path)
    with open(reference, "w") as handle:
        handle.write(f"# {note}, written by scripts/pin_reference.py\n")
        handle.write(f"UNITS DISTANCE MICRONS {units} ;\n")
        handle.write(f"PINS {len(pins)} ;\n")
        for name in sorted(pins):
            handle.write(pins[name][2] + "\n")
        handle.write("END PINS\n")
    print(f"pin_reference: {len(pins)} pins of {def_path} written to {reference}")


def check(def_path, reference):
    units, pins = read_pins(def_path)
    want_units, wanted = read_pins(reference)
    if units != want_units:
        sys.exit(f"pin_reference: FAIL, {def_path} has {units} units a micron, {reference} {want_units}")
    faults = []
    for name, (layer, place, _) in sorted(wanted.items()):
        if name not in pins:
            faults.append(f"{name} is missing")
        elif pins[name][0] != layer or pins[name][1][:2] != place[:2]:
            faults.append(f"{name} stands at {pins[name][1][:2]} on {pins[name][0][0]}, "
                          f"the reference at {place[:2]} on {layer[0]}")
    for name in sorted(set(pins) - set(wanted)):
        faults.append(f"{name} is not in the reference")
    for fault in faults:
        print(f"pin_reference: {fault}")
    if faults:
        sys.exit(f"pin_reference: FAIL, {len(faults)} of {len(wanted)} pins differ from {reference}")
    print(f"pin_reference: PASS, all {len(wanted)} signal pins of {def_path} as in {reference}")


def main():
    args = sys.argv[1:]
    if len(args) == 4 and args[0] == "write":
        write(*args[1:])
    elif len(args) == 3 and args[0] == "check":
        check(*args[1:])
    else:
        sys.exit(__doc__.strip().splitlines()[2])


main()
