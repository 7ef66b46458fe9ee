#!/usr/bin/env python3
"""Fill of every placement region at the first global placement, read from the
placement log of the router, against a bound (50% by default). Exits 1 on a
region over the bound, on another number of regions than expected and on a
region block it cannot read."""

import argparse
import re
import sys

NAME = re.compile(r"^\[INFO GPL-0014\] Region name: (\S+?)\.?$")
AREA = re.compile(r"^\[INFO GPL-0018\] Movable instances area:\s+([\d.]+) um\^2$")
FILL = re.compile(r"^\[INFO GPL-0019\] Utilization:\s+([\d.]+) %$")


def read_regions(path):
    regions = []
    current = None
    with open(path) as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            match = NAME.match(line)
            if match:
                if current and "fill" not in current:
                    raise ValueError(f"{path}:{number}: region {current['name']} has no utilization line")
                current = {"name": match.group(1)}
                if any(region["name"] == current["name"] for region in regions):
                    # the first global placement only; later placements repeat the regions
                    return regions
                regions.append(current)
                continue
            if current is None:
                continue
            match = AREA.match(line)
            if match:
                current["area"] = float(match.group(1))
                continue
            match = FILL.match(line)
            if match:
                if "area" not in current:
                    raise ValueError(f"{path}:{number}: region {current['name']} has no area line")
                current["fill"] = float(match.group(1))
    if current and "fill" not in current:
        raise ValueError(f"{path}: region {current['name']} has no utilization line")
    return regions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="placement log")
    parser.add_argument("--max", type=float, default=50.0, help="bound on a region's fill in percent")
    parser.add_argument("--regions", type=int, required=True, help="number of placement regions expected")
    args = parser.parse_args()
    try:
        regions = read_regions(args.log)
    except (OSError, ValueError) as error:
        print(f"region_fill: FAIL, {error}")
        return 1
    judged = [region for region in regions if region["name"] != "top-level"]
    if len(judged) != args.regions:
        print(f"region_fill: FAIL, {len(judged)} placement regions in {args.log}, expected {args.regions}")
        return 1
    over = []
    print(f"{'region':12s} {'cells um2':>11s} {'fill %':>7s}")
    for region in sorted(regions, key=lambda region: -region["fill"]):
        mark = ""
        if region in judged and region["fill"] > args.max:
            over.append(region["name"])
            mark = "  over"
        print(f"{region['name']:12s} {region['area']:11.0f} {region['fill']:7.1f}{mark}")
    fullest = max(judged, key=lambda region: region["fill"])
    if over:
        print(f"region_fill: FAIL, {len(over)} regions over {args.max:.0f}%: {' '.join(over)}")
        return 1
    print(f"region_fill: PASS, {len(judged)} regions, fullest {fullest['name']} at {fullest['fill']:.1f}%, "
          f"bound {args.max:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
