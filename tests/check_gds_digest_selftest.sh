#!/usr/bin/env bash
# Each case of the GDS digest must end as expected. The layouts are written
# afresh into a scratch folder by tests/cases/gds_digest/make_cases.py.
set -u
cd "$(dirname "$0")/.."
python=${PYTHON_EXE:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
"$python" tests/cases/gds_digest/make_cases.py "$work" || { echo "FAIL: the cases could not be written"; exit 1; }
passed=0
failed=0

result() {
  if [ "$1" -eq 0 ]; then
    echo "ok   $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2"
    failed=$((failed + 1))
  fi
}

# digest NAME: prints "sha256 digest" of one case, or nothing if it failed.
digest() {
  "$python" checks/gds_digest.py "$work/$1.gds" | awk '{ print $1, $2 }'
}

# expect_fail NAME TEXT: a non-zero exit and a FAIL line with TEXT.
expect_fail() {
  local output status
  output=$("$python" checks/gds_digest.py "$work/$1.gds" 2>&1)
  status=$?
  [ $status -ne 0 ] && grep -q "^FAIL gds_digest: .*$1.gds: .*$2" <<< "$output"
  result $? "fail: $1 (${output//$work\//})"
}

# SAME LAYOUT, OTHER DATE
read -r first_sha first_digest <<< "$(digest first)"
read -r second_sha second_digest <<< "$(digest second)"
read -r moved_sha moved_digest <<< "$(digest moved)"
[ -n "$first_sha" ] && [ -n "$second_sha" ] && [ "$first_sha" != "$second_sha" ]
result $? "pass: two writes differ in SHA-256 (${first_sha:0:12}, ${second_sha:0:12})"
[ -n "$first_digest" ] && [ "$first_digest" = "$second_digest" ]
result $? "pass: two writes share the digest ${first_digest:0:12}"
[ -n "$moved_digest" ] && [ "$moved_digest" != "$first_digest" ]
result $? "pass: a wire moved by 1 nm changes the digest (${moved_digest:0:12})"
[ "$first_sha" = "$(sha256sum "$work/first.gds" | cut -d' ' -f1)" ]
result $? "pass: the SHA-256 is the file's"
lines=$("$python" checks/gds_digest.py "$work/first.gds" "$work/second.gds" | wc -l)
[ "$lines" -eq 2 ]
result $? "pass: one line a file ($lines)"
"$python" checks/gds_digest.py "$work/padded.gds" > /dev/null
result $? "pass: zero padding after ENDLIB"
"$python" -c "import sys; sys.path.insert(0, 'checks'); from gds_digest import gds_digest; \
print(gds_digest(sys.argv[1])[1])" "$work/first.gds" | grep -qx "$first_digest"
result $? "pass: gds_digest() gives the digest of the command line"
"$python" -c "import sys; sys.path.insert(0, 'checks'); import gds_digest; gds_digest.BLOCK = 7; \
print(gds_digest.gds_digest(sys.argv[1])[1])" "$work/padded.gds" | grep -qx "$("$python" checks/gds_digest.py "$work/padded.gds" | cut -d' ' -f2)"
result $? "pass: records split across reads of 7 bytes give the same digest"

# DAMAGED STREAMS
expect_fail truncated "truncated"
expect_fail no_endlib "without ENDLIB"
expect_fail odd_length "has the length 29"
expect_fail trailing "data after ENDLIB"
expect_fail text "does not start with a HEADER"
expect_fail missing "cannot read it"
"$python" checks/gds_digest.py "$work/first.gds" "$work/missing.gds" > /dev/null
[ $? -ne 0 ]
result $? "fail: one good and one missing file exit non-zero"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
