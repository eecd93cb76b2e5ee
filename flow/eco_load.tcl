source flow/settings.tcl
set threads 6
if {[info exists ::env(STAGE_THREADS)]} {
    set threads $::env(STAGE_THREADS)
}
if {[info exists ::env(BACKEND_DIR)]} {
    set build_dir $::env(BACKEND_DIR)
}
set_thread_count $threads

# one corner a session, as sign-off reads them: with SS and FF loaded together the generated clock takes the slow
# latency up to its gate at FF too
source build/grade/libs.tcl
foreach lib [concat [kit_libs $eco_corner $vt_flavours] $macro_libs] {
    read_liberty $grade_lib_dir/[file tail $lib]
}
read_db $build_dir/$eco_input.odb
source $platform_dir/setRC.tcl
source build/grade/clock_layers.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# scan_en low, as after the tree
set_case_analysis 0 [get_ports scan_en]

# the routed nets take the extracted parasitics, and the nets that the round changes the placement estimate
estimate_parasitics -placement
read_spef $build_dir/route.spef

# the round may add at most 400 cells in all; r05's round added 11,901 hold buffers and its detailed route crashed
set eco_cell_bound 400

# a cell's state is its place, its master without the threshold flavour and its nets: the kit's flavours of a cell
# differ only in their implant layers, so a threshold swap moves no pin and its wires stand (r10's setup session
# swapped 112 cells, and the round had routed all their nets again)
proc cell_states {} {
    set states {}
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list [$inst getLocation] \
            [regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {}] \
            [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]]
    }
    return $states
}

# only new and changed cells move in legalisation: the others are locked around it, so that their wires stand
proc legalize_changed {before} {
    set now [cell_states]
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $now $name] &&
                [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# signal nets on every cell that was added, removed, moved, resized or reconnected
proc touched_nets {before after} {
    set touched {}
    dict for {name state} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} {
            continue
        }
        foreach net_name [lindex $state 2] {
            dict set touched $net_name 1
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            foreach net_name [lindex $state 2] {
                dict set touched $net_name 1
            }
        }
    }
    set names {}
    foreach net_name [dict keys $touched] {
        set net [$::block findNet $net_name]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend names $net_name
        }
    }
    return $names
}
