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
proc add_repeater {name x y input_net {master ""}} {
    if {$master eq ""} {
        set master $::repeater_master
    }
    lassign [clear_point $x $y] x y
    set inst [odb::dbInst_create $::block $master $name]
    [$inst findITerm A] connect $input_net
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    $inst setOrient R0
    $inst setLocation [expr {round(($x - double([$master getWidth]) / $::dbu / 2) * $::dbu)}] \
        [expr {round(($y - $::repeater_height / 2) * $::dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::clock_repeaters $inst
    return $output
}
set clock_repeaters {}

# trunk on M6 from the east pin to the core centre
# the entry buffer sits at the pin because the chip's driver is a small one, and the stretch beyond it gets evenly
# spaced repeaters; a BUFx24 driving the whole 120 um alone left 49 ps at the far end through the wire's resistance
set trunk_master [$db findMaster BUFx24_ASAP7_75t_L]
set trunk_segment_um 80
set pin_box [$clock_port getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set entry_x [expr {$core_x1 - $repeater_width}]
set net [add_repeater clock_entry $entry_x $pin_y $clock_net $trunk_master]
set trunk_length [expr {$entry_x - $centre_x}]
set trunk_segments [expr {int(ceil($trunk_length / $trunk_segment_um))}]
for {set index 1} {$index < $trunk_segments} {incr index} {
    set x [expr {$entry_x - $index * $trunk_length / $trunk_segments}]
    set y [expr {$pin_y + ($centre_y - $pin_y) * $index / $trunk_segments}]
    set net [add_repeater clock_trunk_$index $x $y $net $trunk_master]
}

# H-tree of four levels, M7 north and south, M6 east and west, one buffer per branch at each branch point
# the third level's buffers are the largest and drive both of the last level's branches to the ends, where each group
# of taps has a buffer of its own (below); one buffer driving a star to all of an end's taps left 48 to 68 ps at the
# far taps, end buffers at their groups' centres left 111 ps at their own inputs on global-routing parasitics, and
# twenty end buffers on one third-level net left 91 ps; the end buffers are BUFx12, whose input is half a BUFx24's,
# since eight BUFx24 inputs on one third-level net left up to 54 ps at global routing; with their smaller input an
# end takes up to six of them, for groups of two taps or more, which kept both the end buffers' and the taps' inputs
# under 41 ps at placement where groups of three, four an end, left 35 of 202 taps over 38 ps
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
            if {$level < 4} {
                set output [add_repeater clock_branch_${level}_$index $x $y $net \
                    [expr {$level == 3 ? $trunk_master : ""}]]
            } else {
                set output $net
            }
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

proc iterm_location {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc nearest {x y points} {
    set best {}
    foreach point $points {
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $point]
        }
    }
    return [lindex $best 1]
}

# clusters by recursive bisection across the longer side, so that each holds at most $size sinks and spans at most
# $span um (the half-perimeter of its box); a cluster's wire is then short enough that its far pins see the driver's
# own transition
proc bisect {items size {span 1e9}} {
    set count [llength $items]
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= $size && ($width + $height <= $span || $count == 1)} {
        return [list $items]
    }
    set groups [expr {max(2, ($count + $size - 1) / $size)}]
    set left [expr {max(1, $count * ($groups / 2) / $groups)}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    concat [bisect [lrange $sorted 0 [expr {$left - 1}]] $size $span] \
        [bisect [lrange $sorted $left end] $size $span]
}
proc centroid {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}
proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $::dbu - [$master getWidth] / 2)}] \
        [expr {round($y * $::dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}
proc sized {sizes count} {
    foreach {limit master_name} $sizes {
        if {$count <= $limit} {
            return [$::db findMaster $master_name]
        }
    }
}

# leaf drivers
# free registers get a buffer for each cluster, and a clock gate drives its own registers as a leaf driver, cloned
# once for each cluster, so that gated and free registers are the same number of stages from the pin and no delay
# chain is needed to balance them; sizes follow the cluster's load, a flop's clock pin being 0.46 fF
set leaf_cluster_size 24
set gate_cluster_size 12
set leaf_cluster_span 25
set leaf_buffer_sizes {8 BUFx4f_ASAP7_75t_L 16 BUFx6f_ASAP7_75t_L 24 BUFx8_ASAP7_75t_L}
set leaf_gate_sizes {4 ICGx2_ASAP7_75t_L 8 ICGx3_ASAP7_75t_L 12 ICGx4_ASAP7_75t_L}
set leaf_drivers {}
set gate_clones 0
proc register_items {iterms} {
    lmap iterm $iterms {list $iterm {*}[iterm_location $iterm]}
}
proc add_free_leaves {registers regions prefix} {
    set by_region {}
    foreach item [register_items $registers] {
        dict lappend by_region [nearest [lindex $item 1] [lindex $item 2] $regions] $item
    }
    dict for {region items} $by_region {
        foreach cluster [bisect $items $::leaf_cluster_size $::leaf_cluster_span] {
            set name ${prefix}_[llength $::leaf_drivers]
            set buffer [odb::dbInst_create $::block [sized $::leaf_buffer_sizes [llength $cluster]] $name]
            set net [odb::dbNet_create $::block ${name}_net]
            $net setSigType CLOCK
            [$buffer findITerm Y] connect $net
            foreach item $cluster {
                [lindex $item 0] disconnect
                [lindex $item 0] connect $net
            }
            place_at $buffer {*}[centroid $cluster]
            lappend ::leaf_drivers $buffer
        }
    }
}
proc add_gate_leaves {gate} {
    set output [[$gate findITerm GCLK] getNet]
    set registers {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend registers $iterm
        }
    }
    set clusters [bisect [register_items $registers] $::gate_cluster_size $::leaf_cluster_span]
    set index 0
    set members {}
    foreach cluster $clusters {
        set master [sized $::leaf_gate_sizes [llength $cluster]]
        if {$index == 0} {
            set driver $gate
            $driver swapMaster $master
            set net $output
        } else {
            set driver [odb::dbInst_create $::block $master [$gate getName]_clone_$index]
            foreach pin {ENA SE} {
                [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $::block [$gate getName]_clone_${index}_net]
            $net setSigType CLOCK
            [$driver findITerm GCLK] connect $net
            foreach item $cluster {
                [lindex $item 0] disconnect
                [lindex $item 0] connect $net
            }
            incr ::gate_clones
        }
        place_at $driver {*}[centroid $cluster]
        lappend ::leaf_drivers $driver
        lappend members $driver
        incr index
    }

    # a cloned gate's members each take the enable through a buffer of their own beside them, since repair_design
    # stopped for good in its load-side buffering of enable nets that reach clock gates directly
    if {[llength $members] > 1} {
        set enable [[$gate findITerm ENA] getNet]
        foreach member $members {
            set name enable_buffer_$::enable_buffers
            set buffer [odb::dbInst_create $::block [$::db findMaster $::enable_buffer_master] $name]
            set net [odb::dbNet_create $::block ${name}_net]
            [$buffer findITerm A] connect $enable
            [$buffer findITerm Y] connect $net
            [$member findITerm ENA] disconnect
            [$member findITerm ENA] connect $net
            lassign [$member getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr ::enable_buffers
        }
    }
}
set enable_buffer_master BUFx4f_ASAP7_75t_L
set enable_buffers 0

# the AXI clock gate hangs on the H-tree one level above the taps, with buffers behind it that drive the leaf
# drivers of the AXI registers, so that those registers are as many stages from the pin as the core's
set axi_clock_gate u_axi_clk_gate.u_icg
set axi_clock_gate_level 3
set free_registers {}
set gates {}
set axi_gate {}
foreach iterm $flop_sinks {
    set inst [$iterm getInst]
    if {[$inst getName] eq $axi_clock_gate} {
        set axi_gate $inst
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    } else {
        lappend free_registers $iterm
    }
}
if {$axi_gate eq {}} {
    error "no clock gate $axi_clock_gate on the clock net"
}
set gate_output [$axi_gate findITerm GCLK]
set axi_clock_net [$gate_output getNet]
set axi_registers {}
set axi_gates {}
foreach iterm [$axi_clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    } elseif {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend axi_gates [$iterm getInst]
    } else {
        lappend axi_registers $iterm
    }
}

# the gate stands at the centre of the AXI registers, since from its own place at the east edge the net behind it
# spanned 133 um and its far leaves saw 73 ps
lassign [centroid [register_items [concat $axi_registers [lmap gate $axi_gates {$gate findITerm CLK}]]]] x y
lassign [clear_point $x $y] x y
place_at $axi_gate $x $y
set branch [nearest $x $y [dict get $branch_points $axi_clock_gate_level]]
[$axi_gate findITerm CLK] connect [lindex $branch 2]
$gate_output disconnect
set gate_net [odb::dbNet_create $block clock_axi_gate_net]
$gate_net setSigType CLOCK
$gate_output connect $gate_net
set first_driver [llength $leaf_drivers]
add_free_leaves $axi_registers [list [list $x $y]] clock_axi_leaf
foreach gate $axi_gates {
    add_gate_leaves $gate
}

# the AXI leaf drivers are grouped by place, six at most behind one buffer halfway from the gate to the group's
# centre, since one buffer driving all of them across the AXI register area left 85 ps at the far leaves on
# global-routing parasitics, and buffers at the groups' centres loaded the gate with up to 95 um of wire
set axi_root_fanout 6
set axi_items {}
foreach driver [lrange $leaf_drivers $first_driver end] {
    set clock_input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    lappend axi_items [list $clock_input {*}[iterm_location $clock_input]]
}
set axi_roots 0
foreach group [bisect $axi_items $axi_root_fanout] {
    lassign [centroid $group] group_x group_y
    set root_net [add_repeater clock_axi_root_$axi_roots [expr {($x + $group_x) / 2}] [expr {($y + $group_y) / 2}] \
        $gate_net $trunk_master]
    foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $root_net
    }
    incr axi_roots
}
$axi_gate swapMaster [$db findMaster ICGx5_ASAP7_75t_L]
odb::dbNet_destroy $axi_clock_net
puts "$axi_clock_gate clocked from [[lindex $branch 2] getName]: [llength $axi_registers] registers,\
    [llength $axi_gates] gates and [expr {[llength $leaf_drivers] - $first_driver}] leaf drivers behind it,\
    $axi_roots buffers"

set first_driver [llength $leaf_drivers]
add_free_leaves $free_registers $points clock_leaf
foreach gate $gates {
    add_gate_leaves $gate
}
puts "leaf drivers: [llength $leaf_drivers], of which $gate_clones are cloned clock gates; $enable_buffers enable buffers"

# taps
# the leaf drivers near each H-tree end are clustered by count, and each cluster gets a tap at its centre fed from
# that end through an end buffer, so that no tap drives more than fourteen leaf drivers; a fixed grid of taps left some
# with twenty or more and a transition of up to 122 ps
set tap_master [$db findMaster BUFx24_ASAP7_75t_L]
set tap_fanout 14
set by_point {}
foreach driver [lrange $leaf_drivers $first_driver end] {
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    lassign [iterm_location $input] x y
    dict lappend by_point [nearest $x $y $points] [list $input $x $y]
}
set end_group_size 2
set end_buffers_per_end 6
set taps {}
set end_buffers 0
dict for {point items} $by_point {
    set end_taps {}
    foreach cluster [bisect $items $tap_fanout] {
        lassign [centroid $cluster] x y
        set name clock_tap_[llength $taps]
        set tap [odb::dbInst_create $block $tap_master $name]
        set tap_net [odb::dbNet_create $block ${name}_net]
        $tap_net setSigType CLOCK
        [$tap findITerm Y] connect $tap_net
        lassign [clear_point $x $y] x y
        place_at $tap $x $y
        lappend clock_repeaters $tap
        foreach item $cluster {
            [lindex $item 0] disconnect
            [lindex $item 0] connect $tap_net
        }
        lappend taps [list $x $y $tap_net]
        lappend end_taps [list [$tap findITerm A] $x $y]
    }
    set group_size [expr {max($end_group_size, ([llength $end_taps] + $end_buffers_per_end - 1) / $end_buffers_per_end)}]
    foreach group [bisect $end_taps $group_size] {
        set end_net [add_repeater clock_end_$end_buffers [lindex $point 0] [lindex $point 1] [lindex $point 2]]
        foreach item $group {
            [lindex $item 0] connect $end_net
        }
        incr end_buffers
    }
}
puts "taps: [llength $taps], end buffers: $end_buffers"

# macro clock pins
# a macro clock pin loads like 50 flops, so each has a buffer of its own beside it, fed from the nearest tap
set macro_clock_master [$db findMaster BUFx12_ASAP7_75t_L]
set macro_buffers {}
foreach iterm $macro_clock_pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set tap [nearest $x $y $taps]
    set name clock_macro_[llength $macro_buffers]
    lassign [clear_point $x $y] buffer_x buffer_y
    set buffer [odb::dbInst_create $block $macro_clock_master $name]
    [$buffer findITerm A] connect [lindex $tap 2]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    place_at $buffer $buffer_x $buffer_y
    lappend macro_buffers $buffer
    puts "macro [[$iterm getInst] getName] clocked by $name from [[lindex $tap 2] getName]"
}

# scan chains in leaf order
source flow/scan_order.tcl

# legalize the tree, then hold it in place
detailed_placement
set tree_cells [concat $clock_repeaters $leaf_drivers $macro_buffers]
foreach inst $tree_cells {
    $inst setPlacementStatus FIRM
}
check_placement -verbose

# leaf drivers, taps and macro buffers over the transition target grow a size, up to four times
set_propagated_clock [all_clocks]
# the gates stop at ICGx5, since the larger ones load their tap with 5.7 fF each
set clock_sizes {
    BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
    ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
}
set clock_transition_target 38
set resized_cells {}
proc output_pin {inst} {
    expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}
}
proc load_slew {inst} {
    set worst 0.0
    set net [[$inst findITerm [output_pin $inst]] getNet]
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin]} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set resized 0
    foreach inst $tree_cells {
        set master_name [[$inst getMaster] getName]
        set size [lsearch $clock_sizes $master_name]
        if {$size < 0 || $master_name in {BUFx24_ASAP7_75t_L ICGx5_ASAP7_75t_L} ||
                [load_slew $inst] <= $clock_transition_target} {
            continue
        }
        $inst swapMaster [$db findMaster [lindex $clock_sizes [expr {$size + 1}]]]
        dict set resized_cells [$inst getName] 1
        incr resized
    }
    puts "clock cells resized in round $round: $resized"
    if {$resized == 0} {
        break
    }
}
set over 0
foreach inst $tree_cells {
    if {[load_slew $inst] > 45} {
        incr over
    }
}
puts "clock cells with a load over 45 ps after resizing: $over"

foreach inst $tree_cells {
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $tree_cells {
    $inst setPlacementStatus FIRM
}
check_placement -verbose
# clock gates stay free of dont_touch, so that repair can buffer their enables; they keep their cells as dont_use
set_dont_touch [get_cells [lmap inst $tree_cells {
    expr {[string match ICG* [[$inst getMaster] getName]] ? [continue] : [$inst getName]}
}]]

# figures of the tree at SS: arrivals, stages from the pin and the nets above the leaves
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
set spread [lmap fraction {0 0.05 0.5 0.95 1} {
    format %.1f [lindex $arrivals [expr {min($count - 1, int($fraction * $count))}]]
}]
proc stages {iterm} {
    set count 0
    set net [$iterm getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        incr count
        set net [[[$driver getInst] findITerm [expr {[string match ICG* [[[$driver getInst] getMaster] getName]] ? \
            "CLK" : "A"}]] getNet]
    }
    return $count
}
set stage_counts {}
foreach pin [all_registers -clock_pins] {
    dict incr stage_counts [stages [sta::sta_to_db_pin $pin]]
}
set leaf_nets 0
set upper_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match {SDF*} [[[$iterm getInst] getMaster] getName]]} {
            set leaf 1
            break
        }
    }
    if {$leaf} {
        incr leaf_nets
    } else {
        incr upper_nets
    }
}
puts "sink arrivals at SS: $spread ps (min, 5 %, median, 95 %, max)"
puts "stages from the pin to a register: [lsort -integer -stride 2 $stage_counts]"
puts "clock nets: $upper_nets above the leaves, $leaf_nets leaf nets"
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

set report [open $build_dir/tree.txt w]
puts $report "arrival_ps $spread"
puts $report "stages [lsort -integer -stride 2 $stage_counts]"
puts $report "repeaters [llength $clock_repeaters]"
puts $report "taps [llength $taps]"
puts $report "leaf_drivers [llength $leaf_drivers]"
puts $report "gate_clones $gate_clones"
puts $report "enable_buffers $enable_buffers"
puts $report "macro_buffers [llength $macro_buffers]"
puts $report "resized [dict size $resized_cells]"
puts $report "nets_above_leaves $upper_nets"
puts $report "leaf_nets $leaf_nets"
puts $report "scan_links_across_leaves $scan_links_across"
puts $report "scan_links $scan_links"
close $report
write_db $build_dir/tree.odb
