#!/bin/bash
# Run one flow stage with its log and run time
# Prints the stage's progress lines and every error, keeps the whole output in
# the log, and adds the run time to the table beside it.
set -uo pipefail
stage=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"
echo "== $stage: started at $(date +%T)"
start=$(date +%s)
"$@" > "$log" 2>&1 &
tool=$!
tail -n +1 --pid=$tool -f "$log" | grep --line-buffered -E \
  '^(synth|floorplan|pins|pdn|scan|place|cts|repair|grt|route|eco|clear|finish|views|constraints|supply|reports|cells):|^(worst slack|tns)|ERROR|^Error' || true
wait $tool
status=$?
seconds=$(( $(date +%s) - start ))
printf '%-16s %6d s  exit %d\n' "$stage" "$seconds" "$status" >> "$(dirname "$log")/run_times.txt"
if [ $status -ne 0 ]; then
  echo "== $stage: FAILED after $seconds s (exit $status), see $log"
  exit $status
fi
echo "== $stage: done in $seconds s"
