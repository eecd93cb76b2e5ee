# session of a clock-layer trial, on ISLANDS_DB unless the script names its database in trial_db
source flow/settings.tcl
set out_dir $::env(ISLANDS_DIR)
set_thread_count $::env(STAGE_THREADS)
foreach lib [concat [kit_libs SS $vt_flavours] $macro_libs] {
    read_liberty $lib
}
if {![info exists trial_db]} {
    set trial_db $::env(ISLANDS_DB)
}
read_db $trial_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
source flow/wire_move.tcl
source flow/islands.tcl
source flow/eco_procs.tcl
set upper [upper_clock_nets $block]
set upper_names [net_name_set $upper]
