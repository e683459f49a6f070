#!/usr/bin/env bash
# The scan shift check must pass on the routed netlist and fail on each broken
# copy. SIMULATOR and CELL_MODELS come from the make include in tools/.
set -u
cd "$(dirname "$0")/.."
netlist=${1:-build/flow/6_final.v}
chain_list=${2:-build/flow/scan_chains.txt}
work=build/checks/scan_shift_selftest
mkdir -p "$work"
passed=0
failed=0

# Both inputs are copied first, because the flow may rewrite them meanwhile.
cp "$netlist" "$work/good.v" && cp "$chain_list" "$work/chains.txt" || exit 1

# expect pass|fail LINE NETLIST CHAIN_LIST: LINE must appear in the output.
expect() {
  local want=$1 line=$2 case_netlist=$3 case_chains=$4
  local name
  name=$(basename "$case_netlist" .v)-$(basename "$case_chains" .txt)
  bash checks/scan_shift.sh "$case_netlist" "$case_chains" "$work/$name" > "$work/$name.out" 2>&1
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
  python3 tests/break_netlist.py "$work/good.v" "$work/$name.v" --chains "$work/chains.txt" "$@" \
    || { echo "FAIL could not write $name.v"; failed=$((failed + 1)); }
}
break_netlist skip --skip 5 100
break_netlist cut --cut 9 500
break_netlist cross --cross 2 3
break_netlist last --cut 15 90

expect pass "16 passed, 0 failed" "$work/good.v" "$work/chains.txt"
expect fail "FAIL chain5:" "$work/skip.v" "$work/chains.txt"
expect fail "FAIL chain9:" "$work/cut.v" "$work/chains.txt"
expect fail "FAIL chain3:" "$work/cross.v" "$work/chains.txt"
expect fail "FAIL chain15:" "$work/last.v" "$work/chains.txt"
expect fail "FAIL setup: netlist" "$work/missing.v" "$work/chains.txt"
expect fail "FAIL setup: chain list" "$work/good.v" "$work/missing.txt"
expect fail "FAIL setup: chain list" "$work/good.v" tests/cases/scan_shift/port_missing.txt

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
