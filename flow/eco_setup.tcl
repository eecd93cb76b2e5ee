# first session of the ECO round, at SS: transition and setup on the routed database
exec openroad -no_init -exit flow/eco_extract.tcl >@ stdout 2>@ stderr

set eco_corner SS
set eco_input route
source flow/eco_load.tcl

set before_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set before_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set before_misses [sta::endpoint_violation_count max]
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 5 -format end
puts "before: setup [format %.1f $before_wns] ps, tns [format %.1f $before_tns] ps, $before_misses endpoints"

set before_cells [cell_states]

# clock transition: a clock net with a pin over the clock limit less a margin at SS gets its driver one size up, or,
# where the driver is the largest buffer already, the driver of that buffer's input; r10's final database had 26
# pins over 45 ps a mode, on one leaf net (a BUFx8 with 24 registers), a second-level branch, a third-level branch
# and two taps, the last three driven by BUFx24
set clock_slew_target 43.0
set clock_upsize {
    BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
    ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
}
proc clock_driver {net_name} {
    foreach pin [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"] {
        return [get_cells -of_objects $pin]
    }
    return ""
}
# clock nets from the clock port through buffers and gates, as far as the register and macro clock pins
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [sta::sta_to_db_pin $pin] 1
}
set clock_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $clock_nets [$net getName]]} {
        continue
    }
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] ||
                [dict exists $register_clock_pins $iterm]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
set clock_resized {}
foreach net_name [dict keys $clock_nets] {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $clock_slew_target} {
        continue
    }
    set driver [clock_driver $net_name]
    # up to two stages towards the root, for a net whose driver is the largest buffer
    for {set stage 0} {$driver ne "" && $stage < 2} {incr stage} {
        set master [get_property [get_lib_cells -of_objects $driver] name]
        if {[dict exists $clock_upsize $master]} {
            break
        }
        set input_pin [get_pins -quiet [get_full_name $driver]/A]
        set driver [expr {$input_pin eq "" ? "" : [clock_driver [get_full_name [get_nets -of_objects $input_pin]]]}]
    }
    if {$driver eq "" || [dict exists $clock_resized [get_full_name $driver]]} {
        continue
    }
    set master [get_property [get_lib_cells -of_objects $driver] name]
    if {![dict exists $clock_upsize $master]} {
        puts "clock net $net_name at [format %.1f $worst] ps: no larger driver for it"
        continue
    }
    set new_master [dict get $clock_upsize $master]
    dict set clock_resized [get_full_name $driver] [list $master $new_master]
    puts "clock net $net_name at [format %.1f $worst] ps: [get_full_name $driver] $master to $new_master"
}
dict for {name masters} $clock_resized {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name in the database"
    }
    $inst setDoNotTouch 0
    replace_cell [get_cells $name] [lindex $masters 1]
    $inst setDoNotTouch 1
    # the tree's cells are fixed: a resized one is released for legalisation and fixed again after it
    dict lappend clock_resized $name [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
}
# a swapped cell leaves the parasitics in a state that repair_design refuses (EST-0104): they are set up again as
# at loading
if {[dict size $clock_resized] > 0} {
    estimate_parasitics -placement
    read_spef $build_dir/route.spef
}
set enable_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm ENA] getNet] ne "NULL"} {
        lappend enable_nets [[$inst findITerm ENA] getNet]
    }
}
foreach net $enable_nets {
    $net setDoNotTouch 1
}
# transition is repaired with scan_en free, since sign-off counts the scan enable tree's pins in every mode
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
foreach net $enable_nets {
    $net setDoNotTouch 0
}

# an enable net is held from repair_design, so a buffer that drives one over the limit is sized up instead; the AXI
# gate's enable runs from its port at the east edge to the gate at the AXI registers' centre
set enable_driver_master BUFx12f_ASAP7_75t_L
foreach net $enable_nets {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= 70.0} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        if {[string match BUF* [get_property [get_lib_cells -of_objects $inst] name]]} {
            puts "enable net [$net getName] at [format %.1f $worst] ps: [get_name $inst] to $enable_driver_master"
            replace_cell $inst $enable_driver_master
        }
    }
}

# every failing endpoint, with a small margin for what rerouting the changed nets adds
set eco_setup_margin 5
set eco_setup_iterations 100
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_iterations $eco_setup_iterations -verbose
# a second pass starts from the first one's sizes: on r10 the first stopped at -2.3 ps on two endpoints (RSZ-0062)
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_iterations $eco_setup_iterations \
        -verbose
}
legalize_changed $before_cells
dict for {name masters} $clock_resized {
    [$block findInst $name] setPlacementStatus [lindex $masters 2]
}
set after_cells [cell_states]
set added [expr {[dict size $after_cells] - [dict size $before_cells]}]
if {$added > $eco_cell_bound} {
    error "the setup pass added $added cells, over the round's bound of $eco_cell_bound"
}

set after_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set after_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set after_misses [sta::endpoint_violation_count max]
report_checks -path_delay max -group_path_count 5 -format end
puts "after: setup [format %.1f $after_wns] ps, tns [format %.1f $after_tns] ps, $after_misses endpoints"

set channel [open $build_dir/eco_setup_nets.txt w]
puts $channel [join [touched_nets $before_cells $after_cells] \n]
close $channel
set report [open $build_dir/eco_setup.txt w]
puts $report "setup_before_ps [format %.1f $before_wns]"
puts $report "setup_tns_before_ps [format %.1f $before_tns]"
puts $report "setup_misses_before $before_misses"
puts $report "setup_estimate_ps [format %.1f $after_wns]"
puts $report "setup_misses_estimate $after_misses"
puts $report "cells_added $added"
puts $report "clock_drivers_resized [dict size $clock_resized]"
close $report
write_db $build_dir/eco_setup.odb
