#!/usr/bin/env bash
# usage: run_bench.sh BINARY RUNS_FILE EXTRA_PLUSARGS
set -u
binary=$1
runs=$2
extra=$3
passed=0
failed=0

while read -r run; do
  [ -z "$run" ] && continue
  log=$(mktemp)
  # shellcheck disable=SC2086
  timeout 600 "$binary" $run $extra +period_ns=1 > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  figures=$(grep '^FIGURE' "$log" | tr '\n' ' ')
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "PASS  $run  $figures"
  else
    failed=$((failed + 1))
    echo "FAIL  $run  (exit $status)"
    grep -E 'BENCH FAIL|Error|Assertion' "$log" | head -5
  fi
  rm -f "$log"
done < "$runs"

echo "bench: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
