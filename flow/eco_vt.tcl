# sixth session of the ECO round, at SS: the setup and transition misses left on the round's routed database after
# the splits of flow/eco_split.tcl, judged on that database's own extraction and fixed by threshold swaps alone; a
# seventh session (flow/eco_vt_hold.tcl) then checks hold at FF with the swaps in place and writes the database
#
# The round's third session routes every net again, and against the estimate of its SS session that moved setup by
# 2.9, 5.5 and 10.6 ps (r11, r12, r13) and a long net's transition by up to 35 ps, so no margin in that session closes
# the last picoseconds. The kit's L and SL flavours of a cell differ only in their threshold implant layers (their
# LEF macros are the same but for LVTN and LVTP against SLVTN and SLVTP), so a swap moves no pin and every wire stands:
# what this session times is what sign-off extracts. On r13's routed database this session's timing read setup
# -0.25 ps and 98.05 ps at scan_enable_leaf_67/A, sign-off's figures.
#
# Registers, clock gates and clock network cells keep their flavour (the first flavour gives them), but for the clock
# cells named below; any other cell may go from L to SL, within a bound. A pin that no swap brings under the limit is
# listed in the report, since only new cells and wires can fix it.
set vt_input eco_split
set vt_corner SS
source flow/eco_vt_load.tcl

# at most this many swaps; setup keeps a small margin, since the extraction is sign-off's own
set vt_swap_bound 400
set vt_setup_margin 2.0

set before_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set before_misses [sta::endpoint_violation_count max]
set before_slew [slew_violations]
puts "before: setup [format %.1f $before_wns] ps on $before_misses endpoints, [llength $before_slew] pins over the\
    transition limit"
report_check_types -max_slew -violators

set swaps {}
# transition: the driver of each pin over the limit
foreach entry $before_slew {
    set pin [endpoint_pin [lindex $entry 0]]
    set driver ""
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set driver [get_cells -of_objects $other]
    }
    if {$driver ne "" && [dict size $swaps] < $vt_swap_bound && [swap_allowed $driver]} {
        set name [get_full_name $driver]
        set from [get_property $driver ref_name]
        replace_cell $driver [flavour_twin $from L SL]
        dict set swaps $name [list $from transition]
    }
}

# setup: on each endpoint under the margin, the cells of its worst path from the slowest stage down, until the
# endpoint has its margin; a swap raises the input capacitance that the stage before drives, so the endpoints are
# collected again after each pass
set setup_passes 0
set unfixed_setup {}
while {$setup_passes < 8 && [dict size $swaps] < $vt_swap_bound} {
    incr setup_passes
    set path_ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $vt_setup_margin]
    if {[llength $path_ends] == 0} {
        break
    }
    # the paths are read in full before any swap, since a swap invalidates the paths that the timer returned
    set work {}
    foreach path_end $path_ends {
        set stages {}
        set previous ""
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output"} {
                lappend stages [list [get_full_name [get_cells -of_objects $pin]] [expr {$arrival - $previous}]]
            }
            set previous $arrival
        }
        lappend work [list [get_full_name [get_property $path_end endpoint]] $stages]
    }
    set swapped_in_pass 0
    set unfixed_setup {}
    foreach item $work {
        lassign $item endpoint_name stages
        set endpoint [endpoint_pin $endpoint_name]
        foreach stage [lsort -real -decreasing -index 1 $stages] {
            if {[get_property $endpoint slack_max] >= $vt_setup_margin || [dict size $swaps] >= $vt_swap_bound} {
                break
            }
            set cell [get_cells [lindex $stage 0]]
            if {![swap_allowed $cell]} {
                continue
            }
            set from [get_property $cell ref_name]
            replace_cell $cell [flavour_twin $from L SL]
            dict set swaps [get_full_name $cell] [list $from setup]
            incr swapped_in_pass
        }
        set slack [get_property $endpoint slack_max]
        if {$slack < $vt_setup_margin} {
            lappend unfixed_setup [list $endpoint_name [format %.2f $slack]]
        }
    }
    if {$swapped_in_pass == 0} {
        break
    }
}

# clock: the AXI clock gate drives the inputs of three BUFx24 AXI roots, which read 45.6 and 45.0 ps at SS against the
# 45 ps clock limit on r25's routed extraction (scripts/clock_slew). No session after the round's full route times
# clock pins again, so the gate goes to SL here by name; its SL twin has the same LEF, so no wire moves, and the FF
# session checks hold with it in place (runs/r25.rst)
set vt_clock_swaps {u_axi_clk_gate.u_icg}
foreach name $vt_clock_swaps {
    set cell [get_cells $name]
    set from [get_property $cell ref_name]
    set twin [flavour_twin $from L SL]
    if {$twin eq ""} {
        error "$name ($from) has no SL twin"
    }
    replace_cell $cell $twin
    dict set swaps $name [list $from clock]
}

set after_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set after_misses [sta::endpoint_violation_count max]
set after_slew [slew_violations]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 2
report_check_types -max_slew -violators
puts "after: setup [format %.1f $after_wns] ps on $after_misses endpoints, [llength $after_slew] pins over the\
    transition limit, [dict size $swaps] swaps"

set channel [open $build_dir/eco_vt_swaps.txt w]
dict for {name value} $swaps {
    puts $channel "$name [lindex $value 0] [lindex $value 1]"
}
close $channel
set report [open $build_dir/eco_vt_ss.txt w]
puts $report "setup_before_ps [format %.1f $before_wns]"
puts $report "setup_misses_before $before_misses"
puts $report "slew_pins_before [llength $before_slew]"
puts $report "setup_ps [format %.1f $after_wns]"
puts $report "setup_misses $after_misses"
puts $report "slew_pins [llength $after_slew]"
puts $report "setup_passes $setup_passes"
puts $report "swaps [dict size $swaps]"
puts $report "swaps_transition [llength [lsearch -all -index 1 [dict values $swaps] transition]]"
puts $report "swaps_setup [llength [lsearch -all -index 1 [dict values $swaps] setup]]"
puts $report "swaps_clock [llength [lsearch -all -index 1 [dict values $swaps] clock]]"
foreach entry $after_slew {
    puts $report "slew_over [join $entry]"
}
foreach entry $unfixed_setup {
    puts $report "setup_under_margin [join $entry]"
}
close $report

exec openroad -no_init -exit flow/eco_vt_hold.tcl >@ stdout 2>@ stderr
