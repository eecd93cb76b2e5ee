# the clock nets above the leaf drivers routed alone on a routed database, with M2 to M5 blocked outside an island
# round each of their cells; the other nets keep neither wires nor global routes here (runs/r16.rst)
source flow/trial_setup.tcl

# wires and global routes
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {![dict exists $upper_names [$net getName]]} {
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
    }
}

# islands with a 40 nm moat, and M2 to M5 blocked outside them
set islands [island_boxes [net_outlines $upper] [expr {round(0.3 * $dbu)}] 40]
puts "clock nets [llength $upper], islands [llength $islands]"
puts "blockages [block_outside $block $islands {M2 M3 M4 M5}] a layer"

# with ISLANDS_KEEP_PINS=1, M2 is blocked too over the other signal pins inside the islands, so that the clock
# stacks leave their access free
if {[info exists ::env(ISLANDS_KEEP_PINS)] && $::env(ISLANDS_KEEP_PINS)} {
    set m2 [[ord::get_db_tech] findLayer M2]
    set kept 0
    foreach entry [pins_in_islands $block $islands $upper_names] {
        lassign $entry iterm box
        lassign $box x0 y0 x1 y1
        set pin [$iterm getBBox]
        odb::dbObstruction_create $block $m2 [expr {max($x0, [$pin xMin])}] [expr {max($y0, [$pin yMin])}] \
            [expr {min($x1, [$pin xMax])}] [expr {min($y1, [$pin yMax])}]
        incr kept
    }
    puts "other pins kept free on M2: $kept"
}

set_routing_layers -signal $route_min_layer-$route_max_layer -clock M6-M7
detailed_route -output_drc $out_dir/islands_drc.rpt -droute_end_iter 8 -verbose 1
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_db $out_dir/islands.odb
