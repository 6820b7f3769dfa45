# ==========================================================================
# views.tcl: hand-off LEF, Liberty and SDC of the block
# ==========================================================================

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
set_thread_count $::env(THREADS)

# One corner a session: with both loaded, the fast view takes the slow
# clock-to-output and hides hold at the top.
set corner $::env(VIEW_CORNER)
if {$corner eq "slow"} {
    set libraries $::env(SLOW_LIB_FILES)
} else {
    set libraries $::env(FAST_LIB_FILES)
}
foreach lib $libraries {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
source $::env(SETRC_TCL)

set stem [file rootname $::env(STAGE_IN)]
read_spef $stem.spef

# --------------------------------------------------------------------------
# Functional constraints after the tree
# --------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc constraints/lundy_txe_func.sdc

# The integrating level applies its own drivers. Kept here, the clock
# port's driving cell would count into every arc of the model.
set_input_transition 0 [all_inputs]

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------
set views $::env(VIEW_DIR)
file mkdir $views
write_timing_model -library_name lundy_txe_$corner $views/lundy_txe_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/lundy_txe.lef
    write_sdc -no_timestamp $views/lundy_txe_func.sdc
}
