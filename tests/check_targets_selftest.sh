#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases
good=$cases/good
checks="utilization outline macros keepouts pins layers cells vt scan chains"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# A case holds only what differs from the good case. DEF parts of the same
# name replace the good ones, and an empty part drops that section.
pick() {
  if [ -f "$1/$2" ]; then echo "$1/$2"; else echo "$good/$2"; fi
}

assemble() {
  local case=$1 kind=$2
  local parts
  parts=$( { ls "$good/$kind"; [ -d "$case/$kind" ] && ls "$case/$kind"; } | sort -u)
  for part in $parts; do
    cat "$(pick "$case" "$kind/$part")"
  done
}

# An 'expect' line names a check and the verdict it must give (FAIL, SKIP or
# ABSENT). Every check not named must pass.
expected() {
  local case=$1 check=$2
  local verdict=PASS
  if [ -f "$case/expect" ]; then
    verdict=$(awk -v check="$check" '$1 == check {print $2}' "$case/expect")
  fi
  echo "${verdict:-PASS}"
}

passed=0
failed=0
for case in "$good" $(ls -d "$cases"/*/ | grep -v '/good/$'); do
  case=${case%/}
  name=$(basename "$case")
  assemble "$case" floorplan > "$work/floorplan.def"
  assemble "$case" placed > "$work/placed.def"
  options=()
  if [ -f "$case/options" ]; then
    read -r -a options < "$case/options"
  fi

  output=$(python3 "$root/checks/targets.py" \
    --def "$work/placed.def" --floorplan-def "$work/floorplan.def" \
    --lef "$(pick "$case" tech.lef)" "$(pick "$case" cells.lef)" "$(pick "$case" macros.lef)" \
    --config "$(pick "$case" config.mk)" --pkg "$(pick "$case" mlb_pkg.sv)" \
    --planned-cells 28 "${options[@]}" 2>&1)
  status=$?

  problems=()
  any_fail=0
  for check in $checks; do
    want=$(expected "$case" "$check")
    got=$(printf '%s\n' "$output" | awk -v check="$check:" '$2 == check {print $1}')
    [ "$want" = FAIL ] && any_fail=1
    if [ "$want" = ABSENT ]; then
      [ -n "$got" ] && problems+=("$check ran")
    elif [ "$got" != "$want" ]; then
      problems+=("$check gave '${got:-nothing}', expected $want")
    fi
  done
  if [ "$any_fail" = 1 ] && [ "$status" = 0 ]; then
    problems+=("exit status 0 with a failing check")
  elif [ "$any_fail" = 0 ] && [ "$status" != 0 ]; then
    problems+=("exit status $status without a failing check")
  fi
  if ! printf '%s\n' "$output" | tail -n 1 | grep -Eq '^[0-9]+ passed, [0-9]+ failed, [0-9]+ skipped$'; then
    problems+=("no closing line")
  fi

  if [ ${#problems[@]} -eq 0 ]; then
    echo "ok   $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: ${problems[*]}"
    printf '%s\n' "$output" | sed 's/^/     | /'
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
