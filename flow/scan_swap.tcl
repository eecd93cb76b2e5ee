set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable_net [[$block findBTerm $scan_enable] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_flop_map $master_name]} {
        continue
    }
    # the scan flop has more pins, so odb cannot swap the master in place
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $master_name]] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable_net
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
        puts "plain flop left: [$inst getName] [$master getName]"
        incr plain
    }
}
if {$plain > 0} {
    error "$plain flops have no scan twin"
}

# scan outputs leave the tie cell here and get their chain's last flop after placement
# the tie's buffer and any net left without a load go too: the written netlist names the port's net after the port,
# and a buffer kept on a net of that name drives the port beside the chain's last flop
proc remove_dangling {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set inputs {}
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            } elseif {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        if {[llength $inputs] > 0 || [llength $drivers] != 1} {
            return
        }
        set driver [lindex $drivers 0]
        set master_name [[$driver getMaster] getName]
        set upstream "NULL"
        if {[string match BUF* $master_name]} {
            set upstream [[$driver findITerm A] getNet]
        } elseif {![string match TIE* $master_name]} {
            return
        }
        puts "scan swap: removed [$driver getName] ($master_name) and net [$net getName]"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "$scan_out\[$chain\]"]
    set net [$bterm getNet]
    $bterm disconnect
    remove_dangling $net
}
puts "scan swap: $swapped flops"
