# with CLOCK_ISLANDS=1, a session of the ECO round that routes signal nets holds the clock nets above the leaf drivers
# as fixed special wiring, copied from the same nets of its input database (hold_source), with their boxes below M6
# grown by the corner spacing except beside other pins, and makes them regular again with wires_back once routed; so
# the wires of the island pass stay as they are (runs/r21.rst); needs block and dbu, and takes hold_reference if set
set clock_islands [expr {[info exists ::env(CLOCK_ISLANDS)] && $::env(CLOCK_ISLANDS) eq "1"}]
if {$clock_islands} {
    set tech [ord::get_db_tech]
    source flow/wire_move.tcl
    source flow/islands.tcl
    set source_block [read_block $hold_source]
    # a clock net that the round changed (a driver sized up, its loads split, as flow/eco_setup.tcl does for clock
    # transition) has no wire in the input and is routed with the signal nets
    set upper {}
    set unheld {}
    # with hold_reference, the database whose island wires these are, a net whose pins changed since (its loads
    # split, its driver sized up) is routed with the signal nets too, although the round kept its old wire
    if {[info exists hold_reference]} {
        set reference_block [read_block $hold_reference]
    }
    foreach net [trunk_rule_nets $block] {
        set source_net [$source_block findNet [$net getName]]
        set fits [expr {$source_net ne "NULL" && [$source_net getWire] ne "NULL"}]
        if {$fits && [info exists hold_reference]} {
            set reference_net [$reference_block findNet [$net getName]]
            set fits [expr {$reference_net ne "NULL" && [pin_footprints $net] eq [pin_footprints $reference_net]}]
        }
        if {$fits} {
            lappend upper $net
        } else {
            lappend unheld [$net getName]
        }
    }
    puts "clock nets above the leaf drivers routed with the signal nets, without a wire to hold: [llength $unheld]\
        [lsort $unheld]"
    set upper_names [net_name_set $upper]
    lassign [hold_clock_wires $upper $upper_names $source_block 2] boxes grown kept_sides
    puts "clock nets [llength $upper] held as fixed special wiring: $boxes boxes, $grown grown, $kept_sides sides kept"
}
