# third session of the ECO round, at FF: every signal wire is removed and the design is routed in detail along the
# global routes of the second session, as the route stage routes it; then the markers, hold after extraction and the
# round's report
set eco_corner FF
set eco_input eco_placed
source flow/eco_load.tcl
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
set rerouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "wires of $rerouted nets removed"

# the router can stop on a pin of an unchanged cell that its neighbours' wires leave without an access point
# (DRT-1231 on r10, on the scan enable pin of a register whose net the round had changed): the wires of every net on
# that cell and on the cells within a few microns of it are then removed too, a wider ring each time, and the route
# runs again along the global routes that those nets keep, at most three times
proc remove_wires_near {inst radius} {
    set box [$inst getBBox]
    set reach [expr {round($radius * $::dbu)}]
    set removed 0
    foreach other [$::block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach ||
                [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} {
            continue
        }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr removed
            }
        }
    }
    return $removed
}
set dbu [$block getDbUnitsPerMicron]
set route_retries 0
proc route_changed {} {
    set command [list detailed_route -output_drc $::build_dir/eco_drc.rpt -drc_report_iter_step 4 -verbose 1]
    while {[catch {tee -variable route_text $command} message]} {
        set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $route_text]]
        if {![string match DRT-1231* $message] || $pins eq "" || $::route_retries >= 3} {
            error "detailed route of the ECO stopped: $message"
        }
        incr ::route_retries
        set radius [expr {2.0 * $::route_retries}]
        foreach line $pins {
            set pin_name [lindex [split $line] 1]
            set inst [$::block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
            if {$inst eq "NULL"} {
                error "no cell for the pin $pin_name that the router named"
            }
            set removed [remove_wires_near $inst $radius]
            incr ::rerouted $removed
            puts "retry $::route_retries: $pin_name had no access point; wires of $removed nets within $radius um\
                removed"
        }
    }
}
route_changed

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
