# Expected: FILL SHAPES FAIL: .* holds no metal fill
# The partition's layout before fill must stop the run, since there is nothing to time.
make LEVEL=rxeq_part fill-timing FILL_TIMING_GDS=build/rxeq_part/final_nofill.gds FILL_TIMING_OUT=$WORK/out
