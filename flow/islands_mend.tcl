# the island wires of flow/islands_pass.tcl mended with the islands' blockages still in place (runs/r21.rst): every
# piece of a clock net's wire below M6 that the clock-layer check counts as routing lies in another clock cell's
# island, where an M6 wire stepped down to M5 or M4 for a jog, so each such piece gets a blockage of its own on its
# layer; the gaps of the M5 strap pairs are blocked too, and the router then moves what breaks a rule
set trial_db $::env(ISLANDS_DIR)/islands.odb
source flow/trial_setup.tcl
set report [open $out_dir/islands_mend.txt w]

set islands [island_boxes [net_outlines $upper] [expr {round(0.3 * $dbu)}] 40]
# the islands as the pass had them: M4 and M5 round the pins alone with ISLANDS_PIN_ISLANDS=1
if {[info exists ::env(ISLANDS_PIN_ISLANDS)] && $::env(ISLANDS_PIN_ISLANDS) eq "1"} {
    puts $report "blockages_per_layer_m2_m3 [block_outside $block $islands {M2 M3}]"
    set pin_islands [pin_island_boxes $upper $islands [expr {round(0.2 * $dbu)}]]
    puts $report "blockages_per_layer_m4_m5 [block_outside $block $pin_islands {M4 M5}]"
} else {
    puts $report "blockages_per_layer [block_outside $block $islands {M2 M3 M4 M5}]"
}
puts $report "strap_pair_gaps [block_strap_gaps $block M6] [block_strap_gaps $block M5]"

# the routing pieces of the check's report on the island pass's database, each blocked on its layer 20 nm round its
# centre line beyond the wire's half width
set channel [open $::env(ISLANDS_PIECES)]
set jogs 0
foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[llength $fields] != 6 || [lindex $fields 4] ne "routing" || [lindex $fields 2] eq "patch"} {
        continue
    }
    lassign $fields net_name layer_name length place
    if {![regexp {^\(([-0-9.]+) ([-0-9.]+)\) to \(([-0-9.]+) ([-0-9.]+)\)$} $place -> x0 y0 x1 y1]} {
        error "no segment in the line: $line"
    }
    set layer [$tech findLayer $layer_name]
    set reach [expr {[$layer getWidth] / 2 + 20}]
    odb::dbObstruction_create $block $layer [expr {round(min($x0, $x1) * $dbu) - $reach}] \
        [expr {round(min($y0, $y1) * $dbu) - $reach}] [expr {round(max($x0, $x1) * $dbu) + $reach}] \
        [expr {round(max($y0, $y1) * $dbu) + $reach}]
    incr jogs
}
close $channel
puts $report "pieces_blocked $jogs"
set markers [island_route $report $islands $out_dir/mend_drc.rpt $out_dir/islands_mended.odb 1 \
    {-drc_report_iter_step 4}]
puts $report "mend_markers $markers"
close $report
