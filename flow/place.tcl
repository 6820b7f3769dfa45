# ==========================================================================
# place.tcl: port buffers, repair and detailed placement
# ==========================================================================

source flow/open.tcl
source flow/report.tcl
open_stage $::env(STAGE_IN)
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Port buffers and electrical repair
# --------------------------------------------------------------------------
# scan_en reaches every scan flop and clock gate. Left to repair_design,
# its buffering became a chain of about 100 buffers (8.7 ns) in run 15, so
# its tree is built by location first.
source flow/fanout_tree.tcl
build_fanout_tree [ord::get_db_block] scan_en $::env(SCAN_EN_BUFFERS) $::env(MAX_FANOUT)

set_max_fanout $::env(MAX_FANOUT) [current_design]
buffer_ports
repair_design

# --------------------------------------------------------------------------
# Setup repair
# --------------------------------------------------------------------------
if {$::env(SETUP_REPAIR)} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PERCENT) \
        -max_passes $::env(REPAIR_MAX_PASSES)
}

# --------------------------------------------------------------------------
# Legalization
# --------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# --------------------------------------------------------------------------
# CI gates
# --------------------------------------------------------------------------
check_gates

stage_report 3_place
write_db $::env(STAGE_OUT)
write_verilog [file rootname $::env(STAGE_OUT)].v
