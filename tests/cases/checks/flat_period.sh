# Expected: FAIL setup/func/slow
# The functional SDC with the core clock cut to 4 ns must show negative setup
# slack across the levels.
mkdir -p $WORK/constraints
cp constraints/rxeq_top/*.sdc $WORK/constraints/
sed -i 's/create_clock -name clk -period 8.695/create_clock -name clk -period 4.0/' $WORK/constraints/func.sdc
grep -q "period 4.0" $WORK/constraints/func.sdc || { echo "no bad input made"; exit 1; }
MODE=func CORNER=slow PART_OUT=$CHECK_PART_OUT TOP_OUT=$CHECK_TOP_OUT CONSTRAINTS=$WORK/constraints REPORTS=$WORK \
    sta -no_init -exit scripts/checks/flat_timing.tcl
