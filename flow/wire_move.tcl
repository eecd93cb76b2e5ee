# clock nets above the leaf drivers, found as scripts/clock_layers finds them
proc upper_clock_nets {block} {
    set register_clock_pins {}
    foreach pin [all_registers -clock_pins] {
        dict set register_clock_pins [sta::sta_to_db_pin $pin] 1
    }
    set upper {}
    set seen {}
    set pending [list [[$block findBTerm clk] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[dict exists $register_clock_pins $iterm] || [[[$iterm getInst] getMaster] isBlock]} {
                set leaf 1
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
        if {!$leaf} {
            lappend upper $net
        }
    }
    return $upper
}

# a wire's patches, read from its own data in order, since the decoder hands no patch rectangle to Tcl
proc wire_patches {wire} {
    set patches {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        if {([$wire getOpcode $i] & 15) == 14} {
            lappend patches [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
        }
    }
    return $patches
}

# a wire of another database copied onto a net of this one, opcode by opcode
proc copy_wire {source_wire net} {
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set decoder [odb::dbWireDecoder]
    $decoder begin $source_wire
    set patches [wire_patches $source_wire]
    set junctions {}
    set path {}
    while {1} {
        set opcode [$decoder next]

        # a path starts once the next opcode shows whether it has a rule
        if {[llength $path]} {
            set rule {}
            if {$opcode == $::odb::dbWireDecoder_RULE} {
                set source_rule [$decoder getRule]
                set ndr [$::block findNonDefaultRule [[$source_rule getNonDefaultRule] getName]]
                set rule [$ndr getLayerRule [$::tech findLayer [[$source_rule getLayer] getName]]]
            }
            $encoder newPath {*}$path {*}$rule
            set path {}
            if {$opcode == $::odb::dbWireDecoder_RULE} {
                continue
            }
        }

        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$opcode == $::odb::dbWireDecoder_PATH} {
            set path [list [$::tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]]
        } elseif {$opcode == $::odb::dbWireDecoder_JUNCTION} {
            set path [list [dict get $junctions [$decoder getJunctionValue]] [$decoder getWireType]]
        } elseif {$opcode == $::odb::dbWireDecoder_POINT} {
            dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[lrange [$decoder getPoint] 0 1]]
        } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
            dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[lrange [$decoder getPoint_ext] 0 2]]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
            set via [$::block findVia [[$decoder getVia] getName]]
            if {$via eq "NULL"} {
                error "no via [[$decoder getVia] getName] in [$::block getName]"
            }
            dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
        } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
            set via [$::tech findVia [[$decoder getTechVia] getName]]
            dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
        } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
            set patches [lassign $patches patch]
            $encoder addRect {*}$patch
        } elseif {$opcode == $::odb::dbWireDecoder_ITERM} {
            set iterm [$decoder getITerm]
            set inst [$::block findInst [[$iterm getInst] getName]]
            $encoder addITerm [$inst findITerm [[$iterm getMTerm] getName]]
        } elseif {$opcode == $::odb::dbWireDecoder_BTERM} {
            $encoder addBTerm [$::block findBTerm [[$decoder getBTerm] getName]]
        } else {
            error "wire opcode $opcode of [$net getName] not handled"
        }
    }
    $encoder end
}

# layers, points, vias and pins of a wire, to compare a copy with its source
proc wire_signature {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set items {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_POINT} {
            lappend items p [$decoder getPoint] [[$decoder getLayer] getName]
        } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
            lappend items e [$decoder getPoint_ext]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
            lappend items v [[$decoder getVia] getName]
        } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
            lappend items t [[$decoder getTechVia] getName]
        } elseif {$opcode == $::odb::dbWireDecoder_ITERM} {
            lappend items i [[[$decoder getITerm] getInst] getName]
        } else {
            lappend items o$opcode
        }
    }
    return $items
}

# a wire as fixed special boxes on its net
# each segment reaches past its points by their extension (half the width unless the point gives one), each via stands
# at its point, and each patch lies round the point before it
proc wire_to_special {source_wire net} {
    $net setSpecial
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    set swire [odb::dbSWire_create $net FIXED]
    set decoder [odb::dbWireDecoder]
    $decoder begin $source_wire
    set patches [wire_patches $source_wire]
    set points {}
    set layer ""
    set previous {}
    set count 0
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION} {
            set layer [$::tech findLayer [[$decoder getLayer] getName]]
            set previous {}
            if {$opcode == $::odb::dbWireDecoder_JUNCTION} {
                set previous [dict get $points [$decoder getJunctionValue]]
            }
        } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
            set half [expr {[$layer getWidth] / 2}]
            if {$opcode == $::odb::dbWireDecoder_POINT} {
                lassign [$decoder getPoint] x y
                set ext $half
            } else {
                lassign [$decoder getPoint_ext] x y ext
            }
            set point [list $x $y $ext]
            dict set points [$decoder getJunctionId] $point
            if {[llength $previous] && ([lindex $previous 0] != $x || [lindex $previous 1] != $y)} {
                lassign $previous px py pext
                if {$px == $x} {
                    set low [expr {$py < $y ? [list $py $pext] : [list $y $ext]}]
                    set high [expr {$py < $y ? [list $y $ext] : [list $py $pext]}]
                    odb::dbSBox_create $swire $layer [expr {$x - $half}] [expr {[lindex $low 0] - [lindex $low 1]}] \
                        [expr {$x + $half}] [expr {[lindex $high 0] + [lindex $high 1]}] NONE
                } elseif {$py == $y} {
                    set low [expr {$px < $x ? [list $px $pext] : [list $x $ext]}]
                    set high [expr {$px < $x ? [list $x $ext] : [list $px $pext]}]
                    odb::dbSBox_create $swire $layer [expr {[lindex $low 0] - [lindex $low 1]}] [expr {$y - $half}] \
                        [expr {[lindex $high 0] + [lindex $high 1]}] [expr {$y + $half}] NONE
                } else {
                    error "diagonal segment on [$net getName]"
                }
                incr count
            }
            set previous $point
        } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
            lassign $previous x y
            if {$opcode == $::odb::dbWireDecoder_VIA} {
                set source_via [$decoder getVia]
                set via [$::block findVia [$source_via getName]]
            } else {
                set source_via [$decoder getTechVia]
                set via [$::tech findVia [$source_via getName]]
            }
            odb::dbSBox_create $swire $via $x $y NONE
            incr count
            set other [expr {[[$source_via getBottomLayer] getName] eq [$layer getName] ?
                [$source_via getTopLayer] : [$source_via getBottomLayer]}]
            set layer [$::tech findLayer [$other getName]]
            set previous [list $x $y [expr {[$layer getWidth] / 2}]]
            dict set points [$decoder getJunctionId] $previous
        } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
            set patches [lassign $patches patch]
            lassign $patch a b c d
            lassign $previous x y
            odb::dbSBox_create $swire $layer [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}] NONE
            incr count
        }
    }
    return $count
}

# nets made regular again with the wires of the same nets in another block, each checked against its source
proc wires_back {nets source_block} {
    foreach net $nets {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        set source_wire [[$source_block findNet [$net getName]] getWire]
        copy_wire $source_wire $net
        if {[wire_signature $source_wire] ne [wire_signature [$net getWire]]} {
            error "the copy of [$net getName] differs from its source"
        }
    }
}

# nets held as fixed special wiring, from the wires of the same nets in a block (this one or another)
proc wires_to_special {nets source_block} {
    set boxes 0
    foreach net $nets {
        set source_wire [[$source_block findNet [$net getName]] getWire]
        if {$source_wire eq "NULL"} {
            error "[$net getName] has no wire in [$source_block getName]"
        }
        incr boxes [wire_to_special $source_wire $net]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return $boxes
}

# the block of another database
proc read_block {path} {
    set source_db [odb::dbDatabase_create]
    odb::read_db $source_db $path
    return [[$source_db getChip] getBlock]
}

# the router never checks corner spacing against special wiring, so while the clock wires are held as such each of
# their boxes below M6 gets a copy grown by the layer's corner spacing, removed again with the wires (runs/r19.rst);
# a side whose growth would reach a box of keep_free (by layer, in buckets of keep_bucket) stays as it is, so that
# another net's pin keeps its access (runs/r21.rst)
proc grow_special_boxes {nets growth_by_layer {keep_free {}} {keep_bucket 5000}} {
    set grown 0
    set kept_sides 0
    foreach net $nets {
        foreach swire [$net getSWires] {
            set shapes {}
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    continue
                }
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                foreach via_box [$via getBoxes] {
                    set layer [$via_box getTechLayer]
                    if {[$layer getType] eq "ROUTING"} {
                        lappend shapes [list [$layer getName] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
                    }
                }
            }
            foreach shape $shapes {
                lassign $shape layer_name x0 y0 x1 y1
                if {![dict exists $growth_by_layer $layer_name]} {
                    continue
                }
                set growth [dict get $growth_by_layer $layer_name]
                set sides [list $growth $growth $growth $growth]
                if {[dict exists $keep_free $layer_name]} {
                    set bands [list [list [expr {$x0 - $growth}] $y0 $x0 $y1] [list $x0 [expr {$y0 - $growth}] $x1 $y0] \
                        [list $x1 $y0 [expr {$x1 + $growth}] $y1] [list $x0 $y1 $x1 [expr {$y1 + $growth}]]]
                    set buckets [dict get $keep_free $layer_name]
                    for {set side 0} {$side < 4} {incr side} {
                        lassign [lindex $bands $side] bx0 by0 bx1 by1
                        set hit 0
                        for {set kx [expr {$bx0 / $keep_bucket}]} {$kx <= $bx1 / $keep_bucket} {incr kx} {
                            for {set ky [expr {$by0 / $keep_bucket}]} {$ky <= $by1 / $keep_bucket} {incr ky} {
                                if {![dict exists $buckets $kx,$ky]} {
                                    continue
                                }
                                foreach free [dict get $buckets $kx,$ky] {
                                    lassign $free fx0 fy0 fx1 fy1
                                    if {$bx0 < $fx1 && $bx1 > $fx0 && $by0 < $fy1 && $by1 > $fy0} {
                                        set hit 1
                                    }
                                }
                            }
                        }
                        if {$hit} {
                            lset sides $side 0
                            incr kept_sides
                        }
                    }
                }
                lassign $sides left bottom right top
                odb::dbSBox_create $swire [$::tech findLayer $layer_name] [expr {$x0 - $left}] [expr {$y0 - $bottom}] \
                    [expr {$x1 + $right}] [expr {$y1 + $top}] NONE
                incr grown
            }
        }
    }
    return [list $grown $kept_sides]
}
