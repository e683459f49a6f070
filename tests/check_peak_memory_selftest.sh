#!/usr/bin/env bash
# checks/peak_memory.py: the summary passes a good record and fails each bad
# one (below the floor, a failed command, no samples, sample errors, a
# missing figure, a truncated file, a missing file); the run mode passes a
# command's failure through and records a short command's memory.
set -u
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
python3 tests/cases/peak_memory/make_cases.py "$work" || exit 1
passed=0
failed=0

expect() {
  local want=$1 label=$2
  shift 2
  "$@" > "$work/$label.out" 2>&1
  local status=$?
  local verdict=ok
  if [ "$want" = pass ]; then [ $status -eq 0 ] || verdict=FAIL; else [ $status -ne 0 ] || verdict=FAIL; fi
  echo "$verdict $label: wants $want, exit $status"
  if [ $verdict = ok ]; then passed=$((passed + 1)); else sed 's/^/    /' "$work/$label.out"; failed=$((failed + 1)); fi
}

summary() { python3 checks/peak_memory.py --summary "$@" --floor-gb 8; }
expect pass good summary "$work/good.json"
for bad in below_floor failed_command no_samples sample_errors missing_key truncated; do
  expect fail "$bad" summary "$work/good.json" "$work/$bad.json"
done
expect fail missing_file summary "$work/good.json" "$work/none.json"
expect fail failed_run python3 checks/peak_memory.py --out "$work/run_false.json" -- false
expect pass short_run python3 checks/peak_memory.py --out "$work/run_alloc.json" --interval 0.2 -- \
  python3 -c 'import time; x = b"\x01" * (512 * 1024 * 1024); time.sleep(1.5)'
# The short run's record must show at least the 0.5 GB that it held.
expect pass short_run_figure python3 -c "import json,sys; r=json.load(open('$work/run_alloc.json')); sys.exit(0 if r['peak_pss_gb'] >= 0.5 and r['samples'] > 0 else 1)"
expect fail failed_run_summary summary "$work/run_false.json"

echo "peak_memory self-test: $passed as expected, $failed not"
[ $failed -eq 0 ]
