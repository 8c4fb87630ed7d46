set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
source flow/settings.tcl
set out build/$level
set reports $out/reports
set_thread_count $threads

# One corner a session, since generated clocks mix corners' latencies
read_db $out/final.odb
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
if {$level eq "rxeq_top"} {
    read_liberty build/rxeq_part/views/rxeq_part_$corner.lib
}
read_spef $out/final_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc

set report $reports/final_timing_${corner}_$mode.rpt
tee -file $report {report_checks -path_delay max -group_path_count 10 -format end -digits 3}
tee -file $report -append {report_checks -path_delay min -group_path_count 10 -format end -digits 3}
tee -file $report -append {report_checks -path_delay max -fields {slew cap fanout} -digits 3}
tee -file $report -append {report_checks -path_delay min -fields {slew cap fanout} -digits 3}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}

set summary [open $reports/final_timing_${corner}_$mode.txt w]
puts $summary [format "%s %s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $corner $mode \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $summary
puts [read [open $reports/final_timing_${corner}_$mode.txt]]
