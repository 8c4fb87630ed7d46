set level $::env(LEVEL)
source flow/settings.tcl
set out build/$level
set_thread_count $threads

read_db $out/final.odb
foreach lib [corner_libs slow] {
    read_liberty $lib
}
if {$level eq "rxeq_top"} {
    read_liberty build/rxeq_part/views/rxeq_part_slow.lib
}
read_spef $out/final_slow.spef
set ::clock_tree_built 1
read_sdc constraints/$level/mbist.sdc

# NETS OF THE SLOWEST PATHS
# Metal fill keeps clear of the nets of paths with less setup slack than
# this at the slow corner, since no extraction sees the fill's coupling.
set fill_keepout_slack 0.4
set nets [dict create]
set endpoints 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $fill_keepout_slack] {
    incr endpoints
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$pin eq "NULL"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && $net ne "NULL"} {
            dict set nets [get_full_name $net] 1
        }
    }
}
set file [open $out/critical_nets.txt w]
puts $file [join [lsort [dict keys $nets]] \n]
close $file
puts "$endpoints endpoints within $fill_keepout_slack ns, [dict size $nets] nets"
