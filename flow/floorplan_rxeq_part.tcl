source flow/open.tcl
source flow/floorplan_common.tcl
read_mode $flow_mode

# AREA
lassign [design_area] cell_area macro_area
set placed_area [expr {$cell_area * (1.0 + $repair_allowance) + $macro_area}]
puts "cell area $cell_area um2 (with scan flops), macro area $macro_area um2"

set ring0 [macro_under u_ring0 RM_IHPSG13_1P_512x64_c2_bm_bist]
set ring1 [macro_under u_ring1 RM_IHPSG13_1P_512x64_c2_bm_bist]
set burst [macro_under u_burst RM_IHPSG13_1P_256x32_c2_bm_bist]
set survivor [macro_under u_surv RM_IHPSG13_1P_256x32_c2_bm_bist]
lassign [master_size $ring0] ring_width ring_height
lassign [master_size $burst] store_width store_height

# CORE
# Four partitions side by side set the top's outline, so the partition's
# shape follows from its area and the top's aspect target. A core of W by H
# gives a top of 4 (W + 2 mx) + 5 channels + 2 mx wide and H + 3 my + strip
# + band high, with mx and my the core margins. The width is never less
# than the ring buffers flush west with their halo and the east corridor
# for the access band's traffic, and the height never less than the stack
# of macros, bands and the logic rows under them.
set core_area [expr {$placed_area / $utilization}]
lassign $core_margin margin_x margin_y
set fixed [expr {$top_aspect * (3 * $margin_y + $top_strip + $top_supply_band) - 10 * $margin_x - 5 * $top_channel}]
set outline_height [expr {(-$fixed + sqrt($fixed * $fixed + 16 * $top_aspect * $core_area)) / (2 * $top_aspect)}]
set outline_width [expr {$core_area / $outline_height}]
set core_width [snap_up [expr {max($outline_width, $ring_width + $halo + $part_east_corridor)}] $site_width]
set north_rows [snap_near $part_north_rows $row_height]
set access_band [snap_near $part_access_band $row_height]
set store_band [snap_near $part_store_band $row_height]
# Rows between ring buffer 1's halo and the burst buffer's halo keep spare
# cells within reach of the ring buffer's west half.
set ring_store_rows [snap_near 40.0 $row_height]
set stack [expr {$north_rows + 2 * $ring_height + $access_band + 2 * $halo + $ring_store_rows \
    + 2 * $store_height + $store_band + $halo + $part_south_rows}]
set area_height [expr {$core_area / $core_width}]
set core_height [snap_up [expr {max($area_height, $stack)}] $row_height]
puts [format "core %.2f x %.2f um, %.2f um from area, %.2f um of stack" $core_width $core_height $area_height $stack]

# The die is widened on its east side so that a partition and one channel
# of the top make a whole number of supply pitches. Every copy then has
# its straps on the top's supply grid.
set die_width [expr {[snap_up [expr {$core_width + 2 * $margin_x + $top_channel}] $supply_pitch] - $top_channel}]
make_floorplan $core_width $core_height $die_width

# MACROS
# Ring buffer 0 faces south and ring buffer 1 north, into one access band.
# The burst buffer and survivor store share a band in one column under
# them, so the logic east of the column has the full width left.
lassign [core_box] x0 y0 x1 y1
set y [snap_down [expr {$y1 - $north_rows - $ring_height}] $row_height $y0]
place_macro_at $ring0 $x0 $y R0
set y [snap_down [expr {$y - $access_band - $ring_height}] $row_height $y0]
place_macro_at $ring1 $x0 $y MX
set y [snap_down [expr {$y - 2 * $halo - $ring_store_rows - $store_height}] $row_height $y0]
place_macro_at $burst $x0 $y R0
set y [snap_down [expr {$y - $store_band - $store_height}] $row_height $y0]
place_macro_at $survivor $x0 $y MX
if {$y - $y0 < $part_south_rows} {
    error "the macro stack leaves [expr {$y - $y0}] um of rows at the south edge"
}
finish_macros

# WIRING CORRIDOR
# Nothing north of ring buffer 0 talks to it, so its rows are left to spare
# cells. The corridor beside both ring buffers is left to buffers, so that
# its vertical tracks carry the access band's traffic south.
lassign [halo_box $ring0] ring_x0 ring_y0 ring_x1 north_y
lassign [halo_box $ring1] ring_x0 south_y ring_x1 ring_y1
create_blockage -soft -region [list $x0 $north_y $x1 $y1]
create_blockage -soft -region [list $ring_x1 $south_y $x1 $north_y]

# PINS
# Every port is on the south edge, ordered by where its traffic goes at
# the top: samples from the filter at the west end, soft bits to the merge
# at the east end, and the clock in the middle under the partition's tree.
place_south_pins $part_pin_groups

check_macros

write_db $out/floorplan.odb
