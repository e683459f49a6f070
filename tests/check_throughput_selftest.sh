#!/usr/bin/env bash
# checks/throughput.py: passes a log that meets the requirement, reports a
# miss as exit 1, and fails every bad log (a failed run, a missing, repeated,
# unparsed or non-numeric figure, a missing file) with exit 2, also under
# --figures-only.
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/throughput
passed=0
failed=0

expect() {
  local want=$1 label=$2
  shift 2
  local out
  out=$(python3 checks/throughput.py "$@" 2>&1)
  local status=$?
  if [ "$status" = "$want" ]; then
    echo "ok $label: exit $status"
    passed=$((passed + 1))
  else
    echo "FAIL $label: wants exit $want, exit $status"
    printf '%s\n' "$out" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

expect 0 met base=$cases/met.log b=$cases/met.log
expect 0 missed_figures_only --figures-only base=$cases/missed.log
expect 1 missed base=$cases/met.log b=$cases/missed.log
for bad in failed_run missing_figure not_a_number twice unparsed; do
  expect 2 "$bad" base=$cases/met.log b=$cases/$bad.log
  expect 2 "$bad-figures-only" --figures-only b=$cases/$bad.log
done
expect 2 missing_file base=$cases/none.log
expect 2 no_logs

echo "throughput self-test: $passed as expected, $failed not"
[ $failed -eq 0 ]
