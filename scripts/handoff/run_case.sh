#!/bin/bash
set -u
case_file=$1
name=$(basename "$case_file" .sh)
expected=$(sed -n 's/^# Expected: //p' "$case_file" | head -1)
work=$HANDOFF_OUT-cases/$name
log=$HANDOFF_OUT-cases/$name.log

# A case passes only when the read-back fails with the message of its
# Expected line.
if [ -z "$expected" ]; then
    echo "FAIL $name: no Expected line"
    exit 1
fi
if [ ! -f "$HANDOFF_OUT/MANIFEST" ]; then
    echo "FAIL $name: no hand-off in $HANDOFF_OUT"
    exit 1
fi

# The case works on links to the finished hand-off and replaces only the
# file that it spoils.
rm -rf "$work"
mkdir -p "$(dirname "$work")"
cp -rs "$(realpath "$HANDOFF_OUT")" "$work"
rm -rf "$work/check"
HANDOFF_OUT=$work bash "$case_file" > "$log" 2>&1
status=$?

if [ $status -eq 0 ]; then
    echo "FAIL $name: the read-back passed"
    exit 1
fi
if ! grep -q -E "$expected" "$log"; then
    echo "FAIL $name: failed without '$expected' (see $log)"
    exit 1
fi
echo "PASS $name: $(grep -m1 -E "$expected" "$log" | cut -c1-200)"
rm -rf "$work"
