source flow/settings.tcl
set level $::env(LEVEL)
set out build/$level
set reports $out/reports
file mkdir $reports
set_thread_count $threads

# DESIGN
if {[info exists database]} {
    read_db $database
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
        read_lef $sram_dir/lef/$master.lef
    }
    if {$level eq "rxeq_top"} {
        read_lef build/rxeq_part/views/rxeq_part.lef
    }
}

# TIMING VIEWS
foreach lib [corner_libs slow] {
    read_liberty $lib
}
if {$level eq "rxeq_top"} {
    read_liberty build/rxeq_part/views/rxeq_part_slow.lib
}
if {![info exists database]} {
    read_verilog $out/synth.v
    link_design $level
}
source flow/rc.tcl

# A constraint that matches nothing stops the run here rather than
# leaving a path untimed, because OpenSTA only warns about it.
proc read_mode {mode} {
    global level
    set file constraints/$level/$mode.sdc
    tee -variable messages [list read_sdc $file]
    foreach line [split $messages \n] {
        if {[regexp {^\[WARNING STA-\d+\] .*(not found|no valid objects)} $line]} {
            error "$file: $line"
        }
    }
}

# Every endpoint must be constrained and every register clocked.
proc check_constrained {report} {
    tee -quiet -variable problems {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
    set faults {}
    foreach line [split $problems \n] {
        set line [string trim $line]
        if {$line eq "" || [string match "Warning: There are *" $line]} continue
        lappend faults $line
    }
    set file [open $report w]
    puts $file "check_setup: [llength $faults] faults"
    puts $file [join $faults \n]
    close $file
    puts "check_setup: [llength $faults] faults"
    if {[llength $faults] > 0} {
        error "check_setup: [join [lrange $faults 0 9] {, }]"
    }
}
