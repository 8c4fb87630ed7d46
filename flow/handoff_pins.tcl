set source $::env(SOURCE)
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
source flow/settings.tcl

# Lists every pin shape as "name use direction layer x0 y0 x1 y1", in um,
# after a line with the outline.
proc list_pin {table name use direction box} {
    global units
    set corners {}
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        lappend corners [format %.3f [expr {double($value) / $units}]]
    }
    puts $table [join [list $name $use $direction [[$box getTechLayer] getName] {*}$corners]]
}

# LEF AND NETLIST
# The abstract is linked under the shell made from the netlist, so a port
# of the netlist that the abstract lacks stops the link.
if {$source eq "lef"} {
    read_lef $tech_lef
    read_lef $out/rxeq_top.lef
    read_verilog $work/rxeq_top_shell.v
    tee -variable messages {link_design rxeq_top_shell}
    foreach line [split $messages \n] {
        if {[regexp {^\[WARNING STA-\d+\] .*not found} $line]} {
            error "link: $line"
        }
    }
    set block [ord::get_db_block]
    set units [$block getDefUnits]
    set inst [$block findInst u_block]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            error "link: abstract pin [[$iterm getMTerm] getName] is not in the netlist"
        }
    }
    set master [$inst getMaster]
    set table [open $work/lef.pins w]
    puts $table [format "outline %.3f %.3f" [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                list_pin $table [$mterm getName] [$mterm getSigType] [$mterm getIoType] $box
            }
        }
    }
    close $table
}

# ROUTED DATABASE
if {$source eq "database"} {
    read_db $::env(HANDOFF_TOP)/final.odb
    set block [ord::get_db_block]
    set units [$block getDefUnits]
    set die [$block getDieArea]
    set table [open $work/database.pins w]
    puts $table [format "outline %.3f %.3f" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                list_pin $table [$bterm getName] [$bterm getSigType] [$bterm getIoType] $box
            }
        }
    }
    close $table
}
