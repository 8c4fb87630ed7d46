set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set parasitics $::env(PARASITICS)
source flow/settings.tcl
set reports $::env(FILL_REPORTS)
set_thread_count $threads

# One corner and one set of parasitics a session. A second read_spef in
# the same session leaves the timing a few picoseconds off a fresh one.
read_db $::env(DATABASE)
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
if {$level eq "rxeq_top"} {
    read_liberty build/rxeq_part/views/rxeq_part_$corner.lib
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc

# PATHS
set name ${parasitics}_${corner}_$mode
set report $reports/$name.rpt
tee -file $report {report_checks -path_delay max -group_path_count 10 -format end -digits 3}
tee -file $report -append {report_checks -path_delay min -group_path_count 10 -format end -digits 3}
tee -file $report -append {report_checks -path_delay max -fields {slew cap fanout} -digits 3}
tee -file $report -append {report_checks -path_delay min -fields {slew cap fanout} -digits 3}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}

set lines [list [format "%s %s %s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $parasitics $corner $mode \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]]

# WORST ENDPOINTS
foreach side {max min} {
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
        set pin [get_property $path_end endpoint]
        lappend lines [format "endpoint %s %s %.3f" $side [get_full_name $pin] [get_property $path_end slack]]
    }
}

# Another session's endpoints, for their slack with these parasitics
if {[info exists ::env(COMPARE)]} {
    set file [open $::env(COMPARE)]
    foreach line [split [read $file] \n] {
        if {[lindex $line 0] ne "endpoint"} continue
        lassign $line - side pin_name
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $pin_name]
        }
        if {$pin eq ""} {
            error "FILL TIMING FAIL: no pin $pin_name in $::env(DATABASE)"
        }
        lappend lines [format "compared %s %s %.3f" $side $pin_name [get_property $pin slack_$side]]
    }
    close $file
}

# NETS OF THE WORST SETUP PATH
set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
set path_nets {}
foreach point [get_property $worst points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {$net ne "" && $net ne "NULL" && [lsearch -exact $path_nets [get_full_name $net]] < 0} {
        lappend path_nets [get_full_name $net]
        lappend lines "path_net [get_full_name $net]"
    }
}

set file [open $reports/$name.txt w]
puts $file [join $lines \n]
close $file
puts [lindex $lines 0]
