set database build/$::env(LEVEL)/place.odb
source flow/corners.tcl
read_mode $flow_mode
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_route_layer-$max_signal_layer

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# SPARE CELLS
# One group of gates with their inputs tied low, on a grid of nodes. Nodes
# that fall on a macro or its halo move to the nearest free row. Groups are
# placed after global placement and ahead of the tree, so the tree and the
# repairs legalize around them. At the top, the strip is the area that its
# own groups must reach, since no top logic sits over a partition.
set hard_blocks {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend hard_blocks [box_um [$blockage getBBox]]
    }
}
set partition_floor {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend hard_blocks [box_um [$inst getBBox]]
        if {[$master getName] ni $sram_masters} {
            set floor [um [[$inst getBBox] yMin]]
            if {$partition_floor eq "" || $floor < $partition_floor} {
                set partition_floor $floor
            }
        }
    }
}
set rows {}
set row_orient [dict create]
set row_spans [dict create]
foreach row [$block getRows] {
    set box [box_um [$row getBBox]]
    lappend rows $box
    dict set row_orient [expr {round([lindex $box 1] * 1000)}] [$row getOrient]
    dict lappend row_spans [expr {round([lindex $box 1] * 1000)}] [list [lindex $box 0] [lindex $box 2]]
}

proc row_holds {y x0 x1} {
    set key [expr {round($y * 1000)}]
    if {![dict exists $::row_spans $key]} {
        return 0
    }
    foreach span [dict get $::row_spans $key] {
        if {[lindex $span 0] <= $x0 + 1e-6 && [lindex $span 1] >= $x1 - 1e-6} {
            return 1
        }
    }
    return 0
}

set spare_group {
    sg13g2_inv_4 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_a21oi_2 2
    sg13g2_o21ai_1 1 sg13g2_mux2_2 1 sg13g2_buf_4 1 sg13g2_xor2_1 1
}
set spare_pitch 180.0
set spare_reach 150.0
set spare_share 0.015
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set group_width 0.0
foreach {cell count} $spare_group {
    set master [[ord::get_db] findMaster $cell]
    set group_width [expr {$group_width + $count * [um [$master getWidth]]}]
}
set group_width [expr {$group_width / 2.0 + 8.0}]

# Nearest spot to (x, y) where a group fits in two rows clear of the
# given blocked areas.
proc free_spot {x y blocks} {
    set best {}
    foreach row $::rows {
        lassign $row rx0 ry0 rx1 ry1
        set ry1 [expr {$ry0 + 2 * ($ry1 - $ry0)}]
        if {$rx1 - $rx0 < $::group_width} continue
        set spans [list [list $rx0 $rx1]]
        foreach blocked $blocks {
            lassign $blocked bx0 by0 bx1 by1
            if {$by0 >= $ry1 || $by1 <= $ry0} continue
            set cut {}
            foreach span $spans {
                lassign $span sx0 sx1
                if {$bx1 <= $sx0 || $bx0 >= $sx1} {
                    lappend cut $span
                    continue
                }
                if {$bx0 > $sx0} {
                    lappend cut [list $sx0 $bx0]
                }
                if {$bx1 < $sx1} {
                    lappend cut [list $bx1 $sx1]
                }
            }
            set spans $cut
        }
        foreach span $spans {
            lassign $span sx0 sx1
            if {$sx1 - $sx0 < $::group_width} continue
            set start [expr {min(max($x - $::group_width / 2.0, $sx0), $sx1 - $::group_width)}]
            set start [expr {$rx0 + ceil(($start - $rx0) / $::site_width - 1e-6) * $::site_width}]
            if {$start + $::group_width > $sx1 + 1e-6} continue
            set px [expr {$start + $::group_width / 2.0}]
            set height [expr {($ry1 - $ry0) / 2}]
            if {![row_holds [expr {$ry0 + $height}] [expr {$px - $::group_width / 2}] [expr {$px + $::group_width / 2}]]} continue
            set distance [expr {hypot($px - $x, $ry0 - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $px $ry0 [expr {($ry1 - $ry0) / 2}]]
            }
        }
    }
    if {$best eq ""} {
        error "no free row for a spare group near ($x, $y)"
    }
    return [lrange $best 1 3]
}

proc add_spare_group {index x y} {
    lassign [free_spot $x $y $::hard_blocks] px py height
    set tie_master [[ord::get_db] findMaster [lindex $::tie_low 0]]
    set tie_pin [lindex $::tie_low 1]
    set cells {}
    foreach {cell count} $::spare_group {
        set master [[ord::get_db] findMaster $cell]
        for {set k 0} {$k < $count} {incr k} {
            lappend cells [odb::dbInst_create $::block $master spare_${index}_[string map {sg13g2_ {}} $cell]_$k]
        }
    }

    # Inputs are tied low, at most 8 to a tie cell, to keep the fanout limit.
    set inputs {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
                lappend inputs $iterm
            }
        }
    }
    for {set k 0} {$k * 8 < [llength $inputs]} {incr k} {
        set tie [odb::dbInst_create $::block $tie_master spare_${index}_tie_$k]
        set net [odb::dbNet_create $::block spare_${index}_low_$k]
        [$tie findITerm $tie_pin] connect $net
        foreach iterm [lrange $inputs [expr {$k * 8}] [expr {$k * 8 + 7}]] {
            $iterm connect $net
        }
        lappend cells $tie
    }

    # Two rows, side by side from the spot
    set start [expr {round(($px - $::group_width / 2.0) / $::site_width) * $::site_width}]
    set row_x [list $start $start]
    set half 0
    foreach inst $cells {
        set x [lindex $row_x $half]
        set y [expr {$py + $half * $height}]
        $inst setOrient [dict get $::row_orient [expr {round($y * 1000)}]]
        $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
        $inst setPlacementStatus PLACED
        lset row_x $half [expr {$x + [um [[$inst getMaster] getWidth]]}]
        set half [expr {1 - $half}]
    }
    return [list $px [expr {$py + $height}]]
}

lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set reach_y1 [expr {$partition_floor eq "" ? $core_y1 : $partition_floor}]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set lines [expr {int(ceil(($reach_y1 - $core_y0) / $spare_pitch))}]
set step_x [expr {($core_x1 - $core_x0) / $columns}]
set step_y [expr {($reach_y1 - $core_y0) / $lines}]
set groups {}
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $lines} {incr j} {
        set x [expr {$core_x0 + ($i + 0.5) * $step_x}]
        set y [expr {$core_y0 + ($j + 0.5) * $step_y}]
        lappend groups [add_spare_group [llength $groups] $x $y]
    }
}

# Reach, sampled every 20 um. A group is added at the worst point until
# every point is within reach.
proc worst_reach {groups {skip {}}} {
    set worst {0 0 0}
    for {set x [expr {$::core_x0 + 10}]} {$x < $::core_x1} {set x [expr {$x + 20}]} {
        for {set y [expr {$::core_y0 + 10}]} {$y < $::reach_y1} {set y [expr {$y + 20}]} {
            if {[dict exists $skip "$x $y"]} continue
            set near 1e12
            foreach {gx gy} $groups {
                set d [expr {($gx - $x) * ($gx - $x) + ($gy - $y) * ($gy - $y)}]
                if {$d < $near} {
                    set near $d
                }
            }
            if {$near > [lindex $worst 0]} {
                set worst [list $near $x $y]
            }
        }
    }
    lset worst 0 [expr {sqrt([lindex $worst 0])}]
    return $worst
}
# Points that no free row reaches are set aside and reported below.
set unreachable [dict create]
set worst [worst_reach [concat {*}$groups]]
while {[lindex $worst 0] > $spare_reach - 10.0} {
    lassign $worst distance x y
    lassign [free_spot $x $y $hard_blocks] px py
    if {hypot($px - $x, $py - $y) > $spare_reach - 10.0} {
        dict set unreachable "$x $y" 1
    } else {
        lappend groups [add_spare_group [llength $groups] $x $y]
    }
    set worst [worst_reach [concat {*}$groups] $unreachable]
}
puts "[llength $groups] spare groups, farthest point [format %.1f [lindex $worst 0]] um"

# Supplies first, since global_connect skips a cell that is dont_touch
global_connect
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# PORT BUFFERS AND CONSTANT NETS
# Case analysis makes the test and BIST enables constants, and repair
# leaves constant nets alone, so the scan enable reached every flop on one
# wire. They are repaired with the case lifted. Tie cells get the same
# fanout limit as any other driver.
unset_case_analysis [get_ports {scan_en test_mode mbist_en}]
buffer_ports -inputs -outputs
repair_tie_fanout -max_fanout 8 [join $tie_low /]
repair_tie_fanout -max_fanout 8 [join $tie_high /]
source flow/ties.tcl
share_ties [lindex $tie_low 0] 8 40.0
share_ties [lindex $tie_high 0] 8 40.0
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin
detailed_placement

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters
# stay at 8 sinks. Clock gates and SRAMs are clustered in pairs at most, so
# each gated branch starts close to its gate and needs less padding of the
# free branches. Repeaters every 250 um keep the trunk from the south edge
# short in stages.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 80 \
    -macro_clustering_size 2 -macro_clustering_max_diameter 200 -distance_between_buffers 250 \
    -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Port budgets follow the tree once the SDC is read again with the tree
# built, because each port delay then counts from the registers' mean
# clock arrival.
set ::clock_tree_built 1
read_mode $flow_mode
estimate_parasitics -placement
puts "after the tree: setup [format %.3f [worst_slack -max]] hold [format %.3f [worst_slack -min]]"

# TIMING REPAIR
set hold_margin 0.05
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
estimate_parasitics -placement

# Scan paths are timed only in shift, so their hold is repaired there, on
# the scan inputs alone.
read_mode shift
unset_case_analysis [get_ports mbist_en]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose -report_file_name $reports/cts_check_placement.txt

# REPORTS
read_mode $flow_mode
estimate_parasitics -placement
set report $reports/cts_timing.rpt
tee -file $report {report_clock_skew -setup -digits 3}
tee -file $report -append {report_clock_skew -hold -digits 3}
tee -file $report -append {report_checks -path_delay max -group_path_count 10 -format end -digits 3}
tee -file $report -append {report_checks -path_delay min -group_path_count 10 -format end -digits 3}
tee -file $report -append {report_checks -path_delay max -fields {slew cap fanout} -digits 3}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}

set summary [open $reports/cts.txt w]
foreach corner $timing_corners {
    puts $summary "$corner setup wns [format %.3f [worst_slack -max -scene $corner]] tns [format %.3f [total_negative_slack -max -scene $corner]]"
    puts $summary "$corner hold wns [format %.3f [worst_slack -min -scene $corner]] tns [format %.3f [total_negative_slack -min -scene $corner]]"
}

# Insertion at each corner, over every register's clock pin
lassign [::clock_arrival::measure clk] name pins means
set arrivals {}
dict for {pin corners} $pins {
    dict for {corner time} $corners {
        dict lappend arrivals $corner [expr {$time * 1e9}]
    }
}
dict for {corner values} $arrivals {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $summary [format "%s insertion mean %.3f min %.3f max %.3f spread %.3f over %d registers" \
        $corner [expr {[dict get $means $corner] * 1e9}] $low $high [expr {$high - $low}] [llength $values]]
}

# Spare share and reach
set spare_area 0.0
set cell_area 0.0
set buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    }
}
set groups {}
set members [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        dict lappend members $index [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
}
dict for {index points} $members {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    lappend groups [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
set worst [worst_reach [concat {*}$groups]]
set share [expr {$spare_area / $cell_area}]
puts $summary [format "spares %d groups %.0f um2 of %.0f um2 (%.2f%%), farthest point %.1f um at (%.0f, %.0f)" \
    [llength $groups] $spare_area $cell_area [expr {100 * $share}] {*}$worst]
puts $summary [format "spare share %s, reach %s" [expr {$share >= $spare_share ? "PASS" : "FAIL"}] \
    [expr {[lindex $worst 0] <= $spare_reach ? "PASS" : "FAIL"}]]

# SCAN CHAINS
# Each chain is traced from its scan input through any buffers or delay
# cells that hold repair put on it.
proc next_flop {net} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                return $inst
            }
            set cell [[$inst getMaster] getName]
            if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $cell]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return "NULL"
}

# The clock port or clock gate that a flop's clock comes from, through the
# tree's buffers.
proc clock_source {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return [expr {$driver eq "" ? "" : [$driver getName]}]
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Clock gates in test mode pass the port's clock, so a chain may cross
# them: the domain is the port the gate is fed from.
proc clock_domain {flop} {
    set source [clock_source $flop]
    set gate [$::block findInst $source]
    if {$gate ne "NULL" && [[$gate getMaster] findMTerm GCLK] ne "NULL"} {
        return [clock_source $gate]
    }
    return $source
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}
set stitched 0
set faults {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set net [$bterm getNet]
    set length 0
    set domains {}
    set last ""
    while {$net ne "NULL"} {
        set flop [next_flop $net]
        if {$flop eq "NULL"} break
        incr length
        set domain [clock_domain $flop]
        if {$domain ni $domains} {
            lappend domains $domain
        }
        set last [$flop getName]
        set net [[$flop findITerm Q] getNet]
    }
    # At the top, most scan inputs pass straight into a partition.
    if {$length == 0} continue
    incr stitched $length
    puts $summary "chain [$bterm getName]: $length flops, clock $domains, ends on $last"
    if {$length > $scan_max_length} {
        lappend faults "[$bterm getName] holds $length flops"
    }
    if {[llength $domains] != 1} {
        lappend faults "[$bterm getName] spans clocks $domains"
    }
    foreach pattern $sync_first_stages {
        if {[string match $pattern $last]} {
            lappend faults "[$bterm getName] ends on $last"
        }
    }
}
puts $summary "chains hold $stitched of $scan_flops scan flops"
if {$stitched != $scan_flops} {
    lappend faults "$stitched of $scan_flops scan flops on chains"
}
close $summary
puts [read [open $reports/cts.txt]]

write_db $out/cts.odb

if {[llength $faults] > 0} {
    error "scan chains: [join $faults {; }]"
}
