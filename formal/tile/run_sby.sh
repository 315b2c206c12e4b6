#!/usr/bin/env bash
# Proof task runner

set -u

if [ $# -ne 4 ]; then
  echo "usage: run_sby.sh FOLDER FILE.sby TASK PASS|FAIL" >&2
  exit 1
fi

folder=$1
job=$2
task=$3
expected=$4

cd "$folder" || exit 1
name="$(basename "$job" .sby)_$task"
echo "formal: $name, expecting $expected"

# Bound the run, on top of the timeout option of the job itself
start=$(date +%s)
timeout "${FORMAL_TIMEOUT:-900}" sby -f "$job" "$task" > "$name.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))

status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$name.log" | tail -n 1)
echo "formal: $name ended $status after $seconds s (log $folder/$name.log)"

# Only a finished proof or a found counterexample counts, never a time-out
if [ "$expected" = PASS ] && [ "$code" -eq 0 ] && [ "$status" = PASS ]; then
  exit 0
fi
if [ "$expected" = FAIL ] && [ "$code" -eq 2 ] && [ "$status" = FAIL ]; then
  grep -m 3 "Assert failed\|failed assertion\|was asserted in frame" "$name.log" | sed "s/^/formal:   /"
  exit 0
fi
echo "formal: $name FAILED, expected $expected, got ${status:-no status} (exit $code)"
exit 1
