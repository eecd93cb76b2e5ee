set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# a synchronizer's second stage rides behind its first, so that no chain ends on a first stage and the first stage
# drives nothing outside its synchronizer
proc flop_loads {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "D"} {
            lappend flops $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master_name] && [[$iterm getMTerm] getName] eq "A"} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend flops {*}[flop_loads [$output getNet]]
            }
        }
    }
    return $flops
}
set followers {}
foreach port $scan_sync_inputs {
    foreach first [flop_loads [[$block findBTerm $port] getNet]] {
        set second [flop_loads [[$first findITerm QN] getNet]]
        if {[llength $second] != 1} {
            error "synchronizer [$first getName] on $port drives [llength $second] flops"
        }
        dict set followers [$first getName] [lindex $second 0]
        puts "synchronizer on $port: [$first getName] then [[lindex $second 0] getName]"
    }
}
if {[dict size $followers] < [llength $scan_sync_inputs]} {
    error "found [dict size $followers] synchronizers for [llength $scan_sync_inputs] asynchronous inputs"
}
set second_stages [lmap inst [dict values $followers] {$inst getName}]

# flops by location
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getName] in $second_stages} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set units {}
foreach flop $flops {
    lassign $flop inst x y
    set members [list $inst]
    if {[dict exists $followers [$inst getName]]} {
        lappend members [dict get $followers [$inst getName]]
    }
    lappend units [list $members $x $y]
}

# eight bands north to south, equal in flop count; each chain runs west along the upper half of its band and
# back east along the lower half, so both ends lie near the scan pins on the east edge
set units [lsort -real -decreasing -index 2 $units]
set total 0
foreach unit $units {
    incr total [llength [lindex $unit 0]]
}
set target [expr {double($total) / $scan_chains}]
set bands {}
set band {}
set count 0
set chain 0
foreach unit $units {
    lappend band $unit
    incr count [llength [lindex $unit 0]]
    if {$count >= ($chain + 1) * $target && $chain < $scan_chains - 1} {
        lappend bands $band
        set band {}
        incr chain
    }
}
lappend bands $band

set report [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band [lindex $bands $chain]
    set half [expr {[llength $band] / 2}]
    set upper [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set lower [lsort -integer -increasing -index 1 [lrange $band $half end]]
    set order {}
    foreach unit [concat $upper $lower] {
        lappend order {*}[lindex $unit 0]
    }

    set previous [[$block findBTerm "$scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "$scan_in\[$chain\]"]
        [$block findBTerm "$scan_in\[$chain\]"] connect $previous
    }
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_[$inst getName]"]
            $output connect $previous
        }
    }
    # the port gets a buffer of its own, on a net of the port's name, as every other output has
    set port_buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
    [$port_buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block "$scan_out\[$chain\]"]
    [$port_buffer findITerm Y] connect $port_net
    [$block findBTerm "$scan_out\[$chain\]"] connect $port_net
    $port_buffer setLocation {*}[[lindex $order end] getLocation]
    $port_buffer setPlacementStatus PLACED
    puts $report "chain $chain length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
    puts "scan chain $chain: [llength $order] flops"
}
close $report

# scan enable tree
# leaf buffers drive small clusters of scan enables and branch buffers drive the leaves of a larger tile, so that
# repair_design starts from a shallow tree and not from one net that reaches every flop
proc cluster_loads {loads tile_um fanout master_name prefix} {
    set tile [expr {int($tile_um * $::dbu)}]
    set clusters {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend clusters "[expr {$x / $tile}] [expr {$y / $tile}]" [list $iterm $x $y]
    }
    set master [$::db findMaster $master_name]
    set buffers {}
    dict for {key members} $clusters {
        set members [lsort -integer -index 1 $members]
        for {set start 0} {$start < [llength $members]} {incr start $fanout} {
            set name "${prefix}_[llength $buffers]"
            set buffer [odb::dbInst_create $::block $master $name]
            # the net takes a name of its own, since Verilog keeps nets and instances in one name space
            set net [odb::dbNet_create $::block ${name}_net]
            set x_sum 0
            set y_sum 0
            set group [lrange $members $start [expr {$start + $fanout - 1}]]
            foreach member $group {
                lassign $member iterm x y
                $iterm connect $net
                incr x_sum $x
                incr y_sum $y
            }
            [$buffer findITerm Y] connect $net
            $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
            $buffer setPlacementStatus PLACED
            lappend buffers $buffer
        }
    }
    return $buffers
}
set scan_enable_net [[$block findBTerm $scan_enable] getNet]
set loads {}
foreach iterm [$scan_enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
set leaves [cluster_loads $loads $scan_enable_leaf_tile $scan_enable_leaf_fanout $scan_enable_leaf_buffer \
    scan_enable_leaf]
set branches [cluster_loads [lmap leaf $leaves {$leaf findITerm A}] $scan_enable_branch_tile \
    $scan_enable_branch_fanout $scan_enable_branch_buffer scan_enable_branch]
foreach branch $branches {
    [$branch findITerm A] connect $scan_enable_net
}
puts "scan enable tree: [llength $loads] loads, [llength $leaves] leaves, [llength $branches] branches"
