set level $::env(LEVEL)
set corner $::env(CORNER)
source flow/settings.tcl
set stage $::env(STAGE)
set out build/$level
set_thread_count $threads

# Extraction rewrites the database's wires in memory, so no database is
# written from this session.
read_db $out/$stage.odb
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
source $platform_dir/setRC.tcl

# The kit's extraction rules hold one nominal model. The slow and fast
# corners scale it by the 11% that sign-off's own corners take from nominal.
set rc_scale [dict get {slow 1.11 typ 1.0 fast 0.89} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
adjust_rc -res_factor $rc_scale -cc_factor $rc_scale -gndc_factor $rc_scale
write_spef $out/${stage}_$corner.spef
