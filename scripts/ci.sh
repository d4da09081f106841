#!/usr/bin/env bash
# Runs every CI check, even after a failure, and closes with the count of passed and failed checks.
set -uo pipefail
cd "$(dirname "$0")/.."

checks=("$@")
passed=0
failed=0
failures=()

for check in "${checks[@]}"; do
  echo "=== $check"
  start=$(date +%s)
  if make --no-print-directory "$check"; then
    passed=$((passed + 1))
    echo "=== $check passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$check")
    echo "=== $check FAILED in $(( $(date +%s) - start )) s"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
