#!/bin/bash
set -u

# ARGUMENTS
# OUT BENCH TOP VERDICT, then netlists, headers and -D options for
# iverilog, then -- and the plusargs of the run.
out=$1
bench=$2
top=$3
verdict=$4
shift 4

sources=()
plusargs=()
while [ $# -gt 0 ]; do
    if [ "$1" = "--" ]; then
        shift
        plusargs=("$@")
        break
    fi
    sources+=("$1")
    shift
done

for source in "${sources[@]}"; do
    if [[ "$source" != -* && ! -f "$source" ]]; then
        echo "$verdict FAIL: $source does not exist"
        exit 2
    fi
done

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
library=build/gatesim/lib/sg13g2_stdcell.v
mkdir -p "$out" build/gatesim/lib

# CELL LIBRARY
# The kit's scan flops are replaced by tb/models/sg13g2_scan_flop_delayed.v,
# and Icarus rejects a module defined twice, so those modules are left out
# of a copy of the kit's cell models kept in the build tree.
own=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' tb/models/sg13g2_scan_flop_delayed.v | tr '\n' ' ')
awk -v own="$own" '
    BEGIN { count = split(own, names, " "); for (i = 1; i <= count; i++) skip[names[i]] = 1 }
    /^module / { name = $2; sub(/\(.*/, "", name); drop = (name in skip) }
    !drop { print }
    /^endmodule/ { drop = 0 }
' "$cells/sg13g2_stdcell.v" > "$library.$$" || exit 2
mv "$library.$$" "$library"

# COMPILE
start=$(date +%s)
iverilog -g2012 -gno-specify -DFUNCTIONAL -s "$top" -o "$out/sim.vvp" \
    "${sources[@]}" "$bench" tb/models/sg13g2_scan_flop_delayed.v \
    "$cells/sg13g2_udp.v" "$library" \
    "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/compile.log" 2>&1
status=$?

# Icarus reports every conditional edge path in the kit's specify blocks as
# unsupported, though with -gno-specify it skips them.
grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log"
if [ $status -ne 0 ]; then
    echo "$verdict FAIL: $top did not compile (see $out/compile.log)"
    exit 2
fi

# RUN
vvp -n "$out/sim.vvp" "${plusargs[@]}" > "$out/run.log" 2>&1
status=$?
end=$(date +%s)
grep -v "^VCD info" "$out/run.log"
echo "run time $((end - start)) s"
if [ $status -ne 0 ]; then
    echo "$verdict FAIL: simulation ended with status $status"
    exit 2
fi

# VERDICT
# A FAIL verdict exits with 1 and a check that gave none with 2, so that a
# case can tell a detected fault from a run that broke.
case "$(grep -E "^$verdict (PASS|FAIL)" "$out/run.log" | tail -1)" in
    "$verdict PASS")
        exit 0
        ;;
    "$verdict FAIL"*)
        exit 1
        ;;
esac
echo "$verdict FAIL: no verdict in $out/run.log"
exit 2
