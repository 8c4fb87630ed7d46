set corner $::env(CORNER)
set mode $::env(MODE)
set view $::env(VIEW)
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
source flow/settings.tcl

# DESIGN
# The abstract is linked in a shell with the block's ports, read by sta,
# which needs no technology. The routed top is read whole.
if {$view eq "abstract"} {
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    read_liberty $out/rxeq_top_$corner.lib
    read_verilog $work/rxeq_top_shell.v
    link_design rxeq_top_shell
} else {
    set_thread_count $::env(HANDOFF_THREADS)
    read_db $::env(HANDOFF_TOP)/final.odb
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    read_liberty $::env(HANDOFF_PART)/views/rxeq_part_$corner.lib
    source $platform_dir/setRC.tcl
    read_spef $out/rxeq_top_$corner.spef
}

# CONSTRAINTS
# Both views read the mode's SDC before the clocks propagate, so every
# budget counts from the clock's edge at the block's clock pin, which is
# where the chip sees it. Inside the abstract no register is left to
# refer to. The derates are then removed, because a timing model holds
# each arc as one figure and cannot split it into early and late parts.
set ::clock_tree_built 0
read_sdc constraints/rxeq_top/$mode.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# PORT SLACKS
# A port that reaches no timed endpoint, such as an unread AXI bit, reads
# INF in both views.
proc port_slack {port side} {
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $side]
    } else {
        set paths [find_timing_paths -to $port -path_delay $side]
    }
    if {![llength $paths]} {
        return INF
    }
    return [format %.4f [get_property [lindex $paths 0] slack]]
}

set ports [concat [all_inputs -no_clocks] [all_outputs]]
set table [open $work/${view}_${corner}_$mode.slacks w]
foreach port $ports {
    puts $table "[get_full_name $port] [port_slack $port max] [port_slack $port min]"
}
close $table
puts "$view $corner $mode: [llength $ports] ports"
