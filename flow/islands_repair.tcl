# the routed trial database of flow/islands_signals.tcl routed once more in detail with every wire regular: the router
# never counts a violation between two fixed shapes, so the clock wires' violations against the supply and other pins
# are left for this pass to mend (runs/r19.rst)
set trial_db $::env(ISLANDS_DIR)/routed.odb
source flow/trial_setup.tcl

# the router can find no access point at a pin beside the clock wires once they are regular (DRT-1231 at
# u_dispatch.queue_slot[1514]_reg/SE): route_changed removes the wires round that pin and routes again, as the ECO
# round does
set_routing_layers -signal $route_min_layer-$route_max_layer -clock M6-M7
set route_retries 0
set rerouted 0
route_changed $out_dir/repair_drc.rpt
if {![design_is_routed]} {
    error "unrouted nets left after the repair"
}
set report [open $out_dir/islands_repair.txt w]
puts $report "drc_markers [drc_markers $out_dir/repair_drc.rpt]"
puts $report "retries $route_retries"
puts $report "nets_unrouted_round_pins $rerouted"
close $report
write_db $out_dir/repaired.odb
