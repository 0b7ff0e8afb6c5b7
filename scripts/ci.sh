#!/usr/bin/env bash
# Runs each CI step in turn, keeps going after a failure, and fails at the end if any step failed.
set -u
passed=0
failed=0
failures=()
mkdir -p build/ci

for step in "$@"; do
  log="build/ci/${step}.log"
  start=$(date +%s)
  if make --no-print-directory "$step" > "$log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures+=("$step")
  fi
  seconds=$(( $(date +%s) - start ))
  echo "$result  $step  (${seconds} s)"
  if [ "$result" = FAIL ]; then
    tail -25 "$log" | sed 's/^/    /'
  fi
done

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
