set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set site_width [expr {[$found getWidth] / double($dbu)}]
        set row_height [expr {[$found getHeight] / double($dbu)}]
    }
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_near {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid origin} {
    return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

proc master_size {inst} {
    set master [$inst getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Standard cell area with every flop counted as its scan twin, and macro area.
proc design_area {} {
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[dict exists $::scan_twins $name]} {
            set master [[ord::get_db] findMaster [dict get $::scan_twins $name]]
        }
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    return [list $cell_area $macro_area]
}

# The one instance of a master inside a hierarchy, such as the SRAM of a wrapper.
proc macro_under {hierarchy master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match "$hierarchy.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name under $hierarchy, found [llength $found]"
    }
    return [lindex $found 0]
}

proc make_floorplan {core_width core_height {die_width {}} {die_height {}}} {
    lassign $::core_margin margin_x margin_y
    if {$die_width eq ""} {
        set die_width [expr {$core_width + 2 * $margin_x}]
    }
    if {$die_height eq ""} {
        set die_height [expr {$core_height + 2 * $margin_y}]
    }
    initialize_floorplan -site $::site \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

    # The platform's tracks miss the cells' pin grid, so every routing
    # layer below TopMetal1 gets the site pitch across and the row pitch up.
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc core_box {} {
    set core [$::block getCoreArea]
    return [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
}

proc place_macro_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# SRAMs keep a halo free of cells. A partition needs none, because its own
# edge rows are inside it, and the channels beside it keep their rows for
# buffers.
proc halo_of {inst} {
    if {[[$inst getMaster] getName] in $::sram_masters} {
        return $::halo
    }
    return 0.0
}

proc halo_box {inst} {
    set box [$inst getBBox]
    set margin [halo_of $inst]
    return [list [expr {[um [$box xMin]] - $margin}] [expr {[um [$box yMin]] - $margin}] \
        [expr {[um [$box xMax]] + $margin}] [expr {[um [$box yMax]] + $margin}]]
}

# Rows go from under every macro, and its halo is blocked. Where two halos
# leave a gap narrower than narrow_gap, a soft blockage keeps it for wires
# and buffers, because logic placed there crowds the routes at the gap's
# mouth.
proc finish_macros {} {
    cut_rows
    lassign [core_box] cx0 cy0 cx1 cy1
    set macros {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        if {[halo_of $inst] > 0} {
            lassign [halo_box $inst] hx0 hy0 hx1 hy1
            create_blockage -region [list [expr {max($hx0, $cx0)}] [expr {max($hy0, $cy0)}] \
                [expr {min($hx1, $cx1)}] [expr {min($hy1, $cy1)}]]
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getName] >= [$second getName]} continue
            lassign [halo_box $first] ax0 ay0 ax1 ay1
            lassign [halo_box $second] bx0 by0 bx1 by1
            set left [expr {max($ax0, $bx0, $cx0)}]
            set right [expr {min($ax1, $bx1, $cx1)}]
            set bottom [expr {max($ay0, $by0, $cy0)}]
            set top [expr {min($ay1, $by1, $cy1)}]
            if {$right > $left && $bottom - $top >= $::row_height && $bottom - $top < $::narrow_gap} {
                create_blockage -soft -region [list $left $top $right $bottom]
            }
            if {$top > $bottom && $left - $right >= $::site_width && $left - $right < $::narrow_gap} {
                create_blockage -soft -region [list $right $bottom $left $top]
            }
        }
    }
}

# Pin groups along the south edge: the west groups share the span west of
# the middle group in proportion to their pin counts, the east groups the
# span east of it. The middle group sits at the centre of the edge.
proc place_south_pins {groups} {
    set die [$::block getDieArea]
    set x0 [um [$die xMin]]
    set x1 [um [$die xMax]]
    set middle [expr {($x0 + $x1) / 2.0}]
    set half_middle 5.0
    set edge_margin 10.0

    set spans [dict create \
        west [list [expr {$x0 + $edge_margin}] [expr {$middle - $half_middle - $edge_margin}]] \
        middle [list [expr {$middle - $half_middle}] [expr {$middle + $half_middle}]] \
        east [list [expr {$middle + $half_middle + $edge_margin}] [expr {$x1 - $edge_margin}]]]
    dict for {side members} $groups {
        lassign [dict get $spans $side] start end
        set counts {}
        set total 0
        dict for {name patterns} $members {
            set ports [get_ports $patterns]
            dict set counts $name [llength $ports]
            incr total [llength $ports]
        }
        set position $start
        dict for {name patterns} $members {
            set span [expr {($end - $start) * [dict get $counts $name] / double($total)}]
            set names [lmap port [get_ports $patterns] {get_full_name $port}]
            set_io_pin_constraint -pin_names $names -region bottom:$position-[expr {$position + $span}]
            set position [expr {$position + $span}]
        }
    }
    place_pins -hor_layers $::pin_layer_horizontal -ver_layers $::pin_layer_vertical -min_distance 1.0
}

# Every macro must be placed inside the core, on the manufacturing grid,
# upright or flipped north to south, and clear of every other macro.
proc check_macros {} {
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$::block getCoreArea]
    set macros {}
    set faults {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            lappend faults "$name is not placed"
            continue
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            lappend faults "$name is off the manufacturing grid at ([um $x], [um $y])"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            lappend faults "$name has orientation [$inst getOrient]"
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getName] >= [$second getName]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[$first getName] overlaps [$second getName]"
            }
        }
    }
    if {[llength $faults] > 0} {
        error "illegal macros: [join $faults {; }]"
    }
    puts "[llength $macros] macros legal"
}
