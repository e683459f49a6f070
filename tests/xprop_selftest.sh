#!/usr/bin/env bash
# The four-state check must pass on the synthesized netlist and fail on each
# broken copy. SIMULATOR and CELL_MODELS come from the make include in tools/.
set -u
cd "$(dirname "$0")/.."
netlist=${1:-build/flow/1_synth.v}
work=build/checks/xprop_selftest
mkdir -p "$work"
passed=0
failed=0

cp "$netlist" "$work/good.v" || exit 1

# expect pass|fail LINE NETLIST: LINE must appear in the output.
expect() {
  local want=$1 line=$2 case_netlist=$3
  local name
  name=$(basename "$case_netlist" .v)
  bash checks/xprop.sh "$case_netlist" "$work/$name" > "$work/$name.out" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; } \
     && grep -q "^$line" "$work/$name.out"; then
    echo "ok   $want: $name ($line)"
    passed=$((passed + 1))
  else
    echo "FAIL $want: $name (exit $status, no '$line')"
    sed 's/^/    /' "$work/$name.out" | grep -v '^    PASS' | tail -n 5
    failed=$((failed + 1))
  fi
}

# BROKEN COPIES
break_netlist() {
  local name=$1
  shift
  python3 tests/break_netlist.py "$work/good.v" "$work/$name.v" "$@" \
    || { echo "FAIL could not write $name.v"; failed=$((failed + 1)); }
}
break_netlist idle_unreset --hold seq_idle
break_netlist ack_floating --float reg_ack

expect pass "26 passed, 0 failed" "$work/good.v"
expect fail "FAIL seq_idle:" "$work/idle_unreset.v"
expect fail "FAIL reg_ack:" "$work/ack_floating.v"
expect fail "FAIL setup: netlist" "$work/missing.v"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
