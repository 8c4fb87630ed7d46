set database build/$::env(LEVEL)/cts.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_mode $flow_mode
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_route_layer-$max_signal_layer

# ROUTING RESOURCES
# Metal2 carries most of the pin access and Metal3 the short hops between
# rows, so they keep the largest reserve.
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route: setup [format %.3f [worst_slack -max]] hold [format %.3f [worst_slack -min]]"

# TIMING REPAIR
repair_design -slew_margin $repair_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
global_route -start_incremental
detailed_placement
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
