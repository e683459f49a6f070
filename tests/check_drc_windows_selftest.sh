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

# expect pass|fail TEXT ARGUMENTS...: the exit status and a line of the output.
expect() {
  local want=$1 text=$2
  shift 2
  local output status
  output=$("$python" checks/drc_windows.py "$@" 2>&1)
  status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ] && grep -qF -- "$text" <<< "$output"; } \
     || { [ "$want" = fail ] && [ $status -ne 0 ] && grep -qF -- "$text" <<< "$output"; }; then
    echo "ok   $want: ${*//$work\//}"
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

# RECORD
runs=$work/record
record=$work/runs/drc/mlb.csv
gds=$runs/mlb.gds
layout=(--gds "$gds" --def "$runs/mlb.def")
expect pass "holds 2 rows, 2 of them" "$runs/mlb" "$runs/drc_mlb_seed1" --record "$record" "${layout[@]}"
expect pass "seed 4, 1 windows, new row" "$runs/drc_mlb_seed4" --record "$record" "${layout[@]}"
expect pass "seed 1, 3 windows, replaces its row" "$runs/drc_mlb_seed1" --record "$record" "${layout[@]}"
expect pass "holds 3 rows, 3 of them" "$runs/drc_mlb_seed1" --record "$record" "${layout[@]}"
expect pass "seed 5, 1 windows, new row" "$runs/drc_mlb_seed5" --record "$work/touched.csv" "${layout[@]}"
cp "$record" "$work/kept.csv"
expect fail "seed undecided" "$runs/odd_run" --record "$record" "${layout[@]}"
expect fail "gives seed 2, but report.json gives 7" "$runs/drc_mlb_seed2" --record "$record" "${layout[@]}"
expect fail "report.json names a GDS of sha256 abababababab" "$runs/drc_mlb_seed3" --record "$record" "${layout[@]}"
expect fail "report.json names a DEF of sha256 abababababab" "$runs/drc_mlb_seed8" --record "$record" "${layout[@]}"
expect fail "report.json lists no inputs" "$runs/drc_mlb_seed9" --record "$record" "${layout[@]}"
expect fail "report.json names no DEF among its inputs" "$runs/drc_mlb_seed10" --record "$record" "${layout[@]}"
expect fail "report.json names a GDS of sha256" "$runs/mlb" --record "$record" --gds "$runs/later.gds" \
  --def "$runs/mlb.def"
expect fail "names the layout other, but report.json is of mlb" "$runs/drc_other_seed5" --record "$record" "${layout[@]}"
expect fail "no note on its windows" "$runs/drc_mlb_seed4" "$runs/drc_mlb_seed6" --record "$record" "${layout[@]}"
expect fail "with 4 windows differs from the record's rows of this layout" "$runs/drc_mlb_seed7" --record "$record" \
  "${layout[@]}"
expect fail "not a SHA-256 digest" "$runs/mlb" --record "$work/corrupt_hash.csv" "${layout[@]}"
expect fail "the columns are not def_sha256,gds_digest," "$runs/mlb" --record "$work/old_columns.csv" "${layout[@]}"
expect fail "cannot read the GDS" "$runs/mlb" --record "$record" --gds "$runs/missing.gds" --def "$runs/mlb.def"
expect fail "cannot read the DEF" "$runs/mlb" --record "$record" --gds "$gds" --def "$runs/missing.def"
expect fail "cannot read the GDS $runs/mlb.def: the stream does not start with a HEADER record" "$runs/mlb" \
  --record "$record" --gds "$runs/mlb.def" --def "$runs/mlb.def"
expect fail "--record needs at least one run folder" --record "$record" "${layout[@]}"
expect fail "--record takes run folders, --gds and --def only" "$runs/mlb" --record "$record" --gds "$gds"
if cmp -s "$record" "$work/kept.csv"; then
  echo "ok   pass: the failed runs left the record as it was"
  passed=$((passed + 1))
else
  echo "FAIL pass: a failed run changed the record"
  failed=$((failed + 1))
fi

# COUNT FROM A RECORD
count() { expect "$1" "$2" --from-record "$3" --gds "${5:-$gds}" --def "${4:-$runs/mlb.def}" "${@:6}"; }
count pass "seed 1: 3 windows, 2 not seen in the rows before" "$record"
count pass "union: 4 of 6 windows (66.7% of the die 30 x 20 um) over 3 runs" "$record"
count pass "wiring: 23.0 of 46.0 um of routed signal wiring lies in windows seen (50.0%)" "$record"
count pass "(after a via): 0.0 of 2.0 um" "$record"
count pass "unseen: 2 windows with 23.0 um of wiring (50.0%), longest first:" "$record"
count pass "  1,0 18.0 um" "$record"
count pass "  0,1 5.0 um" "$record" "$runs/mlb.def" "$gds" --list
count pass "focus: 1 of 2 windows of $work/focus.txt seen, unseen 1,0" "$record" "$runs/mlb.def" "$gds" \
  --focus "$work/focus.txt"
count pass "union: 4 of 6 windows (66.7% of the die 30 x 20 um) over 3 runs" "$record" "$runs/mlb.def" \
  "$runs/later.gds"
count pass "left out: 2 rows of other layouts, not counted (def abababababab gds abababababab: 1, def abababababab" \
  "$work/other_hash.csv"
count pass "union: 2 of 6 windows" "$work/other_hash.csv"
count pass "union: 2 of 6 windows" "$work/die_near.csv" "$runs/die_near.def"
count fail "has no row for" "$work/no_row.csv"
count fail "has no row for $runs/mlb.def and $runs/moved.gds" "$record" "$runs/mlb.def" "$runs/moved.gds"
count fail "has no row for $runs/die_near.def" "$record" "$runs/die_near.def"
count fail "die 29.95 x 20 um differs from the DEF's DIEAREA 30 x 20 um" "$work/die_off_record.csv"
count fail "die 30 x 20 um differs from the DEF's DIEAREA 30.05 x 20 um" "$work/die_off.csv" "$runs/die_off.def"
count fail "line 1: not the record's note" "$work/corrupt_note.csv"
count fail "line 2: the columns are not def_sha256,gds_digest," "$work/old_columns.csv"
count fail "2 distinct windows of 2 listed, but 3 checked" "$work/corrupt_count.csv"
count fail "a window lies outside the die's 3 x 2" "$work/corrupt_range.csv"
count fail "line 3: 7 fields, not 8" "$work/corrupt_fields.csv"
count fail "two rows for seed 0" "$work/corrupt_twice.csv"
count fail "cannot read the record" "$work/missing.csv"
count fail "unparsable.def line 15: coordinate '18abc' is not a number" "$work/unparsable.csv" "$runs/unparsable.def"
count fail "unclosed.def line 11: a point does not close" "$work/unclosed.csv" "$runs/unclosed.def"
count fail "NETS declares 5 nets, but 4 were read" "$work/nets_count.csv" "$runs/nets_count.def"
count fail "the NETS section has no END NETS" "$work/no_end.csv" "$runs/no_end.def"
count fail "the NETS section holds no routed wire" "$work/unrouted.csv" "$runs/unrouted.def"
count fail "cannot read the DEF" "$record" "$runs/missing.def"
count fail "cannot read the GDS" "$record" "$runs/mlb.def" "$runs/missing.gds"

# WIRING SHARE BY HAND
hand=$work/hand
hand_layout=(--gds "$hand/mlb.gds" --def "$hand/mlb.def")
expect pass "seed 3, 1 windows, new row" "$hand/drc_mlb_seed3" --record "$work/hand.csv" "${hand_layout[@]}"
expect pass "wiring: 7.0 of 15.0 um of routed signal wiring lies in windows seen (46.7%)" \
  --from-record "$work/hand.csv" "${hand_layout[@]}"
expect pass "unseen: 3 windows with 8.0 um of wiring (53.3%), longest first:" \
  --from-record "$work/hand.csv" "${hand_layout[@]}"
expect pass "  1,0 8.0 um" --from-record "$work/hand.csv" "${hand_layout[@]}"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
