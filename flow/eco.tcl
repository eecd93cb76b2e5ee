# second session of the ECO round, at FF: hold, and global routes for the changed nets of both sessions; a third
# session (flow/eco_route.tcl) then routes the design in detail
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
# with CLOCK_ISLANDS=1 a clock net above the leaf drivers keeps its island wire where every cell on it keeps its
# place and footprint since the route stage, as for a threshold swap of a clock gate; one whose driver was sized up
# or whose loads were split is routed again with the signal nets
set keep_trunk [expr {[info exists ::env(CLOCK_ISLANDS)] && $::env(CLOCK_ISLANDS) eq "1"}]
if {$keep_trunk} {
    set tech [ord::get_db_tech]
    source flow/wire_move.tcl
    source flow/islands.tcl
    set route_block [read_block $build_dir/route.odb]
}
set trunk_kept 0
set rerouted 0
foreach net_name [lsort -unique [concat $setup_nets [touched_nets $before_cells $after_cells]]] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        continue
    }
    set rule [$net getNonDefaultRule]
    if {$keep_trunk && $rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        set route_net [$route_block findNet $net_name]
        if {$route_net ne "NULL" && [pin_footprints $net] eq [pin_footprints $route_net]} {
            incr trunk_kept
            continue
        }
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
# the nets of the routed database's own markers are routed again too, so that the round can clear them
set marker_nets {}
set channel [open $build_dir/route_drc.rpt]
foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $channel]] {
    foreach source [regexp -all -inline {net:\S+} $sources] {
        lappend marker_nets [string range $source 4 end]
    }
}
close $channel
# with CLOCK_ISLANDS=1 a clock net above the leaf drivers keeps its island wire: the ECO's route holds it
# (flow/clock_hold.tcl) and moves the other net of the marker
foreach net_name [lsort -unique $marker_nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name, which route_drc.rpt names"
    }
    set rule [$net getNonDefaultRule]
    if {$keep_trunk && $rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "wires of [llength [lsort -unique $marker_nets]] nets at the routed database's markers removed"
puts "clock nets above the leaf drivers that keep their wires: $trunk_kept"
set_routing_layers -signal $route_min_layer-$route_max_layer -clock M6-M7
set_global_routing_layer_adjustment $route_min_layer-$route_max_layer $layer_adjustment
set_global_routing_layer_adjustment M6-M7 0.0
# access points of every cell afresh, as in the route stage, since the new cells change their neighbours' access
pin_access
global_route -congestion_iterations 100 -verbose
set hold_added [expr {[dict size $after_cells] - [dict size $before_cells]}]
puts "eco: [expr {$setup_added + $hold_added}] cells added, $rerouted nets rerouted"

# detailed routing in a session of its own, from every signal wire removed and the global routes kept: on r10 the
# router, routing only the changed nets, left the wires of the others in place and stopped at about a hundred markers
# where they met (107 after the last of 64 passes, each of which took no time)
write_db $build_dir/eco_placed.odb
set report [open $build_dir/eco_placed.txt w]
puts $report "hold_before_ps [format %.1f $before_hold]"
puts $report "hold_misses_before $before_hold_misses"
puts $report "cells_added [expr {$setup_added + $hold_added}]"
puts $report "nets_changed $rerouted"
puts $report "hold_repair_stop $hold_stop"
close $report
exec openroad -no_init -exit flow/eco_route.tcl >@ stdout 2>@ stderr
