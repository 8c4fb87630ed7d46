set corner $::env(CORNER)
set top $::env(HANDOFF_TOP)
set part $::env(HANDOFF_PART)
set out $::env(HANDOFF_OUT)
source flow/settings.tcl
set_thread_count $::env(HANDOFF_THREADS)

# One corner a session, as for the partition's views, so that every arc
# carries its own corner's clock-to-output.
read_db $top/final.odb
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_liberty $part/views/rxeq_part_$corner.lib
source $platform_dir/setRC.tcl
read_spef $top/final_$corner.spef

# CLOCKS
# The abstract is written from the clocks alone. Case analysis of a mode
# would cut the scan and BIST arcs, and the chip brings its own drivers,
# loads and derates. aclk keeps its relation to clk, so the AXI arcs refer
# to the aclk pin.
create_clock -name clk -period 8.695 [get_ports clk]
create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 [get_ports aclk]
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name rxeq_top_$corner -cell_name rxeq_top $out/rxeq_top_$corner.lib

# CLOCK INSERTION
# The model's clock tree paths stop at the partitions' clock pins, and
# the chip balances against the registers inside them. Each clock pin's
# min and max paths are replaced by the flat insertion: the arrival at
# every sink of the top, and at each partition pin plus the partition's
# own tree from its view. Clock gates are no sinks.
set tree_path {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([-0-9.]+)"\);\s*.\s*cell_fall\(scalar\)\s*.\s*values\("([-0-9.]+)"\)}
set tree_path_values {(timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\(")[-0-9.]+("\);\s*.\s*cell_fall\(scalar\)\s*.\s*values\(")[-0-9.]+(")}
set file [open $part/views/rxeq_part_$corner.lib]
set text [read $file]
close $file
foreach side {min max} {
    set pattern [string map [list SIDE $side] $tree_path]
    if {![regexp $pattern $text -> inner($side,rise) inner($side,fall)]} {
        error "$part/views/rxeq_part_$corner.lib has no $side clock tree path"
    }
}

set file [open $out/rxeq_top_$corner.lib]
set text [read $file]
close $file
foreach clock {clk aclk} {
    foreach key {min,rise min,fall max,rise max,fall} {
        set insertion($key) {}
    }
    set fall_edge [expr {[get_property [get_clocks $clock] period] / 2}]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match sg13g2_*lgcp* $cell]} {
            continue
        }
        foreach key [array names insertion] {
            lassign [split $key ,] side edge
            set arrival [get_property $pin arrival_${side}_$edge]
            if {$edge eq "fall"} {
                set arrival [expr {$arrival - $fall_edge}]
            }
            if {$cell eq "rxeq_part"} {
                set arrival [expr {$arrival + $inner($key)}]
            }
            lappend insertion($key) $arrival
        }
    }
    set start [string first "pin(\"$clock\") \{" $text]
    if {$start < 0 || ![llength $insertion(min,rise)]} {
        error "no clock pin $clock in the model"
    }
    foreach side {min max} {
        set rise [format %.5f [tcl::mathfunc::$side {*}$insertion($side,rise)]]
        set fall [format %.5f [tcl::mathfunc::$side {*}$insertion($side,fall)]]
        set pattern [string map [list SIDE $side] $tree_path_values]
        if {![regsub -start $start $pattern $text "\\1$rise\\2$fall\\3" text]} {
            error "no $side clock tree path at $clock"
        }
        puts "$clock $side insertion rise $rise fall $fall over [llength $insertion(min,rise)] sinks"
    }
}
set file [open $out/rxeq_top_$corner.lib w]
puts -nonewline $file $text
close $file

if {$corner ne "slow"} {
    exit
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out/rxeq_top.lef

# ANTENNA FIGURES
# The abstract's pins get the antenna figures of the routed top, as the
# partition's do, and the LEF is read back before the manifest is made.
exec [info nameofexecutable] -python -no_init -no_splash -threads 1 -exit flow/antenna_pins.py \
    --database $top/final.odb --tech-lef $tech_lef --lef $out/rxeq_top.lef \
    --table $out/logs/antenna_pins.txt >@ stdout 2>@ stderr
