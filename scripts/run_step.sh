#!/usr/bin/env bash
# One step of make signoff: its log and exit status are kept, and the next step runs anyway.
set -o pipefail

name=$1
shift
dir=${STEP_DIR:?STEP_DIR is not set}
mkdir -p "$dir"
rm -f "$dir/$name.status"

start=$(date +%s)
"$@" > "$dir/$name.log" 2>&1
status=$?
echo "$name $status $(( $(date +%s) - start ))" > "$dir/$name.status"
tail -n 3 "$dir/$name.log"
echo "step $name: exit $status after $(( $(date +%s) - start )) s"
