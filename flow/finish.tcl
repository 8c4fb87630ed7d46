set database build/$::env(LEVEL)/eco2.odb
source flow/open.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set rounds [expr {[file exists $reports/route_rounds.txt] ? [string trim [read [open $reports/route_rounds.txt]]] : "?"}]

# FILL
filler_placement -prefix FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $reports/final_check_placement.txt

# SHARES
set area [dict create decap 0.0 fill 0.0 cells 0.0 spare 0.0 macros 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set name [$master getName]
    if {[$master isBlock]} {
        dict set area macros [expr {[dict get $area macros] + $size}]
    } elseif {[string match sg13g2_decap* $name]} {
        dict set area decap [expr {[dict get $area decap] + $size}]
    } elseif {[string match sg13g2_fill* $name]} {
        dict set area fill [expr {[dict get $area fill] + $size}]
    } else {
        dict set area cells [expr {[dict get $area cells] + $size}]
        if {[string match spare_* [$inst getName]]} {
            dict set area spare [expr {[dict get $area spare] + $size}]
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set markers 0
if {[file exists $reports/route_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type} [read [open $reports/route_drc.rpt]]]
}
set antenna_nets -1
regexp {Found (\d+) net violations} [read [open $reports/route_antennas.txt]] -> antenna_nets
set summary [open $reports/final.txt w]
dict with area {
    puts $summary [format "decap %.0f um2, fill %.0f um2, decap share %.1f%%" $decap $fill [expr {100 * $decap / ($decap + $fill)}]]
    puts $summary [format "spares %.0f um2 of %.0f um2 of cells (%.2f%%)" $spare $cells [expr {100 * $spare / $cells}]]
    puts $summary [format "utilization %.1f%% (cells and macros over %.0f um2 of core)" [expr {100 * ($cells + $macros) / $core_area}] $core_area]
}
# Markers and antennas are left for sign-off to judge on the database,
# so the stage writes it whatever they are.
puts $summary "router markers $markers"
puts $summary "antenna nets $antenna_nets after $rounds rounds of repair"
close $summary
puts [read [open $reports/final.txt]]

write_db $out/final.odb
write_def $out/final.def
# The netlist leaves out the cells that have no function.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/final.v
