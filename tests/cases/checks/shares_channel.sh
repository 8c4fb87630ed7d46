# Expected: FAIL rxeq_top/channel/u_part2/u_part3
# The top with u_part3 moved 20 um east must have a channel over the limit.
cat > $WORK/bad.tcl <<'TCL'
read_db $::env(CHECK_TOP_ODB)
set block [ord::get_db_block]
set partition [$block findInst u_part3]
set step [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation [expr {$x + $step}] $y
write_db $::env(WORK)/final.odb
TCL
openroad -no_init -no_splash -exit $WORK/bad.tcl || { echo "no bad input made"; exit 1; }
LEVEL=rxeq_top DATABASE=$WORK/final.odb REPORTS=$WORK PART_SPARES=$WORK/none.spares \
    openroad -no_init -no_splash -exit scripts/checks/shares.tcl
