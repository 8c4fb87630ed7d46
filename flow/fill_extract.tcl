set corner $::env(CORNER)
source flow/settings.tcl
set_thread_count $threads

# The same extraction as the routed stages, on the database with its fill
read_db $::env(FILL_DB)
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
source $platform_dir/setRC.tcl

set rc_scale [dict get {slow 1.11 typ 1.0 fast 0.89} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
adjust_rc -res_factor $rc_scale -cc_factor $rc_scale -gndc_factor $rc_scale
write_spef $::env(FILL_SPEF)
