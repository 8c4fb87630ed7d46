read_db $::env(DATABASE)
set block [ord::get_db_block]

# Fillers, decaps and antenna diodes carry no logic, so they stay out of
# the simulated netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name] || $name eq "sg13g2_antennanp"} {
            lappend physical $name
        }
    }
}

# Databases from before the spare-cell tie nets got names of their own hold
# a net and an instance of one name, which no Verilog reader accepts in a
# module. Such a net is renamed here, in memory only.
set renamed 0
foreach inst [$block getInsts] {
    set net [$block findNet [$inst getName]]
    if {$net ne "NULL"} {
        $net rename "[$inst getName]_net"
        incr renamed
    }
}
puts "nets renamed apart from their instance: $renamed"

write_verilog -remove_cells $physical $::env(NETLIST)
