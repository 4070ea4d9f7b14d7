#!/bin/bash
# Runs every CI step, keeps going after a failure, and ends with the pass and fail counts
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

step model-test make model-test
step check-cases make check-cases
step bench make bench
step mutants make mutants
step coverage make coverage
step fourstate make fourstate
step flow make place
step floorplan-check make flow-check
step early make early

echo
if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
