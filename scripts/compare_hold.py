#!/usr/bin/env python3
"""Compare two input hold reports of psync endpoint by endpoint."""

import argparse
import re
import sys

HEADER = re.compile(r"input_hold (slow|fast) \S+ \S+ (\d+) ports \d+ spare outputs unannotated")
ENDPOINT = re.compile(r"hold (\S+) (\S+) (-?\d+\.\d+)")


class ReportError(Exception):
    pass


def read_report(path):
    """Corner and {(port, endpoint): slack} of a report, which must end with 'end'."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    if not lines:
        raise ReportError(f"{path} is empty")
    header = HEADER.fullmatch(lines[0])
    if not header:
        raise ReportError(f"{path} line 1: not an input hold report: {lines[0][:60]}")
    if lines[-1] != "end":
        raise ReportError(f"{path} ends early")
    slacks = {}
    for number, line in enumerate(lines[1:-1], start=2):
        match = ENDPOINT.fullmatch(line)
        if not match:
            raise ReportError(f"{path} line {number}: unparsed line: {line[:60]}")
        key = (match.group(1), match.group(2))
        if key in slacks:
            raise ReportError(f"{path} line {number}: {key[1]} from {key[0]} is listed twice")
        slacks[key] = float(match.group(3))
    ports = {port for port, _ in slacks}
    if not slacks or len(ports) != int(header.group(2)):
        raise ReportError(f"{path}: {len(ports)} ports with endpoints, the header names {header.group(2)}")
    return header.group(1), slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("new")
    parser.add_argument("--tolerance", type=float, default=0.002,
                        help="loss of slack against the reference that still passes, in ns (default 0.002)")
    args = parser.parse_args()

    try:
        reference_corner, reference = read_report(args.reference)
        new_corner, new = read_report(args.new)
    except ReportError as error:
        print(f"compare_hold: FAIL {error}")
        return 1

    failures = []
    if reference_corner != new_corner:
        failures.append(f"the reference is of the {reference_corner} corner, the new report of the {new_corner} corner")
    for port, endpoint in sorted(reference.keys() - new.keys()):
        failures.append(f"{endpoint} from {port} is missing from {args.new}")
    for port, endpoint in sorted(new.keys() - reference.keys()):
        failures.append(f"{endpoint} from {port} is missing from {args.reference}")

    # Slacks are written to 0.1 ps, so equal means equal as written.
    common = sorted(reference.keys() & new.keys())
    equal = better = worse = 0
    worst = None
    for key in common:
        port, endpoint = key
        before, after = reference[key], new[key]
        if worst is None or after < new[worst]:
            worst = key
        if after < 0:
            failures.append(f"{endpoint} from {port} fails hold, slack {after:.4f} ns")
        if round(after - before, 4) == 0:
            equal += 1
            continue
        if after > before:
            better += 1
        else:
            worse += 1
        print(f"{port:14} {endpoint:40} {before:8.4f} {after:8.4f} {after - before:+8.4f}")
        if before - after > args.tolerance + 1e-9:
            failures.append(f"{endpoint} from {port} lost {before - after:.4f} ns, more than {args.tolerance} ns")

    worst_text = f"worst {new[worst]:.4f} ns at {worst[1]}" if worst else "worst none"
    print(f"compare_hold: {new_corner}, {len(common)} endpoints compared, {equal} equal, {better} better, "
          f"{worse} worse, {worst_text}")
    for failure in failures:
        print(f"compare_hold: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
