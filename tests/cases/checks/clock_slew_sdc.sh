# Expected: FAIL clock_slew/func/slow: .* over the SDC's clock-path limit
# A clock-path slew limit of 50 ps added to the functional SDC must replace
# Liberty's limits on the clock tree.
mkdir -p $WORK/constraints
cp constraints/rxeq_top/*.sdc $WORK/constraints/
echo "set_max_transition -clock_path 0.05 [all_clocks]" >> $WORK/constraints/func.sdc
MODE=func CORNER=slow PART_OUT=$CHECK_PART_OUT TOP_OUT=$CHECK_TOP_OUT CONSTRAINTS=$WORK/constraints REPORTS=$WORK \
    sta -no_init -exit scripts/checks/flat_timing.tcl
