#!/usr/bin/env bash
# usage: bench_four_state.sh RUNS_FILE WORK_DIR FILES...
set -u
runs=$1
work=$2
shift 2
mkdir -p "$work"
printf '%s\n' "$@" > "$work/files.f"
passed=0
failed=0

while read -r run; do
  [ -z "$run" ] && continue
  log="$work/$(echo "$run" | tr -c 'a-zA-Z0-9=\n' '_').log"
  # shellcheck disable=SC2086
  timeout 900 poppy sim -f "$work/files.f" --top nbe_tb --threads 4 $run +period_ns=1 > "$log" 2>&1
  status=$?
  last=$(grep -v '^\s*$' "$log" | grep -v '^poppy' | tail -1)
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "PASS  $run  $(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "FAIL  $run  (exit $status) $last"
  fi
done < "$runs"

echo "four-state bench: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
