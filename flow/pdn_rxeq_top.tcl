set database build/$::env(LEVEL)/scan.odb
source flow/open.tcl
source flow/pdn_common.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
    return [expr {int(round($value * $::dbu))}]
}

# STRAP POSITIONS
# The top's straps lie on the partitions' own TopMetal1 straps, found from
# the partition's VDD pin. pdngen counts its offset from the core edge to
# the centre of the first strap.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rxeq_part"} {
        set partition $inst
    }
}
set vdd_centres {}
foreach mpin [[[$partition getMaster] findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
            lappend vdd_centres [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
lassign [$partition getLocation] part_x part_y
set first_vdd [expr {$part_x + [tcl::mathfunc::min {*}$vdd_centres]}]
set core [$block getCoreArea]
set centre [expr {fmod([um $first_vdd] - [um [$core xMin]], $supply_pitch)}]

# CORE GRID
# Rails and TopMetal1 straps in the strip and the channels. The TopMetal2
# straps run north to south, against that layer's own direction, so they
# are drawn below rather than by pdngen.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $part_strap_width -pitch $supply_pitch \
    -offset $centre -spacing [expr {$supply_pitch / 2 - $part_strap_width}] -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

proc shape {net layer x0 y0 x1 y1} {
    set swire [odb::dbSWire_create [$::block findNet $net] ROUTED]
    odb::dbSBox_create $swire [$::tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
}

# TopVia2 cuts on a 2 um pitch inside the overlap of a TopMetal1 and a
# TopMetal2 shape, in groups of two rows every stitch_pitch up the overlap.
proc stitch {net x0 y0 x1 y1 {every 0}} {
    set via [$::tech findVia TopVia2EWNS]
    set swire [odb::dbSWire_create [$::block findNet $net] ROUTED]
    set pitch [dbu 2.0]
    set margin [dbu 1.0]
    set every [expr {$every > 0 ? [dbu $every] : $y1 - $y0}]
    for {set base $y0} {$base < $y1} {incr base $every} {
        set top [expr {min($y1, $base + $every)}]
        set rows 0
        for {set y [expr {$base + $margin}]} {$y <= $top - $margin && $rows < 2} {incr y $pitch} {
            for {set x [expr {$x0 + $margin}]} {$x <= $x1 - $margin} {incr x $pitch} {
                odb::dbSBox_create $swire $via $x $y STRIPE
            }
            incr rows
        }
    }
}

proc add_pin {net x0 y0 x1 y1 layer} {
    set bterm [$::block findBTerm $net]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create [$::block findNet $net] $net]
        $bterm setIoType INOUT
        $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
        $bterm setSpecial
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$::tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
}

# TopMetal1 shapes of a net that run north to south: the strip's straps and
# every partition's supply pins.
proc upright_metal1 {net} {
    set found {}
    foreach swire [[$::block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} continue
            if {[$sbox getDY] > [$sbox getDX]} {
                lappend found [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne "rxeq_part"} continue
        lassign [$inst getLocation] x y
        foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "TopMetal1" || [$box getDY] <= [$box getDX]} continue
                lappend found [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        }
    }
    return $found
}

set die [$block getDieArea]
set top [$die yMax]
set core_top [$core yMax]
set drop_top [expr {$core_top + [dbu $band_drop]}]
set vdd_bottom [expr {$drop_top + [dbu $band_gap]}]
set vdd_top [expr {$vdd_bottom + [dbu $band_bar]}]
set vss_bottom [expr {$vdd_top + [dbu $band_gap]}]
set vss_top [expr {$vss_bottom + [dbu $band_bar]}]
if {$vss_top > $top} {
    error "the supply band is [um [expr {$top - $core_top}]] um high, [um [expr {$vss_top - $core_top}]] um needed"
}

# TOPMETAL2 STRAPS
# One strap over every TopMetal1 strap of its net that lies on the supply
# grid, from the south edge of the core into the supply band, stitched to
# every TopMetal1 shape of its net that it covers. VDD straps end in the
# VDD bar, VSS straps short of it. pdngen moves a strip strap that a
# partition blocks into the channel beside it, off the grid, and such a
# strap gets no TopMetal2 above it.
set half [expr {[dbu $top_strap_width] / 2}]
set straps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
    set shapes [upright_metal1 $net]
    set phase [expr {$first_vdd + ($net eq "VDD" ? 0 : [dbu $supply_pitch] / 2)}]
    set centres {}
    foreach box $shapes {
        set centre [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
        if {($centre - $phase) % [dbu $supply_pitch] == 0} {
            lappend centres $centre
        }
    }
    set centres [lsort -unique -integer $centres]
    set end [expr {$net eq "VDD" ? $vdd_top : $drop_top}]
    foreach centre $centres {
        set x0 [expr {$centre - $half}]
        set x1 [expr {$centre + $half}]
        shape $net TopMetal2 $x0 [$core yMin] $x1 $end
        dict lappend straps $net [list $x0 $x1]
        # The stitch ends at the core's top edge, where the VSS drop's own
        # stitch starts, so that the two keep TopVia2's spacing.
        foreach box $shapes {
            lassign $box a0 b0 a1 b1
            if {$a0 >= $x0 && $a1 <= $x1} {
                stitch $net $a0 [expr {max($b0, [$core yMin])}] $a1 [expr {min($b1, $core_top)}] $stitch_pitch
            }
        }
    }
}

# OFF-GRID STRAPS
# A strip strap that pdngen moves into a channel or margin lies off the
# grid, so no grid strap covers it, and it reached neither the supply band
# nor a TopMetal2 strap. The west margin dropped 1.2% there. Each such strap
# gets a TopMetal2 line along its middle, stitched to it and carried into
# the supply band like the grid straps. The lines are 2.5 um wide, under
# the 5 um above which TM2.bR asks for 5 um of space, so the two lines of a
# margin that holds both nets need only TM2.b's 2 um between them. Straps
# narrower than the partitions' are left alone.
set line_width [dbu 2.5]
set off_grid {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1" || [$sbox getDY] <= [$sbox getDX]} continue
            if {[$sbox getDX] < [dbu $part_strap_width]} continue
            set covered 0
            foreach strap [concat [dict get $straps VDD] [dict get $straps VSS]] {
                if {[lindex $strap 0] <= [$sbox xMin] && [lindex $strap 1] >= [$sbox xMax]} {
                    set covered 1
                }
            }
            if {!$covered} {
                set middle [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                lappend off_grid [list $net [expr {$middle - $line_width / 2}] [$sbox yMin] \
                    [expr {$middle + $line_width / 2}] [$sbox yMax] [$sbox xMin] [$sbox xMax]]
            }
        }
    }
}

# A line beside a wide grid strap keeps 5 um from it (TM2.bR). One that
# cannot is left out. It lies in a channel beside that strap, which dropped
# less than a tenth as much as the west margin.
set wide [concat [dict get $straps VDD] [dict get $straps VSS]]
set kept {}
foreach item $off_grid {
    lassign $item net x0 y0 x1 y1
    set clear 1
    foreach strap $wide {
        lassign $strap s0 s1
        if {$x1 > $s0 - [dbu 5.0] && $x0 < $s1 + [dbu 5.0]} {
            set clear 0
        }
    }
    if {$clear} {
        lappend kept $item
    } else {
        puts "off-grid $net strap at [um $x0] um left without TopMetal2, within 5 um of a grid strap"
    }
}
set off_grid $kept
foreach item $off_grid {
    lassign $item net x0 y0 x1 y1
    foreach other $off_grid {
        lassign $other - a0 - a1
        if {$a0 != $x0 && $x1 > $a0 - [dbu 2.0] && $x0 < $a1 + [dbu 2.0]} {
            error "off-grid lines at [um $x0] and [um $a0] um lie within 2 um of each other"
        }
    }
}
foreach item $off_grid {
    lassign $item net x0 y0 x1 y1 strap_x0 strap_x1
    set y0 [expr {max($y0, [$core yMin])}]
    set end [expr {$net eq "VDD" ? $vdd_top : $drop_top}]
    shape $net TopMetal2 $x0 $y0 $x1 $end
    stitch $net $x0 $y0 $x1 [expr {min($y1, $core_top)}] $stitch_pitch
    if {$net eq "VSS"} {
        shape VSS TopMetal1 $strap_x0 $core_top $strap_x1 $vss_top
        stitch VSS $x0 $core_top $x1 $drop_top
    }
}
puts "[llength $off_grid] off-grid TopMetal1 straps covered by TopMetal2"

# NORTH BAND
# VSS drops to TopMetal1 before the TopMetal2 VDD bar and runs under it to
# the TopMetal1 VSS bar, so neither net crosses the other on one layer.
foreach strap [dict get $straps VSS] {
    lassign $strap x0 x1
    set x0 [expr {$x0 + $half - [dbu $part_strap_width] / 2}]
    set x1 [expr {$x0 + [dbu $part_strap_width]}]
    shape VSS TopMetal1 $x0 $core_top $x1 $vss_top
    stitch VSS $x0 $core_top $x1 $drop_top
}
shape VDD TopMetal2 [$core xMin] $vdd_bottom [$core xMax] $vdd_top
shape VSS TopMetal1 [$core xMin] $vss_bottom [$core xMax] $vss_top

# TAPS
# TopMetal2 pads at the north edge, spread evenly over the width: on VDD
# straps carried on through the bar, and over the VSS bar.
foreach net {VDD VSS} {
    set list [dict get $straps $net]
    set count [llength $list]
    for {set tap 0} {$tap < $supply_taps} {incr tap} {
        lassign [lindex $list [expr {int(($count - 1) * ($tap + 0.5) / $supply_taps)}]] x0 x1
        if {$net eq "VDD"} {
            shape VDD TopMetal2 $x0 $vdd_bottom $x1 $top
        } else {
            shape VSS TopMetal2 $x0 $vss_bottom $x1 $top
            stitch VSS $x0 $vss_bottom $x1 $vss_top
        }
        add_pin $net $x0 [expr {$top - ($x1 - $x0)}] $x1 $top TopMetal2
    }
}

check_supplies

write_db $out/pdn.odb
