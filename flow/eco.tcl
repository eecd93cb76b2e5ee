# second session of the ECO round, at FF: hold, then the changed nets of both sessions are routed again
set eco_corner FF
set eco_input eco_setup
source flow/eco_load.tcl

set before_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set before_hold_misses [sta::endpoint_violation_count min]
puts "before: hold [format %.1f $before_hold] ps, $before_hold_misses endpoints"

set channel [open $build_dir/eco_setup.txt]
set setup_added [lindex [regexp -inline -line {^cells_added (\d+)} [read $channel]] 1]
close $channel
if {$setup_added eq ""} {
    error "no cells_added line in $build_dir/eco_setup.txt"
}
set before_cells [cell_states]
set hold_bound [expr {$eco_cell_bound - max(0, $setup_added)}]
set eco_hold_margin 5
set hold_stop none
if {$hold_bound > 0} {
    set hold_buffer_percent [expr {100.0 * $hold_bound / [llength [$block getInsts]]}]
    if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent \
            -verbose} message]} {
        puts "hold repair stopped: $message"
        set hold_stop [lindex [split $message] 0]
    }
}
legalize_changed $before_cells
set after_cells [cell_states]

# every net that either session changed loses its wires, and global routing then runs afresh with the route stage's
# settings, since the incremental global route gave no guides to the nets that the first session had added
set setup_nets {}
set channel [open $build_dir/eco_setup_nets.txt]
foreach net_name [split [string trim [read $channel]] \n] {
    if {$net_name ne ""} {
        lappend setup_nets $net_name
    }
}
close $channel
set rerouted 0
foreach net_name [lsort -unique [concat $setup_nets [touched_nets $before_cells $after_cells]]] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
set_routing_layers -signal $route_min_layer-$route_max_layer -clock M6-M7
set_global_routing_layer_adjustment $route_min_layer-$route_max_layer $layer_adjustment
set_global_routing_layer_adjustment M6-M7 0.0
global_route -congestion_iterations 100 -verbose
set hold_added [expr {[dict size $after_cells] - [dict size $before_cells]}]
puts "eco: [expr {$setup_added + $hold_added}] cells added, $rerouted nets rerouted"

# the router can stop on a pin of an unchanged cell that a new neighbour leaves without an access point (DRT-1231,
# r10); the round then removes every signal wire and routes the whole design again along fresh global routes
set full_reroute 0
if {[catch {detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1} message]} {
    puts "detailed route of the changed nets stopped: $message"
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -congestion_iterations 100 -verbose
    detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
    set full_reroute 1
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
set channel [open $build_dir/route.txt]
set route_markers [lindex [regexp -inline -line {^drc_markers (\d+)} [read $channel]] 1]
close $channel
if {$route_markers eq ""} {
    error "no drc_markers line in $build_dir/route.txt"
}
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
puts $report "hold_before_ps [format %.1f $before_hold]"
puts $report "hold_misses_before $before_hold_misses"
puts $report "hold_ps [format %.1f $after_hold]"
puts $report "hold_misses $after_hold_misses"
puts $report "cells_added [expr {$setup_added + $hold_added}]"
puts $report "nets_rerouted $rerouted"
puts $report "hold_repair_stop $hold_stop"
puts $report "full_reroute $full_reroute"
puts $report "drc_markers $drc_markers"
close $report
