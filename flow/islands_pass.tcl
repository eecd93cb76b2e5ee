# the clock nets above the leaf drivers routed alone in their islands on the database of flow/islands_first.tcl, with
# the other pins' access points kept free (runs/r17.rst)
# the router keeps the design that it read first in a session, so this pass runs in a session of its own, after the
# pin access of the first one, with its blockages in place before the router reads anything
set trial_db $::env(ISLANDS_DIR)/placed.odb
source flow/trial_setup.tcl
source flow/eco_procs.tcl
set upper [upper_clock_nets $block]
set upper_names {}
foreach net $upper {
    dict set upper_names [$net getName] 1
}
set report [open $out_dir/islands_pass.txt w]

# the clock nets alone, in islands with a 40 nm moat and M2 to M5 blocked outside them
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $upper_names [$net getName]]} {
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
    }
}
set islands [island_boxes [net_outlines $upper] [expr {round(0.3 * $dbu)}] 40]
puts $report "islands [llength $islands]"
puts $report "blockages_per_layer [block_outside $block $islands {M2 M3 M4 M5}]"

# access points of the clock pins, by layer and by their track on the layer above
proc track_key {layer x y} {
    set above [$::tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
    if {[$above getDirection] eq "HORIZONTAL"} {
        return [list [$layer getName],$y $x]
    }
    return [list [$layer getName],$x $y]
}
set clock_points {}
foreach net $upper {
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] lx ly
        foreach point [$iterm getPrefAccessPoints] {
            lassign [$point getPoint] px py
            lassign [track_key [$point getLayer] [expr {$lx + $px}] [expr {$ly + $py}]] key along
            dict lappend clock_points $key $along
        }
    }
}

# the other pins' access points inside the islands stay free: their own track on the layer above the pin is blocked
# for 100 nm each way, and stops 45 nm short of a clock pin's access point on the same track (pad and spacing)
set reach [expr {round(0.1 * $dbu)}]
set half [expr {round(0.009 * $dbu)}]
set short [expr {round(0.045 * $dbu)}]
set reserved 0
set without_point 0
foreach entry [pins_in_islands $block $islands $upper_names] {
    set iterm [lindex $entry 0]
    lassign [[$iterm getInst] getLocation] lx ly
    set points [$iterm getPrefAccessPoints]
    if {![llength $points]} {
        incr without_point
    }
    foreach point $points {
        lassign [$point getPoint] px py
        set x [expr {$lx + $px}]
        set y [expr {$ly + $py}]
        set layer [$point getLayer]
        set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
        lassign [track_key $layer $x $y] key position
        set low [expr {-$reach}]
        set high $reach
        if {[dict exists $clock_points $key]} {
            foreach clock_position [dict get $clock_points $key] {
                set along [expr {$clock_position - $position}]
                if {abs($along) > $reach + $short} {
                    continue
                }
                if {$along > 0} {
                    set high [expr {min($high, $along - $short)}]
                } else {
                    set low [expr {max($low, $along + $short)}]
                }
            }
        }
        if {$high <= $low} {
            continue
        }
        if {[$above getDirection] eq "HORIZONTAL"} {
            odb::dbObstruction_create $block $above [expr {$x + $low}] [expr {$y - $half}] [expr {$x + $high}] \
                [expr {$y + $half}]
        } else {
            odb::dbObstruction_create $block $above [expr {$x - $half}] [expr {$y + $low}] [expr {$x + $half}] \
                [expr {$y + $high}]
        }
        incr reserved
    }
}
puts $report "reserved_access_points $reserved"
puts $report "island_pins_without_point $without_point"

set_routing_layers -signal $route_min_layer-$route_max_layer -clock M6-M7
detailed_route -output_drc $out_dir/islands_drc.rpt -droute_end_iter 12 -verbose 1
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_db $out_dir/islands.odb
puts $report "island_markers [drc_markers $out_dir/islands_drc.rpt]"
close $report
