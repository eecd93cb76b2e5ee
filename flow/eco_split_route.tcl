# a session of the ECO round's split stage (flow/eco_split.tcl): round 0 routes the nets that the split changed in
# detail among the unchanged wires; a later round removes the wires of every net that the last round's markers name
# and routes again. A round that leaves no more markers than the round's routed database had, or the third, writes
# the database and extracts it.
#
# The router keeps the unchanged nets' wires, and where a changed net meets one of them the marker can stay: r11's
# trial held 107 markers from its fifth pass to its 64th, and the split of r13's scan_enable_branch_7_net held 10 for
# 60 passes. On that split, a fresh session that removed the wires of the 10 nets that the markers name ended with no
# marker after 3 passes (runs/r14.rst).
source flow/settings.tcl
set threads 6
if {[info exists ::env(STAGE_THREADS)]} {
    set threads $::env(STAGE_THREADS)
}
if {[info exists ::env(BACKEND_DIR)]} {
    set build_dir $::env(BACKEND_DIR)
}
set_thread_count $threads
source flow/eco_procs.tcl
set round $::env(SPLIT_ROUND)
set last_round 3

set channel [open $build_dir/eco.txt]
set eco_markers [lindex [regexp -inline -line {^drc_markers (\d+)} [read $channel]] 1]
close $channel
if {$eco_markers eq ""} {
    error "no drc_markers line in $build_dir/eco.txt"
}

set drc_report $build_dir/eco_split_drc.rpt
read_db $build_dir/[expr {$round == 0 ? "eco_split_placed" : "eco_split_routed"}].odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $route_min_layer-$route_max_layer -clock M6-M7
# with CLOCK_ISLANDS=1 the clock nets above the leaf drivers keep their wires (flow/clock_hold.tcl)
set hold_source $build_dir/[expr {$round == 0 ? "eco_split_placed" : "eco_split_routed"}].odb
source flow/clock_hold.tcl
set rerouted 0
if {$round > 0} {
    foreach net_name [drc_marker_nets $drc_report] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "no net $net_name, which $drc_report names"
        }
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "round $round: wires of $rerouted nets at the last round's markers removed"
}

set route_retries 0
file delete $drc_report
route_changed $drc_report
set markers [drc_markers $drc_report]
if {$clock_islands} {
    wires_back $upper $source_block
}
set channel [open $build_dir/eco_split_rounds.txt a]
puts $channel "round $round markers $markers nets_routed $rerouted route_retries $route_retries"
close $channel
puts "round $round: $markers markers"
if {$markers > $eco_markers && $round < $last_round} {
    write_db $build_dir/eco_split_routed.odb
    exit
}
if {$markers > $eco_markers} {
    error "$markers routing violations after the split's last round, $eco_markers before it"
}
if {![design_is_routed -verbose]} {
    error "unrouted nets left after the split"
}
write_db $build_dir/eco_split.odb

# parasitics of the patched layout, extracted once the database is written
define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_split.spef

set channel [open $build_dir/eco_split_placed.txt]
set placed_report [read $channel]
close $channel
set channel [open $build_dir/eco_split_rounds.txt]
set rounds [split [string trim [read $channel]] \n]
close $channel
set nets_routed [regexp -inline -line {^nets_changed (\d+)} $placed_report]
set nets_routed [lindex $nets_routed 1]
set retries 0
foreach line $rounds {
    incr nets_routed [lindex $line 5]
    incr retries [lindex $line 7]
}
set report [open $build_dir/eco_split.txt w]
puts -nonewline $report $placed_report
puts $report "nets_routed $nets_routed"
puts $report "route_retries $retries"
puts $report "marker_rounds $round"
puts $report "drc_markers $markers"
close $report
