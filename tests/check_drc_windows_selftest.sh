#!/usr/bin/env bash
# Each case of the DRC window count must end as expected. The cases are
# written afresh into a scratch folder by tests/cases/drc_windows/make_cases.py.
set -u
cd "$(dirname "$0")/.."
python=${PYTHON_EXE:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
"$python" tests/cases/drc_windows/make_cases.py "$work" || { echo "FAIL: the cases could not be written"; exit 1; }
passed=0
failed=0

# expect pass|fail [TEXT] -- RUNS...: the exit status and, for a pass, a line of the output.
expect() {
  local want=$1 text=$2
  shift 2
  local output status
  output=$("$python" checks/drc_windows.py "$@" 2>&1)
  status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ] && grep -qF -- "$text" <<< "$output"; } \
     || { [ "$want" = fail ] && [ $status -ne 0 ] && grep -qF -- "$text" <<< "$output"; }; then
    echo "ok   $want: ${*#$work/}"
    passed=$((passed + 1))
  else
    echo "FAIL $want: $* (exit $status): $output"
    failed=$((failed + 1))
  fi
}

expect pass "union: 4 of 6 windows (66.7%" "$work/good_a" "$work/good_b"
expect pass "good_b: 3 windows, 2 not seen" "$work/good_a" "$work/good_b"
expect pass "union: 2 of 6 windows" "$work/good_a"
expect fail "no window clips" "$work/good_a" "$work/no_clips"
expect fail "no note on its windows" "$work/no_note"
expect fail "but the note says 3 windows" "$work/count_off"
expect fail "but the note says 12" "$work/total_off"
expect fail "2 clips fall in 1 distinct windows" "$work/same_window"
expect fail "no one window along x" "$work/spread"
expect fail "no report.json" "$work/missing"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
