# Expected: FAIL rxeq_part/decap_share
# The partition with its decap cells taken out must miss the decap share.
cat > $WORK/bad.tcl <<'TCL'
read_db $::env(CHECK_PART_ODB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_decap* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
write_db $::env(WORK)/final.odb
TCL
openroad -no_init -no_splash -exit $WORK/bad.tcl || { echo "no bad input made"; exit 1; }
LEVEL=rxeq_part DATABASE=$WORK/final.odb REPORTS=$WORK PART_SPARES=$WORK/rxeq_part.spares \
    openroad -no_init -no_splash -exit scripts/checks/shares.tcl
