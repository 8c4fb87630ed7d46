# Two rounds: the first from the routed database, the second from the first
# round's result, each on parasitics extracted from its input.
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set database build/$::env(LEVEL)/$input.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_mode $flow_mode
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_route_layer-$max_signal_layer
set block [ord::get_db_block]

# PARASITICS
# Extracted from the routed database in sessions of their own. Extraction
# rewrites every wire of the database it runs in, which drops the router's
# minimum-area patches, so this session writes its database unextracted.
foreach corner $timing_corners {
    read_spef -corner $corner $out/${input}_$corner.spef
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

set routed [summary routed]
tee -file $reports/${output}_before.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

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

# OPEN PARASITICS
# The extractor can leave a routed net's network in two pieces, with every
# shape in place, where one of the router's branches ends on another
# segment between its ends (a spare cells' tie net in part_rel14's first
# route). Sign-off then counts the net as open. Such a net is routed again.
set opens {}
foreach name [split [string trim [exec python3 flow/spef_opens.py $out/${input}_slow.spef]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        error "net $name of the extracted parasitics is not in the database"
    }
    lappend opens $net
    puts "net $name has open parasitics"
    set clean 0
}

# The spread of clock arrival over the partition's registers at the slow
# corner, clock gates left out
proc register_spread {} {
    set early ""
    set late ""
    foreach pin [get_pins */CLK] {
        if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        if {$early eq "" || $arrival < $early} {
            set early $arrival
        }
        if {$late eq "" || $arrival > $late} {
            set late $arrival
        }
    }
    return [list $early $late]
}
set skew_target 0.6
set balance [expr {$::env(LEVEL) eq "rxeq_part" && $input eq "eco"}]
if {$balance} {
    lassign [register_spread] early late
    puts [format "registers clocked from %.3f to %.3f ns at the slow corner" $early $late]
    if {$late - $early > $skew_target} {
        set clean 0
    }
}
if {$clean} {
    set summary [open $reports/$output.txt w]
    puts $summary [join $routed \n]
    puts $summary "no change: timing and electrical limits met as routed"
    close $summary
    write_db $out/$output.odb
    exit
}

# CONNECTIONS BEFORE REPAIR
# A net is routed again when one of its pins is new, gone, moved or on a
# resized cell. The rest keep their wires.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}
set before [net_signatures]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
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

# REGISTER TREE DELAY
# The tree builder balances the register tree against the branches behind
# the clock gates on placement estimates. Routed, those branches came out
# up to 0.6 ns later than the register tree, and the spread over the
# partition's registers broke the flat skew limit of 0.7 ns. In the second
# round, whose parasitics include the first round's reroute of the clock
# nets, buffers are added at the register tree's root one at a time, while
# the spread is over 0.6 ns and each buffer narrows it. The 0.1 ns left
# covers this round's reroute and the offsets between partitions at the
# top. Paths from the register tree into the gated branches lose the same
# delay, and are mended below.
set balance_buffers 0
if {$balance} {
    set root [$block findInst clkbuf_regs_0_clk]
    if {$root eq "NULL"} {
        error "no register tree root clkbuf_regs_0_clk"
    }
    lassign [register_spread] early late
    while {$late - $early > $skew_target} {
        set net [[$root findITerm X] getNet]
        set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
        insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] -load_pins $loads \
            -buffer_name clock_balance_$balance_buffers -net_name clock_balance_$balance_buffers
        lassign [register_spread] new_early new_late
        puts [format "register tree delay %d: registers from %.3f to %.3f ns" $balance_buffers $new_early $new_late]
        incr balance_buffers
        if {$new_late - $new_early >= $late - $early} {
            error "a register tree delay buffer did not narrow the spread"
        }
        set early $new_early
        set late $new_late
    }
}

# HOLD CELLS ON SETUP PATHS
# Hold repair after the tree put delay cells on shared paths to meet hold
# on one branch, and a delay cell of 0.77 ns then stood on the worst setup
# path with 0.5 ns of hold to spare at the fast corner. A delay cell on a
# path under the setup margin steps down to a smaller one, and last to a
# buffer, while every hold path through it keeps 0.1 ns at the fast and
# typical corners.
set setup_margin 0.15
set hold_floor 0.1
set smaller_delay {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
    sg13g2_dlygate4sd1_1 sg13g2_buf_1}
proc hold_through {inst} {
    set worst ""
    foreach corner {fast typ} {
        foreach path [find_timing_paths -path_delay min -through [get_pins $inst/X] -scene $corner -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}
set delay_cells [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max $setup_margin] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
        set inst [get_cells -of_objects $pin]
        if {[string match sg13g2_dlygate* [get_property $inst ref_name]]} {
            dict set delay_cells [get_full_name $inst] 1
        }
    }
}
set delay_steps 0
foreach name [dict keys $delay_cells] {
    while {[dict exists $smaller_delay [set cell [get_property [get_cells $name] ref_name]]]} {
        replace_cell [get_cells $name] [dict get $smaller_delay $cell]
        set hold [hold_through $name]
        if {$hold ne "" && $hold < $hold_floor} {
            replace_cell [get_cells $name] $cell
            break
        }
        incr delay_steps
        puts "$name from $cell to [dict get $smaller_delay $cell], hold through it $hold ns"
    }
}
puts "$delay_steps delay cell steps down on setup paths, slow setup [format %.3f [worst_slack -max -scene slow]]"

# SIZING ON EXTRACTED PARASITICS
# repair_design and repair_timing estimate every net that they touch from
# the global route, which read the long nets here up to 0.8 ns faster than
# extraction. They stopped with the worst path still failing, and buffers
# they added for slew broke the SRAM pins' limit once routed. A change of
# cell keeps the extracted parasitics, so setup and slew are mended by
# upsizing against those alone. A round that makes the worst slack worse is
# taken back. The margin covers our extraction, which reads up to 0.03 ns
# more optimistic than sign-off's at the slow corner, and the metal fill,
# which no extraction sees. With the fill kept clear of the nets of the
# slowest paths, grounded fill took up to 0.06 ns from them
# (runs/fill_timing.rst).
proc larger_cell {cell} {
    if {![regexp {^(.*)_(\d+)$} $cell -> base size]} {
        return ""
    }
    set best ""
    foreach candidate [get_lib_cells -quiet */${base}_*] {
        set name [get_name $candidate]
        if {[regexp "^${base}_(\\d+)\$" $name -> candidate_size] && $candidate_size > $size
            && ($best eq "" || $candidate_size < $best_size)} {
            set best $name
            set best_size $candidate_size
        }
    }
    return $best
}
proc upsize {pin changes} {
    upvar $changes round
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    if {[dict exists $round $name] || [string match DECAP_* $name] || [string match spare_* $name]} {
        return 0
    }
    set cell [get_name [get_property $inst liberty_cell]]
    set larger [larger_cell $cell]
    if {$larger eq "" || [string match *dly* $cell]} {
        return 0
    }
    replace_cell $inst $larger
    dict set round $name $cell
    return 1
}
set upsized 0
set best [worst_slack -max -scene slow]
foreach threshold {0.2 0.2 0.12 0.12 0.08 0.08 0.05 0.05} {
    if {$best >= $setup_margin} break
    set round [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max $setup_margin] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
            if {[get_property $pin slew_max] < $threshold} continue
            upsize $pin round
        }
    }
    set slack [worst_slack -max -scene slow]
    if {$slack < $best} {
        dict for {name cell} $round {
            replace_cell [get_cells $name] $cell
        }
        puts "[dict size $round] cells at slew $threshold ns taken back, slow setup [format %.3f $slack]"
        continue
    }
    set best $slack
    incr upsized [dict size $round]
    puts "[dict size $round] cells upsized at slew $threshold ns, slow setup [format %.3f $best]"
}

# Drivers of pins over their slew limit
for {set attempt 0} {$attempt < 3} {incr attempt} {
    tee -quiet -variable violators {report_check_types -max_slew -violators}
    set round [dict create]
    foreach line [split $violators \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            upsize $driver round
        }
    }
    incr upsized [dict size $round]
    puts "[dict size $round] drivers of slew misses upsized"
}
puts "$upsized cells upsized on extracted parasitics, slow setup [format %.3f [worst_slack -max -scene slow]]"

# HOLD
# At the top the first round's reroute beside the strip's scan inputs took
# 0.09 ns from a hold path (top_clean). The first round there keeps a wider
# hold margin, and the second mends only a real miss.
set hold_margin 0.05
if {$::env(LEVEL) eq "rxeq_top"} {
    set hold_margin [expr {$input eq "route" ? 0.15 : 0.0}]
}
repair_timing -hold -hold_margin $hold_margin -verbose

# ROOM FOR CHANGED CELLS
# In the top's strip the rows are full of decap cells, and the legalizer
# could not place upsized cells among them. When it fails, decap cells
# within 10 um of a new or resized cell, in its row and the rows beside it,
# are removed and the legalizer runs again.
proc changed_cells {} {
    global block masters_before
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match DECAP_* $name] || [[$inst getMaster] isBlock]} continue
        if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} continue
        lappend changed $inst
    }
    return $changed
}
proc clear_decaps {changed} {
    global block
    set clearance [expr {round(10.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set decaps_by_row [dict create]
    foreach inst [$block getInsts] {
        if {[string match DECAP_* [$inst getName]]} {
            dict lappend decaps_by_row [[$inst getBBox] yMin] $inst
        }
    }
    set cleared 0
    foreach inst $changed {
        set box [$inst getBBox]
        foreach row [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
            if {![dict exists $decaps_by_row $row]} continue
            set kept {}
            foreach decap [dict get $decaps_by_row $row] {
                set decap_box [$decap getBBox]
                if {[$decap_box xMin] < [$box xMax] + $clearance && [$decap_box xMax] > [$box xMin] - $clearance} {
                    odb::dbInst_destroy $decap
                    incr cleared
                } else {
                    lappend kept $decap
                }
            }
            dict set decaps_by_row $row $kept
        }
    }
    puts "$cleared decap cells cleared beside new or resized cells"
}

# The legalizer moved cells on the top's H-tree, whose wide trunk nets the
# router then could not rebuild (DRT-0206). Every cell on a net with a
# non-default rule is therefore held in place, and with no cell changed the
# legalizer is left out.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
        }
    }
}
set changed [changed_cells]

# The second round mends what the first left, such as a hold miss by a few
# picoseconds. The legalizer shifted cells beside the top's clock trunk to
# place one hold buffer, and the router then broke the trunk's nets while
# repairing around them. Cells that are neither new nor resized are held in
# place in this round, so that only the new ones are placed.
if {$input eq "eco"} {
    set moving [dict create]
    foreach inst $changed {
        dict set moving [$inst getName] 1
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match DECAP_* [$inst getName]] && ![dict exists $moving [$inst getName]]} {
            $inst setPlacementStatus FIRM
        }
    }
}
if {[llength $changed] == 0} {
    puts "no cell changed, nothing to legalize"
} elseif {[catch {detailed_placement} message]} {
    puts "legalization failed: $message"
    clear_decaps $changed
    detailed_placement
}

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
check_placement -verbose -report_file_name $reports/${output}_check_placement.txt
global_connect

# CHANGED NETS
set after [net_signatures]
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name] && $net ni $opens} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
puts "$rerouted nets to route again"

# A round that changed nothing writes its input unchanged, with no
# detailed route.
if {[llength $changed] == 0 && $rerouted == 0} {
    set summary [open $reports/$output.txt w]
    puts $summary [join $routed \n]
    puts $summary "no change: nothing to place or route"
    close $summary
    write_db $out/$output.odb
    exit
}
global_route -end_incremental

# HELD NETS
# The router rips up and rebuilds the nets beside every marker, and in
# top_clean it left ten of the top's H-tree trunk nets open after
# rebuilding them, with no message. A net with a non-default rule whose pins
# did not change is therefore held through the detailed route: it becomes a
# special net whose shapes are special wires, which the router keeps clear
# of and does not route, and its own wire is detached. After the route the
# special wires go and the wire returns unchanged.
proc wire_shapes {wire} {
    set shapes {}
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set point [odb::dbWirePathShape_point_get $path_shape]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    error "held net [[$wire getNet] getName]: a block via is not held"
                }
                lappend shapes [list via $via [$point getX] [$point getY]]
            } else {
                lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    odb::delete_dbWirePathItr $itr
    # The router's minimum-area patches are rectangles of the wire that
    # the path iterator leaves out, and Tcl cannot read their extent. Each
    # is held as its layer's width along the preferred direction, 0.57 um
    # either side of the point that it hangs on, which covers the patches
    # that the router draws on this kit.
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set point {}
    set reach [expr {round(0.57 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    while {[set op [$decoder next]] != 12} {
        if {$op == 4 || $op == 5} {
            set point [$decoder getPoint]
        } elseif {$op == 8} {
            if {$point eq {}} {
                error "held net [[$wire getNet] getName]: a patch with no point"
            }
            set layer [$decoder getLayer]
            set half [expr {[$layer getWidth] / 2}]
            lassign $point x y
            if {[$layer getDirection] eq "VERTICAL"} {
                lappend shapes [list rect $layer [expr {$x - $half}] [expr {$y - $reach}] [expr {$x + $half}] [expr {$y + $reach}]]
            } else {
                lappend shapes [list rect $layer [expr {$x - $reach}] [expr {$y - $half}] [expr {$x + $reach}] [expr {$y + $half}]]
            }
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $shapes
}
proc hold_nets {nets} {
    set held {}
    foreach net $nets {
        set wire [$net getWire]
        set shapes [wire_shapes $wire]
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - via x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                lassign $shape - layer x0 y0 x1 y1
                odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
            }
        }
        # The router still reads a special net's guides, and stops on
        # those that no longer reach its pins (DRT-0218).
        $net clearGuides
        $wire detach
        $net setSpecial
        lappend held [list $net $wire [llength $shapes]]
    }
    return $held
}
proc release_nets {held} {
    foreach entry $held {
        lassign $entry net wire count
        $net destroySWires
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            error "held net [$net getName] was routed while held"
        }
        $wire attach $net
        if {[llength [wire_shapes $wire]] != $count} {
            error "held net [$net getName] came back with a different wire"
        }
    }
}
# The partition's tree nets came through both of its rounds whole
# (part_clean), so the partition routes as before.
set holding {}
foreach net [$block getNets] {
    if {$::env(LEVEL) ne "rxeq_top"} break
    if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    lappend holding $net
}
set held [hold_nets $holding]
puts "[llength $held] nets with a non-default rule held through the detailed route"

# DETAILED ROUTE
set_thread_count 8
set route_options [list -output_drc $reports/${output}_drc.rpt -verbose 1]
detailed_route {*}$route_options
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route {*}$route_options
    incr rounds
}
release_nets $held
tee -file $reports/${output}_antennas.txt {check_antennas -report_violating_nets}
set_thread_count $threads

set summary [open $reports/$output.txt w]
puts $summary [join $routed \n]
puts $summary "$eco_clocks clock pins buffered, $balance_buffers register tree delay buffers, $upsized cells upsized, $rerouted nets routed again, $rounds rounds of antenna repair"
close $summary
write_db $out/$output.odb
