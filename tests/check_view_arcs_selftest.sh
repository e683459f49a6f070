#!/usr/bin/env bash
# The view arc check must pass on the views as built and fail on each damaged
# copy. It reads the mlb views and the block figures of make views-check-mlb.
set -u
cd "$(dirname "$0")/.."
views=${1:-build/views/mlb}
work=build/views/selftest
ports='word_in0_valid word_out0_valid gate_in3_valid gate_out3_valid[0] reg_wdata[0] reg_ack'
passed=0
failed=0

for corner in SS TT FF; do
  for file in "$views/mlb_$corner.lib" "$views/check/mlb_$corner.arcs"; do
    [ -s "$file" ] || { echo "FAIL setup: $file is missing, run make views-mlb views-check-mlb first"; exit 1; }
  done
done
rm -rf "$work"
mkdir -p "$work/good/check"
for corner in SS TT FF; do
  cp "$views/mlb_$corner.lib" "$work/good/" && cp "$views/check/mlb_$corner.arcs" "$work/good/check/" || exit 1
done

# A case starts as a linked copy of the good views. Damaged files are written
# anew, so the links never carry a change back.
copy_case() {
  rm -rf "$work/$1"
  cp -rl "$work/good" "$work/$1"
}

# damage FILE PYTHON: the Python lines turn 'text' into the damaged text.
damage() {
  local file=$1 code=$2
  python3 - "$file" "$code" <<'EOF' || { echo "FAIL could not damage $1"; failed=$((failed + 1)); }
import re, sys
path, code = sys.argv[1], sys.argv[2]
text = open(path).read()

def group(text, head, start=0):
    """Start and end of the first group that opens with head after start."""
    begin = text.index(head, start)
    depth = 0
    for position in range(text.index("{", begin), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return begin, position + 1
    raise ValueError(head)

def timing(text, pin, timing_type):
    begin, end = group(text, 'pin("%s")' % pin)
    position = text.index("timing_type : %s;" % timing_type, begin, end)
    section = text.rindex("timing()", begin, position)
    return group(text, "timing()", section)

original = text
exec(code)
if text == original:
    sys.exit("nothing changed")
import os
os.remove(path)
open(path, "w").write(text)
EOF
}

# expect pass|fail LINE CASE: LINE must appear in the check's output.
expect() {
  local want=$1 line=$2 name=$3
  python3 checks/view_arcs.py --views "$work/$name" --name mlb --ports "$ports" > "$work/$name.out" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; } \
     && grep -qF "$line" "$work/$name.out"; then
    echo "ok   $want: $name ($line)"
    passed=$((passed + 1))
  else
    echo "FAIL $want: $name (exit $status, no '$line')"
    grep -v ' pass$' "$work/$name.out" | tail -n 5 | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# DAMAGED COPIES
copy_case setup_changed
damage "$work/setup_changed/mlb_SS.lib" '
begin, end = timing(text, "word_in0_valid", "setup_rising")
values = text.index("values(\"", begin) + len("values(\"")
first = re.match(r"-?[\d.]+", text[values:]).group(0)
text = text[:values] + "%.2f" % (float(first) + 10) + text[values + len(first):]'

copy_case pin_removed
damage "$work/pin_removed/mlb_FF.lib" '
begin, end = group(text, "pin(\"reg_ack\")")
text = text[:begin] + text[end:]'

copy_case hold_removed
damage "$work/hold_removed/mlb_TT.lib" '
begin, end = timing(text, "gate_in3_valid", "hold_rising")
text = text[:begin] + text[end:]'

copy_case slow_as_fast
rm "$work/slow_as_fast/mlb_FF.lib"
cp "$work/good/mlb_SS.lib" "$work/slow_as_fast/mlb_FF.lib"

copy_case driving_cell
damage "$work/driving_cell/check/mlb_SS.arcs" '
text = re.sub(r"^clock core_clk \S+$", "clock core_clk 24.80", text, flags=re.M)'

copy_case figure_removed
damage "$work/figure_removed/check/mlb_TT.arcs" '
text = re.sub(r"^arc reg_ack reg_clk early fall .*\n", "", text, flags=re.M)'

copy_case figures_missing
rm "$work/figures_missing/check/mlb_FF.arcs"

copy_case view_missing
rm "$work/view_missing/mlb_TT.lib"

expect pass "view arcs: PASS" good
expect fail "FAIL SS: word_in0_valid setup rise differs by +10.00 ps" setup_changed
expect fail "FAIL FF: reg_ack late rise: pin missing from the view" pin_removed
expect fail "FAIL TT: gate_in3_valid hold rise: 0 hold_rising sections" hold_removed
expect fail "FAIL FF: word_in0_valid setup rise differs" slow_as_fast
expect fail "FAIL SS: core_clk reaches its port 24.80 ps late" driving_cell
expect fail "FAIL TT: no block figure for reg_ack early fall" figure_removed
expect fail "FAIL FF: $work/figures_missing/check/mlb_FF.arcs is missing" figures_missing
expect fail "FAIL TT: $work/view_missing/mlb_TT.lib is missing" view_missing

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
