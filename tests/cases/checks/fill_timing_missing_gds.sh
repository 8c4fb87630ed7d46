# Expected: FILL TIMING FAIL: .*missing.gds is missing
make LEVEL=rxeq_part fill-timing FILL_TIMING_GDS=$WORK/missing.gds FILL_TIMING_OUT=$WORK/out
