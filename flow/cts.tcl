# ==========================================================================
# cts.tcl: root gates, clock tree and post-tree repair
# ==========================================================================

source flow/open.tcl
source flow/report.tcl
open_stage $::env(STAGE_IN)
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Root clock gates at the core centre
# --------------------------------------------------------------------------
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set root_gates {}
foreach inst [$block getInsts] {
    if {[string match "ICG*" [[$inst getMaster] getName]] && [string match "*u_root_gate_*" [$inst getName]]} {
        lappend root_gates $inst
    }
}
set offset 0
foreach gate $root_gates {
    $gate setLocation [expr {$centre_x + $offset}] $centre_y
    $gate setPlacementStatus PLACED
    set offset [expr {$offset + [[$gate getMaster] getWidth] + 2 * [[ord::get_db_tech] getManufacturingGrid]}]
}
puts "cts: [llength $root_gates] root clock gates moved to the core centre"
detailed_placement

# --------------------------------------------------------------------------
# SRAM clock pins off the tree
# --------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off here and hung
# on the nearest leaf of their own register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend sram_clock_pins [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
set_wire_rc -clock -layer M5
# Levels are balanced across the leaf clock gates, so gated and free
# registers of one root gate see the same depth.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -balance_levels \
    -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Register leaves of the tree below each SRAM's former clock net: nets that
# clock flops directly. In run 04 any leaf could be taken, and an MT SRAM
# hung on a far leaf of the clock gates' tree was clocked 218 ps after the
# flops that write it.
proc register_leaves {net} {
    set leaves {}
    set buffers 0
    set flops 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match "clkbuf*" [$inst getName]] || [string match "clkload*" [$inst getName]]
            || [string match "delaybuf*" [$inst getName]]} {
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend leaves {*}[register_leaves [$output getNet]]
                incr buffers
            }
        } elseif {[string match "SDF*" $master] || [string match "DFF*" $master]} {
            incr flops
        }
    }
    if {$flops > 0} {
        lappend leaves $net
    }
    return $leaves
}

foreach entry $sram_clock_pins {
    lassign $entry iterm net
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set pin_x [$box xMin]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set best NULL
    set best_distance 1e18
    foreach leaf [register_leaves $net] {
        set source NULL
        foreach candidate [$leaf getITerms] {
            if {[$candidate isOutputSignal]} { set source $candidate }
        }
        if {$source eq "NULL"} continue
        lassign [$source getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "cts: no register leaf below [$net getName] for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    puts [format "cts: %s clock on %s, %.1f um from its driver" [[$iterm getInst] getName] [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins hung on register tree leaves"

# --------------------------------------------------------------------------
# Constraints after the tree
# --------------------------------------------------------------------------
# Port budgets count from the mean register arrival, so the SDC is read
# again once the tree exists.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# --------------------------------------------------------------------------
# Post-tree repair
# --------------------------------------------------------------------------
repair_clock_nets
if {$::env(SETUP_REPAIR)} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
}
if {$::env(HOLD_REPAIR)} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_clock_skew
report_clock_latency
stage_report 4_cts
write_db $::env(STAGE_OUT)
