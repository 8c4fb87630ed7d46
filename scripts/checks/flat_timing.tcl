source flow/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set part_out [expr {[info exists ::env(PART_OUT)] ? $::env(PART_OUT) : "build/signoff/rxeq_part"}]
set top_out [expr {[info exists ::env(TOP_OUT)] ? $::env(TOP_OUT) : "build/signoff/rxeq_top"}]
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints/rxeq_top"}]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "build/checks/flat"}]
set copies {u_part0 u_part1 u_part2 u_part3}
file mkdir $reports

set skew_limit 0.7
set insertion_limit 5.1

# INPUTS
# Every input must be there, because a check without its parasitics or one
# level's netlist would pass on figures that mean nothing.
set part_netlist $part_out/layout/final.v
set top_netlist $top_out/layout/final.v
# Sign-off names its parasitics by the corner's full name.
set part_spef $part_out/parasitics/[dict get $corners $corner].spef
set top_spef $top_out/parasitics/[dict get $corners $corner].spef
set sdc $constraints/$mode.sdc
foreach file [list $part_netlist $top_netlist $part_spef $top_spef $sdc] {
    if {![file readable $file]} {
        error "cannot run: $file is missing"
    }
}

# DESIGN
# One corner per session. With two corners loaded, the generated clock's
# latency is taken from either corner's tree.
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_verilog $part_netlist
read_verilog $top_netlist
link_design rxeq_top
foreach copy $copies {
    set leaves [llength [get_cells -quiet $copy/*]]
    if {$leaves < 1000} {
        error "cannot run: $copy holds $leaves cells, so the partition netlist was not linked into it"
    }
}

# PARASITICS
read_spef $top_spef
foreach copy $copies {
    read_spef -path $copy $part_spef
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

# A driver with no load, such as an unused input port, needs no parasitics.
set missing {}
set unloaded 0
set sections 0
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+} $line]} {
        incr sections
        continue
    }
    # Drivers stand one space in, their unannotated loads two.
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    set loaded 1
    if {$pin ne "NULL"} {
        set loaded 0
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            if {[$edges has_next]} {
                set loaded 1
            }
            $edges finish
        }
    }
    if {$loaded} {
        lappend missing $name
    } else {
        incr unloaded
    }
}
if {$sections == 0} {
    error "cannot run: the annotation report has no count"
}

# CONSTRAINTS
# The slew report leaves out a clock-path slew limit that the SDC sets, so
# each such limit is noted by clock as the SDC is read and applied below.
set clock_slew_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value [lindex [lsearch -all -inline -not -glob [lrange $args 0 end-1] -*] 0]
        foreach clock [lindex $args end] {
            set name [sta::get_name $clock]
            if {![dict exists $::clock_slew_limits $name] || $value < [dict get $::clock_slew_limits $name]} {
                dict set ::clock_slew_limits $name $value
            }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
sta::redirect_string_begin
set read_failed [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
puts $messages
if {$read_failed} {
    error "cannot run: $sdc: $message"
}
foreach line [split $messages \n] {
    if {[regexp {(not found|no valid objects)} $line]} {
        error "cannot run: $sdc: $line"
    }
}

# TIMING
set tag $mode/$corner
set lines {}
set failures 0
proc result {item passed detail} {
    lappend ::lines "[expr {$passed ? "PASS" : "FAIL"}] $item: $detail"
    if {!$passed} {
        incr ::failures
    }
}

set ties [llength [lsearch -all -glob $missing *spare_*_tie_*]]
result parasitics/$tag [expr {[llength $missing] == 0}] \
    "[llength $missing] loaded drivers without full parasitics ($ties spare ties) [lrange $missing 0 4], $unloaded unloaded drivers left out"
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
        result $check/$tag 0 "no path timed (worst slack $worst)"
        continue
    }
    result $check/$tag [expr {$worst >= 0.0}] [format "WNS %.3f ns, TNS %.3f ns" $worst $total]
}
# The scan enable is timed in shift alone, the mode that gives it a budget:
# from the port through its buffer tree in both levels to the scan-enable
# pins. A shift run with no path from it fails, because the port would then
# be held by case analysis and its budget never checked.
if {$mode eq "shift"} {
    foreach {check side} {setup max hold min} {
        set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1]
        if {[llength $paths] == 0} {
            result scan_enable_$check/$tag 0 "no path timed from scan_en"
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        result scan_enable_$check/$tag [expr {$slack >= 0.0}] [format "worst slack %.3f ns at %s" $slack $endpoint]
    }
}

set details $reports/${mode}_$corner.paths
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $details
report_checks -path_delay min -group_path_count 20 -format end -digits 3 >> $details
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $details
report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $details

set file [open $reports/${mode}_$corner.timing w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
set timing_failures $failures

# CLOCK TREE
# Latency is the register's clock edge arrival midway between its early and
# late paths, the same figure that the port budgets count from, so OCV does
# not widen the spread.
set lines {}
set failures 0
proc level_of {name} {
    if {[regexp {^(u_part\d)/} $name -> copy]} {
        return $copy
    }
    return top
}
proc ns {seconds} {
    return [expr {$seconds * 1e9}]
}

# OpenSTA counts the SRAMs among the registers, so they are left out here
# and reported on their own below.
set arrivals [::clock_arrival::latencies $sram_masters]
foreach clock [lsort [dict keys $arrivals]] {
    set times {}
    set levels [dict create]
    set late ""
    set early ""
    dict for {pin corners} [dict get $arrivals $clock] {
        set time [ns [lindex [dict values $corners] 0]]
        lappend times $time
        set name [get_full_name $pin]
        dict lappend levels [level_of $name] $time
        if {$late eq "" || $time > [lindex $late 0]} {
            set late [list $time $name]
        }
        if {$early eq "" || $time < [lindex $early 0]} {
            set early [list $time $name]
        }
    }
    set low [lindex $early 0]
    set high [lindex $late 0]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    result insertion/$clock/$tag [expr {$high <= $insertion_limit}] \
        [format "max %.3f ns at %s, mean %.3f ns over %d registers, limit %.1f ns" \
        $high [lindex $late 1] $mean [llength $times] $insertion_limit]
    result skew/$clock/$tag [expr {$high - $low <= $skew_limit}] \
        [format "%.3f ns from %.3f ns at %s to %.3f ns at %s, limit %.1f ns" \
        [expr {$high - $low}] $low [lindex $early 1] $high [lindex $late 1] $skew_limit]
    foreach level [lsort [dict keys $levels]] {
        set values [dict get $levels $level]
        lappend lines [format "NOTE latency/$clock/$tag/%s: %d registers, %.3f to %.3f ns" \
            $level [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}
if {[llength [dict keys $arrivals]] == 0} {
    result insertion/$tag 0 "no register has a propagated clock"
}

# SRAM clock pins, apart from the registers
set sram_arrivals [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] {
    foreach port {A_CLK A_BIST_CLK} {
        set pin [get_pins [get_full_name $cell]/$port]
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
            dict lappend sram_arrivals $clock [list [ns [lindex [dict values $corners] 0]] [get_full_name $pin]]
        }
    }
}
dict for {clock entries} $sram_arrivals {
    set sorted [lsort -real -index 0 $entries]
    lassign [lindex $sorted 0] low low_pin
    lassign [lindex $sorted end] high high_pin
    result sram_insertion/$clock/$tag [expr {$high <= $insertion_limit}] \
        [format "%d SRAM clock pins from %.3f ns at %s to %.3f ns at %s, limit %.1f ns" \
        [llength $entries] $low $low_pin $high $high_pin $insertion_limit]
}
if {[dict size $sram_arrivals] == 0} {
    result sram_insertion/$tag 0 "no SRAM clock pin found"
}

# Clock network, from each clock's source through every pin that carries it
set queue {}
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend queue $source
        lappend sources [get_full_name $source]
    }
}
set network [dict create]
while {[llength $queue] > 0} {
    set pin [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set name [get_full_name $pin]
    if {[dict exists $network $name]} continue
    dict set network $name $pin
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set to [[$edges next] to_pin]
            if {[sta::is_clock $to] && ![dict exists $network [get_full_name $to]]} {
                lappend queue $to
            }
        }
        $edges finish
    }
}

# Slew against each pin's own limit, Liberty's as the slew report gives it
# or the SDC's clock-path limit where that is tighter. The report rounds to
# its digits, so four are asked for.
set nets [dict create]
dict for {name pin} $network {
    foreach net [get_nets -quiet -of_objects $pin] {
        if {$net eq "NULL"} continue
        dict set nets [get_full_name $net] $net
    }
}
set checked [dict create]
set worst_slack ""
set worst_slew ""
set over 0
dict for {name net} $nets {
    sta::redirect_string_begin
    report_check_types -max_slew -net $net -verbose -max_count 100000 -digits 4
    set text [sta::redirect_string_end]
    foreach {all pin limit slew} [regexp -all -inline {Pin (\S+) [v^]\s+max slew\s+(\S+)\s+slew\s+(\S+)} $text] {
        if {![dict exists $network $pin] || [dict exists $checked $pin]} continue
        dict set checked $pin 1
        if {[dict size $clock_slew_limits] > 0} {
            foreach clock [get_property [sta::find_pin $pin] clocks] {
                set name [sta::get_name $clock]
                if {[dict exists $clock_slew_limits $name]} {
                    set limit [expr {min($limit, [dict get $clock_slew_limits $name])}]
                }
            }
        }
        set slack [expr {$limit - $slew}]
        if {$slack < 0} {
            incr over
        }
        if {$worst_slack eq "" || $slack < [lindex $worst_slack 0]} {
            set worst_slack [list $slack $pin $slew $limit]
        }
        if {$worst_slew eq "" || $slew > [lindex $worst_slew 0]} {
            set worst_slew [list $slew $pin $limit]
        }
    }
}
if {[dict size $clock_slew_limits] > 0} {
    set named {}
    dict for {clock value} $clock_slew_limits {
        lappend named "$clock $value ns"
    }
    set source "the SDC's clock-path limit ([join $named {, }]) or Liberty's"
} else {
    set source "Liberty's limit (the SDC sets no clock-path limit)"
}
if {[dict size $checked] == 0} {
    result clock_slew/$tag 0 "no clock pin reported"
} else {
    lassign $worst_slack slack pin slew limit
    result clock_slew/$tag [expr {$over == 0}] \
        [format "%d of %d clock-tree pins over %s, least margin %.3f ns at %s (%.3f of %.3f ns)" \
        $over [dict size $checked] $source $slack $pin $slew $limit]
    lassign $worst_slew slew pin limit
    lappend lines [format "NOTE clock_slew/$tag: highest %.3f ns at %s, limit %.3f ns" $slew $pin $limit]
}
set unchecked {}
dict for {name pin} $network {
    if {![dict exists $checked $name] && $name ni $sources} {
        lappend unchecked $name
    }
}
result clock_slew_coverage/$tag [expr {[llength $unchecked] == 0}] \
    "[llength $unchecked] clock-tree pins missing from the slew report [lrange $unchecked 0 4]"

set file [open $reports/${mode}_$corner.clock w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# Findings give exit code 3 and a run that could not finish any other, so
# make tells the two apart.
if {$timing_failures + $failures > 0} {
    exit 3
}
exit 0
