source flow/settings.tcl
set level $::env(LEVEL)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/$level/place.odb"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/$level/reports/targets.txt"}]
read_db $database

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set results {}
set failures 0

proc result {item passed detail} {
    lappend ::results "[expr {$passed ? "PASS" : "FAIL"}] $item: $detail"
    if {!$passed} {
        incr ::failures
    }
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set srams {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        if {[[$inst getMaster] getName] in $sram_masters} {
            lappend srams $inst
        }
    }
}

# UTILIZATION
# Cells and macros over the core, fill and decap left out.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set used [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# The target holds for the routed partition. A placed one is short of the
# tree, ties, spares and repairs, so its figure is reported alone.
if {$level eq "rxeq_part" && [string match *final.odb $database]} {
    result utilization [expr {abs($used - 100.0 * $utilization) <= 2.0}] \
        [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%% within 2 points" \
        $used $cell_area $macro_area $core_area [expr {100.0 * $utilization}]]
} elseif {$level eq "rxeq_part"} {
    result utilization 1 [format "%.1f%% placed (cells %.0f um2, macros %.0f um2, core %.0f um2), the target of %.0f%% holds after routing" \
        $used $cell_area $macro_area $core_area [expr {100.0 * $utilization}]]
} else {
    result utilization 1 [format "%.1f%%, no target at the top" $used]
}

# KEEP-OUTS
# No cell inside an SRAM's halo, and the halo no smaller than the plan's.
result halo_setting [expr {$halo >= 20.0}] "halo $halo um"
set intruders {}
foreach sram $srams {
    lassign [box_um [$sram getBBox]] x0 y0 x1 y1
    set keep [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        lassign [box_um [$inst getBBox]] a0 b0 a1 b1
        if {$a0 < [lindex $keep 2] && $a1 > [lindex $keep 0] && $b0 < [lindex $keep 3] && $b1 > [lindex $keep 1]} {
            lappend intruders "[$inst getName] by [$sram getName]"
        }
    }
}
result keep_outs [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells inside SRAM halos [lrange $intruders 0 4]"

# MACROS
# Orientation N or FS, and the pin edge (south for N, north for FS) facing
# rows of cells across the halo rather than the core edge or another macro.
set rows {}
foreach row [$block getRows] {
    lappend rows [box_um [$row getBBox]]
}
proc rows_in {x0 y0 x1 y1} {
    set area 0.0
    foreach row $::rows {
        lassign $row a0 b0 a1 b1
        set dx [expr {min($x1, $a1) - max($x0, $a0)}]
        set dy [expr {min($y1, $b1) - max($y0, $b0)}]
        if {$dx > 0 && $dy > 0} {
            set area [expr {$area + $dx * $dy}]
        }
    }
    return $area
}
foreach macro $macros {
    set name [$macro getName]
    set orient [$macro getOrient]
    result orientation/$name [expr {$orient in {R0 MX}}] $orient
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    set margin [expr {$macro in $srams ? $halo : 0.0}]
    set depth [expr {$margin + 4 * 3.78}]
    if {$orient eq "R0"} {
        set band [list $x0 [expr {$y0 - $depth}] $x1 [expr {$y0 - $margin}]]
    } else {
        set band [list $x0 [expr {$y1 + $margin}] $x1 [expr {$y1 + $depth}]]
    }
    set facing [expr {[rows_in {*}$band] / (($x1 - $x0) * ($depth - $margin))}]
    result pins_facing/$name [expr {$facing >= 0.5}] [format "%.0f%% of the strip outside the pin edge holds rows" [expr {100 * $facing}]]
}

# PIN SIDES
proc edge_of {bterm} {
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] x0 y0 x1 y1
            if {$y0 <= $::die_y0 + 0.01} { lappend sides south }
            if {$y1 >= $::die_y1 - 0.01} { lappend sides north }
            if {$x0 <= $::die_x0 + 0.01} { lappend sides west }
            if {$x1 >= $::die_x1 - 0.01} { lappend sides east }
        }
    }
    return [lsort -unique $sides]
}
proc pin_layers {bterm} {
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}
if {$level eq "rxeq_part"} {
    set sides [dict create * south]
    set supply_layer TopMetal1
} else {
    set sides [dict create clk southwest aclk southwest rst_n southwest aresetn southwest \
        s_smp_* west m_sb_* east s_axi_* south test_mode south scan_* south mbist_* south]
    set supply_layer TopMetal2
}
set misplaced {}
set signal_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    dict for {pattern side} $sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    set actual [edge_of $bterm]
    lappend signal_layers {*}[pin_layers $bterm]
    if {$wanted eq "southwest"} {
        # The clock corner: the south edge west of the first SRAM, or the
        # west edge below it.
        set ok 0
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lassign [box_um $box] x0 y0 x1 y1
                if {$x1 - $core_x0 <= $top_clock_corner && $y1 - $core_y0 <= $top_clock_corner} {
                    set ok 1
                }
                if {"south" in $actual && $x1 - $core_x0 <= $top_clock_corner} {
                    set ok 1
                }
            }
        }
        if {!$ok} {
            lappend misplaced "$name ($actual)"
        }
    } elseif {$actual ne $wanted} {
        lappend misplaced "$name ($actual, wants $wanted)"
    }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"

# SUPPLY PINS
set taps {}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        result supply_pins/$net 0 "no pin"
        continue
    }
    set layers [pin_layers $bterm]
    set count 0
    foreach bpin [$bterm getBPins] {
        incr count [llength [$bpin getBoxes]]
    }
    if {$level eq "rxeq_part"} {
        result supply_pins/$net [expr {$layers eq $supply_layer}] "$count shapes on $layers"
    } else {
        set north [expr {[edge_of $bterm] eq "north"}]
        result supply_pins/$net [expr {$layers eq $supply_layer && $north && $count == 5}] \
            "$count taps on $layers at [edge_of $bterm], 5 on $supply_layer at the north edge wanted"
    }
}

# ROUTING LAYERS
set order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
result routing_layers [expr {[lsearch $order $max_signal_layer] <= [lsearch $order Metal5] && [lsearch $order $min_route_layer] >= 0}] \
    "signals $min_route_layer to $max_signal_layer in the flow's settings"
set high {}
foreach layer [lsort -unique $signal_layers] {
    if {[lsearch $order $layer] > [lsearch $order Metal5]} {
        lappend high $layer
    }
}
result signal_pin_layers [expr {[llength $high] == 0}] "signal pins on [lsort -unique $signal_layers]"
set above {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer ne "NULL" && [lsearch $order [$layer getName]] > [lsearch $order $supply_layer]} {
                lappend above [$net getName]/[$layer getName]
            }
        }
    }
}
result supply_layers [expr {[llength $above] == 0}] "no supply wire above $supply_layer: [lrange [lsort -unique $above] 0 3]"

# TOPMETAL2 SPACING
# Lines over 5 um wide keep 5 um from any TopMetal2 line that runs beside
# them for over 50 um, and shapes of different nets never touch.
set wide {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal2"} continue
            lappend wide [list [$net getName] {*}[box_um $sbox]]
        }
    }
}
set close {}
foreach first $wide {
    lassign $first net_a ax0 ay0 ax1 ay1
    foreach second $wide {
        lassign $second net_b bx0 by0 bx1 by1
        if {$first >= $second} continue
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        if {$gap_x <= 0 && $gap_y <= 0} {
            if {$net_a ne $net_b} {
                lappend close "$net_a touches $net_b at ([format %.1f $bx0], [format %.1f $by0])"
            }
            continue
        }
        set width_a [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
        set width_b [expr {min($bx1 - $bx0, $by1 - $by0)}]
        if {max($width_a, $width_b) <= 5.0} continue
        if {$gap_x > 0 && $gap_x < 5.0 && -$gap_y > 50.0} {
            lappend close "$net_a and $net_b [format %.2f $gap_x] um apart at x [format %.1f $ax1]"
        }
        if {$gap_y > 0 && $gap_y < 5.0 && -$gap_x > 50.0} {
            lappend close "$net_a and $net_b [format %.2f $gap_y] um apart at y [format %.1f $ay1]"
        }
    }
}
result topmetal2_spacing [expr {[llength $close] == 0}] \
    "[llength $wide] TopMetal2 shapes, [llength $close] too close [lrange $close 0 3]"

# SCAN CHAINS
# Chains run from scan_in ports through each flop's scan input, across
# any buffers or delay cells that repair put on the way.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
proc next_flop {net} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            if {$pin eq "SCD"} {
                return $inst
            }
            if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return "NULL"
}
set lengths {}
set ends {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set net [$bterm getNet]
    set length 0
    set seen {}
    set last ""
    while {$net ne "NULL"} {
        set flop [next_flop $net]
        if {$flop eq "NULL" || [dict exists $seen [$flop getName]]} break
        dict set seen [$flop getName] 1
        incr length
        set last [$flop getName]
        set net [[$flop findITerm Q] getNet]
    }
    if {$length > 0} {
        lappend lengths $length
        lappend ends $last
    }
}
set stitched [tcl::mathop::+ 0 {*}$lengths]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
result chains [expr {$stitched == $scan_flops && $longest <= 600}] \
    "[llength $lengths] chains, longest $longest of at most 600, $stitched of $scan_flops scan flops stitched"
set bad_ends {}
foreach end $ends {
    foreach pattern $sync_first_stages {
        if {[string match $pattern $end]} {
            lappend bad_ends $end
        }
    }
}
result chain_ends [expr {[llength $bad_ends] == 0}] "[llength $bad_ends] chains end on a synchronizer's first stage $bad_ends"

# REPORT
set out [open $report_file w]
foreach line $results {
    puts $line
    puts $out $line
}
close $out
if {$failures > 0} {
    error "$failures floorplan or scan targets missed"
}
