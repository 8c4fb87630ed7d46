# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Every supply pin of every instance must be on a net once global_connect
# has run, and each net must be one connected grid. check_power_grid sees
# only the pins that are on its net, so the loose pins are counted here.
proc check_supplies {} {
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend loose [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $loose] > 0} {
        error "[llength $loose] supply pins on no net: [join [lrange $loose 0 9] {, }]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file $::reports/grid_$net.txt
    }
}
