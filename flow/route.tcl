set database build/$::env(LEVEL)/grt.odb
source flow/open.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# DECAP
# Decap goes in before detailed routing, where it stays clean of the kit's
# M1.b. Every gap of a row takes 7- and 4-site decap cells but keeps its
# last 3 sites free, so an antenna diode fits next to any gate after
# routing. The rest takes plain fill later.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set decap_8 [[ord::get_db] findMaster sg13g2_decap_8]
set decap_4 [[ord::get_db] findMaster sg13g2_decap_4]
set diode_room [expr {3 * $site_width}]
set blocked {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend blocked [$blockage getBBox]
    }
}
set spans [dict create]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box getDY] > $row_height} {
        lappend blocked $box
    } else {
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set decaps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set taken {}
    if {[dict exists $spans $y0]} {
        set taken [dict get $spans $y0]
    }
    foreach blockage $blocked {
        if {[$blockage yMin] < $y1 && [$blockage yMax] > $y0} {
            lappend taken [list [$blockage xMin] [$blockage xMax]]
        }
    }
    lappend taken [list [$box xMax] [$box xMax]]
    set x [$box xMin]
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span x0 x1
        set start [expr {[$box xMin] + (($x - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
        set end [expr {min($x0, [$box xMax]) - $diode_room}]
        foreach master [list $decap_8 $decap_4] {
            while {$start + [$master getWidth] <= $end} {
                set inst [odb::dbInst_create $block $master DECAP_$decaps]
                $inst setOrient [$row getOrient]
                $inst setLocation $start $y0
                $inst setPlacementStatus PLACED
                set start [expr {$start + [$master getWidth]}]
                incr decaps
            }
        }
        set x [expr {max($x, $x1)}]
    }
}
puts "$decaps decap cells"
global_connect
check_placement -verbose -report_file_name $reports/decap_check_placement.txt

# DETAILED ROUTE
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_route_layer-$max_signal_layer
set_thread_count 8
set route_options [list -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log -verbose 1 -drc_report_iter_step 10]
detailed_route {*}$route_options

# Each round of diodes reroutes the nets that they touch.
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route {*}$route_options
    incr rounds
}
tee -file $reports/route_antennas.txt {check_antennas -report_violating_nets}
set file [open $reports/route_rounds.txt w]
puts $file $rounds
close $file
set_thread_count $threads

write_db $out/route.odb
