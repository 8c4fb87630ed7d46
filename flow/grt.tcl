set database build/$::env(LEVEL)/cts.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_mode $flow_mode
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_route_layer-$max_signal_layer

# ROUTING RESOURCES
# Metal2 carries most of the pin access and Metal3 the short hops between
# rows, so they keep the largest reserve.
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# DETOURS AROUND MACROS
# SRAMs block every vertical routing layer, and the global router searches
# only a little beyond a net's bounding box. A net whose pins lie north and
# south of a macro, with its box inside the macro's width, therefore stays
# over the macro as overflow. Its loads beyond the macro get a buffer in the
# free corridor past the macro's east edge, so that both parts can go round.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set corridor_offset [expr {40.0 * $dbu}]
set edge_margin [expr {2.0 * $dbu}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
# SRAM OUTPUTS
# An SRAM output may drive 64 fF at most. Every output net that leaves the
# macro's halo gets a buffer just outside the halo, facing the pin, so the
# long wire and any detour hang on a standard cell.
set macro_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
        lassign [$iterm getAvgXY] found x y
        set step [expr {($halo + 2.0) * $dbu}]
        if {$y <= [$box yMin] + $edge_margin} {
            set y [expr {[$box yMin] - $step}]
        } elseif {$y >= [$box yMax] - $edge_margin} {
            set y [expr {[$box yMax] + $step}]
        } elseif {$x <= [$box xMin] + $edge_margin} {
            set x [expr {[$box xMin] - $step}]
        } else {
            set x [expr {[$box xMax] + $step}]
        }
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -quiet [$net getName]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name macro_out_$macro_buffers -net_name macro_out_$macro_buffers
        incr macro_buffers
    }
}
puts "$macro_buffers SRAM outputs buffered"

set detours 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] == 0} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set x0 $driver_x
    set x1 $driver_x
    set y0 $driver_y
    set y1 $driver_y
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        set x0 [expr {min($x0, $x)}]
        set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]
        set y1 [expr {max($y1, $y)}]
    }
    # Pins on a macro's own edge count as beyond it. Of the macros crossed,
    # the one reaching furthest east sets the corridor.
    set crossed ""
    foreach box $macros {
        if {$x0 < [$box xMin] || $x1 > [$box xMax]} continue
        if {$y0 > [$box yMin] + $edge_margin || $y1 < [$box yMax] - $edge_margin} continue
        if {$crossed eq "" || [$box xMax] > [$crossed xMax]} {
            set crossed $box
        }
    }
    if {$crossed eq ""} continue
    set middle [expr {([$crossed yMin] + [$crossed yMax]) / 2.0}]
    set far {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        if {($y > $middle) != ($driver_y > $middle)} {
            lappend far [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {[llength $far] == 0} continue
    set sta_net [get_nets -quiet [$net getName]]
    set pins {}
    foreach pin [get_pins -quiet -of_objects $sta_net] {
        if {[string map {\\ {}} [get_full_name $pin]] in $far} {
            lappend pins $pin
        }
    }
    if {[llength $pins] != [llength $far]} {
        error "[$net getName]: [llength $pins] of [llength $far] loads found"
    }
    set x [expr {([$crossed xMax] + $corridor_offset) / double($dbu) + ($detours % 8) * 20.0}]
    set y [expr {$middle / $dbu + ($detours / 8 % 8 - 4) * 20.0}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $sta_net -load_pins $pins -location [list $x $y] \
        -buffer_name detour_$detours -net_name detour_$detours
    incr detours
}
puts "$detours nets buffered round a macro"
detailed_placement

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route: setup [format %.3f [worst_slack -max]] hold [format %.3f [worst_slack -min]]"

# TIMING REPAIR
# Hold at sign-off came out up to 0.05 ns worse than at global route on
# paths into SRAM inputs, so the margin here is 0.1 ns.
set hold_margin 0.1
repair_design -slew_margin $repair_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose
repair_design -slew_margin $repair_slew_margin
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose -report_file_name $reports/grt_check_placement.txt
global_connect
tee -file $reports/grt_antennas.txt {check_antennas -report_violating_nets}

# REPORTS
estimate_parasitics -global_routing
set report $reports/grt_timing.rpt
tee -file $report {report_checks -path_delay max -group_path_count 10 -format end -digits 3}
tee -file $report -append {report_checks -path_delay min -group_path_count 10 -format end -digits 3}
tee -file $report -append {report_checks -path_delay max -fields {slew cap fanout} -digits 3}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set summary [open $reports/grt.txt w]
foreach corner $timing_corners {
    puts $summary "$corner setup wns [format %.3f [worst_slack -max -scene $corner]] tns [format %.3f [total_negative_slack -max -scene $corner]]"
    puts $summary "$corner hold wns [format %.3f [worst_slack -min -scene $corner]] tns [format %.3f [total_negative_slack -min -scene $corner]]"
}
close $summary
puts [read [open $reports/grt.txt]]

# CLOCK GUIDES
# The router shares capacity among all nets alike, so where the signal
# traffic round the SRAM column crowds the vertical tracks, clock nets were
# sent on detours of up to 1 mm, and one branch of the register tree came
# out 0.5 ns late after routing. The clock nets are therefore routed again
# on their own, with every signal net held out, and the detailed router
# takes their direct guides. The signal nets keep their guides. The
# reports above still read the first routes, which are the longer ones.
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
        $net setSpecial
        lappend held $net
    }
}
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion_clock.rpt
foreach net $held {
    $net clearSpecial
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [$net getGuides]] == 0 && [llength [$net getITerms]] > 1} {
        error "clock net [$net getName] has no guides"
    }
}

write_db $out/grt.odb
