# the clock nets above the leaf drivers routed alone in their islands on the database of flow/islands_first.tcl, with
# the other pins' access points kept free (runs/r17.rst)
# the router keeps the design that it read first in a session, so this pass runs in a session of its own, after the
# pin access of the first one, with its blockages in place before the router reads anything
set trial_db $::env(ISLANDS_DIR)/placed.odb
source flow/trial_setup.tcl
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
# with ISLANDS_PIN_ISLANDS=1, M4 and M5 are open only round each clock pin, 0.2 um either way (runs/r21.rst)
if {[info exists ::env(ISLANDS_PIN_ISLANDS)] && $::env(ISLANDS_PIN_ISLANDS) eq "1"} {
    puts $report "blockages_per_layer_m2_m3 [block_outside $block $islands {M2 M3}]"
    set pin_islands [pin_island_boxes $upper $islands [expr {round(0.2 * $dbu)}]]
    puts $report "pin_islands [llength $pin_islands]"
    puts $report "blockages_per_layer_m4_m5 [block_outside $block $pin_islands {M4 M5}]"
} else {
    puts $report "blockages_per_layer [block_outside $block $islands {M2 M3 M4 M5}]"
}

puts $report "strap_pair_gaps [block_strap_gaps $block]"
set markers [island_route $report $islands $out_dir/islands_drc.rpt $out_dir/islands.odb 0 {-droute_end_iter 12}]
puts $report "island_markers $markers"
close $report
