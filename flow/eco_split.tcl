# fourth session of the ECO round, at SS, on the round's routed database and its own extraction: a net with an input
# over the transition limit that its driver would leave over the limit in the faster flavour too is split by a copy
# of its driver, and only the nets that the split changes are routed again, in a session of their own
# (flow/eco_split_route.tcl); the threshold swaps of flow/eco_vt.tcl then take what is left. A logic gate or a small
# buffer that its faster flavour leaves over the limit is sized up instead, and its nets are routed again with the
# split ones.
#
# On r27's routed database an AND3x1 drove a clock gate's enable 50 um away, round the tracker macros, at 142.6 ps,
# and 124 ps in SL, so the swaps left six pins over (runs/r27.rst).
#
# On r13's routed database, four inputs on scan_enable_branch_7_net (a BUFx12f with 20 leaf buffers, routed over
# 143 um of M2 to M4) read up to 98.1 ps; the driver in SL read 93.4 ps, and a BUFx24 in SL 85.7 ps. The same net,
# split in two and routed among the unchanged wires in a trial on that database, read at most 46.5 ps on either half
# (runs/r14.rst).
set vt_input eco
set vt_corner SS
source flow/eco_vt_load.tcl
source flow/eco_procs.tcl

# a net is split only with this many loads or more; the halves share the driver's input nets
set split_loads 4

# stronger sizes of a cell's master in its own flavour, weakest first, within the placement's allowed cells
proc stronger_masters {master_name} {
    if {![regexp {^(.*)x(\d+)_ASAP7_75t_(L|SL)$} $master_name -> base size flavour]} {
        return {}
    }
    set sizes {}
    foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavour] {
        set name [get_property $cell name]
        if {[regexp "^${base}x(\\d+)_ASAP7_75t_$flavour\$" $name -> other] && $other > $size} {
            lappend sizes [list $other $name]
        }
    }
    return [lmap entry [lsort -integer -index 0 -unique $sizes] {lindex $entry 1}]
}

# a sized cell must leave its net this far under the limit, since its wires are routed again; where no size does, a
# strong buffer beside the driver takes the net
set size_margin 10.0
set drive_buffer BUFx6f_ASAP7_75t_L

proc worst_load_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

set splits {}
set sized {}
set buffered {}
set kept {}
foreach entry [slew_violations] {
    lassign $entry pin_name limit slew
    set net [get_nets -of_objects [endpoint_pin $pin_name]]
    set net_name [get_full_name $net]
    if {[dict exists $splits $net_name] || [dict exists $kept $net_name]} {
        continue
    }
    set driver ""
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set driver [get_cells -of_objects $pin]
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    if {$driver eq "" || $loads < $split_loads ||
            !([get_property $driver is_buffer] || [get_property $driver is_inverter])} {
        if {$driver ne "" && ([dict exists $sized [get_full_name $driver]] || [dict exists $buffered $net_name])} {
            continue
        }
        set reason "no buffer or inverter with $split_loads loads or more"
        if {$driver ne "" && [swap_allowed $driver]} {
            set from [get_property $driver ref_name]
            replace_cell $driver [flavour_twin $from L SL]
            set swapped [worst_load_slew $net]
            replace_cell $driver $from
            if {$swapped <= $limit} {
                dict set kept $net_name "[format %.1f $swapped] ps with its driver in SL"
                continue
            }
            set reason "[format %.1f $swapped] ps with its driver in SL, and no stronger size serves"
            foreach master [stronger_masters $from] {
                replace_cell $driver $master
                set resized [worst_load_slew $net]
                if {$resized <= $limit - $size_margin} {
                    dict set sized [get_full_name $driver] [list $from $master [format %.1f $slew] \
                        [format %.1f $resized]]
                    break
                }
                replace_cell $driver $from
            }
            if {[dict exists $sized [get_full_name $driver]]} {
                continue
            }
            dict set buffered $net_name [list [get_full_name $driver] [format %.1f $slew]]
            continue
        }
        dict set kept $net_name $reason
        continue
    }
    # the faster flavour of the driver, tried and taken back: if it brings the net under the limit, the swaps of
    # flow/eco_vt.tcl are enough
    if {[swap_allowed $driver]} {
        set from [get_property $driver ref_name]
        replace_cell $driver [flavour_twin $from L SL]
        set swapped [worst_load_slew $net]
        replace_cell $driver $from
        if {$swapped <= $limit} {
            dict set kept $net_name "[format %.1f $swapped] ps with its driver in SL"
            continue
        }
    }
    dict set splits $net_name [list [get_full_name $driver] [format %.1f [worst_load_slew $net]]]
}
dict for {net_name reason} $kept {
    puts "kept $net_name: $reason"
}

set report [open $build_dir/eco_split_placed.txt w]
puts $report "nets_split [dict size $splits]"
puts $report "cells_sized [dict size $sized]"
puts $report "nets_buffered [dict size $buffered]"
if {[dict size $splits] == 0 && [dict size $sized] == 0 && [dict size $buffered] == 0} {
    close $report
    # nothing to split: the stage's database and parasitics are the round's
    file copy -force $build_dir/eco.odb $build_dir/eco_split.odb
    file copy -force $build_dir/eco.spef $build_dir/eco_split.spef
    set final [open $build_dir/eco_split.txt w]
    puts $final "nets_split 0"
    puts $final "nets_routed 0"
    puts $final "route_retries 0"
    puts $final "marker_rounds 0"
    puts $final "drc_markers 0"
    close $final
    exit
}

global_route -start_incremental
set copies {}
set changed_nets {}
dict for {net_name value} $splits {
    lassign $value driver_name worst
    set net [$block findNet $net_name]
    lassign [split_net $net_name $driver_name [$net getSigType]] copy moved loads
    puts "net $net_name at $worst ps: $copy takes $moved of its $loads loads"
    puts $report "split $net_name $worst $copy $moved $loads"
    lappend copies [$block findInst $copy]
    dict set changed_nets $net_name 1
    dict set changed_nets ${copy}_net 1
    foreach iterm [[$block findInst $driver_name] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set changed_nets [[$iterm getNet] getName] 1
        }
    }
}
dict for {inst_name value} $sized {
    lassign $value from to before after
    puts "sized $inst_name from $from to $to: $before ps, [format %.1f $after] ps estimated"
    puts $report "size $inst_name $from $to $before $after"
    set inst [$block findInst $inst_name]
    lappend copies $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set changed_nets [[$iterm getNet] getName] 1
        }
    }
}
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
dict for {net_name value} $buffered {
    lassign $value driver_name before
    lassign [[$block findInst $driver_name] getLocation] x y
    insert_buffer -buffer_cell $drive_buffer -net $net_name -location [list [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}]] -buffer_name ${driver_name}_drive -net_name ${driver_name}_drive_net
    # the driver now drives the buffer alone
    set buffer NULL
    foreach iterm [[$block findInst $driver_name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach sink [[$iterm getNet] getITerms] {
                if {[$sink isInputSignal] && [[$sink getInst] getMaster] eq [$db findMaster $drive_buffer]} {
                    set buffer [$sink getInst]
                }
            }
        }
    }
    if {$buffer eq "NULL"} {
        error "no $drive_buffer after $driver_name on $net_name"
    }
    puts "buffered $net_name at $before ps: [$buffer getName] beside $driver_name"
    puts $report "buffer $net_name $before $driver_name"
    lappend copies $buffer
    foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set changed_nets [[$iterm getNet] getName] 1
        }
    }
}
# only the copies, the sized cells and the buffers move in legalisation, so that every other cell keeps its pins
# under its wires
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $copies $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach net_name [dict keys $changed_nets] {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_routing_layers -signal $route_min_layer-$route_max_layer -clock M6-M7
global_route -end_incremental -verbose
puts $report "nets_changed [dict size $changed_nets]"
close $report
write_db $build_dir/eco_split_placed.odb

# the detailed route, then up to three rounds that clear markers, each in a session of its own: within one session the
# router routed the marker nets the same way again, and the split of r13's scan enable net ended a second route there
# with the same 10 markers; a fresh session cleared them in its third pass (runs/r14.rst, runs/r15.rst)
foreach name {eco_split_rounds.txt eco_split.txt eco_split.odb eco_split.spef} {
    file delete $build_dir/$name
}
for {set round 0} {$round <= 3 && ![file exists $build_dir/eco_split.txt]} {incr round} {
    exec env SPLIT_ROUND=$round openroad -no_init -exit flow/eco_split_route.tcl >@ stdout 2>@ stderr
}
if {![file exists $build_dir/eco_split.txt]} {
    error "the route of the split nets did not finish"
}
