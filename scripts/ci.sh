#!/usr/bin/env bash
# Landing checks of every revision, in groups that run side by side
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export TERM=${TERM:-xterm}
if [ -z "${HOME:-}" ] || [ ! -w "${HOME}" ]; then
  HOME=$(mktemp -d)
  export HOME
fi

# The groups below share 15 cores, so every tool gets a fixed thread count. The router's
# 8 threads are set in the Makefile and stay there, because placement repeats exactly
# only at that count.
export SYNTH_THREADS=4 EQ_THREADS=4 SIM_JOBS=4

out=build/ci
rm -rf "$out"
mkdir -p "$out/status" "$out/groups" "$out/work"
export out
export lane=start

# step NAME COMMAND...: run one check, keep its log and its status
step() {
  local name=$1
  shift
  local start=$SECONDS
  # A hung tool fails its step after an hour instead of holding up the whole run. The
  # shell under timeout gets these functions in its script, not in its environment,
  # where the recipes of make would see them too.
  timeout --kill-after=60 3600 bash -c "$(declare -f); \"\$@\"" "$name" "$@" > "$out/$name.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  if [ $status -eq 0 ]; then
    echo "PASS $seconds $start $lane" > "$out/status/$name"
    echo "PASS $name ($seconds s)"
  else
    echo "FAIL $seconds $start $lane" > "$out/status/$name"
    local reason=
    [ $status -eq 124 ] && reason=", timed out"
    # one write, so that the lines of other groups stay out of the block
    printf 'FAIL %s (%s s%s), last lines of %s:\n%s\n' "$name" $seconds "$reason" "$out/$name.log" \
      "$(tail -15 "$out/$name.log" | sed 's/^/    /')"
  fi
}

# cannot_run REASON NAME...: checks whose input is missing fail without running
cannot_run() {
  local reason=$1
  shift
  for name in "$@"; do
    echo "FAIL 0 $SECONDS $lane" > "$out/status/$name"
    echo "FAIL $name: $reason"
  done
}

# A partial sign-off run passes only with its own verdict line. It takes as many cores
# as its lane has threads.
signoff_partial() {
  signoff_partial_of signoff/psync.toml "$@"
}

signoff_partial_of() {
  local config=$1 log=$2
  shift 2
  signoff run "$config" -j "$threads" "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && grep -q "^SIGNOFF PARTIAL" "$log"
}

model_check() {
  python3 model/check_model.py
}

cases_current() {
  python3 model/gen_cases.py &&
    git diff --exit-code --stat -- tests/cases &&
    [ -z "$(git status --porcelain -- tests/cases)" ]
}

function_checks() {
  signoff_partial "$out/function.verdict" --only lock,design,bench,coverage,mutants \
    --out "$out/signoff-function"
}

equivalence() {
  make equiv-final EQ_FINAL=build/psync/place.v EQ_FINAL_JOB=placed
}

early_signoff() {
  signoff_partial "$out/early.verdict" --early build/psync/place.def --out "$out/signoff-early"
}

mutant_proofs() {
  python3 tests/formal/mutant_proofs.py --out "$out/formal"
}

b0_function_checks() {
  make b0-runs b0-sources &&
    signoff_partial_of signoff/psync_b0.toml "$out/b0.verdict" --only lock,design,bench --out "$out/signoff-b0"
}

# B0's netlist comes from the sources step. Calling make b0-synth here would rewrite its
# stamp while the C0 layout's make does the same.
b0_early_signoff() {
  signoff_partial_of signoff/psync_b0.toml "$out/b0-early.verdict" --early build/psync_b0/synth/psync.v \
    --out "$out/signoff-b0-early"
}

b0_bound_assertions() {
  make bench-b0-bind B0_SIM_DIR=$out/sim_b0
}

d0_function_checks() {
  make b0-sources &&
    signoff_partial_of signoff/psync_d0.toml "$out/d0.verdict" --only lock,design,bench --out "$out/signoff-d0"
}

e0_function_checks() {
  make b0-sources e0-sources &&
    signoff_partial_of signoff/psync_e0.toml "$out/e0.verdict" --only lock,design,bench --out "$out/signoff-e0"
}

f0_function_checks() {
  make b0-sources e0-sources f0-sources &&
    signoff_partial_of signoff/psync_f0.toml "$out/f0.verdict" --only lock,design,bench --out "$out/signoff-f0"
}

g0_function_checks() {
  make b0-sources e0-sources f0-sources g0-sources &&
    signoff_partial_of signoff/psync_g0.toml "$out/g0.verdict" --only lock,design,bench --out "$out/signoff-g0"
}

# G0's netlist comes from the sources step, as B0's does.
g0_early_signoff() {
  signoff_partial_of signoff/psync_g0.toml "$out/g0-early.verdict" --early build/psync_g0/synth/psync.v \
    --out "$out/signoff-g0-early"
}

# G0's bound runs, its own run and the probe of its bench patch both ways
g0_bench_checks() {
  make bench-g0-bind G0_SIM_DIR=$out/sim_g0 && make g0-runs && make g0-tb-probe
}

# E0's gate properties in every bench run, and its RTL with the new gates held open
# against the patched RTL
e0_gate_checks() {
  make bench-e0-bind E0_SIM_DIR=$out/sim_e0 && make e0-open-proof
}

# every chain of the placed netlist shifted, through the clock gates that scan_en opens
e0_scan_shift() {
  make scan-shift NETLIST=build/psync_e0/place.v SCAN_REPORT=build/psync_e0/reports/scan_chains.rpt \
    SIM_DIR=$out/sim_e0_scan
}

f0_scan_shift() {
  make scan-shift NETLIST=build/psync_f0/place.v SCAN_REPORT=build/psync_f0/reports/scan_chains.rpt \
    SIM_DIR=$out/sim_f0_scan DESIGN_JSON=f0/design.json
}

# placed_checks LEVEL: the proof of a later level's placed netlist and its early sign-off
placed_checks() {
  local level=$1
  local upper=${level^^}
  local folder=build/psync_$level
  if [ -f $folder/place.def ]; then
    step $level-equivalence make $level-equiv EQ_${upper}_NETLIST=$folder/place.v EQ_${upper}_JOB=placed
    step $level-early signoff_partial_of signoff/psync_$level.toml "$out/$level-early.verdict" \
      --early $folder/place.def --out "$out/signoff-$level-early"
  else
    cannot_run "no placed $upper layout to check" $level-equivalence $level-early
  fi
}

a0_placed_checks() {
  if [ -f build/psync/place.def ]; then
    step equivalence equivalence
    step early early_signoff
  else
    cannot_run "no placed A0 layout to check" equivalence early
  fi
}

# layouts, 8 threads
# Every placement after C0's goes through C0's stamps, which each make rewrites as it
# checks them, so the layouts stay in this group, one after another.
layout_group() {
  step layout make place
  if [ -f build/psync/place.def ]; then
    step floorplan make check
  else
    cannot_run "no placed A0 layout to check" floorplan
  fi
  step c0-layout make c0-place
  step d0-layout make d0-place
  step e0-layout make e0-place
  if [ -f build/psync_e0/place.def ]; then
    step e0-scan-gates make scan-gate-probe
  else
    cannot_run "no placed E0 layout to check" e0-scan-gates
  fi
  step f0-layout make f0-place
}

# A0 function, 7 threads
function_group() {
  local -x threads=7
  step function function_checks
}

# group NAME FUNCTION: a group leaves a mark when it ends, so one that stopped early shows
group() {
  local -x lane=$1
  echo "group $1 starts at $SECONDS s"
  "$2"
  touch "$out/groups/$1"
  echo "group $1 ends at $SECONDS s"
}

# The rest is shared by the lanes that start as the groups end, longest first. Only the
# layout chain's lanes take the first entries, which read the placed layouts.
work=(
  a0_placed_checks
  "placed_checks e0"
  "placed_checks f0"
  "placed_checks c0"
  "placed_checks d0"
  "step e0-scan e0_scan_shift"
  "step f0-scan f0_scan_shift"
)
placed_entries=${#work[@]}
work+=(
  "step d0 d0_function_checks"
  "step e0 e0_function_checks"
  "step f0 f0_function_checks"
  "step g0 g0_function_checks"
  "step g0-early g0_early_signoff"
  "step g0-bench g0_bench_checks"
  "step b0 b0_function_checks"
  "step b0-early b0_early_signoff"
  "step f0-compare make f0-compare-short"
  "step e0-gates e0_gate_checks"
  "step bind make bench-bind SIM_DIR=$out/sim"
  "step f0-bind make bench-f0-bind F0_SIM_DIR=$out/sim_f0"
  "step b0-bind b0_bound_assertions"
  "step proofs mutant_proofs"
)

# work_lane NAME THREADS FIRST: run every entry of the work list from FIRST on that no other
# lane has taken. A lane takes an entry by creating its folder, which only one lane can do.
work_lane() {
  local -x lane=$1 threads=$2
  local index
  echo "lane $1 starts at $SECONDS s"
  for ((index = $3; index < ${#work[@]}; index++)); do
    mkdir "$out/work/$index" 2> /dev/null || continue
    ${work[index]}
    touch "$out/work/$index/done"
  done
  echo "lane $1 ends at $SECONDS s"
}

# model, cases and the shared sources
step model model_check
step cases cases_current
# The patched sources and B0's netlist are read by several groups. Built once here, they
# are up to date when the groups' makes look at them, and no two makes write them at once.
step sources make -k b0-synth b0-sources e0-sources f0-sources g0-synth g0-sources

# Two chains share the 15 cores. The first holds 8 threads, for the layouts and then for
# two lanes of four. The second holds 7, for A0's function checks and then for one lane,
# in which a sign-off run takes all 7 and any other step its usual 4.
{
  group layouts layout_group
  work_lane 1 4 0 &
  work_lane 2 4 0 &
  wait
} &
{
  group a0-function function_group
  work_lane 3 7 $placed_entries
} &
wait

unfinished=()
for name in layouts a0-function; do
  [ -f "$out/groups/$name" ] || unfinished+=("group $name")
done
for ((index = 0; index < ${#work[@]}; index++)); do
  [ -f "$out/work/$index/done" ] || unfinished+=("${work[index]}")
done

echo
printf '%-16s %-6s %6s %8s  %s\n' step result start seconds lane
for file in "$out"/status/*; do
  read -r result seconds start where < "$file"
  printf '%-16s %-6s %6s %8s  %s\n' "$(basename "$file")" $result $start $seconds $where
done | sort -k 3,3n -k 1,1

failures=($(grep -l '^FAIL' "$out"/status/* 2> /dev/null | xargs -r -n 1 basename))
passed=$(grep -l '^PASS' "$out"/status/* 2> /dev/null | wc -l)
for entry in "${unfinished[@]}"; do
  echo "not finished: $entry"
done
if [ ${#failures[@]} -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, ${#failures[@]} failed${unfinished:+, ${#unfinished[@]} entries not finished}, $SECONDS s"
[ ${#failures[@]} -eq 0 ] && [ ${#unfinished[@]} -eq 0 ]
