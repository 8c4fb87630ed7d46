#!/bin/bash
set -u
name=$1
shift

# A missing or empty report means its session could not run, which fails.
failed=0
for report in "$@"; do
    if [ ! -s "$report" ]; then
        echo "FAIL $name: $report is missing, so its session did not finish"
        failed=1
        continue
    fi
    if ! grep -E '^(PASS|FAIL) ' "$report"; then
        echo "FAIL $name: $report holds no result"
        failed=1
    fi
    if grep -q '^FAIL ' "$report"; then
        failed=1
    fi
done

if [ $failed -eq 0 ]; then
    echo "$name: PASS"
else
    echo "$name: FAIL"
fi
exit $failed
