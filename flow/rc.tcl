# WIRE PARASITICS
# Fitted to the extracted parasitics of the routed partition at the slow
# corner, and scaled to the other corners as extraction scales them.
source flow/rc_values.tcl
if {[info exists timing_corners]} {
    set rc_corners $timing_corners
} else {
    set rc_corners slow
}
foreach corner $rc_corners {
    set corner_option {}
    if {[info exists timing_corners]} {
        set corner_option [list -corner $corner]
    }
    dict for {name value} $rc_values($corner) {
        switch -glob $name {
            Via* {
                set_layer_rc -via $name -resistance $value {*}$corner_option
            }
            signal - clock {
                set_wire_rc -$name -resistance [lindex $value 0] -capacitance [lindex $value 1] {*}$corner_option
            }
            default {
                set_layer_rc -layer $name -resistance [lindex $value 0] -capacitance [lindex $value 1] {*}$corner_option
            }
        }
    }
}
