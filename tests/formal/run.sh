#!/usr/bin/env bash
# Runs the formal proofs and cover runs of the fill and the pose registers; exits non-zero if any fails.
set -uo pipefail
cd "$(dirname "$0")"
out=../../build/formal
mkdir -p "$out"

failed=0
for config in fill pose; do
  for task in prove cover; do
    timeout 1800 sby -f -d "$out/${config}_$task" "$config.sby" "$task" > "$out/${config}_$task.log" 2>&1
    status=$?
    grep 'summary:' "$out/${config}_$task.log" | sed 's/^.*summary: /    /'
    if [ $status -ne 0 ] || ! grep -q 'DONE (PASS' "$out/${config}_$task.log"; then
      echo "FAIL $config $task (exit $status), see $out/${config}_$task.log"
      failed=1
    else
      echo "PASS $config $task"
    fi
  done
done

exit $failed
