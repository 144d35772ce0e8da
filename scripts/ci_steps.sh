#!/bin/bash
# ============================================================================
# ci_steps.sh   Runs the CI steps and counts the results
# ============================================================================
# Every step runs even after a failure, so one landing shows every miss.

set -u
passed=0
failed=0
failures=()
log_dir=build/ci
mkdir -p "$log_dir"

for step in "$@"; do
  echo "=== $step"
  start=$(date +%s)
  if make --no-print-directory "$step" > "$log_dir/$step.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $step ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$step")
    echo "FAIL $step ($(( $(date +%s) - start )) s), last lines of $log_dir/$step.log:"
    tail -n 30 "$log_dir/$step.log"
  fi
done

[ ${#failures[@]} -gt 0 ] && echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
