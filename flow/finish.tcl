set database build/$::env(LEVEL)/grt.odb
source flow/open.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# DECAP
# Decap goes in before detailed routing, where it stays clean of the kit's
# M1.b. Only the 8-site cell is used, so gaps narrower than that stay free
# for antenna diodes and take plain fill later.
filler_placement -prefix DECAP_ sg13g2_decap_8
global_connect

# DETAILED ROUTE
set_thread_count 8
set route_options [list -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log -verbose 1 -drc_report_iter_step 10]
detailed_route {*}$route_options

# Each round of diodes reroutes the nets that they touch.
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route {*}$route_options
    incr rounds
}
tee -file $reports/route_antennas.txt {check_antennas -report_violating_nets}
set_thread_count $threads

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
write_verilog $out/final.v
