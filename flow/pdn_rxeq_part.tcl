set database build/$::env(LEVEL)/scan.odb
source flow/open.tcl

source flow/pdn_common.tcl

# CORE GRID
# The TopMetal1 straps run north to south over the whole partition and are
# its supply pins. The top lays a TopMetal2 strap of the same net over each.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $part_strap_width \
    -pitch $supply_pitch -offset $supply_offset -spacing [expr {$supply_pitch / 2 - $part_strap_width}] \
    -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAMs' supply pins run north to south on Metal4, so Metal5 straps
# cross them and carry the supply up to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_supplies

write_db $out/pdn.odb
