#!/usr/bin/env python3
"""Bench probes: each surviving mutant, applied to a copy of its level's RTL, must fail the check that covers it."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

LEVELS = {
    "e0": {
        "rtl": "build/psync_e0/src/rtl",
        "design": "e0/design.json",
        "bind": ["build/psync_b0/src/tb/psync_bind.sv", "build/psync_b0/src/tb/psync_bind_b0.sv",
                 "e0/psync_bind_e0.sv"],
    },
    "f0": {
        "rtl": "build/psync_f0/src/rtl",
        "design": "f0/design.json",
        "bind": ["build/psync_f0/src/tb/psync_bind.sv", "build/psync_f0/src/tb/psync_bind_b0.sv",
                 "e0/psync_bind_e0.sv"],
    },
    "g0": {
        "rtl": "build/psync_g0/src/rtl",
        "design": "g0/design.json",
        "bind": ["build/psync_g0/src/tb/psync_bind.sv", "build/psync_g0/src/tb/psync_bind_b0.sv",
                 "e0/psync_bind_e0.sv"],
    },
}

LOOP_LIMITS_RUN = "+test=loop_limits +loop_steps=280 +loop_return=290"

# Each probe is the sign-off's mutant written into a copy of the RTL, one exact
# replacement per edit. A mutant on one lane takes a lane parameter in the copy,
# since every lane shares psync_lane. The run must fail with the message named
# and with no message of another bound check. A mutant listed as equivalent in
# functional mode is run too, and its bench must pass. Survivor numbers are
# those of the sign-off's draw on each level.
LANE_FAULT = [
    ("psync_lane.sv", "module psync_lane (\n", "module psync_lane #(\n  parameter int LANE = 0\n) (\n"),
    ("psync.sv", "    psync_lane u_lane (\n", "    psync_lane #(.LANE(lane)) u_lane (\n"),
]

PROBES = {
    # E0, F0 and G0 survivor 28: a positive acc_i reaches abs_i without bit 21 in
    # lane 20. No lane sum reaches 2^21 (at most 9,216 pairs of at most 127), so
    # it is listed.
    "lane20_abs_i": {
        "levels": ["e0", "f0", "g0"],
        "equivalent": True,
        "edits": LANE_FAULT + [
            ("psync_lane.sv", "  assign abs_i = acc_i[23] ? 24'(-acc_i) : acc_i;\n",
             "  assign abs_i = acc_i[23] ? 24'(-acc_i) : (LANE == 20 ? acc_i & ~24'h200000 : acc_i);\n"),
        ],
        "message": r"E0 lane gen_lane\[20\]\.u_lane: magnitude",
    },
    # E0 survivor 33: abs_q bit 9 stuck at 0 in lane 12
    "lane12_abs_q": {
        "levels": ["e0"],
        "edits": LANE_FAULT + [
            ("psync_lane.sv", "  assign abs_q = acc_q[23] ? 24'(-acc_q) : acc_q;\n",
             "  assign abs_q = (acc_q[23] ? 24'(-acc_q) : acc_q) & (LANE == 12 ? ~24'h000200 : ~24'h0);\n"),
        ],
        "message": r"E0 lane gen_lane\[12\]\.u_lane: magnitude",
    },
    # E0, F0 and G0 survivor 31: the TABLE0 strobe without take_value
    "cfg_table0": {
        "levels": ["e0", "f0", "g0"],
        "edits": [
            ("psync_cfg.sv", "  assign write_table[0]  = take_value & (packet_address == ADDR_TABLE0) & table_valid;\n",
             "  assign write_table[0]  = 1'b1 & (packet_address == ADDR_TABLE0) & table_valid;\n"),
        ],
        "message": r"E0 cfg u_cfg: register 0x08 written",
    },
    # E0, F0 and G0 survivor 6: bit 16 of the negative limit inverted in the timing
    # integrator only, which the long loop run reaches
    "loop_time_limit": {
        "levels": ["e0", "f0", "g0"],
        "edits": [
            ("psync_loop.sv",
             "  assign time_integral_next = frame_int_t ? saturate(26'(time_integral) + 26'(time_error >>> frame_ki_t)) : time_integral;\n",
             "  assign time_integral_next = frame_int_t ? saturate_time(26'(time_integral) + 26'(time_error >>> frame_ki_t)) : time_integral;\n"),
            ("psync_loop.sv", "  assign freq_error = ",
             "  function automatic logic signed [23:0] saturate_time(input logic signed [25:0] value);\n"
             "    saturate_time = saturate(value);\n"
             "    if (value < -26'sd8388608) saturate_time = 24'sh810000;\n"
             "  endfunction\n\n"
             "  assign freq_error = "),
        ],
        "runs": [LOOP_LIMITS_RUN],
        "timeout": 900,
        "message": r"BENCH FAIL at .*(fe_corr_valid with words|correction words)",
    },
}


class ProbeError(Exception):
    pass


def prepare(probe, level_name, folder):
    level = LEVELS[level_name]
    source = ROOT / level["rtl"]
    if not source.is_dir():
        raise ProbeError(f"no folder {level['rtl']}")
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(source, folder / "rtl")
    for file, old, new in probe["edits"]:
        path = folder / "rtl" / file
        text = path.read_text()
        count = text.count(old)
        if count != 1:
            raise ProbeError(f"{count} matches for {old.strip()!r} in {file}")
        path.write_text(text.replace(old, new))

    design = json.loads((ROOT / level["design"]).read_text())
    files = [str(folder / "rtl" / Path(file).name) if file.startswith(level["rtl"] + "/") else file
             for file in design["files"]]
    if any(not file.startswith(str(folder)) for file in files):
        raise ProbeError(f"{level['design']} lists sources outside {level['rtl']}")
    design["files"] = files
    design["bench"]["plusargs"] = probe.get("runs", design["bench"]["plusargs"])
    (folder / "design.json").write_text(json.dumps(design, indent=2))

    for file in level["bind"]:
        if not (ROOT / file).is_file():
            raise ProbeError(f"{file} is missing")
    return level["bind"]


def judge(probe, folder, status):
    logs = sorted((folder / "sim" / "bench").glob("*.log"))
    if not logs:
        raise ProbeError("no bench log")
    if probe.get("equivalent"):
        if status != 0:
            raise ProbeError("the bench failed on a mutant listed as equivalent")
        return []
    if status == 0:
        raise ProbeError("the bench passed")
    message = re.compile(probe["message"])
    hits, others = [], []
    for log in logs:
        for line in log.read_text(errors="replace").splitlines():
            if message.search(line):
                hits.append(line)
            elif re.match(r"ERROR: \S*psync_bind_[ef]0\.sv:", line):
                others.append(line)
    if not hits:
        raise ProbeError(f"the bench failed without '{probe['message']}'")
    if others:
        raise ProbeError(f"{len(others)} messages of other checks: {others[0]}")
    return hits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/formal/survivor_probes")
    parser.add_argument("--only", nargs="*", choices=sorted(PROBES))
    parser.add_argument("--level", choices=sorted(LEVELS))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    runs = [(level, name) for level in sorted(LEVELS) for name in args.only or sorted(PROBES)
            if level in PROBES[name]["levels"] and args.level in (None, level)]
    if not runs:
        print("survivor probes: FAIL, no probe chosen")
        return 1
    failed = 0
    for level, name in runs:
        probe = PROBES[name]
        name = f"{level}_{name}"
        folder = (ROOT / args.out / name).resolve()
        try:
            bind = prepare(probe, level, folder)
            command = ["make", "--no-print-directory", "-C", str(ROOT), "bench-bind",
                       f"DESIGN_JSON={folder / 'design.json'}", f"SIM_DIR={folder / 'sim'}",
                       f"SIM_BIND={' '.join(bind)}", f"SIM_JOBS={args.jobs}",
                       f"SIM_TIMEOUT={probe.get('timeout', 120)}"]
            with open(folder / "bench.log", "w") as log:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
            hits = judge(probe, folder, status)
            if probe.get("equivalent"):
                print(f"{name:<20} passes, listed as equivalent in functional mode")
            else:
                print(f"{name:<20} fails as it must, {len(hits)} messages, first: {hits[0][:160]}")
        except ProbeError as error:
            failed += 1
            print(f"{name:<20} FAIL, {error}")
    print(f"survivor probes: {len(runs) - failed} of {len(runs)} as they must be")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
