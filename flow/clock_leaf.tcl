# ==========================================================================
# clock_leaf.tcl: clock net queries and leaf gate split
# ==========================================================================

proc clock_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "clock_structure: no master $name"
    }
    return $master
}

proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            if {![$iterm isOutputSignal]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc is_root_gate {inst} {
    return [string match "*u_root_gate_*" [$inst getName]]
}

proc is_gate {inst} {
    return [string match "ICG*" [[$inst getMaster] getName]]
}

# --------------------------------------------------------------------------
# Leaf gates
# --------------------------------------------------------------------------
# A leaf gate with more than the fanout limit, or whose registers spread
# wider than LEAF_GATE_SPAN_UM, is split into copies on the same enable,
# each with a compact group of registers, and every gate is placed at the
# centre of its registers and sized by their count. The leaf buffers below
# (buffer_leaf_gates) then take the registers, and each gate is sized
# again by its buffer count.
proc split_sinks {sinks limit {span_um ""}} {
    if {[llength $sinks] <= 1} {
        return [list $sinks]
    }
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set compact [expr {$span_um eq "" || $width + $height <= [[ord::get_db_block] micronsToDbu $span_um]}]
    if {[llength $sinks] <= $limit && $compact} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set keyed {}
    foreach iterm $sinks {
        lappend keyed [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
    set sorted [lsort -integer -index $axis $keyed]
    set half [expr {[llength $sorted] / 2}]
    set low {}
    set high {}
    foreach entry [lrange $sorted 0 [expr {$half - 1}]] {
        lappend low [lindex $entry 0]
    }
    foreach entry [lrange $sorted $half end] {
        lappend high [lindex $entry 0]
    }
    return [concat [split_sinks $low $limit $span_um] [split_sinks $high $limit $span_um]]
}

proc leaf_gate_cell {count} {
    if {$count <= 8} {
        return ICGx2_ASAP7_75t_R
    } elseif {$count <= 16} {
        return ICGx3_ASAP7_75t_R
    }
    return ICGx5_ASAP7_75t_R
}

proc place_at_centre {inst sinks} {
    set x 0
    set y 0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] ok sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
    }
    set count [llength $sinks]
    set master [$inst getMaster]
    $inst setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc build_leaf_gates {block limit} {
    set gates {}
    foreach inst [$block getInsts] {
        if {[is_gate $inst] && ![is_root_gate $inst]} {
            lappend gates $inst
        }
    }
    set copies 0
    foreach gate $gates {
        set net [[$gate findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set groups [split_sinks [clock_sinks $net] $limit $::env(LEAF_GATE_SPAN_UM)]
        set index 0
        foreach group $groups {
            if {$index == 0} {
                set inst $gate
                $inst swapMaster [clock_master [leaf_gate_cell [llength $group]]]
            } else {
                set name "[$gate getName]_copy$index"
                set inst [odb::dbInst_create $block [clock_master [leaf_gate_cell [llength $group]]] $name]
                foreach pin {CLK ENA SE} {
                    [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set copy_net [odb::dbNet_create $block "[$net getName]_copy$index"]
                $copy_net setSigType CLOCK
                [$inst findITerm GCLK] connect $copy_net
                foreach iterm $group {
                    $iterm disconnect
                    $iterm connect $copy_net
                }
                incr copies
            }
            place_at_centre $inst $group
            incr index
        }
    }
    puts "clock_structure: [llength $gates] leaf gates, $copies copies added for at most $limit registers each"
}

# --------------------------------------------------------------------------
# Leaf buffers
# --------------------------------------------------------------------------
# A leaf gate drove up to 24 registers over routed low-metal wires, and
# run 16's sign-off read up to 335 ps of clock slew at TT behind the gates
# (13,595 of 33,453 clock pins over the 60 ps limit), where the tree
# builder's own leaf buffers met it. Every leaf gate therefore drives
# buffers only, each with a compact group of at most `limit` registers at
# its centre, so that every register behind a gate sees the same gate and
# buffer stage, and the gate itself drives a short, light net. Split by
# count alone, run 18's tree database held 650 clock nets longer than
# 60 um (half perimeter), up to 148 um from a gate to its buffers. On
# global-route parasitics such nets cost far more than the tree stage's
# estimate (116 ps at FF on a 174 um net of the tree builder), and hold
# there fell from -16.3 to -86.8 ps. Both splits therefore also cut groups
# by their span.
proc leaf_buffer_gate_cell {count} {
    if {$count <= 2} {
        return ICGx2_ASAP7_75t_R
    }
    return ICGx3_ASAP7_75t_R
}

proc buffer_leaf_gates {block cell limit} {
    set gates {}
    foreach inst [$block getInsts] {
        if {[is_gate $inst] && ![is_root_gate $inst]} {
            lappend gates $inst
        }
    }
    set buffers 0
    foreach gate $gates {
        set net [[$gate findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set sinks [clock_sinks $net]
        if {[llength $sinks] == 0} {
            continue
        }
        set groups [split_sinks $sinks $limit $::env(LEAF_BUFFER_SPAN_UM)]
        set index 0
        foreach group $groups {
            set name "[$gate getName]_leaf$index"
            set buffer [odb::dbInst_create $block [clock_master $cell] $name]
            # Verilog gives nets and instances one name space, so the net
            # takes a suffix of its own.
            set output [odb::dbNet_create $block "${name}_y"]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $output
            }
            place_at_centre $buffer $group
            incr buffers
            incr index
        }
        $gate swapMaster [clock_master [leaf_buffer_gate_cell [llength $groups]]]
    }
    puts "clock_structure: [llength $gates] leaf gates drive $buffers leaf buffers of at most $limit registers each"
}
