#!/usr/bin/env bash
# Usage: checks/xprop.sh [NETLIST] [WORK_DIR]
# SIMULATOR and CELL_MODELS come from the make include in tools/.
set -u
cd "$(dirname "$0")/.."
source checks/gate_sim.sh

netlist=${1:-build/flow/1_synth.v}
work=${2:-build/checks/xprop}

message=$(gate_sim_sources "$netlist" checks/xprop_tb.sv "$work") || give_up "$message"

# RUN
gate_sim_run "$work" xprop ${XPROP_ARGS:-}
