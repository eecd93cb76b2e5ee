# third session of the ECO round, at FF: every signal wire is removed and the design is routed in detail along the
# global routes of the second session, as the route stage routes it; then the markers, hold after extraction and the
# round's report
set eco_corner FF
set eco_input eco_placed
source flow/eco_load.tcl
source flow/eco_procs.tcl
set channel [open $build_dir/eco_placed.txt]
set placed_report [read $channel]
close $channel
foreach key {hold_before_ps hold_misses_before cells_added nets_changed hold_repair_stop} {
    set value [lindex [regexp -inline -line "^$key (\\S+)" $placed_report] 1]
    if {$value eq ""} {
        error "no $key line in $build_dir/eco_placed.txt"
    }
    dict set placed $key $value
}
set_routing_layers -signal $route_min_layer-$route_max_layer -clock M6-M7
set dbu [$block getDbUnitsPerMicron]
# with CLOCK_ISLANDS=1 the clock nets above the leaf drivers keep their wires (flow/clock_hold.tcl)
set hold_source $build_dir/$eco_input.odb
set hold_reference $build_dir/route.odb
source flow/clock_hold.tcl
set rerouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "wires of $rerouted nets removed"

# the router can stop on a pin of an unchanged cell without an access point (DRT-1231): route_changed in
# flow/eco_procs.tcl then removes the wires around that pin and routes again, at most three times
set route_retries 0
route_changed $build_dir/eco_drc.rpt

set channel [open $build_dir/route.txt]
set route_markers [lindex [regexp -inline -line {^drc_markers (\d+)} [read $channel]] 1]
close $channel
if {$route_markers eq ""} {
    error "no drc_markers line in $build_dir/route.txt"
}
set antenna_rounds 0
while {[check_antennas -report_file $build_dir/eco_antenna.rpt] > 0 && $antenna_rounds < 3} {
    repair_antennas
    detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
    incr antenna_rounds
}
if {$clock_islands} {
    wires_back $upper $source_block
}
if {![design_is_routed -verbose]} {
    error "unrouted nets left after the ECO"
}
set drc_markers 0
if {[file exists $build_dir/eco_drc.rpt]} {
    set channel [open $build_dir/eco_drc.rpt]
    set drc_markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
# the round may leave the routed database's own markers, which sign-off's deck judges, but adds none
if {$drc_markers > $route_markers} {
    error "$drc_markers routing violations after the ECO, $route_markers before it"
}
write_db $build_dir/eco.odb

# hold of the patched layout, extracted afresh once the database is written
define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
set after_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set after_hold_misses [sta::endpoint_violation_count min]
report_checks -path_delay min -group_path_count 5 -format end

set report [open $build_dir/eco.txt w]
puts $report "hold_before_ps [dict get $placed hold_before_ps]"
puts $report "hold_misses_before [dict get $placed hold_misses_before]"
puts $report "hold_ps [format %.1f $after_hold]"
puts $report "hold_misses $after_hold_misses"
puts $report "cells_added [dict get $placed cells_added]"
puts $report "nets_changed [dict get $placed nets_changed]"
puts $report "nets_routed $rerouted"
puts $report "hold_repair_stop [dict get $placed hold_repair_stop]"
puts $report "route_retries $route_retries"
puts $report "drc_markers $drc_markers"
close $report
