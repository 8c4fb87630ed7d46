set database build/$::env(LEVEL)/cts.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_mode $flow_mode
# The trunk runs the length of the strip, and with every layer open the
# router sent a trunk net round through a channel and the north band. On
# Metal4 and Metal5 it stays in the strip.
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock Metal4-$max_signal_layer

# ROUTING RESOURCES
# The strip's cells fill a fifth of its rows, so pin access needs a smaller
# reserve on Metal2 and Metal3 than in the partition, and the strip needs
# every track it has for the traffic along it.
foreach {layer adjustment} {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set edge_margin [expr {2.0 * $dbu}]

# SUPPLY BAND
# The supply band north of the partitions has no rows, so a repair buffer on
# a net routed there could not be placed. Signal routing keeps out of it.
set die [$block getDieArea]
set band_bottom 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $sram_masters} {
        set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
    }
}
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_region_adjustment [list [expr {[$die xMin] / double($dbu)}] [expr {$band_bottom / double($dbu)}] \
        [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -layer $layer -adjustment 0.95
}

# SRAM OUTPUTS
# An SRAM output may drive 64 fF at most. Every output net that leaves the
# macro's halo gets a buffer just outside the halo, facing the pin, so the
# long wire and any detour hang on a standard cell.
set macro_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
        lassign [$iterm getAvgXY] found x y
        set step [expr {($halo + 2.0) * $dbu}]
        if {$y <= [$box yMin] + $edge_margin} {
            set y [expr {[$box yMin] - $step}]
        } elseif {$y >= [$box yMax] - $edge_margin} {
            set y [expr {[$box yMax] + $step}]
        } elseif {$x <= [$box xMin] + $edge_margin} {
            set x [expr {[$box xMin] - $step}]
        } else {
            set x [expr {[$box xMax] + $step}]
        }
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -quiet [$net getName]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name macro_out_$macro_buffers -net_name macro_out_$macro_buffers
        incr macro_buffers
    }
}
puts "$macro_buffers SRAM outputs buffered"

# PARTITION PIN DIODES
# Each partition input gets a diode beside its pin, and each gate that a
# partition drives gets one beside it. The partition's abstract now gives
# the gate and diffusion areas behind its pins, but the stricter antenna
# deck of the GDS counts no driver that only a higher metal joins, so the
# diodes stay.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master partition_diode_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {int($x)}] [expr {int($y)}]
    $diode setPlacementStatus PLACED
    incr diodes
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $sram_masters} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            lassign [$iterm getAvgXY] found x y
            add_diode $net $x [expr {$y - 5.0 * $dbu}]
        } else {
            foreach load [$net getITerms] {
                if {[$load getInst] eq $inst || [[$load getMTerm] getIoType] ne "INPUT"} continue
                if {[[[$load getInst] getMaster] isBlock]} continue
                lassign [$load getAvgXY] found x y
                add_diode $net $x $y
            }
        }
    }
}
puts "$diodes diodes at partition pins"
global_connect
detailed_placement -max_displacement {600 300}

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route: setup [format %.3f [worst_slack -max]] hold [format %.3f [worst_slack -min]]"

# TIMING REPAIR
# Hold at sign-off came out up to 0.05 ns worse than at global route on
# paths into SRAM inputs, so the margin here is 0.1 ns.
set hold_margin 0.1
repair_design -slew_margin $repair_slew_margin
global_route -start_incremental
detailed_placement -max_displacement {600 300}
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose
repair_design -slew_margin $repair_slew_margin
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement -max_displacement {600 300}
global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose -report_file_name $reports/grt_check_placement.txt
global_connect
tee -file $reports/grt_antennas.txt {check_antennas -report_violating_nets}

# REPORTS
estimate_parasitics -global_routing
set report $reports/grt_timing.rpt
tee -file $report {report_checks -path_delay max -group_path_count 10 -format end -digits 3}
tee -file $report -append {report_checks -path_delay min -group_path_count 10 -format end -digits 3}
tee -file $report -append {report_checks -path_delay max -fields {slew cap fanout} -digits 3}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set summary [open $reports/grt.txt w]
foreach corner $timing_corners {
    puts $summary "$corner setup wns [format %.3f [worst_slack -max -scene $corner]] tns [format %.3f [total_negative_slack -max -scene $corner]]"
    puts $summary "$corner hold wns [format %.3f [worst_slack -min -scene $corner]] tns [format %.3f [total_negative_slack -min -scene $corner]]"
}
close $summary
puts [read [open $reports/grt.txt]]

write_db $out/grt.odb
