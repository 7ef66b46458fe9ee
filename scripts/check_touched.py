#!/usr/bin/env python3
"""Reach of a metal-only change: every net that the ECO stage touched is one it may touch."""

import argparse
import re
import sys


def bit_range(text):
    first, _, last = text.partition("-")
    return range(int(first), int(last or first) + 1)


def read_lines(path, fields):
    try:
        with open(path) as handle:
            lines = [line.split() for line in handle if line.strip()]
    except OSError as error:
        sys.exit(f"check_touched: FAIL, cannot read {path}: {error}")
    for words in lines:
        if len(words) != fields:
            sys.exit(f"check_touched: FAIL, unreadable line in {path}: {' '.join(words)}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("touched", help="net and driver a line, as the ECO stage writes them")
    parser.add_argument("protected", help="nets that the change must never free, one a line")
    parser.add_argument("--require", nargs=2, action="append", default=[], metavar=("REGISTER", "BITS"),
                        help="a register whose output nets must all be touched, such as u_fft_rx.beat_data 0-23")
    parser.add_argument("--new", default=None, help="prefix of the nets that the change adds")
    args = parser.parse_args()

    touched = read_lines(args.touched, 2)
    protected = {words[0] for words in read_lines(args.protected, 1)}
    if not touched:
        sys.exit(f"check_touched: FAIL, no touched net in {args.touched}")
    if not protected:
        sys.exit(f"check_touched: FAIL, no protected net in {args.protected}")

    required = {f"{register}[{bit}]" for register, bits in args.require for bit in bit_range(bits)}
    faults = []
    seen = set()
    classes = {"new": 0, "tie": 0, "required": 0}
    for net, source in touched:
        if net in protected:
            faults.append(f"protected net {net} (driver {source}) is touched")
        elif args.new and net.startswith(args.new):
            classes["new"] += 1
        elif re.fullmatch(r"spare_\d+_(low|high)", net) and re.fullmatch(r"spare_\d+_tie_(low|high)", source):
            classes["tie"] += 1
        elif source in required:
            classes["required"] += 1
            seen.add(source)
        else:
            faults.append(f"net {net} (driver {source}) lies outside the change")
    for register in sorted(required - seen):
        faults.append(f"the output net of {register} is not touched")

    for fault in faults:
        print(f"check_touched: {fault}")
    summary = (f"{len(touched)} nets touched: {classes['required']} register output nets of the change, "
               f"{classes['new']} new nets, {classes['tie']} spare tie nets; {len(protected)} protected nets")
    if faults:
        sys.exit(f"check_touched: FAIL, {len(faults)} faults; {summary}")
    print(f"check_touched: PASS, {summary}")


if __name__ == "__main__":
    main()
