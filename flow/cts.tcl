# ==========================================================================
# cts.tcl: root gates, clock tree and post-tree repair
# ==========================================================================

source flow/open.tcl
source flow/report.tcl
open_stage $::env(STAGE_IN)
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

source flow/clock_structure.tcl
source flow/hold_repair.tcl

# --------------------------------------------------------------------------
# Roots and leaf gates
# --------------------------------------------------------------------------
set root_nets [place_clock_roots $block $::env(CLOCK_ROOT_BUFFER)]
build_clock_trunk $block $::env(CLOCK_ROOT_BUFFER) $::env(CLOCK_TRUNK_STEP_UM)
build_leaf_gates $block $::env(LEAF_GATE_FANOUT)
buffer_leaf_gates $block $::env(LEAF_BUFFER_CELL) $::env(LEAF_BUFFER_FANOUT)
buffer_sram_clocks $block $::env(SRAM_CLOCK_BUFFER) $::env(MACRO_HALO_UM)
detailed_placement

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
# The SRAMs stay on the tree, as sinks of their unit's root gate, each
# behind a buffer of its own beside its clock pin (buffer_sram_clocks). Run
# 04 took their clock pins off and hung each on a leaf afterwards, but a
# 25 fF clock pin 40 um from that leaf's buffer was clocked up to 218 ps
# after the flops that write it (hold -160 ps at MT write data).
set_wire_rc -clock -layer M5

# A tree is built below each root gate, the ungated branch and ring_clk,
# and none below the leaf gates. In run 07 the builder's balancing of gate
# insertion delay added 19 buffers (475 ps) to the ungated branch, when the
# branches shared one tree. With a tree for each root net it balances the
# leaf gates' registers against the plain ones inside each tree: run 13
# went from -353.6 ps at placement to -253.9 ps after the tree with it.
set insertion_flag [expr {$::env(CLOCK_GATE_INSERTION) ? "" : "-no_insertion_delay"}]

# The tree builder clones any unfixed driver of a listed net, or gate below
# it, whose sinks lie in clusters far apart, and builds no tree below the
# clone. Run 26 got a copy of the ungated root beside the output descriptor,
# driving its 82 registers directly at 250 ps before the mean arrival.
# Drivers and gates are therefore held FIRM while the tree is built.
set held {}
foreach inst [$block getInsts] {
    if {([is_gate $inst] || [$inst getName] eq "clk_ungated_root") && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
clock_tree_synthesis -clk_nets [concat $root_nets ring_clk] {*}$insertion_flag \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none \
    -macro_clustering_size $::env(CLOCK_MACRO_CLUSTER_SIZE) \
    -macro_clustering_max_diameter $::env(CLOCK_MACRO_CLUSTER_UM) \
    -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_clock_clones $block

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
repair_clock_nets
if {$::env(CLOCK_LEAF_BALANCE)} {
    balance_leaves $block $::env(CLOCK_DELAY_BUFFER) $::env(CLOCK_DELAY_STAGE_PS) $::env(CLOCK_BALANCE_TOLERANCE_PS)
}
for {set round 0} {$round < 2} {incr round} {
    balance_branches $block $root_nets $::env(CLOCK_DELAY_BUFFER) $::env(CLOCK_DELAY_STAGE_PS) \
        $::env(CLOCK_BALANCE_TOLERANCE_PS)
}

# Useful skew, once the branches are balanced: later clocks for the capture
# pins that settings.mk names, whose next stage has slack to give. Hold
# repair below mends the paths into them.
source flow/useful_skew.tcl
apply_useful_skew $block $::env(CLOCK_DELAY_BUFFER) $::env(USEFUL_SKEW)
detailed_placement

# --------------------------------------------------------------------------
# Constraints after the tree
# --------------------------------------------------------------------------
# Port budgets count from the mean register arrival, so the SDC is read
# again once the tree exists.
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Post-tree repair
# --------------------------------------------------------------------------
if {$::env(SETUP_REPAIR)} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PERCENT) \
        -max_passes $::env(REPAIR_MAX_PASSES)
}
if {$::env(HOLD_REPAIR)} {
    repair_hold
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_clock_skew
report_clock_latency
stage_report 4_cts
write_db $::env(STAGE_OUT)
