#!/usr/bin/env bash
# Landing checks: model, bench, coverage and mutants, layout through placement, equivalence, early sign-off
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
  local log=$1
  shift
  signoff run signoff/psync.toml "$@" > "$log" 2>&1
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
  make equiv-scan EQ_NETLIST=build/psync/place.v
}

early_signoff() {
  signoff_partial "$out/early.verdict" --early build/psync/place.def --out "$out/signoff-early"
}

bound_assertions() {
  make bench-bind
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

if [ $failed -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
