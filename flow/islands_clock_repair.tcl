# the island wires of flow/islands_pass.tcl routed once more without the islands' blockages, with the other pins'
# access points still kept free: the router then mends the clock wires that break a rule against the supply, another
# pin or each other, which it cannot do inside the islands, and which it never counts once they are fixed wiring
# (runs/r19.rst)
set trial_db $::env(ISLANDS_DIR)/islands.odb
source flow/trial_setup.tcl
set report [open $out_dir/islands_clock_repair.txt w]

set_routing_layers -signal $route_min_layer-$route_max_layer -clock M6-M7
set islands [island_boxes [net_outlines $upper] [expr {round(0.3 * $dbu)}] 40]
puts $report "strap_pair_gaps [block_strap_gaps $block]"
lassign [reserve_access_points $block $islands $upper $upper_names] reserved without_point
puts $report "reserved_access_points $reserved"
puts $report "island_pins_without_point $without_point"
drop_access_points $block
detailed_route -output_drc $out_dir/clock_repair_drc.rpt -drc_report_iter_step 4 -verbose 1
clear_obstructions $block
write_db $out_dir/islands_repaired.odb
puts $report "clock_repair_markers [drc_markers $out_dir/clock_repair_drc.rpt]"
close $report
