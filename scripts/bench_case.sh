#!/bin/bash
# Runs one bad input of the bench: a patch to the RTL that the bench must
# fail on, with the message that the patch's Expected line names. The Run
# line gives the bench's plusargs. The bench is built in a copy of the
# sources, as make builds it for bench-lag and bench-capture.
set -u
case_file=$1
name=$(basename "$case_file" .patch)
expected=$(sed -n 's/^Expected: //p' "$case_file" | head -1)
run=$(sed -n 's/^Run: //p' "$case_file" | head -1)
work=build/bench_cases/$name
log=build/bench_cases/$name.log

if [ -z "$expected" ] || [ -z "$run" ]; then
    echo "FAIL $name: no Expected or no Run line"
    exit 1
fi

rm -rf "$work"
mkdir -p "$work"
cp -a Makefile flow scripts constraints rtl tb designs design.json "$work/"
if ! patch -d "$work" -p1 --quiet < "$case_file"; then
    echo "FAIL $name: patch does not apply"
    exit 1
fi
if ! make -C "$work" build/bench_lag/obj/bench > "$log" 2>&1; then
    echo "FAIL $name: the bench does not build (see $log and $work/build/bench_lag/build.log)"
    exit 1
fi

# The bench reads its cases from tests/cases of the project.
# shellcheck disable=SC2086
"$work/build/bench_lag/obj/bench" $run +period_ns=8.695 >> "$log" 2>&1
if grep -v "^- " "$log" | tail -1 | grep -qx "BENCH PASS"; then
    echo "FAIL $name: the bench passed"
    exit 1
fi
if ! grep -q -E "$expected" "$log"; then
    echo "FAIL $name: the bench failed without '$expected' (see $log)"
    exit 1
fi
echo "PASS $name: $(grep -m1 -E "$expected" "$log" | cut -c1-200)"
rm -rf "$work"
