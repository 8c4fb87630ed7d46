#!/bin/bash
set -u

# ARGUMENTS
# NAME PATTERN, then the command of the check. The case holds only when the
# check gives its FAIL verdict (exit status 1) with a line matching PATTERN.
name=$1
expected=$2
shift 2
log=build/gatesim/cases/$name.log
mkdir -p build/gatesim/cases

"$@" > "$log" 2>&1
status=$?

if [ $status -eq 0 ]; then
    echo "FAIL $name: the check passed (see $log)"
    exit 1
fi
if [ $status -ne 1 ]; then
    echo "FAIL $name: the check did not run to a verdict, status $status (see $log)"
    exit 1
fi
if ! grep -q -E "$expected" "$log"; then
    echo "FAIL $name: failed without '$expected' (see $log)"
    exit 1
fi
echo "PASS $name: $(grep -m1 -E "$expected" "$log" | cut -c1-160)"
