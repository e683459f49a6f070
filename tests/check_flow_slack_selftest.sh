#!/usr/bin/env bash
# Each case must end as expected: a miss fails unless pending lists it.
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/flow_slack
passed=0
failed=0

expect() {
  local want=$1
  shift
  python3 checks/flow_slack.py "$@" >/dev/null 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
    echo "ok   $want: $*"
    passed=$((passed + 1))
  else
    echo "FAIL $want: $* (exit $status)"
    failed=$((failed + 1))
  fi
}

expect fail $cases/negative.txt --pending $cases/empty_pending
expect pass $cases/negative.txt --pending $cases/listed_pending
expect pass $cases/positive.txt --pending $cases/empty_pending
expect fail $cases/no_slack_line.txt --pending $cases/empty_pending
expect fail $cases/missing.txt --pending $cases/empty_pending
expect fail $cases/hold_negative.txt --hold --pending $cases/empty_pending
expect pass $cases/routed_clean.txt --hold --wiring --drc $cases/drc_empty.rpt --pending $cases/empty_pending
expect fail $cases/wiring_faults.txt --hold --wiring --drc $cases/drc_empty.rpt --pending $cases/empty_pending
expect fail $cases/routed_clean.txt --hold --wiring --drc $cases/drc_one.rpt --pending $cases/empty_pending
expect fail $cases/routed_clean.txt --hold --wiring --drc $cases/drc_missing.rpt --pending $cases/empty_pending
expect fail $cases/positive.txt --wiring --pending $cases/empty_pending

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
