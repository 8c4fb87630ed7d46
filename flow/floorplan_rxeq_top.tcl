source flow/open.tcl
source flow/floorplan_common.tcl
read_mode $flow_mode

# PARTITIONS
# Every instance of the hardened partition, in name order from west to east.
set names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rxeq_part"} {
        lappend names [$inst getName]
    }
}
set partitions [lmap name [lsort $names] {$block findInst $name}]
lassign [master_size [lindex $partitions 0]] part_width part_height
set history [macro_under u_hist RM_IHPSG13_1P_256x32_c2_bm_bist]
set estimates [macro_under u_est RM_IHPSG13_1P_256x32_c2_bm_bist]
lassign [master_size $history] store_width store_height

# CORE
# Four partitions in one row, with a channel between each pair and one at
# either end, stand on the south strip. The channel is the one the
# partitions' widths were rounded for, so their straps share one grid.
# The supply band lies north of the core and holds no rows.
set channel [expr {[snap_up [expr {$part_width + $top_channel}] $supply_pitch] - $part_width}]
if {$channel >= 40.0} {
    error "channel of $channel um between partitions"
}
set strip [snap_near $top_strip $row_height]
set core_width [snap_up [expr {4 * $part_width + 5 * $channel}] $site_width]
set core_height [expr {$strip + [snap_up $part_height $row_height]}]
lassign $core_margin margin_x margin_y

# The die is fixed at exactly 2:1, so that the chip's floorplan keeps one
# outline while a partition's height moves by a few rows between builds. A
# partition that comes out shorter leaves a taller supply band.
set die_width 4365.6
set die_height 2182.8
if {$core_width + 2 * $margin_x > $die_width + 0.001} {
    error "core of $core_width um does not fit the die width of $die_width um"
}
if {$die_height - $margin_y - $core_height < $top_supply_band} {
    error "supply band under $top_supply_band um in a die of $die_height um"
}
make_floorplan $core_width $core_height $die_width $die_height
lassign [core_box] x0 y0 x1 y1
puts [format "core %.2f x %.2f um, channels %.2f um" $core_width $core_height $channel]

# MACROS
# Partition pins face south into the strip, so none of their traffic runs
# through a channel. The top SRAMs sit flush with the south edge with their
# pins facing north into the strip: the RRC history at the west end by the
# sample pins, the estimate store in the middle under the AXI4-Lite logic.
set x [expr {$x0 + $channel}]
foreach partition $partitions {
    place_macro_at $partition $x [expr {$y0 + $strip}] R0
    set x [expr {$x + $part_width + $channel}]
}
place_macro_at $history [snap_up [expr {$x0 + $top_clock_corner}] $site_width] $y0 MX
place_macro_at $estimates [snap_near [expr {($x0 + $x1 - $store_width) / 2}] $site_width] $y0 MX
finish_macros

# PINS
# Samples enter on the west edge above the RRC history, soft bits leave on
# the east edge, AXI4-Lite and test ports use the south edge either side of
# the estimate store, and the clocks and resets come in at the southwest
# corner from the chip's clock unit.
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
lassign [halo_box $history] history_x0 history_y0 history_x1 history_y1
lassign [halo_box $estimates] estimates_x0 estimates_y0 estimates_x1 estimates_y1
set strip_top [expr {$y0 + $strip}]
set regions [dict create \
    clock [list bottom 1.0 [expr {$history_x0 - 1.0}]] \
    sample [list left $history_y1 [expr {$strip_top - 1.0}]] \
    softbit [list right $y0 [expr {$strip_top - 1.0}]] \
    test [list bottom $history_x1 $estimates_x0] \
    axi [list bottom $estimates_x1 [expr {$die_x1 - $channel}]]]
dict for {group patterns} $top_pin_groups {
    lassign [dict get $regions $group] edge start end
    set names [lmap port [get_ports $patterns] {get_full_name $port}]
    set_io_pin_constraint -pin_names $names -region $edge:$start-$end
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 1.0

check_macros

write_db $out/floorplan.odb
