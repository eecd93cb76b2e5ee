# islands round the cells of the clock nets above the leaf drivers (runs/r16.rst, runs/r17.rst)

# outlines of the cells and ports on the nets
proc net_outlines {nets} {
    set outlines {}
    set seen {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $seen [$inst getName]]} {
                dict set seen [$inst getName] 1
                set box [$inst getBBox]
                lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $outlines
}

# each outline grows by the clock-layer check's access margin; where two grown outlines overlap, each gives up the far
# side of the line halfway between the cells, less half a moat, on the axis along which they lie further apart, so
# that no wire below M6 joins two cells without crossing the blockage
proc island_boxes {outlines margin moat} {
    set islands [lmap box $outlines {
        lassign $box x0 y0 x1 y1
        list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
    }]
    set grown $islands
    set order [lsort -integer -indices [lmap box $grown {lindex $box 0}]]
    set count [llength $grown]
    for {set a 0} {$a < $count} {incr a} {
        set i [lindex $order $a]
        lassign [lindex $grown $i] ix0 iy0 ix1 iy1
        for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
            set j [lindex $order $b]
            lassign [lindex $grown $j] jx0 jy0 jx1 jy1
            if {$jx0 >= $ix1} {
                break
            }
            if {$jy0 >= $iy1 || $jy1 <= $iy0} {
                continue
            }
            lassign [lindex $outlines $i] cx0 cy0 cx1 cy1
            lassign [lindex $outlines $j] dx0 dy0 dx1 dy1
            if {max($dy0 - $cy1, $cy0 - $dy1) >= max($dx0 - $cx1, $cx0 - $dx1)} {
                set low [expr {$cy0 <= $dy0 ? $i : $j}]
                set high [expr {$cy0 <= $dy0 ? $j : $i}]
                set line [expr {([lindex $outlines $low 3] + [lindex $outlines $high 1]) / 2}]
                lset islands $low 3 [expr {min([lindex $islands $low 3], $line - $moat / 2)}]
                lset islands $high 1 [expr {max([lindex $islands $high 1], $line + $moat / 2)}]
            } else {
                set low [expr {$cx0 <= $dx0 ? $i : $j}]
                set high [expr {$cx0 <= $dx0 ? $j : $i}]
                set line [expr {([lindex $outlines $low 2] + [lindex $outlines $high 0]) / 2}]
                lset islands $low 2 [expr {min([lindex $islands $low 2], $line - $moat / 2)}]
                lset islands $high 0 [expr {max([lindex $islands $high 0], $line + $moat / 2)}]
            }
        }
    }
    return $islands
}

# the part of each cell's island round each of its pins on the nets, the pin's box grown by margin, and the ports'
# islands whole: on M4 and M5 a stack needs no more, and an M6 wire of another clock net that crosses the island
# then finds no room there to step down for a jog, as 25 of r21's first 43 pieces did (runs/r21.rst)
proc pin_island_boxes {nets islands margin} {
    set index 0
    set seen {}
    set boxes {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {![dict exists $seen $name]} {
                dict set seen $name [lindex $islands $index]
                incr index
            }
        }
        foreach bterm [$net getBTerms] {
            lappend boxes [lindex $islands $index]
            incr index
        }
    }
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [dict get $seen [[$iterm getInst] getName]] ix0 iy0 ix1 iy1
            set pin [$iterm getBBox]
            set box [list [expr {max($ix0, [$pin xMin] - $margin)}] [expr {max($iy0, [$pin yMin] - $margin)}] \
                [expr {min($ix1, [$pin xMax] + $margin)}] [expr {min($iy1, [$pin yMax] + $margin)}]]
            if {[lindex $box 0] < [lindex $box 2] && [lindex $box 1] < [lindex $box 3]} {
                lappend boxes $box
            }
        }
    }
    return $boxes
}

# blockages on the layers outside the islands, in bands between island edges
proc block_outside {block islands layer_names} {
    set die [$block getDieArea]
    set ys [list [$die yMin] [$die yMax]]
    foreach box $islands {
        lassign $box x0 y0 x1 y1
        lappend ys [expr {max([$die yMin], min([$die yMax], $y0))}] [expr {max([$die yMin], min([$die yMax], $y1))}]
    }
    set ys [lsort -integer -unique $ys]
    set blockages {}
    set band_start [$die yMin]
    set band_free {}
    for {set k 0} {$k < [llength $ys] - 1} {incr k} {
        set y0 [lindex $ys $k]
        set y1 [lindex $ys [expr {$k + 1}]]
        set covered {}
        foreach box $islands {
            if {[lindex $box 1] < $y1 && [lindex $box 3] > $y0} {
                lappend covered [list [lindex $box 0] [lindex $box 2]]
            }
        }
        set free {}
        set x [$die xMin]
        foreach span [lsort -integer -index 0 $covered] {
            lassign $span c0 c1
            if {$c0 > $x} {
                lappend free [list $x $c0]
            }
            set x [expr {max($x, $c1)}]
        }
        if {$x < [$die xMax]} {
            lappend free [list $x [$die xMax]]
        }
        if {$free ne $band_free} {
            foreach span $band_free {
                lappend blockages [list [lindex $span 0] $band_start [lindex $span 1] $y0]
            }
            set band_free $free
            set band_start $y0
        }
    }
    foreach span $band_free {
        lappend blockages [list [lindex $span 0] $band_start [lindex $span 1] [$die yMax]]
    }
    foreach layer_name $layer_names {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        foreach box $blockages {
            odb::dbObstruction_create $block $layer {*}$box
        }
    }
    return [llength $blockages]
}

# the islands by square buckets of the given size, for look-ups by point
proc island_buckets {islands bucket_size} {
    set buckets {}
    foreach box $islands {
        lassign $box x0 y0 x1 y1
        for {set bx [expr {$x0 / $bucket_size}]} {$bx <= $x1 / $bucket_size} {incr bx} {
            for {set by [expr {$y0 / $bucket_size}]} {$by <= $y1 / $bucket_size} {incr by} {
                dict lappend buckets $bx,$by $box
            }
        }
    }
    return $buckets
}

# other signal pins inside the islands: each as its iterm and the island that holds it
proc pins_in_islands {block islands upper_names} {
    set bucket_size 5000
    set buckets [island_buckets $islands $bucket_size]
    set pins {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $upper_names [$net getName]]} {
                continue
            }
            set pin [$iterm getBBox]
            set key [expr {[$pin xMin] / $bucket_size}],[expr {[$pin yMin] / $bucket_size}]
            if {![dict exists $buckets $key]} {
                continue
            }
            foreach box [dict get $buckets $key] {
                lassign $box x0 y0 x1 y1
                if {[$pin xMax] > $x0 && [$pin xMin] < $x1 && [$pin yMax] > $y0 && [$pin yMin] < $y1} {
                    lappend pins [list $iterm $box]
                }
            }
        }
    }
    return $pins
}

# the gap inside each strap pair of a layer: stacks that landed in the 96 nm of an M6 pair broke the wide-metal spacing
# of both straps, 54 of r17's violations, and M5 pads in the 72 nm of an M5 pair 13 of r21's (runs/r21.rst)
proc block_strap_gaps {block {layer_name M6}} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set across [expr {[$layer getDirection] eq "HORIZONTAL" ? 1 : 0}]
    set straps {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                    set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    if {!$across} {
                        set shape [list [$box yMin] [$box xMin] [$box yMax] [$box xMax]]
                    }
                    lappend straps $shape
                }
            }
        }
    }
    # the M5 straps stand in segments between the macros, so each strap is set against every later one that starts
    # within the widest gap of its far edge, not only the next in order
    set widest_gap [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
    set gaps 0
    set straps [lsort -integer -index 1 $straps]
    set count [llength $straps]
    for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $straps $k] lx0 ly0 lx1 ly1
        for {set j [expr {$k + 1}]} {$j < $count} {incr j} {
            lassign [lindex $straps $j] ux0 uy0 ux1 uy1
            if {$uy0 - $ly1 >= $widest_gap} {
                break
            }
            if {$uy0 - $ly1 > 0 && $lx0 < $ux1 && $ux0 < $lx1} {
                set box [list [expr {max($lx0, $ux0)}] $ly1 [expr {min($lx1, $ux1)}] $uy0]
                if {!$across} {
                    lassign $box a b c d
                    set box [list $b $a $d $c]
                }
                odb::dbObstruction_create $block $layer {*}$box
                incr gaps
            }
        }
    }
    return $gaps
}

# access points of the other pins inside the islands kept free: each one's track on the layer above its pin is
# blocked for 100 nm each way, and stops 45 nm short of a clock pin's access point on the same track (pad and spacing);
# returns the count of blocked points and of pins without any
proc track_key {layer x y} {
    set above [[ord::get_db_tech] findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
    if {[$above getDirection] eq "HORIZONTAL"} {
        return [list [$layer getName],$y $x]
    }
    return [list [$layer getName],$x $y]
}
proc reserve_access_points {block islands upper upper_names} {
    set clock_points {}
    foreach net $upper {
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] lx ly
            foreach point [$iterm getPrefAccessPoints] {
                lassign [$point getPoint] px py
                lassign [track_key [$point getLayer] [expr {$lx + $px}] [expr {$ly + $py}]] key along
                dict lappend clock_points $key $along
            }
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round(0.1 * $dbu)}]
    set half [expr {round(0.009 * $dbu)}]
    set short [expr {round(0.045 * $dbu)}]
    set reserved 0
    set without_point 0
    foreach entry [pins_in_islands $block $islands $upper_names] {
        set iterm [lindex $entry 0]
        lassign [[$iterm getInst] getLocation] lx ly
        set points [$iterm getPrefAccessPoints]
        if {![llength $points]} {
            incr without_point
        }
        foreach point $points {
            lassign [$point getPoint] px py
            set x [expr {$lx + $px}]
            set y [expr {$ly + $py}]
            set layer [$point getLayer]
            set above [[ord::get_db_tech] findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
            lassign [track_key $layer $x $y] key position
            set low [expr {-$reach}]
            set high $reach
            if {[dict exists $clock_points $key]} {
                foreach clock_position [dict get $clock_points $key] {
                    set along [expr {$clock_position - $position}]
                    if {abs($along) > $reach + $short} {
                        continue
                    }
                    if {$along > 0} {
                        set high [expr {min($high, $along - $short)}]
                    } else {
                        set low [expr {max($low, $along + $short)}]
                    }
                }
            }
            if {$high <= $low} {
                continue
            }
            if {[$above getDirection] eq "HORIZONTAL"} {
                odb::dbObstruction_create $block $above [expr {$x + $low}] [expr {$y - $half}] [expr {$x + $high}] \
                    [expr {$y + $half}]
            } else {
                odb::dbObstruction_create $block $above [expr {$x - $half}] [expr {$y + $low}] [expr {$x + $half}] \
                    [expr {$y + $high}]
            }
            incr reserved
        }
    }
    return [list $reserved $without_point]
}

# access points of earlier sessions dropped, as in the route stage's input: with them the router's write-back stopped
# (DRT-0300) after a clean route
proc drop_access_points {block} {
    set pin_access {}
    foreach inst [$block getInsts] {
        set index [$inst getPinAccessIdx]
        dict set pin_access [[$inst getMaster] getName],$index [list [$inst getMaster] $index]
        $inst setPinAccessIdx 0
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    foreach entry [dict values $pin_access] {
        lassign $entry master index
        $master clearPinAccess $index
    }
}

proc net_name_set {nets} {
    set names {}
    foreach net $nets {
        dict set names [$net getName] 1
    }
    return $names
}

proc clear_obstructions {block} {
    foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
}

# the clock nets above the leaf drivers, as the route stage marks them with the clock_trunk rule, for sessions that
# read no Liberty
proc trunk_rule_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
            lappend nets $net
        }
    }
    if {![llength $nets]} {
        error "no net carries the clock_trunk rule"
    }
    return $nets
}

# the clock nets above the leaf drivers held as fixed special wiring, copied from the same nets of source_block, while
# the signal nets are routed; with corners 1 their boxes below M6 grow by the corner spacing of their layer (M2 and M3
# 20 nm, M4 and M5 40 nm), since the router checks no corner against special wiring (runs/r19.rst), and with corners 2
# a side of an M2 or M3 box keeps still where its growth would come within 20 nm of another net's pin in the islands,
# since r19's two shorts were at pins whose only access met a grown box (runs/r21.rst); wires_back makes them regular
# again
proc hold_clock_wires {upper upper_names source_block corners} {
    set boxes [wires_to_special $upper $source_block]
    set grown 0
    set kept_sides 0
    if {$corners in {1 2}} {
        set keep_free {}
        if {$corners == 2} {
            set islands [island_boxes [net_outlines $upper] [expr {round(0.3 * $::dbu)}] 40]
            set pin_boxes [island_buckets [lmap entry [pins_in_islands $::block $islands $upper_names] {
                set pin [[lindex $entry 0] getBBox]
                list [expr {[$pin xMin] - 20}] [expr {[$pin yMin] - 20}] [expr {[$pin xMax] + 20}] [expr {[$pin yMax] + 20}]
            }] 5000]
            set keep_free [dict create M2 $pin_boxes M3 $pin_boxes]
        }
        lassign [grow_special_boxes $upper [dict create M2 20 M3 20 M4 40 M5 40] $keep_free] grown kept_sides
    }
    return [list $boxes $grown $kept_sides]
}

# the pins of a net as its cells stand, with each cell's master less its threshold flavour, whose LEF macros differ only
# in their implant layers: where they match another database's, that database's wire still fits the net
proc pin_footprints {net} {
    set footprints {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend footprints [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] \
            [regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] ""]]
    }
    return [lsort $footprints]
}

# the other pins' access points kept free in the islands, then the router on the clock nets and the database written
# without the session's obstructions; returns the router's markers (flow/islands_pass.tcl, flow/islands_mend.tcl)
proc island_route {report islands drc_report db_file drop route_args} {
    lassign [reserve_access_points $::block $islands $::upper $::upper_names] reserved without_point
    puts $report "reserved_access_points $reserved"
    puts $report "island_pins_without_point $without_point"
    if {$drop} {
        drop_access_points $::block
    }
    set_routing_layers -signal $::route_min_layer-$::route_max_layer -clock M6-M7
    detailed_route -output_drc $drc_report {*}$route_args -verbose 1
    clear_obstructions $::block
    write_db $db_file
    return [drc_markers $drc_report]
}
