source flow/settings.tcl
set level $::env(LEVEL)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/$level/final.odb"}]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "build/checks/shares"}]
set part_spares [expr {[info exists ::env(PART_SPARES)] ? $::env(PART_SPARES) : "$reports/rxeq_part.spares"}]
file mkdir $reports
if {![file readable $database]} {
    error "cannot run: $database is missing"
}
read_db $database
set_thread_count 2

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set results {}
set failures 0

proc result {item passed detail} {
    lappend ::results "[expr {$passed ? "PASS" : "FAIL"}] $::level/$item: $detail"
    if {!$passed} {
        incr ::failures
    }
}

proc note {item detail} {
    lappend ::results "NOTE $::level/$item: $detail"
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# AREAS
set area [dict create cells 0.0 macros 0.0 decap 0.0 fill 0.0 spare 0.0]
set partitions {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        dict set area macros [expr {[dict get $area macros] + $size}]
        lappend macros $inst
        if {$name eq "rxeq_part"} {
            lappend partitions $inst
        }
    } elseif {[string match sg13g2_decap* $name]} {
        dict set area decap [expr {[dict get $area decap] + $size}]
    } elseif {[string match sg13g2_fill* $name]} {
        dict set area fill [expr {[dict get $area fill] + $size}]
    } else {
        dict set area cells [expr {[dict get $area cells] + $size}]
        if {[string match spare_* [$inst getName]]} {
            dict set area spare [expr {[dict get $area spare] + $size}]
        }
    }
}

# UTILIZATION
# Cells and macros over the core, with decap and fill left out. At the top
# the partitions are macros, so the figure has no target there.
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set used [expr {100.0 * ([dict get $area cells] + [dict get $area macros]) / $core_area}]
set detail [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $used [dict get $area cells] [dict get $area macros] $core_area]
if {$level eq "rxeq_part"} {
    result utilization [expr {abs($used - 54.0) <= 2.0}] "$detail, target 54% within 2 points"
} else {
    note utilization $detail
}

# OUTLINE
if {$level eq "rxeq_top"} {
    set width [expr {$die_x1 - $die_x0}]
    set height [expr {$die_y1 - $die_y0}]
    set ratio [expr {$width / $height}]
    result aspect [expr {abs($ratio / 2.0 - 1.0) <= 0.05}] \
        [format "%.1f x %.1f um, %.3f to 1, target 2 to 1 within 5%%" $width $height $ratio]
} else {
    # The partition's shape is planned for its core.
    set width [expr {$core_x1 - $core_x0}]
    set height [expr {$core_y1 - $core_y0}]
    set ratio [expr {$height / $width}]
    set planned [expr {1796.0 / 1002.0}]
    result aspect [expr {abs($ratio / $planned - 1.0) <= 0.05}] \
        [format "core %.1f x %.1f um, height %.3f times the width, planned %.3f (1,002 x 1,796 um) within 5%%" \
        $width $height $ratio $planned]
}

# CHANNELS
# Two blocks face each other across a channel when their spans overlap and
# no other block lies between them.
proc facing_gaps {blocks} {
    set gaps {}
    foreach first $blocks {
        lassign [box_um [$first getBBox]] ax0 ay0 ax1 ay1
        foreach second $blocks {
            if {[$first getName] >= [$second getName]} continue
            lassign [box_um [$second getBBox]] bx0 by0 bx1 by1
            set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
            set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
            if {$gap_x > 0 && $gap_y < 0} {
                set low [expr {min($ax1, $bx1)}]
                set high [expr {max($ax0, $bx0)}]
                set span [list $low [expr {max($ay0, $by0)}] $high [expr {min($ay1, $by1)}]]
            } elseif {$gap_y > 0 && $gap_x < 0} {
                set low [expr {min($ay1, $by1)}]
                set high [expr {max($ay0, $by0)}]
                set span [list [expr {max($ax0, $bx0)}] $low [expr {min($ax1, $bx1)}] $high]
            } else {
                continue
            }
            lassign $span sx0 sy0 sx1 sy1
            set blocked 0
            foreach other $blocks {
                if {$other eq $first || $other eq $second} continue
                lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
                if {$ox0 < $sx1 && $ox1 > $sx0 && $oy0 < $sy1 && $oy1 > $sy0} {
                    set blocked 1
                }
            }
            if {!$blocked} {
                lappend gaps [list [$first getName] [$second getName] [expr {max($gap_x, $gap_y)}]]
            }
        }
    }
    return $gaps
}
if {$level eq "rxeq_top"} {
    set channels [facing_gaps $partitions]
    if {[llength $partitions] != 4 || [llength $channels] != 3} {
        result channels 0 "[llength $partitions] partitions placed, [llength $channels] channels between them"
    }
    foreach channel $channels {
        lassign $channel first second gap
        result channel/$first/$second [expr {$gap < 40.0}] [format "%.2f um, limit under 40 um" $gap]
    }
    set names [lmap partition $partitions {$partition getName}]
    foreach gap [facing_gaps $macros] {
        lassign $gap first second width
        if {$first in $names && $second in $names} continue
        note gap/$first/$second [format "%.2f um, not between two partitions" $width]
    }
} else {
    note channels "the partition has no channel, its SRAMs face rows"
}

# DECAP
dict with area {
    if {$decap + $fill <= 0.0} {
        result decap_share 0 "no decap or fill cells, so the database is not a final one"
    } else {
        result decap_share [expr {$decap / ($decap + $fill) >= 0.5}] \
            [format "decap %.0f um2, fill %.0f um2, decap %.1f%% of both, at least 50%%" \
            $decap $fill [expr {100.0 * $decap / ($decap + $fill)}]]
    }
}

# SPARE SHARE
set share [expr {[dict get $area spare] / [dict get $area cells]}]
result spare_share [expr {$share >= 0.015}] \
    [format "%.0f um2 of %.0f um2 of cells, %.2f%%, at least 1.5%%" [dict get $area spare] [dict get $area cells] [expr {100 * $share}]]

# SPARE REACH
# A group is the centre of its cells. Points are sampled every 10 um over
# the core, edges included, inside macros too.
set members [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        dict lappend members $index [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    }
}
set groups {}
dict for {index points} $members {
    set sx 0.0
    set sy 0.0
    foreach {x y} $points {
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set count [expr {[llength $points] / 2}]
    lappend groups [expr {$sx / $count}] [expr {$sy / $count}]
}

# The partition's groups, relative to its die, serve the top's points over
# and between the partitions.
if {$level eq "rxeq_part"} {
    set file [open $part_spares w]
    puts $file [list $die_x0 $die_y0 $die_x1 $die_y1]
    puts $file $groups
    close $file
}

set bin 150.0
proc bin_groups {groups} {
    set bins [dict create]
    foreach {x y} $groups {
        dict lappend bins [list [expr {int(floor($x / $::bin))}] [expr {int(floor($y / $::bin))}]] $x $y
    }
    return $bins
}

# Farthest sampled point from any group, over the given area. Only groups in
# the neighbouring bins can lie within one bin's width, so the full list is
# searched only where those are all too far.
proc farthest {groups bins x0 y0 x1 y1} {
    set worst {-1 0 0}
    if {[llength $groups] == 0} {
        return [list inf $x0 $y0]
    }
    set columns [expr {int(ceil(($x1 - $x0) / 10.0))}]
    set lines [expr {int(ceil(($y1 - $y0) / 10.0))}]
    for {set i 0} {$i <= $columns} {incr i} {
        set x [expr {min($x0 + 10.0 * $i, $x1)}]
        set bx [expr {int(floor($x / $::bin))}]
        for {set j 0} {$j <= $lines} {incr j} {
            set y [expr {min($y0 + 10.0 * $j, $y1)}]
            set by [expr {int(floor($y / $::bin))}]
            set near 1e18
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
                    if {![dict exists $bins $key]} continue
                    foreach {gx gy} [dict get $bins $key] {
                        set d [expr {($gx - $x) * ($gx - $x) + ($gy - $y) * ($gy - $y)}]
                        if {$d < $near} {
                            set near $d
                        }
                    }
                }
            }
            if {$near > $::bin * $::bin} {
                foreach {gx gy} $groups {
                    set d [expr {($gx - $x) * ($gx - $x) + ($gy - $y) * ($gy - $y)}]
                    if {$d < $near} {
                        set near $d
                    }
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

proc reach_result {item groups area} {
    set worst [farthest $groups [bin_groups $groups] {*}$area]
    lassign $worst distance x y
    if {$distance eq "inf"} {
        result $item 0 "no spare group"
        return
    }
    result $item [expr {$distance <= 150.0}] \
        [format "%d groups, farthest point %.1f um at (%.0f, %.0f), limit 150 um" [expr {[llength $groups] / 2}] $distance $x $y]
}

if {$level eq "rxeq_part"} {
    reach_result spare_reach $groups [list $core_x0 $core_y0 $core_x1 $core_y1]
} else {
    # The strip is reached by the top's own groups alone. Over the
    # partitions, in the channels, the margins and the supply band the top
    # places no logic of its own, so the partitions' groups count there too.
    set floor $core_y1
    foreach partition $partitions {
        set floor [expr {min($floor, [um [[$partition getBBox] yMin]])}]
    }
    reach_result spare_reach/strip $groups [list $core_x0 $core_y0 $core_x1 $floor]
    if {![file readable $part_spares]} {
        result spare_reach/partitions 0 "$part_spares is missing, run the partition first"
    } else {
        set file [open $part_spares]
        lassign [split [string trim [read $file]] \n] outline local
        close $file
        lassign $outline px0 py0 px1 py1
        set placed {}
        foreach partition $partitions {
            lassign [box_um [$partition getBBox]] bx0 by0 bx1 by1
            set orient [$partition getOrient]
            foreach {gx gy} $local {
                set dx [expr {$gx - $px0}]
                set dy [expr {$gy - $py0}]
                set x [expr {$orient in {MY R180} ? $bx1 - $dx : $bx0 + $dx}]
                set y [expr {$orient in {MX R180} ? $by1 - $dy : $by0 + $dy}]
                lappend placed $x $y
            }
        }
        reach_result spare_reach/partitions [concat $placed $groups] [list $core_x0 $floor $core_x1 $core_y1]
    }
}

# SCAN CHAINS
# Each chain is traced from its scan input through the buffers and delay
# cells that repair put on it. At the top most scan inputs pass straight
# into a partition, whose own run traces them.
proc next_flop {net} {
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                return [list flop $inst]
            }
            if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                return [list partition "[$inst getName]/$pin"]
            }
            if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return {none {}}
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}
set stitched 0
set chains 0
set longest {0 {}}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match scan_in* $port]} continue
    set net [$bterm getNet]
    set length 0
    set seen [dict create]
    set end none
    while {$net ne "NULL"} {
        lassign [next_flop $net] kind target
        if {$kind ne "flop"} {
            set end $kind
            break
        }
        if {[dict exists $seen [$target getName]]} {
            set end loop
            break
        }
        dict set seen [$target getName] 1
        incr length
        set net [[$target findITerm Q] getNet]
    }
    if {$length == 0} {
        if {$end eq "partition"} {
            # Bits 8+8p to 15+8p belong to partition p.
            regexp {\[(\d+)\]} $port -> bit
            set wanted [format "u_part%d/scan_in\[%d\]" [expr {($bit - 8) / 8}] [expr {($bit - 8) % 8}]]
            result chain/$port [expr {$target eq $wanted}] "passes into $target, planned $wanted"
        } else {
            result chain/$port 0 "reaches no scan flop"
        }
        continue
    }
    if {$end eq "loop"} {
        result chain/$port 0 "$length flops and then a loop"
    }
    incr chains
    incr stitched $length
    if {$length > [lindex $longest 0]} {
        set longest [list $length $port]
    }
    note chain/$port "$length flops"
}
lassign $longest length port
result scan_chains/count [expr {$chains == 8}] "$chains chains, 8 planned"
result scan_chains/limit [expr {$chains > 0 && $length <= 600}] "longest $length flops ($port), limit 600"
result scan_chains/planned [expr {$chains > 0 && $length <= 450}] \
    "longest $length flops, planned at most 450"
result scan_chains/stitched [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops on chains"

# REPORT
set file [open $reports/$level.shares w]
puts $file [join $results \n]
close $file
puts [join $results \n]
if {$failures > 0} {
    exit 3
}
exit 0
