#!/usr/bin/env bash
# Proves the gated pose registers against the ungated ones and reaches the covered cases; exits non-zero otherwise.
set -uo pipefail
cd "$(dirname "$0")"
out=../../build/formal
mkdir -p "$out"

failed=0
for task in prove cover; do
  timeout 1800 sby -f -d "$out/pose_$task" pose.sby "$task" > "$out/pose_$task.log" 2>&1
  status=$?
  grep 'summary:' "$out/pose_$task.log" | sed 's/^.*summary: /    /'
  if [ $status -ne 0 ] || ! grep -q 'DONE (PASS' "$out/pose_$task.log"; then
    echo "FAIL pose $task (exit $status), see $out/pose_$task.log"
    failed=1
  else
    echo "PASS pose $task"
  fi
done

exit $failed
