# Chains are stitched by location once the cells are placed: the scan
# flops of each clock domain are ordered in a serpentine over stripes of
# the core and cut into chains of equal length, each from scan_in[i] to
# scan_out[i].
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return "NULL"
}

# The clock port behind a flop's clock pin, through clock gates and buffers.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc port_named {name} {
    foreach bterm [$::block getBTerms] {
        if {[$bterm getName] eq $name} {
            return $bterm
        }
    }
    error "no port $name"
}

# DOMAINS
set domains [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
        error "no clock port reaches [$inst getName]"
    }
    dict lappend domains $root $inst
}
set total 0
dict for {root flops} $domains {
    incr total [llength $flops]
}

# CHAIN COUNT
# Each domain gets chains in proportion to its flops, at least one.
set allotted [dict create]
set domain_names [lsort [dict keys $domains]]
foreach root $domain_names {
    set share [expr {max(1, int(round($scan_chains * [llength [dict get $domains $root]] / double($total))))}]
    dict set allotted $root $share
}
set excess [expr {[tcl::mathop::+ {*}[dict values $allotted]] - $scan_chains}]
foreach root [lsort -command {apply {{a b} {expr {[llength [dict get $::domains $b]] - [llength [dict get $::domains $a]]}}}} $domain_names] {
    if {$excess <= 0} break
    if {[dict get $allotted $root] > 1} {
        dict incr allotted $root -1
        incr excess -1
    }
}

# ORDER AND STITCH
set scan_enable [[port_named scan_en] getNet]
set chain 0
set report {}
foreach root $domain_names {
    set flops [dict get $domains $root]
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set stripe [expr {int($y / ($scan_stripe * $dbu))}]
        set key [expr {$stripe % 2 ? -$x : $x}]
        lappend keyed [list $stripe $key $flop]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
    set count [dict get $allotted $root]
    set size [expr {int(ceil([llength $ordered] / double($count)))}]
    if {$size > $scan_max_length} {
        error "chains of $size flops in domain $root, more than $scan_max_length"
    }
    for {set part 0} {$part < $count} {incr part} {
        set members [lrange $ordered [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        if {[llength $members] == 0} continue

        # A synchronizer's first stage is moved off the end of the chain.
        set last [expr {[llength $members] - 1}]
        for {set index $last} {$index >= 0} {incr index -1} {
            set name [[lindex $members $index] getName]
            set first_stage 0
            foreach pattern $sync_first_stages {
                if {[string match $pattern $name]} {
                    set first_stage 1
                }
            }
            if {!$first_stage} break
        }
        if {$index < 0} {
            error "chain $chain holds only synchronizer first stages"
        }
        set tail [lindex $members $index]
        set members [lreplace $members $index $index]
        lappend members $tail

        set previous [[port_named "scan_in\[$chain\]"] getNet]
        foreach flop $members {
            [$flop findITerm SCE] connect $scan_enable
            [$flop findITerm SCD] connect $previous
            set previous [[$flop findITerm Q] getNet]
        }

        # The RTL ties scan_out low; the tie goes once the port is moved.
        set scan_out_port [port_named "scan_out\[$chain\]"]
        set old [$scan_out_port getNet]
        $scan_out_port connect $previous
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            set driver [driver_of $old]
            if {[llength [$old getITerms]] == 1 && $driver ne "NULL"} {
                odb::dbInst_destroy [$driver getInst]
            }
            if {[llength [$old getITerms]] == 0} {
                odb::dbNet_destroy $old
            }
        }
        lappend report "chain $chain: $root, [llength $members] flops"
        incr chain
    }
}
puts [join $report \n]
