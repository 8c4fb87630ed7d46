set database build/$::env(LEVEL)/gplace.odb
source flow/open.tcl
read_mode $flow_mode
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_route_layer-$max_signal_layer

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin
report_design_area

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/check_placement.txt

write_db $out/place.odb
