# ==========================================================================
# clock_structure.tcl: clock roots and branch balancing
# ==========================================================================

source flow/clock_leaf.tcl

# --------------------------------------------------------------------------
# Root gates and the ungated branch at the core centre
# --------------------------------------------------------------------------
# The clock port feeds the seven root gates and one buffer beside them, so
# gated and ungated branches leave the centre together. The ungated branch
# carries the port registers, the ready registers and their leaf gates.
proc place_clock_roots {block root_buffer} {
    set core [$block getCoreArea]
    set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set step [expr {2 * [[ord::get_db_tech] getManufacturingGrid]}]

    set clock_net [$block findNet clk]
    set roots {}
    foreach iterm [clock_sinks $clock_net] {
        set inst [$iterm getInst]
        if {[is_gate $inst] && [is_root_gate $inst]} {
            lappend roots $inst
        }
    }

    set buffer [odb::dbInst_create $block [clock_master $root_buffer] clk_ungated_root]
    set ungated [odb::dbNet_create $block clk_ungated]
    $ungated setSigType CLOCK
    foreach iterm [clock_sinks $clock_net] {
        if {[lsearch -exact $roots [$iterm getInst]] < 0} {
            $iterm disconnect
            $iterm connect $ungated
        }
    }
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $ungated

    set offset 0
    foreach inst [concat $roots [list $buffer]] {
        $inst setLocation [expr {$centre_x + $offset}] $centre_y
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [[$inst getMaster] getWidth] + $step}]
    }
    puts "clock_structure: [llength $roots] root gates and the ungated branch at the core centre"

    set nets [list clk_ungated]
    foreach inst $roots {
        lappend nets [[[$inst findITerm GCLK] getNet] getName]
    }
    return $nets
}

# --------------------------------------------------------------------------
# Clones left by the tree builder
# --------------------------------------------------------------------------
proc check_clock_clones {block} {
    foreach inst [$block getInsts] {
        if {[string match clone_* [$inst getName]]} {
            error "clock_structure: the tree builder cloned a clock driver ([$inst getName])"
        }
    }
}

# --------------------------------------------------------------------------
# Clock trunk
# --------------------------------------------------------------------------
# The clock port lies on the south edge and the roots at the core centre.
# Left to the repair of long clock wires, that wire got four buffers after
# balancing, with the roots hung at different points of the chain (run 12:
# root gate clocks 105 to 214 ps). The trunk is built here instead, at even
# steps, and its last buffer drives every root.
proc build_clock_trunk {block root_buffer step_um} {
    set clock_net [$block findNet clk]
    set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sinks [clock_sinks $clock_net]
    lassign [[lindex $sinks 0] getAvgXY] ok root_x root_y
    set distance [expr {abs($root_x - $port_x) + abs($root_y - $port_y)}]
    set stages [expr {max(1, int(ceil(double($distance) / [$block micronsToDbu $step_um])))}]

    foreach iterm $sinks {
        $iterm disconnect
    }
    set driven $clock_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set buffer [odb::dbInst_create $block [clock_master $root_buffer] "clk_trunk_$stage"]
        set output [odb::dbNet_create $block "clk_trunk_${stage}_y"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $driven
        [$buffer findITerm Y] connect $output
        set x [expr {$port_x + ($root_x - $port_x) * $stage / $stages}]
        set y [expr {$port_y + ($root_y - $port_y) * $stage / $stages}]
        $buffer setLocation $x [expr {$y - [[$buffer getMaster] getHeight]}]
        $buffer setPlacementStatus PLACED
        set driven $output
    }
    foreach iterm $sinks {
        $iterm connect $driven
    }
    puts "clock_structure: trunk of $stages buffers over [format %.1f [expr {$distance / double([$block getDbUnitsPerMicron])}]] um"
}

# --------------------------------------------------------------------------
# Branch balancing
# --------------------------------------------------------------------------
# The tree builder does not balance separate root nets against each other,
# nor a root gate's registers against its leaf gates. Each branch below a
# root net is delayed by a chain of buffers until its mean register
# arrival at the slow corner meets the latest branch's.
proc branch_sinks {iterm} {
    set found {}
    set queue [list $iterm]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set sink [lindex $queue $index]
        set inst [$sink getInst]
        set master_name [[$inst getMaster] getName]
        if {![is_gate $inst] && ![string match BUF* $master_name] && ![string match INV* $master_name]} {
            lappend found "[$inst getName]/[[$sink getMTerm] getName]"
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue {*}[clock_sinks [$output getNet]]
            }
        }
    }
    return $found
}

# SRAM clock pins (clk, or rclk and wclk on the register files) count like
# flops, so that a branch is judged by every sink it clocks.
proc branch_arrival {iterm} {
    set total 0.0
    set count 0
    foreach name [branch_sinks $iterm] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} {
            continue
        }
        set total [expr {$total + $arrival}]
        incr count
    }
    if {$count == 0} {
        return ""
    }
    return [expr {$total / $count}]
}

proc delay_branch {block iterm stages cell} {
    set net [$iterm getNet]
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] ok x y
    set name [$inst getName]
    set driven $net
    for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [odb::dbInst_create $block [clock_master $cell] "clkdelay_${name}_$stage"]
        # Verilog gives nets and instances one name space, so the net takes a
        # suffix of its own.
        set output [odb::dbNet_create $block "clkdelay_${name}_${stage}_y"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $driven
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set driven $output
    }
    $iterm disconnect
    $iterm connect $driven
}

proc balance_branches {block root_nets cell stage_delay tolerance} {
    estimate_parasitics -placement
    set branches {}
    foreach name $root_nets {
        set net [$block findNet $name]
        foreach iterm [clock_sinks $net] {
            set arrival [branch_arrival $iterm]
            if {$arrival ne ""} {
                lappend branches [list $iterm $arrival]
            }
        }
    }
    set target 0.0
    foreach branch $branches {
        set target [expr {max($target, [lindex $branch 1])}]
    }
    set added 0
    foreach branch $branches {
        lassign $branch iterm arrival
        set stages [expr {int(($target - $arrival - $tolerance) / $stage_delay + 0.5)}]
        if {$stages > 0} {
            delay_branch $block $iterm $stages $cell
            incr added $stages
        }
    }
    puts [format "clock_structure: %s %d branches, target %.1f ps, %d delay buffers" [clock format [clock seconds] -format %T] [llength $branches] $target $added]
    return $added
}

# --------------------------------------------------------------------------
# Leaf balancing
# --------------------------------------------------------------------------
# Each tree is built with its leaf gates as plain sinks, so registers behind
# a leaf gate and its leaf buffer are clocked later than registers on the
# registers that a root gate's own tree (NAME_regs) clocks directly. On run
# 27's tree the selector's 427 direct registers had a median arrival of
# 490.9 ps at SS and its 7,436 gated ones 586.2 ps, and the worst setup path
# ended at a direct register. Direct registers are therefore delayed to the
# median arrival of the gated registers below the same root: a leaf buffer
# with direct sinks alone is delayed at its input, and direct sinks that
# share a leaf net with gates get a delay chain of their own. ring_clk
# keeps its own tree.
proc sink_arrivals {iterm} {
    set arrivals {}
    foreach name [branch_sinks $iterm] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    return $arrivals
}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc delay_group {block driver_net sinks stages cell name} {
    set x 0
    set y 0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] ok sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    set driven $driver_net
    for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [odb::dbInst_create $block [clock_master $cell] "clkgroup_${name}_$stage"]
        set output [odb::dbNet_create $block "clkgroup_${name}_${stage}_y"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $driven
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set driven $output
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $driven
    }
}

proc balance_leaves {block cell stage_delay tolerance} {
    estimate_parasitics -placement
    set leaves {}
    foreach inst [$block getInsts] {
        if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> tree] && ![string match *ring_clk* $tree]} {
            lappend leaves [list $inst $tree]
        }
    }

    # Every leaf is measured before any is changed, so that timing is
    # updated once.
    set measured {}
    foreach entry $leaves {
        lassign $entry leaf tree
        set direct {}
        set direct_arrivals {}
        set gated 0
        foreach iterm [clock_sinks [[$leaf findITerm Y] getNet]] {
            set arrivals [sink_arrivals $iterm]
            if {[llength $arrivals] == 0} {
                continue
            }
            if {[is_gate [$iterm getInst]]} {
                lappend gated_arrivals($tree) {*}$arrivals
                set gated 1
            } else {
                lappend direct $iterm
                lappend direct_arrivals {*}$arrivals
            }
        }
        if {[llength $direct] > 0} {
            lappend measured [list $leaf $tree $direct [mean $direct_arrivals] $gated]
        }
    }

    set added 0
    set delayed 0
    foreach entry $measured {
        lassign $entry leaf tree direct arrival gated
        set base [regsub {_regs$} $tree ""]
        if {![info exists gated_arrivals($base)]} {
            continue
        }
        set target [median $gated_arrivals($base)]
        set stages [expr {int(($target - $arrival - $tolerance) / $stage_delay + 0.5)}]
        if {$stages <= 0} {
            continue
        }
        if {$gated} {
            delay_group $block [[$leaf findITerm Y] getNet] $direct $stages $cell [$leaf getName]
        } else {
            delay_branch $block [$leaf findITerm A] $stages $cell
        }
        incr delayed
        incr added $stages
    }
    foreach tree [lsort [array names gated_arrivals]] {
        puts [format "clock_structure: tree %s, gated registers' median %.1f ps" $tree [median $gated_arrivals($tree)]]
    }
    puts [format "clock_structure: %s %d of %d leaves with direct registers delayed, %d delay buffers" \
        [clock format [clock seconds] -format %T] $delayed [llength $measured] $added]
    return $added
}

# --------------------------------------------------------------------------
# SRAM clock drivers
# --------------------------------------------------------------------------
# An SRAM clock pin loads 25 fF at the macro's edge, and the tree builder
# takes it as one more macro sink, so the buffer of its group stands at
# the group's centre and drives the pin over the group's span. Run 21's
# tree clocked PMM bank 0 through 68.7 ps of wire at FF behind a leaf
# buffer loaded with 110.7 fF, 134 ps after the flops that write it, and
# hold at its write data stayed at -67.7 ps after repair. Each SRAM clock
# pin gets a buffer of its own beside the pin, outside the halo, and the
# builder sees that buffer's input instead.
proc buffer_sram_clocks {block cell halo_um} {
    set master [clock_master $cell]
    set halo [$block micronsToDbu $halo_um]
    set buffers 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set found 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            incr found
            set name "[$inst getName]_[[$iterm getMTerm] getName]_driver"
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block "${name}_y"]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            $iterm disconnect
            $iterm connect $output
            lassign [$iterm getAvgXY] ok pin_x pin_y
            set box [$inst getBBox]
            if {$pin_x - [$box xMin] <= [$box xMax] - $pin_x} {
                set x [expr {[$box xMin] - $halo - [$master getWidth]}]
            } else {
                set x [expr {[$box xMax] + $halo}]
            }
            set y [expr {$pin_y - [$master getHeight] / 2}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr buffers
        }
        if {$found == 0} {
            error "clock_structure: SRAM [$inst getName] has no connected clock pin"
        }
    }
    puts "clock_structure: $buffers SRAM clock pins driven by a $cell each"
}
