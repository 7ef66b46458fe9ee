#!/usr/bin/env python3
"""Proofs that four mutants which survive the bench cannot change the design in functional mode."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Each mutant is the RTL module with its reset taken off one register. Every
# replacement must match exactly once, so a changed RTL stops the script.
MUTANTS = {
    "bcast_group_valid": {
        "file": "rtl/psync_bcast.sv",
        "module": "psync_bcast",
        "edits": [
            ("        group_valid[group] <= 1'b0;\n", ""),
            ("        group_valid[group] <= quarter_valid[QUARTER];\n", ""),
            ("    localparam int QUARTER = group * 4 / GROUPS;\n",
             "    localparam int QUARTER = group * 4 / GROUPS;\n\n"
             "    always_ff @(posedge clk) group_valid[group] <= quarter_valid[QUARTER];\n"),
        ],
    },
    "store_passes_left": {
        "file": "rtl/psync_store.sv",
        "module": "psync_store",
        "edits": [
            ("      passes_left <= '0;\n", ""),
            ("        passes_left <= frame_passes - 4'd1;\n", ""),
            ("        passes_left <= passes_left - 4'd1;\n", ""),
            ("  // read flags, delayed",
             "  always_ff @(posedge clk) begin\n"
             "    if (search_start) begin\n"
             "      passes_left <= frame_passes - 4'd1;\n"
             "    end else if (pass_turn) begin\n"
             "      passes_left <= passes_left - 4'd1;\n"
             "    end\n"
             "  end\n\n"
             "  // read flags, delayed"),
        ],
    },
    "sync2_q": {
        "file": "rtl/psync_sync2.sv",
        "module": "psync_sync2",
        "edits": [
            ("      q     <= RESET_VALUE;\n", ""),
            ("      q     <= first;\n", ""),
            ("  end\n\nendmodule", "  end\n\n  always_ff @(posedge clk) q <= first;\n\nendmodule"),
        ],
    },
}

# The unit as it stands and its mutant take the same inputs, and their reset
# comes through the reset synchronizer from a free reset port. Outputs must
# agree whenever the synchronized reset is released, after a first reset.
CHECKS = {
    "bcast_group_valid": """
module check_bcast_group_valid (
  input logic        clk,
  input logic        rst_in_n,
  input logic        test_mode,
  input logic [63:0] root_in,
  input logic        read_valid,
  input logic        read_first,
  input logic        read_last,
  input logic        read_final
);
  `CHECK_RESET
  logic [5:0][63:0] group_data [2];
  logic [5:0]       group_valid [2];
  logic [5:0]       group_first [2];
  logic [3:0]       flags [2];

  psync_bcast #(.LANES(24)) u_design (
    .clk, .rst_n, .root_in, .read_valid, .read_first, .read_last, .read_final,
    .group_data (group_data[0]), .group_valid (group_valid[0]), .group_first (group_first[0]),
    .word_valid (flags[0][0]), .word_first (flags[0][1]), .word_last (flags[0][2]),
    .word_final (flags[0][3]));

  psync_bcast_mutant #(.LANES(24)) u_mutant (
    .clk, .rst_n, .root_in, .read_valid, .read_first, .read_last, .read_final,
    .group_data (group_data[1]), .group_valid (group_valid[1]), .group_first (group_first[1]),
    .word_valid (flags[1][0]), .word_first (flags[1][1]), .word_last (flags[1][2]),
    .word_final (flags[1][3]));

  always_comb
    if (started && rst_n)
      assert (group_data[0] == group_data[1] && group_valid[0] == group_valid[1]
              && group_first[0] == group_first[1] && flags[0] == flags[1]);
endmodule
""",
    # read_final counts only with read_last, since the peak search takes the
    # two together and nothing else reads it.
    "store_passes_left": """
module check_store_passes_left (
  input logic        clk,
  input logic        rst_in_n,
  input logic        test_mode,
  input logic        wr_valid,
  input logic [12:0] wr_index,
  input logic [63:0] wr_data,
  input logic        search_start,
  input logic [5:0]  frame_dx,
  input logic [14:0] frame_noc,
  input logic [7:0]  frame_omin,
  input logic [3:0]  frame_passes
);
  `CHECK_RESET
  logic        capture_complete [2];
  logic [14:0] pair_count [2];
  logic [1:0]  pilot_phase [2];
  logic        bus_read [2];
  logic        bus_write [2];
  logic [12:0] bus_addr [2];
  logic [63:0] bus_data [2];
  logic        read_valid [2];
  logic        read_first [2];
  logic        read_last [2];
  logic        read_final [2];

  psync_store #(.LANES(24)) u_design (
    .clk, .rst_n, .wr_valid, .wr_index, .wr_data, .search_start, .frame_dx, .frame_noc,
    .frame_omin, .frame_passes, .capture_complete (capture_complete[0]),
    .pair_count (pair_count[0]), .pilot_phase (pilot_phase[0]), .bus_read (bus_read[0]),
    .bus_write (bus_write[0]), .bus_addr (bus_addr[0]), .bus_data (bus_data[0]),
    .read_valid (read_valid[0]), .read_first (read_first[0]), .read_last (read_last[0]),
    .read_final (read_final[0]));

  psync_store_mutant #(.LANES(24)) u_mutant (
    .clk, .rst_n, .wr_valid, .wr_index, .wr_data, .search_start, .frame_dx, .frame_noc,
    .frame_omin, .frame_passes, .capture_complete (capture_complete[1]),
    .pair_count (pair_count[1]), .pilot_phase (pilot_phase[1]), .bus_read (bus_read[1]),
    .bus_write (bus_write[1]), .bus_addr (bus_addr[1]), .bus_data (bus_data[1]),
    .read_valid (read_valid[1]), .read_first (read_first[1]), .read_last (read_last[1]),
    .read_final (read_final[1]));

  // The state inside is compared too, or induction would need a whole
  // pass of history. The pass count matters only while the store reads.
  always_comb
    if (started && rst_n)
      assert (u_design.remainder == u_mutant.remainder
              && u_design.divide_count == u_mutant.divide_count
              && u_design.last_addr == u_mutant.last_addr
              && u_design.next_first == u_mutant.next_first
              && u_design.pass_first == u_mutant.pass_first
              && u_design.flag_valid == u_mutant.flag_valid
              && u_design.flag_first == u_mutant.flag_first
              && u_design.flag_last == u_mutant.flag_last
              && ((u_design.flag_final ^ u_mutant.flag_final) & u_design.flag_last) == 4'd0
              && (!bus_read[0] || u_design.passes_left == u_mutant.passes_left));

  always_comb
    if (started && rst_n)
      assert (capture_complete[0] == capture_complete[1] && pair_count[0] == pair_count[1]
              && pilot_phase[0] == pilot_phase[1] && bus_read[0] == bus_read[1]
              && bus_write[0] == bus_write[1] && bus_addr[0] == bus_addr[1]
              && bus_data[0] == bus_data[1] && read_valid[0] == read_valid[1]
              && read_first[0] == read_first[1] && read_last[0] == read_last[1]
              && (!read_last[0] || read_final[0] == read_final[1]));
endmodule
""",
    "sync2_q": """
module check_sync2_q (
  input logic clk,
  input logic rst_in_n,
  input logic test_mode,
  input logic d
);
  `CHECK_RESET
  logic q [2];

  psync_sync2 u_design (.clk, .rst_n, .d, .q (q[0]));
  psync_sync2_mutant u_mutant (.clk, .rst_n, .d, .q (q[1]));

  always_comb
    if (started && rst_n)
      assert (q[0] == q[1]);
endmodule
""",
    # Not a comparison: the mutant drops 'state == CAPTURE' from capture_end,
    # so it is proved that capture_complete comes only in a capture. frame_dx
    # takes any value at arming, as the per-frame copy of psync_cfg does, and
    # the other inputs from units left out are free.
    "fft_rx_capture_end": """
module check_fft_rx_capture_end (
  input logic        clk,
  input logic        rst_in_n,
  input logic        test_mode,
  input logic        fft_valid,
  input logic        fft_sos,
  input logic        bs_valid,
  input logic [7:0]  bs_structure,
  input logic        search_enable,
  input logic [7:0]  table_code0,
  input logic [7:0]  table_code1,
  input logic [1:0]  table_used,
  input logic [1:0]  table_loaded,
  input logic [1:0]  table_dirty,
  input logic        loop_done,
  input logic [5:0]  armed_dx,
  input logic [14:0] frame_noc,
  input logic [7:0]  frame_omin,
  input logic [3:0]  frame_passes
);
  `CHECK_RESET
  logic        fft_ready;
  logic        frame_arm;
  logic        frame_table;
  logic        beat_valid;
  logic [13:0] beat_index;
  logic [47:0] beat_data;
  logic        search_start;
  logic        frame_skip;
  logic [1:0]  skip_reason;
  logic        frame_busy;
  logic        bs_ignored;
  logic        capture_complete;
  logic        wr_valid;
  logic [12:0] wr_index;
  logic [63:0] wr_data;
  logic [5:0]  frame_dx;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) frame_dx <= '0;
    else if (frame_arm) frame_dx <= armed_dx;

  psync_fft_rx u_fft_rx (
    .clk, .rst_n, .fft_valid, .fft_ready, .fft_sos, .fft_data (48'd0), .bs_valid, .bs_structure,
    .search_enable, .table_code0, .table_code1, .table_used, .table_loaded, .table_dirty,
    .capture_complete, .loop_done, .frame_arm, .frame_table, .beat_valid, .beat_index,
    .beat_data, .search_start, .frame_skip, .skip_reason, .frame_busy, .bs_ignored);

  psync_diff u_diff (
    .clk, .rst_n, .beat_valid, .beat_index, .beat_data, .frame_dx, .frame_shift (4'd0),
    .wr_valid, .wr_index, .wr_data);

  psync_store #(.LANES(24)) u_store (
    .clk, .rst_n, .wr_valid, .wr_index, .wr_data, .search_start, .frame_dx, .frame_noc,
    .frame_omin, .frame_passes, .capture_complete, .pair_count (), .pilot_phase (),
    .bus_read (), .bus_write (), .bus_addr (), .bus_data (), .read_valid (), .read_first (),
    .read_last (), .read_final ());

  always_comb
    if (started && rst_n)
      assert (!capture_complete || u_fft_rx.state == 2'd2);
endmodule
""",
}

# The first reset is held until a clock edge has passed, and in functional
# mode test_mode is low. --free-test-mode lets it move, which must fail the
# proofs whose mutant a reset between two edges can reach.
CHECK_RESET = """\
  logic rst_n;
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_in_n);
  always_comb assume (!test_mode);

  psync_reset_sync u_reset (.clk, .rst_in_n, .test_mode, .rst_out_n (rst_n));
  clock_toggle u_clock (.clk);
"""

# Every step of the solver is half a clock period, and inputs, the reset
# among them, may change in any step. Without this the clock could stop for
# the whole induction depth.
CLOCK_TOGGLE = """\
module clock_toggle (input clk);
  reg last_clk;
  always @($global_clock) last_clk <= clk;
  always @* assume (clk != last_clk);
endmodule
"""


def rtl_file(path, rtl_dir):
    if rtl_dir is None:
        return ROOT / path
    return rtl_dir / Path(path).name


def mutant_source(name, rtl_dir=None, extra_edits=()):
    spec = MUTANTS[name]
    path = rtl_file(spec["file"], rtl_dir)
    shown = spec["file"] if rtl_dir is None else str(path)
    text = path.read_text()
    for old, new in spec["edits"] + list(extra_edits):
        count = text.count(old)
        if count != 1:
            raise SystemExit(f"{name}: {count} matches for {old.strip()!r} in {shown}")
        text = text.replace(old, new)
    header = f"module {spec['module']} "
    if text.count(header) != 1:
        raise SystemExit(f"{name}: no single module {spec['module']} in {shown}")
    return text.replace(header, f"module {spec['module']}_mutant ")


# Induction depth in solver steps. The capture check must see the whole
# path from a beat to capture_complete, four cycles and more.
DEPTH = {"fft_rx_capture_end": 24}

# RTL read by each check beside the reset synchronizer
SOURCES = {
    "bcast_group_valid": ["rtl/psync_bcast.sv"],
    "store_passes_left": ["rtl/psync_store.sv"],
    "sync2_q": ["rtl/psync_sync2.sv"],
    "fft_rx_capture_end": ["rtl/psync_fft_rx.sv", "rtl/psync_diff.sv", "rtl/psync_store.sv"],
}


# A level with clock gates (E0 on) has a latch gate in psync_clock_gate, which
# wraps a kit cell, so the job reads this model of the cell in its place.
CLOCK_GATE = """\
module psync_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  logic open;

  always_latch if (!clk) open = enable | test_enable;
  assign gated_clk = clk & open;
endmodule
"""

INSTANCE = re.compile(r"^ *(psync_\w+?)(?:_mutant)?(?: #\(.*\))? u_\w+ \(", re.MULTILINE)
PORTS = re.compile(r"^( *(psync_\w+?)(?:_mutant)?(?: #\(.*\))? u_\w+ \(\s*\.clk, \.rst_n,)", re.MULTILINE)


# Units with gates take scan_en, which is low in functional mode. Every instance
# of such a unit must get it.
def connect_scan_enable(name, text, gated):
    instances = [match.group(1) for match in INSTANCE.finditer(text)]
    connected = []

    def connect(match):
        if match.group(2) not in gated:
            return match.group(1)
        connected.append(match.group(2))
        return match.group(1) + " .scan_en (1'b0),"

    text = PORTS.sub(connect, text)
    if sorted(connected) != sorted(unit for unit in instances if unit in gated):
        raise SystemExit(f"{name}: scan_en not connected on every gated unit")
    return text


def gated_units(sources):
    units = set()
    for path in sources:
        text = path.read_text()
        if re.search(r"\binput\s+logic\s+scan_en\b", text):
            units.update(re.findall(r"^module (\w+)", text, re.MULTILINE))
    return units


def write_job(name, folder, free_test_mode, depth, rtl_dir=None, extra_edits=()):
    folder.mkdir(parents=True, exist_ok=True)
    own = ["clock_toggle.v", "check.sv"]
    (folder / "clock_toggle.v").write_text(CLOCK_TOGGLE)
    reset = CHECK_RESET
    if free_test_mode:
        reset = reset.replace("  always_comb assume (!test_mode);\n", "")
    sources = [rtl_file(path, rtl_dir) for path in SOURCES[name] + ["rtl/psync_reset_sync.sv"]]
    for path in sources:
        if not path.is_file():
            raise SystemExit(f"{name}: {path} is missing")
    check = CHECKS[name].replace("  `CHECK_RESET\n", reset)
    # G0's front end gives its cleared beat data on an output of its own
    if any(path.name == "psync_fft_rx.sv" and "beat_data_out" in path.read_text() for path in sources):
        check = check.replace("    .beat_data, .search_start", "    .beat_data_out (beat_data), .search_start")
    gated = gated_units(sources)
    if gated:
        check = connect_scan_enable(name, check, gated)
    (folder / "check.sv").write_text(check)
    if name in MUTANTS:
        (folder / "mutant.sv").write_text(mutant_source(name, rtl_dir, extra_edits))
        own.append("mutant.sv")
    if gated:
        (folder / "clock_gate.sv").write_text(CLOCK_GATE)
        own.append("clock_gate.sv")
    top = f"check_{name}"
    read = " ".join(own[1:] + [path.name for path in sources])
    (folder / f"{name}.sby").write_text(
        "[options]\nmode prove\nmulticlock on\n"
        f"depth {depth}\n\n"
        "[engines]\nsmtbmc yices\n\n"
        f"[script]\nread_verilog -formal clock_toggle.v\nread_slang --top {top} {read}\n"
        f"prep -top {top}\n\n"
        "[files]\n" + "\n".join([str(folder / file) for file in own]
                                + [str(path) for path in sources]) + "\n")
    return folder / f"{name}.sby"


def run_job(job, timeout):
    try:
        result = subprocess.run(["sby", "-f", str(job)], cwd=job.parent, capture_output=True,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "FAIL", f"timed out after {timeout} s"
    (job.parent / "sby.log").write_text(result.stdout + result.stderr)
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", result.stdout)
    if result.returncode == 0 and done == [("PASS", "0")]:
        proof = re.findall(r"summary: (successful proof[^\n]*)", result.stdout)
        return "PASS", proof[-1] if proof else "proof passed"
    status = done[-1][0] if done else f"exit {result.returncode}, no verdict"
    return "FAIL", f"{status} (see {job.parent / 'sby.log'})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/formal/mutants")
    parser.add_argument("--rtl-dir", type=Path,
                        help="folder of the level's RTL, such as build/psync_e0/src/rtl (default A0's rtl/)")
    parser.add_argument("--only", nargs="*", choices=sorted(CHECKS))
    parser.add_argument("--free-test-mode", action="store_true")
    parser.add_argument("--mutant-edit", nargs=2, action="append", default=[], metavar=("OLD", "NEW"),
                        help="one more edit of the mutant, which a probe uses to make it differ")
    parser.add_argument("--depth", type=int, help="one depth for every check (default 16, 24 for the capture)")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    if shutil.which("sby") is None:
        print("mutant proofs: FAIL, sby is not on PATH")
        return 1
    rtl_dir = None
    if args.rtl_dir is not None:
        rtl_dir = (ROOT / args.rtl_dir).resolve()
        if not rtl_dir.is_dir():
            print(f"mutant proofs: FAIL, no folder {args.rtl_dir}")
            return 1
    failed = 0
    for name in args.only or sorted(CHECKS):
        job = write_job(name, (ROOT / args.out / name).resolve(), args.free_test_mode,
                        args.depth or DEPTH.get(name, 16), rtl_dir, args.mutant_edit)
        verdict, detail = run_job(job, args.timeout)
        failed += verdict != "PASS"
        print(f"{name:<20} {verdict}  {detail}")
    print(f"mutant proofs: {'PASS' if failed == 0 else 'FAIL'}, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
