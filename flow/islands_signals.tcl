# the signal nets routed round the island-routed clock wires of flow/islands_first.tcl, held as fixed special
# wiring, and the clock wires then made regular again (runs/r17.rst)
set trial_db $::env(ISLANDS_DIR)/islands.odb
source flow/trial_setup.tcl
read_sdc constraints/flow.sdc
source flow/eco_procs.tcl
set upper [upper_clock_nets $block]
set source_block [read_block $out_dir/islands.odb]

set boxes [wires_to_special $upper $source_block]
puts "clock nets [llength $upper] as fixed special wiring, $boxes boxes"

# access points of the earlier sessions dropped, as in the route stage's input: with them the router's write-back
# stopped (DRT-0300) after a clean route
set pin_access {}
foreach inst [$block getInsts] {
    set index [$inst getPinAccessIdx]
    dict set pin_access [[$inst getMaster] getName],$index [list [$inst getMaster] $index]
    $inst setPinAccessIdx 0
    foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
    }
}
foreach entry [dict values $pin_access] {
    lassign $entry master index
    $master clearPinAccess $index
}

set_routing_layers -signal $route_min_layer-$route_max_layer -clock M6-M7
set_global_routing_layer_adjustment $route_min_layer-$route_max_layer $layer_adjustment
set_global_routing_layer_adjustment M6-M7 0.0
global_route -congestion_iterations 100 -congestion_report_file $out_dir/congestion.rpt -verbose
detailed_route -output_drc $out_dir/signals_drc.rpt -drc_report_iter_step 10 -verbose 1

wires_back $upper $source_block
if {![design_is_routed]} {
    error "unrouted nets left after detailed routing"
}
set report [open $out_dir/islands_signals.txt w]
puts $report "drc_markers [drc_markers $out_dir/signals_drc.rpt]"
close $report
write_db $out_dir/routed.odb
