set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set role $::env(ROLE)
set sdc $::env(SDC)
set slacks $::env(SLACKS)
set build [expr {$level eq "rxeq_top" ? $::env(HANDOFF_TOP) : $::env(HANDOFF_PART)}]
source flow/settings.tcl
set_thread_count $::env(HANDOFF_THREADS)

# DESIGN
# One corner a session with the macros by their Liberty, as sign-off
# times each mode and corner.
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
if {$level eq "rxeq_top"} {
    read_liberty $::env(HANDOFF_PART)/views/rxeq_part_$corner.lib
}
read_db $build/final.odb
read_spef $::env(SPEF)

# CONSTRAINTS
# The project's SDC takes its reference pins from the sign-off command's
# helper after the tree is marked built. The delivered SDC must stand
# alone, so its session runs where that helper cannot be read and marks
# nothing.
if {$role eq "measure"} {
    source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
} elseif {[file readable /opt/signoff/sdc.tcl]} {
    error "the sign-off helper /opt/signoff/sdc.tcl is readable in the read-back session"
}
read_sdc $sdc
if {$role ne "measure" && [llength [info commands at_mean_arrival]]} {
    error "at_mean_arrival is defined after reading $sdc"
}

# REGISTER ARRIVALS
# Each clock's reference register as at_mean_arrival picks it, with the
# late and early arrival at its clock pin. A reference pin's input and
# output delays count from the late arrival on the max side and the early
# one on the min side, so these two figures replace the pin.
if {$role eq "measure"} {
    set table [open $::env(ARRIVALS) w]
    foreach clock [all_clocks] {
        set words [at_mean_arrival [get_full_name $clock]]
        set index [lsearch $words -reference_pin]
        if {$index < 0} {
            error "at_mean_arrival [get_full_name $clock] gave no reference pin: $words"
        }
        set pin [lindex $words [expr {$index + 1}]]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        puts $table [format "%s %s %.5f %.5f" [get_full_name $clock] [get_full_name $pin] $late $early]
    }
    close $table
}

# SLACKS
# Every port's worst setup and hold slack, then the worst slack of every
# timed endpoint, keyed by its pin, capture clock and check.
proc port_slack {port side} {
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $side]
    } else {
        set paths [find_timing_paths -to $port -path_delay $side]
    }
    if {![llength $paths]} {
        return INF
    }
    return [format %.5f [get_property [lindex $paths 0] slack]]
}

set table [open $slacks w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    puts $table "port [get_full_name $port] [port_slack $port max] [port_slack $port min]"
}
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set clock [$end target_clk]
        set clock [expr {$clock eq "NULL" ? "none" : [get_full_name $clock]}]
        set check [string map {" " _} [$end check_role]]
        set kind [expr {[[$end pin] is_top_level_port] ? "port" : "pin"}]
        puts $table [format "end %s %s %s %s %s %.5f" [get_full_name [$end pin]] $side $clock $check $kind [get_property $end slack]]
    }
}
close $table
puts "$role $level $mode $corner: slacks in $slacks"
