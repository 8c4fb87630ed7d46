source flow/settings.tcl
set level $::env(LEVEL)
set out build/$level
set reports $out/reports
file mkdir $reports
set_thread_count $threads

# Setup holds at the slow corner and hold at the others. The typical
# corner is loaded too, because the SRAMs' hold requirement there can bind
# harder than at the fast one. flow/open.tcl reads the slow corner alone.
set timing_corners {slow typ fast}
read_db $database
define_corners {*}$timing_corners
foreach corner $timing_corners {
    foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
    if {$level eq "rxeq_top"} {
        read_liberty -corner $corner build/rxeq_part/views/rxeq_part_$corner.lib
    }
}
source flow/rc.tcl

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
