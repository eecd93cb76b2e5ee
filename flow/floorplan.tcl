source flow/load.tcl
read_verilog $build_dir/synth.v
link_design $design_top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# measured area, with the scan flops that placement swaps in
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    set master_name [$master getName]
    if {[dict exists $scan_flop_map $master_name]} {
        set scan_master [$db findMaster [dict get $scan_flop_map $master_name]]
        set scan_area [expr {$scan_area + [master_area $scan_master] - [master_area $master]}]
    }
}

# outline
# fixed at RTL freeze as 52 % of the frozen netlist in whole row pairs at 1.5:1, so that 1.5 times the height is a
# whole number of sites. later netlists keep it and report their own share.
set row_pair [expr {2 * $row_height}]
set core_height [expr {295 * $row_pair}]
set core_width [expr {round($core_aspect * $core_height / $site_width) * $site_width}]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $core_margin_x}]
set die_height [expr {$core_y1 + $core_margin_y}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# macros by instance
set tracker {}
set retry {}
set age {}
set reservation {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    switch -regexp -matchvar match -- "[$master getName] $name" {
        {^fakeram7_128x64 .*g_bank\\?\[(\d)\\?\].*u_(lo|hi)} {
            dict set tracker [lindex $match 1] [lindex $match 2] $inst
        }
        {^fakeregfile_64x64 .*u_(north|south)} {
            dict set retry [lindex $match 1] $inst
        }
        {^fakeregfile_128x64 .*u_bank([01])} {
            dict set age [lindex $match 1] $inst
        }
        {^fakeram7_64x28 .*u_records} {
            lappend reservation $inst
        }
        default {
            error "macro $name of [$master getName] has no place in the floorplan"
        }
    }
}
if {[dict size $tracker] != 4 || [dict size $retry] != 2 || [dict size $age] != 2 || [llength $reservation] != 1} {
    error "expected 4 tracker banks, 2 retry queues, 2 age tables and 1 reservation macro"
}

# macros sit on the row grid and on M4 tracks, which meet every 2.16 um
set macro_y_step 2.16
proc place_at {inst x y orient} {
    set x [expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}]
    set y [expr {round($y / $::macro_y_step) * $::macro_y_step}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}
proc macro_size {inst} {
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# tracker array
# each bank's two macros face each other across a pin channel, the low half mirrored
lassign [macro_size [dict get $tracker 0 lo]] ram_width ram_height
set bank_width [expr {2 * $ram_width + $bank_pin_channel}]
set array_width [expr {2 * $bank_width + $bank_gap}]
set array_height [expr {2 * $ram_height + $array_row_gap}]
set array_x0 [expr {$core_x0 + $array_centre * $core_width - $array_width / 2}]
set array_y0 [expr {$core_y0 + ($core_height - $array_height) / 2}]
set array_x1 [expr {$array_x0 + $array_width}]
set array_y1 [expr {$array_y0 + $array_height}]
set array_centre_x [expr {($array_x0 + $array_x1) / 2}]
set core_centre_y [expr {($core_y0 + $core_y1) / 2}]
foreach bank {0 1 2 3} {
    set column [expr {$bank % 2}]
    set bank_x0 [expr {$array_x0 + $column * ($bank_width + $bank_gap)}]
    set bank_y0 [expr {$bank < 2 ? $array_y1 - $ram_height : $array_y0}]
    place_at [dict get $tracker $bank lo] $bank_x0 $bank_y0 MY
    place_at [dict get $tracker $bank hi] [expr {$bank_x0 + $ram_width + $bank_pin_channel}] $bank_y0 R0
}

# retry queues above and below the arbiter
lassign [macro_size [dict get $retry north]] retry_width retry_height
place_at [dict get $retry north] [expr {$array_centre_x - $retry_width / 2}] [expr {$array_y1 + $retry_gap}] R0
place_at [dict get $retry south] [expr {$array_centre_x - $retry_width / 2}] \
    [expr {$array_y0 - $retry_gap - $retry_height}] R0

# age tables east of the response lanes
lassign [macro_size [dict get $age 0]] age_width age_height
set age_x [expr {$array_x1 + $response_band}]
place_at [dict get $age 0] $age_x [expr {$core_centre_y + $age_gap / 2}] R0
place_at [dict get $age 1] $age_x [expr {$core_centre_y - $age_gap / 2 - $age_height}] R0

# reservation records west of the array, pins toward ingress
lassign [macro_size $reservation] records_width records_height
place_at $reservation [expr {$array_x0 - $reservation_gap - $records_width}] \
    [expr {$core_centre_y - $records_height / 2}] R0

set core_box [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
        [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    $inst setPlacementStatus FIRM
}

# rows, with halos around the macros, and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# soft blockages over the pin channels and the gaps between banks
proc box_um {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}
}
foreach bank {0 1 2 3} {
    lassign [box_um [dict get $tracker $bank lo]] x0 y0 lo_x1 y1
    lassign [box_um [dict get $tracker $bank hi]] hi_x0
    create_blockage -region [list $lo_x1 $y0 $hi_x0 $y1] -soft
}
foreach {west east} {0 1 2 3} {
    lassign [box_um [dict get $tracker $west hi]] x0 y0 west_x1 y1
    lassign [box_um [dict get $tracker $east lo]] east_x0
    create_blockage -region [list $west_x1 $y0 $east_x0 $y1] -soft
}

# pins
proc port_key {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        return [format "%s %05d" $base $bit]
    }
    return [format "%s %05d" $name 0]
}
proc by_port_key {a b} {
    string compare [port_key $a] [port_key $b]
}

# pins are spread evenly from one end of a span to the other, each on a track of its layer
proc place_span {names edge from to} {
    set count [llength $names]
    if {$count == 0} {
        return
    }
    if {$edge eq "north" || $edge eq "south"} {
        set layer $::pin_layer_ns
        set offset 0.012
    } else {
        set layer $::pin_layer_ew
        set offset 0.012
    }
    set pitch [expr {double([[[$::db getTech] findLayer $layer] getPitch]) / $::dbu}]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        switch $edge {
            north {set location [list $along $::die_height]}
            south {set location [list $along 0]}
            west {set location [list 0 $along]}
            east {set location [list $::die_width $along]}
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -placed_status
        incr index
    }
}

set ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[regexp {^link_} $name]} {
        dict lappend ports west $name
    } elseif {[regexp {^home(\d)_} $name -> home]} {
        dict lappend ports home$home $name
    } elseif {[regexp {^axi_clk_en$} $name]} {
        dict lappend ports control $name
    } elseif {[regexp {^axi_} $name]} {
        dict lappend ports axi $name
    } elseif {$name eq "clk"} {
        dict lappend ports clock $name
    } else {
        dict lappend ports control $name
    }
}

# link ports run north to south, request before response
set keepout $pin_corner_keepout
set west [lsort -command by_port_key [dict get $ports west]]
set request [lsearch -all -inline $west link_req_*]
set response [lsearch -all -inline $west link_rsp_*]
place_span [lreverse [concat $request $response]] west $keepout [expr {$die_height - $keepout}]

# homes 0 to 3 north and 4 to 7 south, west to east, a quarter of the edge each
set quarter [expr {($die_width - 2 * $keepout) / 4}]
foreach home {0 1 2 3 4 5 6 7} {
    set edge [expr {$home < 4 ? "north" : "south"}]
    set from [expr {$keepout + ($home % 4) * $quarter}]
    place_span [lsort -command by_port_key [dict get $ports home$home]] $edge $from [expr {$from + $quarter}]
}

# east: AXI4-Lite above the clock, the clock at mid-height, reset, enable and scan ports below it
set middle [expr {$die_height / 2}]
place_span [lreverse [lsort -command by_port_key [dict get $ports axi]]] east [expr {$middle + 1}] \
    [expr {$die_height - $keepout}]
place_span [dict get $ports clock] east [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_span [lreverse [lsort -command by_port_key [dict get $ports control]]] east $keepout [expr {$middle - 1}]

# report
set report [open $build_dir/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "scan_area_um2 %.1f" $scan_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "utilization_pct %.1f" [expr {100 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $report "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [box_um $inst]"
    }
}
close $report

write_db $build_dir/floorplan.odb
