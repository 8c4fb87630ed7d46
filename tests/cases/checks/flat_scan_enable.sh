# Expected: FAIL scan_enable_setup/shift/slow
# The shift SDC with scan_en held by case analysis, as it was before the
# scan enable was timed: no path leaves the port, so its budget goes
# unchecked and the check must fail.
mkdir -p $WORK/constraints
cp constraints/rxeq_top/*.sdc $WORK/constraints/
sed -i 's/^set_case_analysis 1 \[get_ports test_mode\]$/&\nset_case_analysis 1 [get_ports scan_en]/' $WORK/constraints/shift.sdc
grep -q "set_case_analysis 1 \[get_ports scan_en\]" $WORK/constraints/shift.sdc || { echo "no bad input made"; exit 1; }
MODE=shift CORNER=slow PART_OUT=$CHECK_PART_OUT TOP_OUT=$CHECK_TOP_OUT CONSTRAINTS=$WORK/constraints REPORTS=$WORK \
    sta -no_init -exit scripts/checks/flat_timing.tcl
