source flow/settings.tcl
set threads 6
if {[info exists ::env(STAGE_THREADS)]} {
    set threads $::env(STAGE_THREADS)
}
if {[info exists ::env(BACKEND_DIR)]} {
    set build_dir $::env(BACKEND_DIR)
}
set_thread_count $threads

# the tree is built and balanced at the slow corner alone, since with two corners loaded a generated clock's latency
# mixes them
source build/grade/libs.tcl
foreach lib [concat [kit_libs SS $vt_flavours] $macro_libs] {
    read_liberty $grade_lib_dir/[file tail $lib]
}
read_db $build_dir/place.odb
source $platform_dir/setRC.tcl
source build/grade/clock_layers.tcl
set flow_sdc constraints/flow.sdc
read_sdc $flow_sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]

# clock sinks
# a buffer that placement left on the clock net is dissolved, so that every sink hangs on the new tree
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [sta::sta_to_db_pin $pin] 1
}
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
$clock_net setSigType CLOCK
set sinks {}
set stale_buffers {}
set pending [list $clock_net]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match BUF* $master_name]} {
            lappend stale_buffers $inst
            lappend pending [[$inst findITerm Y] getNet]
        } elseif {[string match INV* $master_name]} {
            error "inverter [$inst getName] on the clock net ahead of the tree"
        } else {
            lappend sinks $iterm
        }
    }
}

# macro clock pins wait off the tree and are hung on leaf nets after it is built
set macro_clock_pins {}
set flop_sinks {}
foreach iterm $sinks {
    $iterm disconnect
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clock_pins $iterm
    } else {
        lappend flop_sinks $iterm
    }
}
foreach inst $stale_buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && $output ne $clock_net} {
        odb::dbNet_destroy $output
    }
}
puts "clock sinks: [llength $flop_sinks] cells, [llength $macro_clock_pins] macros, [llength $stale_buffers] buffers removed"

# repeaters
# every point is pushed out of the macro halos, so that legalization moves the buffers by a site or two at most
set clock_repeater BUFx12_ASAP7_75t_L
set clock_segment_um 80
set repeater_master [$db findMaster $clock_repeater]
set repeater_width [expr {double([$repeater_master getWidth]) / $dbu}]
set repeater_height [expr {double([$repeater_master getHeight]) / $dbu}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            expr {double($value) / $dbu}
        }]
    }
}
proc clear_point {x y} {
    set clearance [expr {$::macro_halo + $::repeater_width}]
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {$x0 - $clearance}]
        set y0 [expr {$y0 - $clearance}]
        set x1 [expr {$x1 + $clearance}]
        set y1 [expr {$y1 + $clearance}]
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    list $x $y
}
proc add_repeater {name x y input_net} {
    lassign [clear_point $x $y] x y
    set inst [odb::dbInst_create $::block $::repeater_master $name]
    [$inst findITerm A] connect $input_net
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    $inst setOrient R0
    $inst setLocation [expr {round(($x - $::repeater_width / 2) * $::dbu)}] \
        [expr {round(($y - $::repeater_height / 2) * $::dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::clock_repeaters $inst
    return $output
}
set clock_repeaters {}

# trunk on M6 from the east pin to the core centre
# the entry buffer sits at the pin because the chip's driver is a small one, and the stretch beyond it gets
# evenly spaced repeaters no further apart than the optimum segment
set pin_box [$clock_port getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set entry_x [expr {$core_x1 - $repeater_width}]
set net [add_repeater clock_entry $entry_x $pin_y $clock_net]
set trunk_length [expr {$entry_x - $centre_x}]
set trunk_segments [expr {int(ceil($trunk_length / $clock_segment_um))}]
for {set index 1} {$index < $trunk_segments} {incr index} {
    set x [expr {$entry_x - $index * $trunk_length / $trunk_segments}]
    set y [expr {$pin_y + ($centre_y - $pin_y) * $index / $trunk_segments}]
    set net [add_repeater clock_trunk_$index $x $y $net]
}

# H-tree of four levels, M7 north and south, M6 east and west, one buffer per branch at each branch point
set points [list [list $centre_x $centre_y $net]]
set branch_points {}
set step_x [expr {$core_width / 4}]
set step_y [expr {$core_height / 4}]
for {set level 1} {$level <= 4} {incr level} {
    set vertical [expr {$level % 2}]
    set length [expr {$vertical ? $step_y : $step_x}]
    if {$length > $clock_segment_um} {
        error "H-tree level $level is [format %.1f $length] um, longer than one repeater segment"
    }
    set next {}
    set index 0
    foreach point $points {
        lassign $point x y net
        foreach sign {-1 1} {
            set output [add_repeater clock_branch_${level}_$index $x $y $net]
            if {$vertical} {
                lappend next [list $x [expr {$y + $sign * $step_y}] $output]
            } else {
                lappend next [list [expr {$x + $sign * $step_x}] $y $output]
            }
            incr index
        }
    }
    set points $next
    dict set branch_points $level $next
    if {$vertical} {
        set step_y [expr {$step_y / 2}]
    } else {
        set step_x [expr {$step_x / 2}]
    }
}

# taps
# each tap point has two buffers, one for the registers and one for the clock gates, so that the gates sit as high
# in their tap's tree as the registers' own leaf buffers and the gated branches start level with the free ones
set taps {}
set index 0
foreach point $points {
    lassign $point x y net
    lassign [clear_point $x $y] tap_x tap_y
    set tap_net [add_repeater clock_tap_$index $tap_x $tap_y $net]
    set gate_net [add_repeater clock_gate_tap_$index $tap_x $tap_y $net]
    lappend taps [list $tap_x $tap_y $tap_net $gate_net]
    incr index
}
set tap_nets [lmap tap $taps {lindex $tap 2}]
set gate_tap_nets [lmap tap $taps {lindex $tap 3}]

# each sink joins its nearest tap
proc iterm_location {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
# the AXI clock gate hangs on the H-tree two levels above the taps, because the AXI registers sit behind it and
# behind their own gates, and from a tap they were clocked about 150 ps after the core registers
set axi_clock_gate u_axi_clk_gate.u_icg
set axi_clock_gate_level 3
set tap_load {}
foreach iterm $flop_sinks {
    lassign [iterm_location $iterm] x y
    if {[[$iterm getInst] getName] eq $axi_clock_gate} {
        set best {}
        foreach point [dict get $branch_points $axi_clock_gate_level] {
            lassign $point point_x point_y net
            set distance [expr {abs($x - $point_x) + abs($y - $point_y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $net]
            }
        }
        $iterm connect [lindex $best 1]
        puts "$axi_clock_gate clocked from [[lindex $best 1] getName], [format %.1f [lindex $best 0]] um away"

        # a root buffer beside the gate drives its tree, since the gate alone gave 86 ps of transition there
        set gate [$iterm getInst]
        set gate_output [$gate findITerm GCLK]
        set axi_clock_net [$gate_output getNet]
        $gate_output disconnect
        set gate_net [odb::dbNet_create $block clock_axi_gate_net]
        $gate_net setSigType CLOCK
        $gate_output connect $gate_net
        set root [odb::dbInst_create $block $repeater_master clock_axi_root]
        [$root findITerm A] connect $gate_net
        [$root findITerm Y] connect $axi_clock_net
        $root setLocation {*}[$gate getLocation]
        $root setPlacementStatus PLACED
        lappend clock_repeaters $root
        continue
    }
    set column [expr {[dict exists $register_clock_pins $iterm] ? 2 : 3}]
    set best {}
    foreach tap $taps {
        lassign $tap tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance [lindex $tap $column]]
        }
    }
    $iterm connect [lindex $best 1]
    dict incr tap_load [[lindex $best 1] getName]
}
dict for {name count} $tap_load {
    puts "tap $name: $count sinks"
}

# legalize the repeaters, then hold them in place
detailed_placement
foreach inst $clock_repeaters {
    $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap inst $clock_repeaters {$inst getName}]]

# nets behind clock gates get trees of their own
set clock_nets [concat $tap_nets $gate_tap_nets [list $axi_clock_net]]
set pending $clock_nets
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [dict exists $register_clock_pins $iterm] ||
                [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend clock_nets [$output getNet]
                lappend pending [$output getNet]
            }
        }
    }
}
puts "clock tree roots: [llength $tap_nets] taps for registers and as many for gates,\
    [expr {[llength $clock_nets] - 2 * [llength $tap_nets]}] gated nets"

# leaf trees
# clusters of six keep a net of clock gates under the 45 ps clock transition, since a gate's clock pin loads it like
# four or five flops; clusters of twelve left up to 94 ps there, and a second tree-builder call for the gate taps
# alone stops in its characterization (CTS-0065)
set clock_tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 6
set clock_cluster_diameter 20
clock_tree_synthesis -clk_nets [lmap net $clock_nets {$net getName}] \
    -root_buf $clock_repeater -buf_list $clock_tree_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# macro clock pins
# each macro clock pin gets a buffer of its own beside it, fed from the input of the nearest leaf buffer of the
# free-running tree, because a macro pin hung on a leaf net stretched that net and left its registers' clock
# transition at up to 144 ps
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [sta::sta_to_db_pin $pin] 1
}
set leaf_drivers {}
set pending [list $clock_net]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $register_clock_pins $iterm]} {
            set leaf 1
        } elseif {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
    foreach iterm [$net getITerms] {
        if {$leaf && [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaf_drivers [list {*}[iterm_location $iterm] [[[$iterm getInst] findITerm A] getNet]]
        }
    }
}
# a macro clock pin loads like 50 flops, so each pin has a buffer of its own
set macro_clock_master [$db findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach iterm $macro_clock_pins {
    set macro [[$iterm getInst] getName]
    set pins [list $iterm]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set best {}
    foreach leaf $leaf_drivers {
        lassign $leaf leaf_x leaf_y net
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    lassign [clear_point $x $y] buffer_x buffer_y
    set buffer [odb::dbInst_create $block $macro_clock_master clock_macro_$index]
    [$buffer findITerm A] connect [lindex $best 1]
    set net [odb::dbNet_create $block clock_macro_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    $buffer setLocation [expr {round(($buffer_x - $repeater_width / 2) * $dbu)}] \
        [expr {round(($buffer_y - $repeater_height / 2) * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts "macro $macro clocked by clock_macro_$index from [[lindex $best 1] getName]"
    incr index
}

source flow/clock_balance.tcl
