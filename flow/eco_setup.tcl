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
legalize_changed $before_cells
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
close $report
write_db $build_dir/eco_setup.odb
