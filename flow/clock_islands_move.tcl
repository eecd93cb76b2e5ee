# the island-routed clock wires of flow/clock_islands.tcl moved into the routed database as fixed special wiring,
# the other nets routed again where they meet them, and the clock wires then made regular again (runs/r16.rst)
source flow/trial_setup.tcl
set source_block [read_block $out_dir/islands.odb]

set boxes [wires_to_special $upper $source_block]
puts "clock nets [llength $upper] as fixed special wiring, $boxes boxes"

set_routing_layers -signal $route_min_layer-$route_max_layer -clock M6-M7
set route_retries 0
set rerouted 0
route_changed $out_dir/move_drc.rpt
puts "markers [drc_markers $out_dir/move_drc.rpt], route retries $route_retries"

wires_back $upper $source_block
write_db $out_dir/moved.odb
