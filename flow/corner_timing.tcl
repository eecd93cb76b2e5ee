# timing of a stage database with one corner loaded, as sign-off reads each corner; the flow's own sessions load SS
# and FF together, which gives the generated clock the slow latency up to its gate at FF too
# CORNER (SS, TT or FF) and STAGE_DB come from the environment; the result line starts with "corner_timing"
source flow/settings.tcl
set corner $::env(CORNER)
source build/grade/libs.tcl
foreach lib [concat [kit_libs $corner $vt_flavours] $macro_libs] {
    read_liberty $grade_lib_dir/[file tail $lib]
}
read_db $::env(STAGE_DB)
source $platform_dir/setRC.tcl
source build/grade/clock_layers.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
puts "corner_timing $corner setup_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] hold_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] hold_misses [sta::endpoint_violation_count min] setup_misses [sta::endpoint_violation_count max]"
report_checks -path_delay min -group_path_count 3 -format end
