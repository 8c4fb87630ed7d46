# TIE SHARING
# repair_tie_fanout leaves every load with a tie cell of its own, whatever
# its fanout option, and most loads are the reset pins of datapath flops.
# Ties in one bin of a grid are merged up to the fanout limit, and the
# kept tie moves to the middle of its loads for the next legalization.
proc share_ties {master_name fanout bin} {
    set bin_dbu [expr {round($bin * $::dbu)}]
    set bins [dict create]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name || [string match spare_* [$inst getName]]} continue
        set net {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
        if {$net eq ""} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend loads $iterm
            }
        }
        lassign [$inst getLocation] x y
        dict lappend bins "[expr {$x / $bin_dbu}] [expr {$y / $bin_dbu}]" [list $x $inst $net $loads]
    }
    set before 0
    set after 0
    dict for {key ties} $bins {
        set groups {}
        set group {}
        set count 0
        foreach tie [lsort -integer -index 0 $ties] {
            set loads [llength [lindex $tie 3]]
            if {$count + $loads > $fanout && [llength $group] > 0} {
                lappend groups $group
                set group {}
                set count 0
            }
            lappend group $tie
            incr count $loads
        }
        lappend groups $group
        foreach group $groups {
            lassign [lindex $group 0] x keep keep_net
            set sx 0
            set sy 0
            set loads 0
            foreach tie $group {
                lassign $tie x inst net iterms
                foreach iterm $iterms {
                    lassign [[$iterm getInst] getLocation] lx ly
                    set sx [expr {$sx + $lx}]
                    set sy [expr {$sy + $ly}]
                    incr loads
                    if {$inst ne $keep} {
                        $iterm disconnect
                        $iterm connect $keep_net
                    }
                }
                if {$inst ne $keep} {
                    odb::dbInst_destroy $inst
                    odb::dbNet_destroy $net
                }
                incr before
            }
            if {$loads > 0} {
                $keep setLocation [expr {$sx / $loads}] [expr {$sy / $loads}]
                $keep setPlacementStatus PLACED
            }
            incr after
        }
    }
    puts "$master_name: $before ties merged into $after"
}
