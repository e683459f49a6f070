#!/usr/bin/env bash
# Usage: checks/scan_shift.sh [NETLIST] [CHAIN_LIST] [WORK_DIR]
# SIMULATOR and CELL_MODELS come from the make include in tools/.
set -u
cd "$(dirname "$0")/.."
source checks/gate_sim.sh

netlist=${1:-build/flow/6_final.v}
chain_list=${2:-build/flow/scan_chains.txt}
work=${3:-build/checks/scan_shift}

# CHAIN LIST
# One line a chain: name, scan_in[K], scan_out[J], then the flops from
# scan_in to scan_out.
[ -s "$chain_list" ] || give_up "chain list $chain_list is missing or empty"
chain_args=$(awk '
  NF < 4 || $2 !~ /^scan_in\[[0-9]+\]$/ || $3 !~ /^scan_out\[[0-9]+\]$/ { bad = NR; exit }
  {
    gsub(/[^0-9]/, "", $2)
    gsub(/[^0-9]/, "", $3)
    printf "+chain%d=%d,%d,%d\n", count++, $2, $3, NF - 3
  }
  END {
    if (bad) { print "line " bad; exit 1 }
    printf "+chains=%d\n", count
  }' "$chain_list") || give_up "chain list $chain_list cannot be read at $(tail -n 1 <<< "$chain_args")"

message=$(gate_sim_sources "$netlist" checks/scan_shift_tb.sv "$work") || give_up "$message"

# RUN
gate_sim_run "$work" scan_shift $chain_args
