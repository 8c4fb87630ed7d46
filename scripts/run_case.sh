#!/bin/bash
set -u
case_file=$1
name=$(basename "$case_file")
name=${name%.*}
expected=$(sed -n 's/^# Expected: //p; s/^Expected: //p' "$case_file" | head -1)
here=$(pwd)
work=build/cases/$name
log=build/cases/$name.log

# A case passes only when its check fails with the message that its
# Expected line names.
if [ -z "$expected" ]; then
    echo "FAIL $name: no Expected line"
    exit 1
fi

# A copy of the project with the partition's build, so that only the stages
# whose inputs the case changes are run again.
rm -rf "$work"
mkdir -p "$work/build"
cp -a Makefile constraints flow scripts rtl tests designs design.json "$work/"
cp -a build/rxeq_part "$work/build/"

case "$case_file" in
    *.patch)
        patch -d "$work" -p1 --quiet < "$case_file" || { echo "FAIL $name: patch does not apply"; exit 1; }
        make -C "$work" ci-flow > "$log" 2>&1
        status=$?
        ;;
    *.sh)
        (cd "$work" && bash "$here/$case_file") > "$log" 2>&1
        status=$?
        ;;
esac

if [ $status -eq 0 ]; then
    echo "FAIL $name: the check passed"
    exit 1
fi
if ! grep -q -E "$expected" "$log"; then
    echo "FAIL $name: failed without '$expected' (see $log)"
    exit 1
fi
echo "PASS $name: $(grep -m1 -E "$expected" "$log" | cut -c1-200)"
rm -rf "$work"
