source flow/settings.tcl
set threads 6
if {[info exists ::env(STAGE_THREADS)]} {
    set threads $::env(STAGE_THREADS)
}
if {[info exists ::env(BACKEND_DIR)]} {
    set build_dir $::env(BACKEND_DIR)
}
set_thread_count $threads

# parasitics of the routed layout in a session of their own, since extract_parasitics drops the router's patches
# from the database in memory: r07's round extracted and routed in one session, and its detailed route met millions
# of violations on nets that it had not changed
read_db $build_dir/route.odb
define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
