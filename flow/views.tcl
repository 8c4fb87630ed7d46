set database build/rxeq_part/final.odb
set corner $::env(CORNER)
source flow/settings.tcl
set views build/rxeq_part/views
file mkdir $views

# Each timing view is written in a session with its corner's libraries
# alone. With several corners loaded, every view gets the slow corner's
# clock-to-output, which hides hold misses at the top.
read_db $database
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
source $platform_dir/setRC.tcl

# PARASITICS
read_spef build/rxeq_part/final_$corner.spef
file copy -force build/rxeq_part/final_$corner.spef $views/rxeq_part_$corner.spef

# TIMING MODEL
# The view is written from the clock alone, with no driving cell, so that
# the top's own drivers and loads are not counted twice. The clock is
# propagated so that every arc carries the partition's own insertion.
read_sdc constraints/rxeq_part/view.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name rxeq_part_$corner -cell_name rxeq_part $views/rxeq_part_$corner.lib

# ABSTRACT AND NETLIST
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/rxeq_part.lef

    # ANTENNA FIGURES
    # The abstract's pins carry no antenna figures, so the top's
    # check_antennas would see neither the gates nor the drivers behind
    # them. They are added from this database in a Python session, which
    # also reads the LEF back and stops the view on any difference.
    exec [info nameofexecutable] -python -no_init -no_splash -threads 1 -exit flow/antenna_pins.py \
        --database $database --tech-lef $tech_lef --lef $views/rxeq_part.lef \
        --table build/rxeq_part/reports/antenna_pins.txt >@ stdout 2>@ stderr

    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $views/rxeq_part.v
}
