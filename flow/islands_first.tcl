# trial outside the flow on the route stage's global-routing database (runs/r17.rst): the clock cells above the leaves
# moved out of the rows under the M6 strap pairs, then pin access and global routes for the new places
source flow/trial_setup.tcl
read_sdc constraints/flow.sdc
set clock_cells {}
foreach net $upper {
    foreach iterm [$net getITerms] {
        dict set clock_cells [[$iterm getInst] getName] [$iterm getInst]
    }
}
set report [open $out_dir/islands_first.txt w]

# M6 strap pairs
set spans {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M6"} {
                lappend spans [list [$sbox yMin] [$sbox yMax]]
            }
        }
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pairs {}
foreach span [lsort -integer -index 0 -unique $spans] {
    lassign $span y0 y1
    if {[llength $pairs] && $y0 - [lindex $pairs end 1] < round(0.2 * $dbu)} {
        lset pairs end 1 [expr {max([lindex $pairs end 1], $y1)}]
    } else {
        lappend pairs [list $y0 $y1]
    }
}

# rows whose cells have no M6 landing inside their island: the island (the outline grown by the check's 0.3 um)
# must reach 0.2 um past the pair, enough for the wide-metal spacing of 72 nm and a landing pad
set reach [expr {round((0.3 - 0.2) * $dbu)}]
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set levels {}
set barred_levels 0
foreach y [lsort -integer [dict keys $segments]] {
    set barred 0
    foreach pair $pairs {
        if {$y > [lindex $pair 0] + $reach && $y + $row_height < [lindex $pair 1] - $reach} {
            set barred 1
        }
    }
    incr barred_levels $barred
    lappend levels [list $y $barred [dict get $segments $y]]
}
puts $report "strap_pairs [llength $pairs]"
puts $report "row_levels [llength $levels] barred $barred_levels"

# obstacles for a moved cell: fixed cells, placement blockages and the other clock cells
set bucket_size 5000
set obstacles {}
proc add_obstacle {box} {
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $::bucket_size}]} {$bx <= $x1 / $::bucket_size} {incr bx} {
        for {set by [expr {$y0 / $::bucket_size}]} {$by <= $y1 / $::bucket_size} {incr by} {
            dict lappend ::obstacles $bx,$by $box
        }
    }
}
proc free_at {box} {
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $::bucket_size}]} {$bx <= $x1 / $::bucket_size} {incr bx} {
        for {set by [expr {$y0 / $::bucket_size}]} {$by <= $y1 / $::bucket_size} {incr by} {
            if {![dict exists $::obstacles $bx,$by]} {
                continue
            }
            foreach other [dict get $::obstacles $bx,$by] {
                lassign $other ox0 oy0 ox1 oy1
                if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} {
                    return 0
                }
            }
        }
    }
    return 1
}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [dict exists $clock_cells [$inst getName]]} {
        set box [$inst getBBox]
        add_obstacle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    add_obstacle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# clock cells in barred rows go to the nearest free place in a row that is not barred
set moved 0
set unmoved {}
set displacement 0
dict for {name inst} $clock_cells {
    set box [$inst getBBox]
    set here [lsearch -integer -index 0 $levels [$box yMin]]
    if {$here < 0 || ![lindex $levels $here 1]} {
        continue
    }
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set place {}
    for {set step 1} {$step <= 12 && $place eq ""} {incr step} {
        foreach index [list [expr {$here - $step}] [expr {$here + $step}]] {
            if {$index < 0 || $index >= [llength $levels] || [lindex $levels $index 1] || $place ne ""} {
                continue
            }
            lassign [lindex $levels $index] y barred row_segments
            for {set shift 0} {$shift <= 40 && $place eq ""} {incr shift} {
                foreach segment $row_segments {
                    lassign $segment rx0 rx1 orient site
                    set x0 [expr {$rx0 + (([$box xMin] - $rx0) / $site) * $site}]
                    foreach x [list [expr {$x0 - $shift * $site}] [expr {$x0 + $shift * $site}]] {
                        if {$x >= $rx0 && $x + $width <= $rx1 && $place eq "" &&
                                [free_at [list $x $y [expr {$x + $width}] [expr {$y + $height}]]]} {
                            set place [list $x $y $orient]
                        }
                    }
                }
            }
        }
    }
    if {$place eq ""} {
        lappend unmoved $name
        continue
    }
    lassign $place x y orient
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    set displacement [expr {max($displacement, abs($x - [$box xMin]) + abs($y - [$box yMin]))}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    add_obstacle [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    incr moved
}
puts $report "clock_cells [dict size $clock_cells] moved $moved unmoved [llength $unmoved]"
puts $report "largest_move_um [format %.3f [expr {double($displacement) / $dbu}]]"
foreach name [lrange $unmoved 0 19] {
    puts $report "unmoved $name"
}

# the other cells legalised round the clock cells
set statuses {}
dict for {name inst} $clock_cells {
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
}
detailed_placement
dict for {name inst} $clock_cells {
    $inst setPlacementStatus [dict get $statuses $name]
}
check_placement -verbose

# global routes of every net for the new places
pin_access
set_routing_layers -signal $route_min_layer-$route_max_layer -clock M6-M7
set_global_routing_layer_adjustment $route_min_layer-$route_max_layer $layer_adjustment
set_global_routing_layer_adjustment M6-M7 0.0
global_route -congestion_iterations 100 -verbose
write_db $out_dir/placed.odb
close $report
