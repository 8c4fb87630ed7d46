set database build/$::env(LEVEL)/floorplan.odb
source flow/open.tcl
read_mode $flow_mode

# Plain flops become mux-D scan flops here, ahead of the power grid,
# because scan_replace crashes on IHP once the grid exists. Chains are
# stitched by location after placement.
scan_replace

# COUNT
set block [ord::get_db_block]
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $name]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* $name]} {
        incr plain_flops
    }
}
set report [open $reports/scan.txt w]
puts $report "scan flops $scan_flops"
puts $report "plain flops $plain_flops"
close $report
if {$plain_flops > 0} {
    error "$plain_flops flops have no scan twin"
}

write_db $out/scan.odb
