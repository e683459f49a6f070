#!/usr/bin/env bash
# checks/rerouted_nets.py on small DEFs: the split of changed nets, and a
# failure on each unreadable input.
set -u
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
python3 tests/cases/rerouted_nets/make_cases.py "$work" || exit 1
passed=0
failed=0

expect() {
  local want=$1 text=$2
  shift 2
  local output status
  output=$(python3 checks/rerouted_nets.py "$@" 2>&1)
  status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ] && grep -qF -- "$text" <<< "$output"; } \
     || { [ "$want" = fail ] && [ $status -ne 0 ] && grep -qF -- "$text" <<< "$output"; }; then
    echo "ok   $want: $text"
    passed=$((passed + 1))
  else
    echo "FAIL $want: $text (exit $status): $output"
    failed=$((failed + 1))
  fi
}

d=$work
expect pass "wiring changed: 2 nets; listed: 1, of which 1 changed" --before $d/before.def --after $d/after.def --listed $d/listed.txt
expect pass "unlisted b: wiring only" --before $d/before.def --after $d/after.def --listed $d/listed.txt
expect pass "listed nets overlapping: 1 (a)" --before $d/before.def --after $d/after.def --listed $d/listed.txt
expect pass "unlisted c: wiring only; 1 statements before, 1 after, 0 kept" --before $d/before.def --after $d/after_far.def --listed $d/listed.txt
expect pass "listed nets overlapping: 0" --before $d/before.def --after $d/after_far.def --listed $d/listed.txt
expect pass "unlisted c: connections changed" --before $d/before.def --after $d/after_pin.def --listed $d/listed.txt
expect fail "no NETS section" --before $d/no_nets.def --after $d/after.def
expect fail "no END NETS" --before $d/no_end.def --after $d/after.def
expect fail "unexpected line in NETS" --before $d/stray.def --after $d/after.def
expect fail "listed nets not in the later DEF: zz" --before $d/before.def --after $d/after.def --listed $d/listed_unknown.txt
expect fail "no net named" --before $d/before.def --after $d/after.def --listed $d/listed_empty.txt
expect fail "No such file" --before $d/none.def --after $d/after.def

echo "rerouted_nets self-test: $passed as expected, $failed not"
[ $failed -eq 0 ]
