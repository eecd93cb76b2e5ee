# balancing
# the tree builder grows every listed net on its own, so a register behind a gate is clocked through the gate and
# a second tree, and was 60 to 130 ps later than the free registers of its tap; delay cells ahead of each tap's
# register buffer, each free leaf buffer and each last gate bring every group to a common target
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set clock_sink_pins {}
foreach pin [all_registers -clock_pins] {
    dict set clock_sink_pins [sta::sta_to_db_pin $pin] $pin
}
proc sinks_below {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[dict exists $::clock_sink_pins $iterm]} {
                lappend sinks $iterm
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|ICG|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $sinks
}
proc mean_arrival {sinks} {
    set sum 0.0
    foreach iterm $sinks {
        set sum [expr {$sum + [get_property [dict get $::clock_sink_pins $iterm] arrival_max_rise]}]
    }
    expr {$sum / [llength $sinks]}
}

# balance points: each tap's register buffer, each leaf buffer below it, and each clock gate with no gate below it
set gate_points {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
        set below [[$inst findITerm GCLK] getNet]
        if {$below eq "NULL"} {
            continue
        }
        set nested 0
        set pending [list $below]
        while {[llength $pending] && !$nested} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                set load_master [[[$iterm getInst] getMaster] getName]
                if {[$iterm isInputSignal] && [string match ICG* $load_master]} {
                    set nested 1
                } elseif {[$iterm isInputSignal] && [string match BUF* $load_master] &&
                        [[[$iterm getInst] findITerm Y] getNet] ne "NULL"} {
                    lappend pending [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        set sinks [sinks_below $below]
        if {!$nested && [llength $sinks]} {
            dict set gate_points [$inst findITerm CLK] $sinks
        } elseif {$nested} {
            # a gate above other gates keeps its timing, and its own registers are balanced at their leaf buffers
            set pending [list $below]
            while {[llength $pending]} {
                set pending [lassign $pending net]
                set direct {}
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    if {[dict exists $clock_sink_pins $iterm]} {
                        lappend direct $iterm
                    } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]] &&
                            [[[$iterm getInst] findITerm Y] getNet] ne "NULL"} {
                        lappend pending [[[$iterm getInst] findITerm Y] getNet]
                    }
                }
                if {[llength $direct] && $net ne $below} {
                    foreach iterm [$net getITerms] {
                        if {[$iterm isOutputSignal]} {
                            dict set gate_points [[$iterm getInst] findITerm A] $direct
                        }
                    }
                }
            }
        }
    }
}
set tap_points {}
foreach tap_net $tap_nets {
    set tap [lindex [lmap iterm [$tap_net getITerms] {
        expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    set leaves {}
    set pending [list $tap_net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set direct {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[dict exists $clock_sink_pins $iterm]} {
                lappend direct $iterm
            } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]] &&
                    [[[$iterm getInst] findITerm Y] getNet] ne "NULL"} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {[llength $direct]} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict set leaves [[$iterm getInst] findITerm A] $direct
                }
            }
        }
    }
    if {[dict size $leaves]} {
        dict set tap_points [$tap findITerm A] $leaves
    }
}
puts "balance points: [dict size $tap_points] taps, [dict size $gate_points] last gates and leaves below other gates"

# delay cells ahead of a pin: four-stage hold buffers for the bulk, and a plain buffer last so that the pin sees a
# sharp edge; the delays are the slow corner's with the aged derate, at the load of the next cell
set delay_cells {HB4xp67_ASAP7_75t_L 62 HB2xp67_ASAP7_75t_L 38}
set delay_driver BUFx2_ASAP7_75t_L
set delay_driver_ps 24
set delay_index 0
proc add_delay {iterm delay} {
    if {$delay < 0.65 * $::delay_driver_ps} {
        return 0
    }
    set delay [expr {$delay - $::delay_driver_ps}]
    set cells {}
    foreach {master_name step} $::delay_cells {
        while {$delay >= 0.75 * $step} {
            lappend cells $master_name
            set delay [expr {$delay - $step}]
        }
    }
    lappend cells $::delay_driver
    set net [$iterm getNet]
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    lassign [$inst getLocation] x y
    foreach master_name $cells {
        set name clock_delay_$::delay_index
        incr ::delay_index
        set cell [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $::block ${name}_net]
        $net setSigType CLOCK
        [$cell findITerm Y] connect $net
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend ::delay_cells_added $cell
    }
    $iterm connect $net
    $inst setDoNotTouch $held
    return [llength $cells]
}
set delay_cells_added {}

proc group_means {} {
    set means {}
    dict for {point sinks} $::gate_points {
        dict set means $point [mean_arrival $sinks]
    }
    dict for {point leaves} $::tap_points {
        dict for {leaf sinks} $leaves {
            dict set means $leaf [mean_arrival $sinks]
        }
    }
    return $means
}
proc sink_spread {label} {
    set arrivals {}
    dict for {iterm pin} $::clock_sink_pins {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    set count [llength $arrivals]
    puts [format "%s: %d sinks, arrival %.1f / %.1f / %.1f / %.1f / %.1f ps (min, 5 %%, median, 95 %%, max)" \
        $label $count [lindex $arrivals 0] [lindex $arrivals [expr {$count / 20}]] \
        [lindex $arrivals [expr {$count / 2}]] [lindex $arrivals [expr {$count * 19 / 20}]] [lindex $arrivals end]]
}

# the target is the 90th percentile of the last gates' groups, since a late group cannot be made earlier here
estimate_parasitics -placement
sink_spread "before balancing"
set means [group_means]
set gate_means [lsort -real [lmap point [dict keys $gate_points] {dict get $means $point}]]
set target [lindex $gate_means [expr {[llength $gate_means] * 9 / 10}]]
puts [format "balance target %.1f ps" $target]

# first pass: taps by their latest leaf, then the gates
set added 0
dict for {point leaves} $tap_points {
    set latest [tcl::mathfunc::max {*}[lmap leaf [dict keys $leaves] {dict get $means $leaf}]]
    incr added [add_delay $point [expr {$target - $latest}]]
}
dict for {point sinks} $gate_points {
    incr added [add_delay $point [expr {$target - [dict get $means $point]}]]
}
puts "first pass: $added delay cells"

# second pass: what is left at each leaf and gate, from measured arrivals
estimate_parasitics -placement
sink_spread "after the first pass"
set means [group_means]
set added 0
dict for {point leaves} $tap_points {
    dict for {leaf sinks} $leaves {
        incr added [add_delay $leaf [expr {$target - [dict get $means $leaf]}]]
    }
}
dict for {point sinks} $gate_points {
    incr added [add_delay $point [expr {$target - [dict get $means $point]}]]
}
puts "second pass: $added delay cells"

detailed_placement
foreach cell $delay_cells_added {
    $cell setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap cell $delay_cells_added {$cell getName}]]
check_placement -verbose
estimate_parasitics -placement
sink_spread "after balancing"
report_clock_skew -setup

set report [open $build_dir/tree.txt w]
puts $report [format "balance_target_ps %.1f" $target]
puts $report "delay_cells [llength $delay_cells_added]"
puts $report "repeaters [llength $clock_repeaters]"
close $report
write_db $build_dir/tree.odb
