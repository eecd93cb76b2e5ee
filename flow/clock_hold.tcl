# with CLOCK_ISLANDS=1, a session of the ECO round that routes signal nets holds the clock nets above the leaf drivers
# as fixed special wiring, copied from the same nets of its input database (hold_source), with their boxes below M6
# grown by the corner spacing except beside other pins, and makes them regular again with wires_back once routed; so
# the wires of the island pass stay as they are (runs/r21.rst); needs block and dbu
set clock_islands [expr {[info exists ::env(CLOCK_ISLANDS)] && $::env(CLOCK_ISLANDS) eq "1"}]
if {$clock_islands} {
    set tech [ord::get_db_tech]
    source flow/wire_move.tcl
    source flow/islands.tcl
    set upper [trunk_rule_nets $block]
    set upper_names [net_name_set $upper]
    set source_block [read_block $hold_source]
    lassign [hold_clock_wires $upper $upper_names $source_block 2] boxes grown kept_sides
    puts "clock nets [llength $upper] held as fixed special wiring: $boxes boxes, $grown grown, $kept_sides sides kept"
}
