# Expected: FAIL rxeq_part/spare_reach: .*farthest point
# The partition without the spare groups within 250 um of its core centre
# must leave core points out of reach.
cat > $WORK/bad.tcl <<'TCL'
read_db $::env(CHECK_PART_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
set reach [expr {250 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set removed 0
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    if {hypot([$box xMin] - $x, [$box yMin] - $y) < $reach} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "removed $removed spare cells"
write_db $::env(WORK)/final.odb
TCL
openroad -no_init -no_splash -exit $WORK/bad.tcl || { echo "no bad input made"; exit 1; }
LEVEL=rxeq_part DATABASE=$WORK/final.odb REPORTS=$WORK PART_SPARES=$WORK/rxeq_part.spares \
    openroad -no_init -no_splash -exit scripts/checks/shares.tcl
