#!/bin/bash
set -u
case_file=$1
name=$(basename "$case_file" .sh)
expected=$(sed -n 's/^# Expected: //p' "$case_file" | head -1)
work=build/checks/cases/$name
log=build/checks/cases/$name.log

# A case passes only when its check fails with the message of its Expected
# line.
if [ -z "$expected" ]; then
    echo "FAIL $name: no Expected line"
    exit 1
fi
export CHECK_PART_OUT=${CHECK_PART_OUT:-build/signoff/rxeq_part}
export CHECK_TOP_OUT=${CHECK_TOP_OUT:-build/signoff/rxeq_top}
export CHECK_PART_ODB=${CHECK_PART_ODB:-build/rxeq_part/final.odb}
export CHECK_TOP_ODB=${CHECK_TOP_ODB:-build/rxeq_top/final.odb}
rm -rf "$work"
mkdir -p "$work"
WORK=$work bash "$case_file" > "$log" 2>&1
status=$?

if [ $status -eq 0 ]; then
    echo "FAIL $name: the check passed"
    exit 1
fi
if ! grep -q -E "$expected" "$log"; then
    echo "FAIL $name: failed without '$expected' (see $log)"
    exit 1
fi
echo "PASS $name: $(grep -m1 -E "$expected" "$log" | cut -c1-200)"
