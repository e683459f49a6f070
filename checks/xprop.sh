#!/usr/bin/env bash
# Usage: checks/xprop.sh [NETLIST] [WORK_DIR]
# SIMULATOR and CELL_MODELS come from the make include in tools/.
set -u
cd "$(dirname "$0")/.."
source checks/gate_sim.sh

netlist=${1:-build/flow/1_synth.v}
work=${2:-build/checks/xprop}

give_up() {
  echo "FAIL setup: $1"
  echo "0 passed, 1 failed"
  exit 1
}

message=$(gate_sim_sources "$netlist" checks/xprop_tb.sv "$work") || give_up "$message"

# RUN
log=$work/xprop.log
start=$(date +%s)
$SIMULATOR -f "$work/files.f" ${XPROP_ARGS:-} > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^(PASS|FAIL) ' "$log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
if [ -z "$summary" ]; then
  tail -n 5 "$log" | sed 's/^/    /'
  give_up "the simulation ended without a result (exit $status, log $log)"
fi
echo "$summary (${seconds} s, log $log)" >&2
echo "$summary"
[ $status -eq 0 ] && [[ $summary == *" 0 failed" ]]
