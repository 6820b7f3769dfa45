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
# SRAM clock pins
# --------------------------------------------------------------------------
# The SRAMs stay on the tree, as sinks of the root gates' gate-level tree.
# Run 04 took their clock pins off and hung each on a leaf afterwards, but
# a 25 fF clock pin 40 um from that leaf's buffer was clocked up to 218 ps
# after the flops that write it (hold -160 ps at MT write data). On the gate-level tree an SRAM is clocked about one leaf gate
# ahead of its flops, which costs setup into the SRAM and no hold.

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
set_wire_rc -clock -layer M5

# The tree's wires take default spacing. In run 04 every leaf clock gate
# had its own tree of up to three BUFx12, 5,400 buffers in all, and their
# double-spaced wires piled up where the gates cluster, so that global
# routing stopped (GRT-0228). Levels are balanced across the leaf gates.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -balance_levels -apply_ndr none \
    -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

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
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PERCENT) \
        -max_passes $::env(REPAIR_MAX_PASSES)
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
