set database build/$::env(LEVEL)/pdn.odb
source flow/open.tcl
read_mode $flow_mode

# ROUTING LAYERS
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_route_layer-$max_signal_layer

# GLOBAL PLACEMENT
# The density target follows the cell area over the rows left between the
# macros, with room to spread, so the placer neither packs nor scatters.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
}
set density [expr {min(0.9, $cell_area / $row_area + $density_margin)}]

# At the top the target is raised to 0.45, so that the sample path
# (u_smp_in, u_rrc and the u_hist wrapper, about 142,000 um2) fits in the
# 406,000 um2 of strip rows west of u_est. At 0.30 it needed 466,000 um2,
# and since its output goes to all four partitions, it spread east over
# u_est, where the strip has the least routing room.
if {$level eq "rxeq_top"} {
    set density [expr {max($density, 0.45)}]
}
puts [format "cell area %.0f um2 over %.0f um2 of rows, density target %.2f" $cell_area $row_area $density]
global_placement -density $density {*}$placement_options

# SCAN CHAINS
source flow/stitch.tcl

# ENDPOINTS
check_constrained $reports/setup_$flow_mode.txt

write_db $out/gplace.odb
