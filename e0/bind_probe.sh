#!/usr/bin/env bash
# E0 gate probes: prepare a copy with one bad enable, or judge its bench run.
set -o pipefail

action=$1
probe=$2
source_dir=${E0_SRC:?E0_SRC is not set}/rtl
probe_dir=${E0_PROBE_DIR:?E0_PROBE_DIR is not set}/$probe
bind_file=e0/psync_bind_e0.sv

fail() {
  echo "e0-bind-probe $probe: FAIL, $1"
  exit 1
}

# Each probe edits one line. A gate probe closes its gate in the last cycle in
# which the gate must be open, and its run must stop on that gate's property.
# The two count probes break the bindings instead and must stop on the counts.
file=""
bind_edit=""
case $probe in
  beat)
    # shut at the beat of the last stored pair, whose operands form word 7167
    file=psync_diff.sv
    edit='/u_beat_gate (/,/);/ s/\(\.enable *\)(beat_valid)/\1(beat_valid \& (pair_index != 14'"'"'d15359))/'
    message='u_diff\.u_beat_gate:' ;;
  product)
    # operand_valid's own D, so the gate opens and shuts a cycle ahead of it
    file=psync_diff.sv
    edit='/u_product_gate (/,/);/ s/\(\.enable *\)(operand_valid)/\1(beat_valid \& pair_stored)/'
    message='u_diff\.u_product_gate:' ;;
  packer)
    file=psync_diff.sv
    edit='/u_packer_gate (/,/);/ s/\(\.enable *\)(product_valid)/\1(operand_valid)/'
    message='u_diff\.u_packer_gate:' ;;
  write)
    # shut for the last word of the capture
    file=psync_store.sv
    edit='/u_write_gate (/,/);/ s/\(\.enable *\)(wr_valid)/\1(wr_valid \& (wr_index != 13'"'"'d7167))/'
    message='u_store\.u_write_gate:' ;;
  din)
    # shut for the last address of each bank
    file=psync_bank.sv
    edit='/u_din_gate (/,/);/ s/\(\.enable *\)(bus_write \& (bus_addr\[12:9\] == BANK))/\1(bus_write \& (bus_addr[12:9] == BANK) \& (bus_addr[8:0] != 9'"'"'d511))/'
    message='gen_bank\[[0-9]+\]\.u_bank\.u_din_gate:' ;;
  copy)
    # the copy is taken before the accumulators hold the pass's last word
    file=psync_peak.sv
    edit='s/^\( *assign copy_enable *= *\)pass_end\[1\];/\1pass_end[0];/'
    message='gen_lane\[[0-9]+\]\.u_lane\.u_copy_gate:' ;;
  peak_group)
    file=psync_peak.sv
    edit='/u_group_gate (/,/);/ s/\(\.enable *\)(pass_end\[2\])/\1(pass_end[1])/'
    message='u_peak\.gen_group\[[0-9]+\]\.u_group_gate:' ;;
  strip)
    file=psync_peak.sv
    edit='/u_strip_gate (/,/);/ s/\(\.enable *\)(pass_end\[3\])/\1(pass_end[2])/'
    message='u_peak\.u_strip_gate:' ;;
  best)
    # open only in the cycle before best_update can be set
    file=psync_peak.sv
    edit='/u_best_gate (/,/);/ s/\(\.enable *\)(best_update)/\1(pass_end[3])/'
    message='u_peak\.u_best_gate:' ;;
  root)
    # shut for the last word of each pass
    file=psync_bcast.sv
    edit='/u_root_gate (/,/);/ s/\(\.enable *\)(read_valid)/\1(read_valid \& ~read_last)/'
    message='u_bcast\.u_root_gate:' ;;
  quarter)
    file=psync_bcast.sv
    edit='/u_quarter_gate (/,/);/ s/\(\.enable *\)(root_valid)/\1(read_valid)/'
    message='u_bcast\.gen_quarter\[[0-9]+\]\.u_quarter_gate:' ;;
  bcast_group)
    file=psync_bcast.sv
    edit='/u_group_gate (/,/);/ s/\(\.enable *\)(quarter_valid\[QUARTER\])/\1(root_valid)/'
    message='u_bcast\.gen_group\[[0-9]+\]\.u_group_gate:' ;;
  vector)
    # shut in the sixteenth step of the rotation
    file=psync_phase.sv
    edit='/u_vector_gate (/,/);/ s/\(\.enable *\)(result_valid | rotating)/\1(result_valid | (rotating \& (step != 4'"'"'d15)))/'
    message='u_phase\.u_vector_gate:' ;;
  timing)
    # finished's own D, a cycle ahead of it
    file=psync_phase.sv
    edit='/u_timing_gate (/,/);/ s/\(\.enable *\)(finished)/\1(rotating \& (step == 4'"'"'d15))/'
    message='u_phase\.u_timing_gate:' ;;
  count_unbound)
    # no checker on the banks
    bind_edit='/^bind psync_bank /,/^);/d'
    message='E0 gate checks: din bound in 0 instances' ;;
  count_unread)
    # the lane checks never see a read
    bind_edit='s/^\( *\.read *\)(u_peak\.pass_end\[2\])/\1(1'"'"'b0)/'
    message='E0 gate checks: copy checked in 0 of 24 instances' ;;
  *)
    fail "no such probe" ;;
esac

case $action in
  prepare)
    rm -rf "$probe_dir"
    mkdir -p "$probe_dir"
    cp -R "$source_dir" "$probe_dir/rtl" || fail "cannot copy $source_dir"
    cp "$bind_file" "$probe_dir/psync_bind_e0.sv" || fail "cannot copy $bind_file"

    if [ -n "$file" ]; then
      sed -i "$edit" "$probe_dir/rtl/$file"
      changed=$(diff "$source_dir/$file" "$probe_dir/rtl/$file" | grep -c '^[<>]')
      [ "$changed" -eq 2 ] || fail "the edit of $file changed $((changed / 2)) lines, not one"
      diff "$source_dir/$file" "$probe_dir/rtl/$file" | grep '^>' | sed 's/^> */edited: /'
    else
      sed -i "$bind_edit" "$probe_dir/psync_bind_e0.sv"
      cmp -s "$bind_file" "$probe_dir/psync_bind_e0.sv" && fail "the edit of $bind_file changed nothing"
    fi

    # E0's design file on the copy, with the one bench run
    python3 - "$probe_dir" "$source_dir" "${E0_PROBE_RUN:?E0_PROBE_RUN is not set}" <<'EOF' || fail "cannot write the design file"
import json, sys
probe_dir, source_dir, run = sys.argv[1:]
design = json.load(open("e0/design.json"))
files = [name.replace(source_dir + "/", probe_dir + "/rtl/") for name in design["files"]]
if files == design["files"] or any(not name.startswith(probe_dir) for name in files):
    sys.exit("e0/design.json lists sources outside " + source_dir)
design["files"] = files
design["bench"]["plusargs"] = [run]
json.dump(design, open(probe_dir + "/design.json", "w"), indent=2)
EOF
    ;;

  judge)
    status=$3
    log=$(ls "$probe_dir"/sim/bench/*.log 2> /dev/null | head -n 1)
    [ -n "$log" ] || fail "no bench log"
    [ "$status" -ne 0 ] || fail "the run passed"
    grep -q '^PASS$' "$probe_dir"/sim/bench/*.verdict 2> /dev/null && fail "the run passed"
    hits=$(grep -cE "$message" "$log")
    [ "$hits" -gt 0 ] || fail "the run failed without '$message': $(grep -v '^[[:space:]]*$' "$log" | tail -n 1)"
    others=$(grep -E 'E0 gate [^ ]*_gate:' "$log" | grep -cvE "$message")
    [ "$others" -eq 0 ] || fail "$others messages of other gates: $(grep -E 'E0 gate [^ ]*_gate:' "$log" | grep -vE "$message" | head -n 1)"
    echo "e0-bind-probe $probe: fails as it must, $hits messages, first: $(grep -m 1 -oE "$message.*" "$log")"
    ;;

  *)
    fail "no such action $action" ;;
esac
