#!/usr/bin/env bash
# Landing checks: model, bench, coverage and mutants, layout through placement, equivalence, early sign-off, B0 bench, C0, D0 and E0 placement
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export TERM=${TERM:-xterm}
if [ -z "${HOME:-}" ] || [ ! -w "${HOME}" ]; then
  HOME=$(mktemp -d)
  export HOME
fi

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

# step NAME COMMAND...: run one check, keep its log, count it
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -15 "$out/$name.log" | sed 's/^/    /'
  fi
}

# a partial sign-off run passes only with its own verdict line
signoff_partial() {
  signoff_partial_of signoff/psync.toml "$@"
}

signoff_partial_of() {
  local config=$1 log=$2
  shift 2
  signoff run "$config" "$@" > "$log" 2>&1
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
  signoff_partial "$out/function.verdict" --only lock,design,bench,coverage,mutants --out "$out/signoff-function"
}

layout() {
  make place
}

floorplan_check() {
  make check
}

equivalence() {
  make equiv-final EQ_FINAL=build/psync/place.v EQ_FINAL_JOB=placed
}

early_signoff() {
  signoff_partial "$out/early.verdict" --early build/psync/place.def --out "$out/signoff-early"
}

bound_assertions() {
  make bench-bind
}

mutant_proofs() {
  python3 tests/formal/mutant_proofs.py --out "$out/formal"
}

b0_function_checks() {
  make b0-runs b0-sources &&
    signoff_partial_of signoff/psync_b0.toml "$out/b0.verdict" --only lock,design,bench --out "$out/signoff-b0"
}

b0_early_signoff() {
  make b0-synth &&
    signoff_partial_of signoff/psync_b0.toml "$out/b0-early.verdict" --early build/psync_b0/synth/psync.v \
      --out "$out/signoff-b0-early"
}

b0_bound_assertions() {
  make bench-b0-bind B0_SIM_DIR=build/ci/sim_b0
}

d0_function_checks() {
  make b0-sources &&
    signoff_partial_of signoff/psync_d0.toml "$out/d0.verdict" --only lock,design,bench --out "$out/signoff-d0"
}

e0_function_checks() {
  make b0-sources e0-sources &&
    signoff_partial_of signoff/psync_e0.toml "$out/e0.verdict" --only lock,design,bench --out "$out/signoff-e0"
}

# E0's gate properties in every bench run, and its RTL with the new gates held open
# against the patched RTL
e0_gate_checks() {
  make bench-e0-bind E0_SIM_DIR=build/ci/sim_e0 && make e0-open-proof
}

# every chain of E0's placed netlist shifted, through the clock gates that scan_en opens
e0_scan_shift() {
  make scan-shift NETLIST=build/psync_e0/place.v SCAN_REPORT=build/psync_e0/reports/scan_chains.rpt \
    SIM_DIR=build/ci/sim_e0_scan
}

# placed_level LEVEL: a later level's placement with its region fill, the proof of
# its placed netlist and its early sign-off (c0, d0, e0)
placed_level() {
  local level=$1
  local upper=${level^^}
  local folder=build/psync_$level
  step $level-layout make $level-place
  if [ -f $folder/place.def ]; then
    step $level-equivalence make $level-equiv EQ_${upper}_NETLIST=$folder/place.v EQ_${upper}_JOB=placed
    step $level-early signoff_partial_of signoff/psync_$level.toml "$out/$level-early.verdict" \
      --early $folder/place.def --out "$out/signoff-$level-early"
  else
    for name in $level-equivalence $level-early; do
      failed=$((failed + 1))
      failures+=("$name")
      echo "FAIL $name: no placed $upper layout to check"
    done
  fi
}

step model model_check
step cases cases_current
step function function_checks
step layout layout
if [ -f build/psync/place.def ]; then
  step floorplan floorplan_check
  step equivalence equivalence
  step early early_signoff
else
  for name in floorplan equivalence early; do
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name: no placed layout to check"
  done
fi
step bind bound_assertions
step proofs mutant_proofs
step b0 b0_function_checks
step b0-early b0_early_signoff
step b0-bind b0_bound_assertions
placed_level c0
step d0 d0_function_checks
placed_level d0
step e0 e0_function_checks
step e0-gates e0_gate_checks
placed_level e0
if [ -f build/psync_e0/place.def ]; then
  step e0-scan e0_scan_shift
  step e0-scan-gates make scan-gate-probe
else
  for name in e0-scan e0-scan-gates; do
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name: no placed E0 layout to check"
  done
fi

if [ $failed -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
