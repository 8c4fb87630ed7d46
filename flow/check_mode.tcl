set database build/$::env(LEVEL)/gplace.odb
source flow/open.tcl
set mode $::env(MODE)
read_mode $mode
check_constrained $reports/setup_$mode.txt
