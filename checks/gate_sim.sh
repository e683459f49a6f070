# Sourced by the gate-level checks. Writes WORK/files.f for a netlist: the
# cell models named in CELL_MODELS, the macro and clock gate models, stand-ins
# for cells that have no model, the netlist and a testbench.

# Prints the reason and returns 1 when a source is missing.
gate_sim_sources() {
  local netlist=$1 testbench=$2 work=$3
  local model cell

  if [ -z "${SIMULATOR:-}" ]; then
    echo "SIMULATOR is not set"
    return 1
  fi
  if [ ! -s "$netlist" ]; then
    echo "netlist $netlist is missing or empty"
    return 1
  fi
  if [ -z "${CELL_MODELS:-}" ]; then
    echo "CELL_MODELS is not set"
    return 1
  fi
  for model in $CELL_MODELS; do
    if [ ! -s "$model" ]; then
      echo "cell models $model are missing"
      return 1
    fi
  done
  mkdir -p "$work"

  # CELLS WITHOUT A MODEL
  # Clock gates are left out of the generated models, so each size in the
  # netlist gets a copy of the project's latch model under its own name. Tap
  # and fill cells have no pins and become empty modules.
  local known=$work/known_cells.txt
  local used=$work/used_cells.txt
  local stubs=$work/stub_cells.v
  cat $CELL_MODELS macros/*.sv tb/cells/*.sv | sed -n 's/^ *module \+\([A-Za-z0-9_]\+\).*/\1/p' | sort -u > "$known"
  sed -n 's/^ *\([A-Za-z][A-Za-z0-9_]*\) \+\(\\[^ ]\+\|[A-Za-z_][A-Za-z0-9_$]*\) *(.*/\1/p' "$netlist" \
    | grep -v '^module$' | sort -u > "$used"
  : > "$stubs"
  for cell in $(comm -23 "$used" "$known"); do
    case $cell in
      ICG*)
        sed "s/\bICGx1_ASAP7_75t_L\b/$cell/" tb/cells/ICGx1_ASAP7_75t_L.sv >> "$stubs" ;;
      TAPCELL*|FILLER*|DECAP*)
        printf 'module %s;\nendmodule\n' "$cell" >> "$stubs" ;;
      *)
        echo "no model for cell $cell"
        return 1 ;;
    esac
  done

  { printf '%s\n' $CELL_MODELS macros/*.sv tb/cells/*.sv "$stubs" "$netlist" "$testbench"; } > "$work/files.f"
}

# Prints a setup fault as the check's result and stops the check.
give_up() {
  echo "FAIL setup: $1"
  echo "0 passed, 1 failed"
  exit 1
}

# Runs the testbench listed in WORK/files.f with the plusargs that follow,
# prints its result lines and passes only on a clean exit with no failure.
gate_sim_run() {
  local work=$1 name=$2
  shift 2
  local log=$work/$name.log
  local start status seconds summary
  start=$(date +%s)
  $SIMULATOR -f "$work/files.f" "$@" > "$log" 2>&1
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
}
