# ==========================================================================
# hold_repair.tcl: hold repair with the kit's delay cells
# ==========================================================================

# The settings bar every *xp* cell, and with them the kit's hold buffers
# HB1xp67 to HB4xp67, so hold repair strung plain buffers: run 17's tree
# stage inserted 15,308 of them for 9,549 endpoints, and 104 stood at the
# pins of one PMM bank, where its first global route overflowed. The cells
# that HOLD_DELAY_CELLS names are freed for hold repair alone and barred
# again afterwards, so that no other repair picks them. The repair itself
# chooses one buffer by delay per area among the free ones.
proc repair_hold {} {
    set delay_cells [get_lib_cells -quiet $::env(HOLD_DELAY_CELLS)]
    if {$::env(HOLD_DELAY_CELLS) ne "" && [llength $delay_cells] == 0} {
        error "hold_repair: HOLD_DELAY_CELLS ($::env(HOLD_DELAY_CELLS)) matches no library cell"
    }
    if {[llength $delay_cells] > 0} {
        unset_dont_use $delay_cells
    }
    set before [llength [get_cells -quiet -hierarchical *]]
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
    set after [llength [get_cells -quiet -hierarchical *]]
    if {[llength $delay_cells] > 0} {
        set_dont_use $delay_cells
    }
    puts [format "hold_repair: %d cells added, worst hold %.1f ps" [expr {$after - $before}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
