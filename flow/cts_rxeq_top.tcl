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
set partition_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend hard_blocks [box_um [$inst getBBox]]
        if {[$master getName] ni $sram_masters} {
            lappend partition_boxes [box_um [$inst getBBox]]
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
set spare_width 0.0
foreach {cell count} $spare_group {
    set master [[ord::get_db] findMaster $cell]
    set spare_width [expr {$spare_width + $count * [um [$master getWidth]]}]
}

# Nearest spot to (x, y) where a group fits in the given number of rows
# clear of the given blocked areas.
proc free_spot {x y blocks {lines 2}} {
    set group_width [expr {$::spare_width / $lines + 8.0}]
    set best {}
    foreach row $::rows {
        lassign $row rx0 ry0 rx1 ry1
        set height [expr {$ry1 - $ry0}]
        set ry1 [expr {$ry0 + $lines * $height}]
        if {$rx1 - $rx0 < $group_width} continue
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
            if {$sx1 - $sx0 < $group_width} continue
            set start [expr {min(max($x - $group_width / 2.0, $sx0), $sx1 - $group_width)}]
            set start [expr {$rx0 + ceil(($start - $rx0) / $::site_width - 1e-6) * $::site_width}]
            if {$start + $group_width > $sx1 + 1e-6} continue
            set px [expr {$start + $group_width / 2.0}]
            set holds 1
            for {set k 1} {$k < $lines} {incr k} {
                if {![row_holds [expr {$ry0 + $k * $height}] [expr {$px - $group_width / 2}] [expr {$px + $group_width / 2}]]} {
                    set holds 0
                }
            }
            if {!$holds} continue
            set distance [expr {hypot($px - $x, $ry0 - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $px $ry0 $height]
            }
        }
    }
    if {$best eq ""} {
        error "no free row for a spare group near ($x, $y)"
    }
    return [lrange $best 1 3]
}

proc add_spare_group {index x y {lines 2}} {
    lassign [free_spot $x $y $::hard_blocks $lines] px py height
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

    # Rows side by side from the spot, each cell on the shortest row
    set group_width [expr {$::spare_width / $lines + 8.0}]
    set start [expr {round(($px - $group_width / 2.0) / $::site_width) * $::site_width}]
    set row_x [lrepeat $lines $start]
    foreach inst $cells {
        set line 0
        for {set k 1} {$k < $lines} {incr k} {
            if {[lindex $row_x $k] < [lindex $row_x $line]} {
                set line $k
            }
        }
        set x [lindex $row_x $line]
        set y [expr {$py + $line * $height}]
        $inst setOrient [dict get $::row_orient [expr {round($y * 1000)}]]
        $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
        $inst setPlacementStatus PLACED
        lset row_x $line [expr {$x + [um [[$inst getMaster] getWidth]]}]
    }
    # A group stands where the centre of its cells is, as the share check
    # reads it. The rows' slack lies on one side of the cells, so the
    # nominal middle of the spot stood up to 4 um from it.
    # Groups are held in place through legalization, so a later group
    # keeps clear of the earlier ones.
    set sx 0.0
    set sy 0.0
    set gx0 1e9
    set gy0 1e9
    set gx1 -1e9
    set gy1 -1e9
    foreach inst $cells {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set sx [expr {$sx + ($x0 + $x1) / 2.0}]
        set sy [expr {$sy + ($y0 + $y1) / 2.0}]
        set gx0 [expr {min($gx0, $x0)}]
        set gy0 [expr {min($gy0, $y0)}]
        set gx1 [expr {max($gx1, $x1)}]
        set gy1 [expr {max($gy1, $y1)}]
    }
    lappend ::hard_blocks [list $gx0 $gy0 $gx1 $gy1]
    return [list [expr {$sx / [llength $cells]}] [expr {$sy / [llength $cells]}]]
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

# MARGINS AND CHANNELS
# Points beside a partition lie further from the groups inside it than its
# own rows do. The west and east margins each take a column of groups three
# rows high, since two-row groups are wider than the 30 um gaps, and each
# channel between partitions three. Three groups were the fewest that kept
# every point of the channels within 150 um of a group, with the partition's
# groups counted, and they leave the channels' rows to the repair buffers
# of the partition pins.
if {$partition_floor ne ""} {
    set sorted [lsort -real -index 0 $partition_boxes]
    set edges [list $core_x0]
    foreach box $sorted {
        lappend edges [lindex $box 0] [lindex $box 2]
    }
    lappend edges $core_x1
    set outer [expr {int(ceil(($core_y1 - $partition_floor) / 240.0))}]
    foreach {x0 x1} $edges {
        set x [expr {($x0 + $x1) / 2.0}]
        set lines [expr {$x0 == $core_x0 || $x1 == $core_x1 ? $outer : 3}]
        set step_y [expr {($core_y1 - $partition_floor) / $lines}]
        for {set j 0} {$j < $lines} {incr j} {
            lappend groups [add_spare_group [llength $groups] $x [expr {$partition_floor + ($j + 0.5) * $step_y}] 3]
        }
    }
}

# Reach over the strip, sampled every 10 um from its edges as the share
# check samples it, SRAMs included. A group is added at the worst point until every point is within
# reach, with 5 um left for the legalizer. The middle of a strip SRAM's
# south edge lies about 143 um from the nearest rows beyond its halo.
proc worst_reach {groups {skip {}}} {
    set worst {0 0 0}
    for {set x $::core_x0} {$x < $::core_x1 + 10} {set x [expr {$x + 10}]} {
        set x [expr {min($x, $::core_x1)}]
        for {set y $::core_y0} {$y < $::reach_y1 + 10} {set y [expr {$y + 10}]} {
            set y [expr {min($y, $::reach_y1)}]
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
while {[lindex $worst 0] > $spare_reach - 5.0} {
    lassign $worst distance x y
    lassign [free_spot $x $y $hard_blocks] px py height
    if {hypot($px - $x, $py + $height - $y) > $spare_reach - 5.0} {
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
# The groups are held where they were placed, and the legalizer moves the
# logic out of their way. Legalized with the rest, the groups moved and the
# farthest point went from 145.0 um to 149.8 um (top_clean).
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
detailed_placement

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

# CLOCK TRUNK
# clk runs from its pin along the strip to the middle of the four partition
# pins and splits there twice, so that every partition pin sits behind the
# same buffers and the same length of wire. The branches fold back over the
# run from the pin, so each level has its own track below the partitions.
set trunk_cell sg13g2_buf_16
set trunk_segment 550.0
set trunk_depths {75.0 50.0 25.0}      ;# tracks below the partitions' south edge
set leaf_depth 10.0
set trunk_insts {}
set trunk_nets {}
set tap_nets {}
set tap_of [dict create]

proc clock_buffer {name input x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $::trunk_cell] $name]
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return [list $inst $net]
}

proc trunk_buffer {name input x y} {
    lassign [clock_buffer $name $input $x $y] inst net
    lappend ::trunk_insts $inst
    lappend ::trunk_nets $net
    return $net
}

# Buffers spread evenly along a Manhattan path, the last one at its end
proc trunk_run {name input points} {
    set legs {}
    set total 0.0
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        lappend legs [list $x0 $y0 $x1 $y1 $length]
        set total [expr {$total + $length}]
    }
    set count [expr {max(1, int(ceil($total / $::trunk_segment - 1e-6)))}]
    set net $input
    for {set k 1} {$k <= $count} {incr k} {
        set distance [expr {$total * $k / $count}]
        foreach leg $legs {
            lassign $leg x0 y0 x1 y1 length
            if {$distance <= $length + 1e-6} break
            set distance [expr {$distance - $length}]
        }
        set fraction [expr {$length > 0 ? $distance / $length : 0.0}]
        set x [expr {$x0 + $fraction * ($x1 - $x0)}]
        set y [expr {$y0 + $fraction * ($y1 - $y0)}]
        set net [trunk_buffer ${name}_$k $net $x $y]
    }
    return $net
}

proc port_point {name} {
    set box [[$::block findBTerm $name] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMax]]]
}

# Partition pins and the top's own sinks
set clock_net [$block findNet clk]
set leaves {}
set clock_sinks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $sram_masters} {
        lassign [$iterm getAvgXY] found x y
        lappend leaves [list [um $x] [um $y] $iterm]
    } else {
        lappend clock_sinks $iterm
    }
    $iterm disconnect
}
if {[llength $leaves] != 4} {
    error "clk reaches [llength $leaves] partition pins, not 4"
}
set leaves [lsort -real -index 0 $leaves]
set floor [expr {min([lindex $leaves 0 1], [lindex $leaves end 1])}]
lassign [lmap depth $trunk_depths {expr {$floor - $depth}}] track_run track_half track_leaf
set leaf_y [expr {$floor - $leaf_depth}]

# Pin to centre, two halves, one leaf per partition
lassign [port_point clk] port_x port_y
set centre [expr {([lindex $leaves 0 0] + [lindex $leaves end 0]) / 2.0}]
set root [trunk_buffer clk_root $clock_net $port_x [expr {$port_y + 10.0}]]
set centre_net [trunk_run clk_run $root [list $port_x $port_y $port_x $track_run $centre $track_run]]
set leaf_nets [dict create]
foreach side {0 1} {
    set pair [lrange $leaves [expr {2 * $side}] [expr {2 * $side + 1}]]
    set middle [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2.0}]
    set half_net [trunk_run clk_half$side $centre_net [list $centre $track_run $centre $track_half $middle $track_half]]
    foreach leaf $pair {
        lassign $leaf x y iterm
        regexp {(\d+)$} [[$iterm getInst] getName] -> index
        set leaf_net [trunk_run clk_leaf$index $half_net [list $middle $track_half $middle $track_leaf $x $track_leaf $x $leaf_y]]
        $iterm connect $leaf_net
        dict set leaf_nets $index [list $x $leaf_net]
    }
}

# TAPS
# Each of the top's clk sinks hangs from the leaf nearest to it in x,
# through a tap buffer beside the leaf.
set tap_buffers [dict create]
dict for {index leaf} $leaf_nets {
    lassign $leaf x net
    lassign [clock_buffer clk_tap$index $net [expr {$x + 20.0}] [expr {$leaf_y - 10.0}]] inst tap
    dict set tap_buffers $index $tap
    lappend tap_nets [$tap getName]
}
foreach iterm $clock_sinks {
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    dict for {index leaf} $leaf_nets {
        set distance [expr {abs([lindex $leaf 0] - [um $x])}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $index
            set best $distance
        }
    }
    $iterm connect [dict get $tap_buffers $nearest]
    dict set tap_of [[$iterm getInst] getName] clk_tap$nearest
}

# ACLK TRUNK
# aclk gets the same buffers and segments from its own pin to the middle
# of its registers, so that it follows clk across corners.
set register_net [$block findNet aclk]
set register_sinks [$register_net getITerms]
set sum_x 0.0
set sum_y 0.0
foreach iterm $register_sinks {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + [um $x]}]
    set sum_y [expr {$sum_y + [um $y]}]
    $iterm disconnect
}
set register_x [expr {$sum_x / [llength $register_sinks]}]
set register_y [expr {$sum_y / [llength $register_sinks]}]
set track_register [expr {$track_run - 25.0}]
lassign [port_point aclk] port_x port_y
set root [trunk_buffer aclk_root $register_net $port_x [expr {$port_y + 10.0}]]
set node [trunk_run aclk_run $root [list $port_x $port_y $port_x $track_register $register_x $track_register $register_x $register_y]]
lassign [clock_buffer aclk_tap $node [expr {$register_x + 20.0}] $register_y] inst tap
lappend tap_nets [$tap getName]
foreach iterm $register_sinks {
    $iterm connect $tap
    dict set tap_of [[$iterm getInst] getName] aclk_tap
}
puts "clock trunk: [llength $trunk_insts] buffers, taps $tap_nets"
detailed_placement
foreach inst $trunk_insts {
    $inst setPlacementStatus FIRM
}

# TRUNK WIRING
# The clk trunk and leaves get double width and spacing. The rule is set
# ahead of the padding, because placement parasitics follow it. The aclk
# run keeps the default rule, so that it takes less room where it crosses
# the middle of the strip.
create_ndr -name clock_double -width *2 -spacing *2
foreach net $trunk_nets {
    if {[string match clk_* [$net getName]]} {
        assign_ndr -ndr clock_double -net [$net getName]
    }
}

# CLOCK TREE
# Only the tap nets are given to the tree builder, since it would buffer
# the trunk again otherwise. Leaf clusters stay at 8 sinks, the kit's
# fanout limit.
clock_tree_synthesis -clk_nets $tap_nets -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 80 \
    -macro_clustering_size 2 -macro_clustering_max_diameter 200 -distance_between_buffers 250 \
    -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# FANOUT
# The builder can leave a branch point driving more than 8 buffers. Such a
# net gets a buffer for every 8 of its loads, taken in order of x.
set clock_nets [lsearch -all -inline -exact -index 0 [lmap net [$block getNets] {list [$net getSigType] $net}] CLOCK]
foreach net [lmap entry $clock_nets {lindex $entry 1}] {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list [um $x] [um $y] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {[llength $loads] <= 8} continue
    set loads [lsort -real -index 0 $loads]
    for {set k 0} {$k < [llength $loads]} {incr k 8} {
        set group [lrange $loads $k [expr {$k + 7}]]
        set x [mean [lmap load $group {lindex $load 0}]]
        set y [mean [lmap load $group {lindex $load 1}]]
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins [lmap load $group {lindex $load 2}]] \
            -location [list $x $y] -buffer_name [$net getName]_split -net_name [$net getName]_split_out
    }
}
estimate_parasitics -placement

# PADDING
# The top's registers must see the same arrival as the partitions' own:
# the arrival at the partition pin plus the middle of the partition's
# insertion, which its timing view gives as the clock pin's minimum and
# maximum clock tree path. aclk aims at the mean of the clk targets.
proc partition_insertion {corner} {
    set file [open build/rxeq_part/views/rxeq_part_$corner.lib]
    set text [read $file]
    close $file
    set insertion {}
    foreach side {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $side]
        if {![regexp $pattern $text -> value]} {
            error "rxeq_part_$corner.lib has no ${side}_clock_tree_path"
        }
        lappend insertion [expr {$value * 1e-9}]
    }
    return $insertion
}

# Arrival at a pin by corner, midway between early and late
proc pin_arrival {pin} {
    worst_slack -max
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> corner]} {
                dict lappend found $corner [$path arrival]
            }
        }
        $paths finish
    }
    return [dict map {corner values} $found {expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}}]
}

# Register arrivals by tap and corner
proc tap_arrivals {} {
    set values [dict create]
    foreach clock {clk aclk} {
        lassign [::clock_arrival::measure $clock] name pins means
        dict for {pin corners} $pins {
            set tap [dict get $::tap_of [[[sta::sta_to_db_pin $pin] getInst] getName]]
            dict for {corner time} $corners {
                dict lappend values [list $tap $corner] $time
            }
        }
    }
    set found [dict create]
    dict for {key times} $values {
        dict set found {*}$key $times
    }
    return $found
}

set pad_corner slow
lassign [partition_insertion $pad_corner] low high
set targets [dict create]
set sum 0.0
dict for {index leaf} $leaf_nets {
    set arrival [dict get [pin_arrival [get_pins u_part$index/clk]] $pad_corner]
    dict set targets clk_tap$index [expr {$arrival + ($low + $high) / 2}]
    set sum [expr {$sum + $arrival}]
}
dict set targets aclk_tap [expr {$sum / [dict size $leaf_nets] + ($low + $high) / 2}]

set pad_cell sg13g2_buf_4
set pad_trims {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8}
set pad_spacing 4.0
set pads {}

proc tap_mean {tap} {
    return [mean [dict get [tap_arrivals] $tap $::pad_corner]]
}

proc pin_mean {pin} {
    return [dict get [pin_arrival $pin] $::pad_corner]
}

# Pads go in front of the load pin one at a time, in a row west of (x, y),
# until the mean arrival is within half a pad of the target. The last pad
# then takes whichever buffer size comes closest.
proc pad_group {name load target measure x y} {
    set deficit [expr {$target - [{*}$measure]}]
    set step 0.0
    set count 0
    set pad ""
    while {$deficit > $step / 2} {
        set location [list [expr {$x - ($count + 1) * $::pad_spacing}] $y]
        insert_buffer -buffer_cell $::pad_cell -load_pins $load -location $location \
            -buffer_name ${name}_$count -net_name ${name}_${count}_out
        set net [[sta::sta_to_db_pin $load] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set pad [$iterm getInst]
            }
        }
        # insert_buffer appends a number to the names it is given
        $pad rename ${name}_$count
        $net rename ${name}_${count}_out
        lappend ::pads $pad
        incr count
        estimate_parasitics -placement
        set left [expr {$target - [{*}$measure]}]
        set step [expr {$deficit - $left}]
        set deficit $left
        if {$step <= 0} {
            error "[$pad getName] added no delay"
        }
    }
    if {$pad ne ""} {
        set best [list [expr {abs($deficit)}] [[$pad getMaster] getName]]
        foreach cell $::pad_trims {
            $pad swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set left [expr {$target - [{*}$measure]}]
            if {abs($left) < [lindex $best 0]} {
                set best [list [expr {abs($left)}] $cell]
                set deficit $left
            }
        }
        $pad swapMaster [[ord::get_db] findMaster [lindex $best 1]]
        estimate_parasitics -placement
    }
    puts [format "%s: %d pads, %.3f ns from the target" $name $count [expr {-$deficit * 1e9}]]
}

dict for {tap target} $targets {
    lassign [[$block findInst $tap] getLocation] x y
    pad_group [string map {tap pad} $tap] [get_pins $tap/A] $target [list tap_mean $tap] [um $x] [um $y]
}

# The tree builder gives SRAM clock pins a shallow branch of their own, so
# they are padded to their tap's target too.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set target [dict get $targets [dict get $tap_of [$inst getName]]]
    foreach name {A_CLK A_BIST_CLK} {
        lassign [[$inst findITerm $name] getAvgXY] found x y
        set pin [get_pins [$inst getName]/$name]
        set group [lindex [split [$inst getName] .] 0]_[string tolower [string range $name 2 end]]_pad
        pad_group $group $pin $target [list pin_mean $pin] [um $x] [expr {[um $y] + 30.0}]
    }
}
detailed_placement

# Supplies first, since global_connect skips a cell that is dont_touch
global_connect
foreach inst [concat $trunk_insts $pads] {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}

foreach net [concat $trunk_nets [lmap inst $pads {[$inst findITerm X] getNet}]] {
    $net setDoNotTouch 1
}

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
tee -file $report {report_checks -path_delay max -group_path_count 10 -format end -digits 3}
tee -file $report -append {report_checks -path_delay min -group_path_count 10 -format end -digits 3}
tee -file $report -append {report_checks -path_delay max -fields {slew cap fanout} -digits 3}
tee -file $report -append {report_checks -path_delay max -through u_part1/clk -format full_clock_expanded -digits 3}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}

set summary [open $reports/cts.txt w]
foreach corner $timing_corners {
    puts $summary "$corner setup wns [format %.3f [worst_slack -max -scene $corner]] tns [format %.3f [total_negative_slack -max -scene $corner]]"
    puts $summary "$corner hold wns [format %.3f [worst_slack -min -scene $corner]] tns [format %.3f [total_negative_slack -min -scene $corner]]"
}

# Insertion and skew across both levels. A partition's registers lie
# between its pin's arrival plus the minimum and plus the maximum clock
# tree path of its view. report_clock_skew would leave them out.
set arrivals [tap_arrivals]
set insertion_limit 5.1
set skew_limit 0.7
foreach corner $timing_corners {
    lassign [partition_insertion $corner] low high
    set earliest {}
    set latest {}
    foreach index [lsort [dict keys $leaf_nets]] {
        set arrival [dict get [pin_arrival [get_pins u_part$index/clk]] $corner]
        puts $summary [format "%s u_part%d/clk %.3f, registers %.3f to %.3f" $corner $index \
            [expr {$arrival * 1e9}] [expr {($arrival + $low) * 1e9}] [expr {($arrival + $high) * 1e9}]]
        lappend earliest [expr {$arrival + $low}]
        lappend latest [expr {$arrival + $high}]
    }
    foreach clock {clk aclk} {
        set values {}
        dict for {tap corners} $arrivals {
            if {[string match ${clock}_* $tap]} {
                lappend values {*}[dict get $corners $corner]
            }
        }
        set first [tcl::mathfunc::min {*}$values]
        set last [tcl::mathfunc::max {*}$values]
        puts $summary [format "%s %s registers mean %.3f min %.3f max %.3f over %d" $corner $clock \
            [expr {[mean $values] * 1e9}] [expr {$first * 1e9}] [expr {$last * 1e9}] [llength $values]]
        lappend earliest $first
        lappend latest $last
    }
    set first [expr {[tcl::mathfunc::min {*}$earliest] * 1e9}]
    set last [expr {[tcl::mathfunc::max {*}$latest] * 1e9}]
    puts $summary [format "%s flat insertion %.3f (%s) skew %.3f (%s)" $corner $last \
        [expr {$last <= $insertion_limit ? "PASS" : "FAIL"}] [expr {$last - $first}] \
        [expr {$last - $first <= $skew_limit ? "PASS" : "FAIL"}]]
}
dict for {tap corners} $arrivals {
    dict for {corner values} $corners {
        puts $summary [format "%s %s mean %.3f min %.3f max %.3f" $corner $tap \
            [expr {[mean $values] * 1e9}] [expr {[tcl::mathfunc::min {*}$values] * 1e9}] [expr {[tcl::mathfunc::max {*}$values] * 1e9}]]
    }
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
