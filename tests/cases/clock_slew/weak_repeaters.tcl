# fails with: pin slews over
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# repeaters of the trunk and the H-tree are weakened from BUFx12 to BUFx4f, which has the same input pin and the
# left end of the same output pin, so that the routed wires still meet both pins and the layout extracts as before.
# A repeater is weakened only where its output wire lands on that left end; a swap that left a wire off its pin
# would give the extractor a net without connections, which the timer refuses.
set weak [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
# output pin of BUFx4f in the cell's own coordinates, um: x0 y0 x1 y1
set weak_output {{0.199 0.225 0.414 0.243} {0.396 0.027 0.414 0.243} {0.199 0.027 0.414 0.045}}
set height [expr {0.270 * $dbu}]

proc lands_on_weak_output {inst} {
    global weak_output dbu height
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        return 0
    }
    lassign [$inst getLocation] x_origin y_origin
    set orient [$inst getOrient]
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            return 0
        }
        if {$opcode ni [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            continue
        }
        lassign [$decoder getPoint] x y
        set local_x [expr {double($x - $x_origin) / $dbu}]
        set local_y [expr {double($y - $y_origin) / $dbu}]
        if {$orient eq "MX"} {
            set local_y [expr {double($height) / $dbu - $local_y}]
        } elseif {$orient ne "R0"} {
            continue
        }
        foreach box $weak_output {
            lassign $box x0 y0 x1 y1
            if {$local_x >= $x0 && $local_x <= $x1 && $local_y >= $y0 && $local_y <= $y1} {
                return 1
            }
        }
    }
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    if {![regexp {^clock_(entry|trunk|branch)} [$inst getName]] ||
            [[$inst getMaster] getName] ne "BUFx12_ASAP7_75t_L"} {
        continue
    }
    if {![lands_on_weak_output $inst]} {
        incr kept
        continue
    }
    $inst setDoNotTouch 0
    $inst swapMaster $weak
    incr swapped
}
if {$swapped == 0} {
    error "no trunk or H-tree repeater in $::env(CASE_DB) whose output wire lands where BUFx4f has its output"
}
puts "$swapped repeaters weakened to BUFx4f, $kept kept"

write_db $::env(CASE_OUT)
