set database build/$::env(LEVEL)/route.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_mode $flow_mode
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_route_layer-$max_signal_layer
set block [ord::get_db_block]

# PARASITICS
# Extracted once at nominal and scaled for each corner, as the final views
# and sign-off are.
define_process_corner -ext_model_index 0 X
proc extract_corners {} {
    global platform_dir out timing_corners
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    set scale 1.0
    foreach corner $timing_corners {
        set target [dict get {slow 1.11 typ 1.0 fast 0.89} $corner]
        set factor [expr {$target / $scale}]
        adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
        set scale $target
        write_spef $out/eco_$corner.spef
    }
    foreach corner $timing_corners {
        read_spef -corner $corner $out/eco_$corner.spef
    }
}

proc summary {label} {
    global timing_corners
    set lines {}
    foreach corner $timing_corners {
        lappend lines [format "%s %s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $label $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
    puts [join $lines \n]
    return $lines
}

extract_corners
set routed [summary routed]
tee -file $reports/eco_before.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# A routed database that meets timing, slew and capacitance at every
# corner, with no slow clock pin, goes on unchanged. A fanout miss alone
# does not justify rerouting the whole level.
set clean 1
foreach corner $timing_corners {
    if {[worst_slack -max -scene $corner] < 0 || [worst_slack -min -scene $corner] < 0} {
        set clean 0
    }
}
tee -variable electrical {report_check_types -max_slew -max_capacitance -violators}
if {[regexp {\(VIOLATED\)} $electrical]} {
    set clean 0
}
foreach pin [get_pins */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > 0.15} {
        set clean 0
    }
}
if {$clean} {
    set summary [open $reports/eco.txt w]
    puts $summary [join $routed \n]
    puts $summary "no change: timing and electrical limits met as routed"
    close $summary
    write_db $out/eco.odb
    exit
}

global_route -start_incremental

# CLOCK PIN SLEW
# Repair leaves clock nets alone. A sink that the tree left on a long trunk
# net gets a buffer of its own beside it, to keep sign-off's 150 ps at the
# typical corner. The slow corner's slew is the one read here.
set eco_clocks 0
foreach pin [get_pins */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 0.15} continue
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name eco_clock_$eco_clocks -net_name eco_clock_$eco_clocks
    puts "clock pin [get_full_name $pin] at [format %.3f $slew] ns gets eco_clock_$eco_clocks"
    incr eco_clocks
}

# REPAIR
repair_design -slew_margin $repair_slew_margin
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement

# The legalizer takes decap cells for fill and places over them, so a decap
# cell that a new or moved cell overlaps is removed.
set spans [dict create]
foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set removed 0
foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} continue
    set box [$inst getBBox]
    if {![dict exists $spans [$box yMin]]} continue
    foreach span [dict get $spans [$box yMin]] {
        lassign $span x0 x1
        if {$x0 < [$box xMax] && $x1 > [$box xMin]} {
            odb::dbInst_destroy $inst
            incr removed
            break
        }
    }
}
puts "$removed decap cells removed under new cells"
check_placement -verbose -report_file_name $reports/eco_check_placement.txt
global_connect
global_route -end_incremental

# Every signal wire is routed again from the new guides. Rerouting only the
# changed nets left the router with hundreds of thousands of markers that
# did not converge, and it cannot read back its own off-grid access to SRAM
# pins and ports (DRT-1010).
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
puts "$rerouted nets to route again"

# DETAILED ROUTE
set_thread_count 8
set route_options [list -output_drc $reports/eco_drc.rpt -verbose 1]
detailed_route {*}$route_options
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route {*}$route_options
    incr rounds
}
tee -file $reports/eco_antennas.txt {check_antennas -report_violating_nets}
set_thread_count $threads

extract_corners
set repaired [summary eco]
set summary [open $reports/eco.txt w]
puts $summary [join [concat $routed $repaired] \n]
puts $summary "$eco_clocks clock pins buffered, $rerouted nets routed again, $rounds rounds of antenna repair"
close $summary
write_db $out/eco.odb
