# Expected: FAIL rxeq_part/scan_chains/limit
# The partition's chain from scan_in[1] joined behind the one from
# scan_in[0] must make a chain over the limit.
cat > $WORK/bad.tcl <<'TCL'
read_db $::env(CHECK_PART_ODB)
set block [ord::get_db_block]

# First scan flop behind a net, through buffers and delay cells
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SCD"} {
            return $iterm
        }
        if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            set found [next_flop [[$inst findITerm X] getNet]]
            if {$found ne "NULL"} {
                return $found
            }
        }
    }
    return "NULL"
}

set net [[$block findBTerm {scan_in[0]}] getNet]
set last ""
while {[set scan [next_flop $net]] ne "NULL"} {
    set last [$scan getInst]
    set net [[$last findITerm Q] getNet]
}
set first [next_flop [[$block findBTerm {scan_in[1]}] getNet]]
$first disconnect
$first connect [[$last findITerm Q] getNet]
puts "[[$first getInst] getName] now follows [$last getName]"
write_db $::env(WORK)/final.odb
TCL
openroad -no_init -no_splash -exit $WORK/bad.tcl || { echo "no bad input made"; exit 1; }
LEVEL=rxeq_part DATABASE=$WORK/final.odb REPORTS=$WORK PART_SPARES=$WORK/rxeq_part.spares \
    openroad -no_init -no_splash -exit scripts/checks/shares.tcl
