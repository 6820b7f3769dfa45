# ==========================================================================
# ci_legalize.tcl: legal placement of the stitched database for CI
# ==========================================================================

source flow/open.tcl
open_stage $::env(STAGE_IN)
read_constraints

# Legalization only: repair takes longer than CI's budget, so CI judges the
# floorplan, keep-outs, chains and constraints on the globally placed cells.
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

check_gates

write_db $::env(STAGE_OUT)
