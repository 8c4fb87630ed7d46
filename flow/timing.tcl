set database build/$::env(LEVEL)/place.odb
source flow/open.tcl
set mode $::env(MODE)
read_mode $mode
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_route_layer-$max_signal_layer
estimate_parasitics -placement

set report $reports/place_timing_$mode.rpt
tee -file $report {report_worst_slack -max -digits 3}
tee -file $report -append {report_tns -max -digits 3}
tee -file $report -append {report_worst_slack -min -digits 3}
tee -file $report -append {report_checks -path_delay max -group_path_count 20 -format end}
tee -file $report -append {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}

set summary [open $reports/place_timing_$mode.txt w]
puts $summary "wns [format %.3f [worst_slack -max]]"
puts $summary "tns [format %.3f [total_negative_slack -max]]"
puts $summary "hold [format %.3f [worst_slack -min]]"
close $summary

# LONG PATHS
# The failing endpoints by unit, each with its worst path's start register
# and logic depth, so that a miss can be traced to its RTL.
set rows {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set cells 0
    set buffers 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match sg13g2_buf_* $cell]} {
            incr buffers
        } elseif {![string match sg13g2_*df* $cell]} {
            incr cells
        }
    }
    lappend rows [list [lindex [split $end .] 0] $start $end [get_property $path_end slack] $cells $buffers]
}
set rows [lsort -real -index 3 $rows]
set format "%-10s %-44s %-44s %8s %6s %6s"
set paths [open $reports/place_paths_$mode.txt w]
puts $paths "Worst path of each unit, with its count of failing endpoints"
puts $paths [format "$format %8s" unit start end slack cells buffers failing]
set seen {}
foreach row $rows {
    dict incr seen [lindex $row 0]
}
set listed {}
foreach row $rows {
    lassign $row unit start end slack cells buffers
    if {$unit in $listed} continue
    lappend listed $unit
    puts $paths [format "$format %8d" $unit $start $end [format %.3f $slack] $cells $buffers [dict get $seen $unit]]
}
puts $paths "\nWorst 30 endpoints"
puts $paths [format $format unit start end slack cells buffers]
foreach row [lrange $rows 0 29] {
    lassign $row unit start end slack cells buffers
    puts $paths [format $format $unit $start $end [format %.3f $slack] $cells $buffers]
}
close $paths
