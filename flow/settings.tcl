# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc corner_libs {corner} {
    global platform_dir sram_dir sram_masters corners sram_corners
    set libs [list $platform_dir/lib/sg13g2_stdcell_[dict get $corners $corner].lib]
    foreach master $sram_masters {
        lappend libs $sram_dir/lib/${master}_[dict get $sram_corners $corner].lib
    }
    return $libs
}

set threads 8

# SYNTHESIS
# ABC maps for the least delay, with no target to relax towards, because
# its delays leave out wires, slews and derates.
set abc_script flow/abc_delay.script
# Adders and comparators get parallel-prefix carry logic rather than ripple.
set adder_map +/choices/sklansky.v
set dont_use_cells {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_antennanp}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# FLOORPLAN
set site CoreSite
set utilization 0.54
set halo 20.0
set narrow_gap 60.0
set core_margin {7.68 7.56}
# Scan flops replace plain ones after the core is sized, and the repairs,
# the tree, spares and ties add cells after that, so both are counted into
# the area up front. The allowance is the growth that part_eco measured from
# the floorplan's cell area to the routed cells (runs/part_growth.rst), less
# the tie cells that are now shared.
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
set repair_allowance 0.24
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3

# Partition, north to south
set part_north_rows 65.0
set part_access_band 120.0
set part_store_band 80.0
set part_east_corridor 90.0
set part_south_rows 100.0
set part_pin_groups {
    west {smp {smp_* part_id*} cfg {cfg_*}}
    middle {clock {clk rst_n}}
    east {est {est_*} test {mbist_* test_mode scan_*} sb {sb_*}}
}

# Top
set top_aspect 2.0
set top_supply_band 60.0
set top_strip 240.0
set top_channel 30.0
set top_clock_corner 40.0
set top_pin_groups {
    clock {clk aclk rst_n aresetn}
    sample {s_smp_*}
    softbit {m_sb_*}
    axi {s_axi_*}
    test {test_mode scan_en scan_in* scan_out* mbist_*}
}

# SCAN
set scan_max_length 600
set scan_chains 8
set scan_stripe 50.0
# A chain must never end on a synchronizer's first stage.
set sync_first_stages {*.stage1_reg}

# POWER GRID
# Partition TopMetal1 straps sit under the top's TopMetal2 straps, one net
# every 30 um, so both levels share the pitch.
set supply_pitch 60.0
set supply_offset 15.0
set rail_width 0.44
set part_strap_width 4.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set top_strap_width 10.0
# North band, from the core upwards: TopMetal2 VSS straps drop to
# TopMetal1, then the TopMetal2 VDD bar, then the TopMetal1 VSS bar that
# the VSS taps land on.
set band_drop 15.0
set band_gap 5.0
set band_bar 15.0
set supply_taps 5
set stitch_pitch 10.0

# ROUTING
# Metal1 is left to the cells' pins and rails.
set min_route_layer Metal2
set max_signal_layer Metal5

# PLACEMENT
# The mbist mode times every path that func does and the BIST select's as
# well, so placement and repair read it. Under func the select is a
# constant, and repair would leave its fanout alone.
set flow_mode mbist
set density_margin 0.15
# repair_design buffers to a quarter of Liberty's 2.5 ns slew limit. At the
# full limit it leaves flops driving nets a millimetre long at 1.3 ns.
set repair_slew_margin 75
set placement_options {-timing_driven -routability_driven}
