#!/bin/bash
set -u
database=${DATABASE:-build/rxeq_part/final.odb}
export SOURCE_LEF=${SOURCE_LEF:-build/rxeq_part/views/rxeq_part.lef}
work=${WORK:-build/antenna-cases}
tech_lef=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
mkdir -p "$work"

# Each case spoils one pin of a copy of the written LEF. It passes only
# when the read-back fails with the message of its Expected line.
failed=0
for case_file in tests/cases/antenna_pins/*_*.sh; do
    name=$(basename "$case_file" .sh)
    expected=$(sed -n 's/^# Expected: //p' "$case_file" | head -1)
    export CASE_LEF=$work/$name.lef
    log=$work/$name.log
    rm -f "$CASE_LEF"
    if [ -z "$expected" ] || ! bash "$case_file" || ! grep -q ANTENNA "$CASE_LEF" || cmp -s "$SOURCE_LEF" "$CASE_LEF"; then
        echo "FAIL $name: the case made no spoiled LEF"
        failed=1
        continue
    fi
    openroad -python -no_init -no_splash -threads 1 -exit flow/antenna_pins.py --check \
        --database "$database" --tech-lef "$tech_lef" --lef "$CASE_LEF" > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ]; then
        echo "FAIL $name: the read-back passed"
        failed=1
    elif ! grep -q -E "$expected" "$log"; then
        echo "FAIL $name: failed without '$expected' (see $log)"
        failed=1
    else
        echo "PASS $name: $(grep -m1 -E "$expected" "$log")"
    fi
done
exit $failed
