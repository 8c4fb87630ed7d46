yosys -import
source flow/settings.tcl

set level $::env(LEVEL)
set out build/$level
set reports $out/reports
file mkdir $reports
set slow_libs [corner_libs slow]
set cell_lib [lindex $slow_libs 0]

# LIBRARIES
foreach lib $slow_libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
set slang_args [list --top $level --ignore-assertions --extern-modules]
if {$level eq "rxeq_top"} {
    lappend slang_args --blackboxed-module rxeq_part
}
read_slang {*}$slang_args {*}$::env(RTL)
setattr -unset init
hierarchy -check -top $level

# GENERIC SYNTHESIS
set extra_map [expr {$adder_map ne "" ? [list -extra-map $adder_map] : {}}]
synth -top $level -run :fine {*}$extra_map
synth -top $level -run fine:check {*}$extra_map
chformal -remove

# Flops are named after their registers inside each module before the
# hierarchy goes, so the constraints and the equivalence check find
# u_mbist.sel_q_reg and its kin.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
flatten
opt -purge

# MAPPING
set dont_use {}
foreach cell $dont_use_cells {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero
abc -script $abc_script -liberty $cell_lib {*}$dont_use
setundef -zero
splitnets
opt_clean -purge
tee -o $reports/synth_stat_buffered.txt stat -liberty $cell_lib

# ABC's buffers are taken out again, so repair_design buffers from placed wire loads instead.
techmap -map flow/unbuffer.v
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# REPORTS
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat -liberty $cell_lib

write_verilog -noexpr -noattr -nohex -nodec $out/synth.v

# The hardened partition takes no parameters, so its instances lose the
# defaults that slang attached to them.
if {$level eq "rxeq_top"} {
    set file [open $out/synth.v]
    set netlist [read $file]
    close $file
    regsub -all {rxeq_part #\([^;]*?\) (u_part[0-9])} $netlist {rxeq_part \1} netlist
    set file [open $out/synth.v w]
    puts -nonewline $file $netlist
    close $file
}
