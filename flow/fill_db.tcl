source flow/settings.tcl
set database $::env(DATABASE)
set shapes $::env(FILL_SHAPES)
set output $::env(FILL_DB)
set_thread_count $threads

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# GROUND NET
set ground ""
foreach net [$block getNets] {
    if {[$net getSigType] eq "GROUND" && [$net isSpecial]} {
        set ground $net
        break
    }
}
if {$ground eq ""} {
    error "FILL DB FAIL: $database has no special ground net"
}

# FILL AS GROUNDED WIRES
# Each fill rectangle becomes a fill wire of the ground net. Extraction
# then takes it as grounded context beside the signal nets, which bounds
# floating fill from above. OpenRCX reads no dbFill shape at all.
set swire [odb::dbSWire_create $ground ROUTED]
set layers {}
set count 0
set file [open $shapes]
while {[gets $file line] >= 0} {
    lassign $line name x1 y1 x2 y2
    if {![dict exists $layers $name]} {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "FILL DB FAIL: no layer $name in the technology"
        }
        dict set layers $name $layer
    }
    odb::dbSBox_create $swire [dict get $layers $name] \
        [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
        [expr {round($x2 * $units)}] [expr {round($y2 * $units)}] FILLWIRE
    incr count
}
close $file

if {$count == 0} {
    error "FILL DB FAIL: $shapes holds no fill rectangle"
}
puts "fill wires on [$ground getName]: $count in [dict size $layers] layers"
write_db $output
