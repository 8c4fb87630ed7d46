set database build/rxeq_part/place.odb
set corner $::env(CORNER)
source flow/settings.tcl

# Each timing view is written in a session with its corner's libraries
# alone, so that no other corner's delays leak into it.
read_db $database
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
source $platform_dir/setRC.tcl
set views build/rxeq_part/views
file mkdir $views

read_sdc constraints/rxeq_part/view.sdc
estimate_parasitics -placement
write_timing_model -library_name rxeq_part_$corner -cell_name rxeq_part $views/rxeq_part_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/rxeq_part.lef
}
