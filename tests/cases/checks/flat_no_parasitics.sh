# Expected: cannot run: .*parasitics/slow_1p08V_125C.spef is missing
# A partition output without its parasitics must stop the session.
mkdir -p $WORK/rxeq_part/layout
ln -s $(realpath $CHECK_PART_OUT/layout/final.v) $WORK/rxeq_part/layout/final.v
MODE=func CORNER=slow PART_OUT=$WORK/rxeq_part TOP_OUT=$CHECK_TOP_OUT REPORTS=$WORK \
    sta -no_init -exit scripts/checks/flat_timing.tcl
