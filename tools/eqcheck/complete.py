#!/usr/bin/env python3
"""Pass an eqcheck report only if every compare point was proved under the expected assumptions."""

import json
import re
import sys

# Every assumption of a passing final job. A new one, such as a dropped
# instance or an input without a source, fails until it is understood.
EXPECTED = [
    r"inputs held at constants: scan_en=0",
    r"the golden powers up in whatever state serves",
    r"control_rule: off \(glitches on clocks and resets are not looked for\)",
    r"boxes, compared at their pins alone: (\d+)",
    r"cells of the candidate that only load a net let off: (\d+)",
]

# cells with an input pin and no output
SINK_CELLS = ("sg13g2_antennanp",)

# the SRAM macros, which the proof leaves as boxes
MACRO_CELLS = r"RM_IHPSG13_1P_\w+"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: complete.py REPORT.json NETLIST")
    report_path, netlist = sys.argv[1], sys.argv[2]
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        sys.exit(f"complete.py: no readable report: {error}")
    faults = []

    def expect(what, seen, wanted):
        if seen != wanted:
            faults.append(f"{what} is {seen!r}, not {wanted!r}")

    # verdict
    expect("verdict", report.get("verdict"), "EQUIVALENT")
    expect("exit code", report.get("exit_code"), 0)
    expect("end", report.get("end"), "pass")
    expect("budget", report.get("budget"), None)

    # compare points of both designs
    golden_points = None
    for design in report.get("designs", []):
        points = design["compare_points"]
        role = design["role"]
        if role == "golden":
            golden_points = points
        expect(f"{role} compare points in common", points["common"], points["collected"])
        for key in ("one_sided", "agreed_open", "open", "broken", "pass_through", "cell_mismatch"):
            expect(f"{role} {key}", points[key], 0)
        for key, count in points["skipped"].items():
            expect(f"{role} skipped {key}", count, 0)
    if golden_points is None:
        sys.exit(f"complete.py: {report_path} has no golden design")

    comparison = report.get("comparison", {})
    expect("points compared", comparison.get("compare_points_compared"), golden_points["collected"])
    expect("points comparable", comparison.get("compare_points_comparable"), golden_points["collected"])
    expect("differences", comparison.get("differences_found"), 0)
    expect("solver result", comparison.get("sat_result"), "UNSAT")

    counted = report.get("counted", {})
    expect("instances dropped", counted.get("instances_dropped"), [0, 0])
    expect("inputs without a source let off", counted.get("no_source_let_off"), [False, False])

    # Assumptions. Cells that only load a net must be the antenna diodes of the netlist,
    # and the boxes its SRAM macros.
    text = open(netlist).read()
    sinks = sum(len(re.findall(r"^\s*" + cell + r"\s", text, re.M)) for cell in SINK_CELLS)
    macros = len(re.findall(r"^\s*" + MACRO_CELLS + r"\s", text, re.M))
    for assumption in report.get("assumes", []):
        for pattern in EXPECTED:
            match = re.fullmatch(pattern, assumption)
            if match:
                if pattern.startswith("boxes") and (macros == 0 or int(match.group(1)) != macros):
                    faults.append(f"{assumption}, but the netlist has {macros} SRAM macros")
                elif match.groups() and not pattern.startswith("boxes") and int(match.group(1)) != sinks:
                    faults.append(f"{assumption}, but the netlist has {sinks} antenna cells")
                break
        else:
            faults.append(f"unexpected assumption: {assumption}")

    resources = report.get("resources", {})
    summary = (f"{golden_points['collected']} compare points ({golden_points['top_outputs']} outputs, "
               f"{golden_points['other']} macro pins, {golden_points['sequential_inputs']} clock-gate pins), "
               f"{resources.get('wall_s', 0):.0f} s wall, {resources.get('hardware_threads')} threads")
    if faults:
        print(f"INCOMPLETE: {summary}")
        for fault in faults:
            print(f"  {fault}")
        sys.exit(1)
    print(f"COMPLETE: all {summary}")
    print("assumes: " + "; ".join(report["assumes"]))


main()
