#!/usr/bin/env bash
# Table of the steps of make signoff; fails if a step failed or left no status.
dir=${STEP_DIR:?STEP_DIR is not set}
failed=0
printf '%-16s %6s %8s\n' step exit seconds
for name in "$@"; do
  if [ ! -f "$dir/$name.status" ]; then
    printf '%-16s %6s %8s\n' "$name" none -
    failed=1
    continue
  fi
  read -r _ status seconds < "$dir/$name.status"
  printf '%-16s %6s %8s\n' "$name" "$status" "$seconds"
  [ "$status" = 0 ] || failed=1
done
if [ $failed -ne 0 ]; then echo "make signoff: FAIL"; else echo "make signoff: PASS"; fi
exit $failed
