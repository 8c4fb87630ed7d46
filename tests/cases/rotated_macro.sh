# Expected: FAIL orientation/u_ring1.u_macro: R180
cat > build/rotate.tcl <<'TCL'
read_db build/rxeq_part/place.odb
set ring [[ord::get_db_block] findInst u_ring1.u_macro]
$ring setPlacementStatus PLACED
$ring setOrient R180
write_db build/rxeq_part/rotated.odb
TCL
openroad -no_init -exit build/rotate.tcl
LEVEL=rxeq_part DATABASE=build/rxeq_part/rotated.odb REPORT=build/rxeq_part/rotated.txt \
    openroad -no_init -exit scripts/check_targets.tcl
