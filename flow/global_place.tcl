# ==========================================================================
# global_place.tcl: routability driven global placement
# ==========================================================================

source flow/open.tcl
open_stage $::env(STAGE_IN)
read_constraints
set_dont_use $::env(DONT_USE_CELLS)

# Synthesis leaves one tie cell for each constant, with a fanout up to 168
# across the die. Each load gets its own tie, placed beside it.
repair_tie_fanout -separation 0 [lindex [get_lib_pins */[lindex $::env(TIELO_CELL) 0]/[lindex $::env(TIELO_CELL) 1]] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */[lindex $::env(TIEHI_CELL) 0]/[lindex $::env(TIEHI_CELL) 1]] 0]

# ABC buffers every net with more than ten loads by a chain of BUFx2,
# built without placement: in run 12 the worst paths crossed four to six
# of them (55 ps each), from the completion's reuse_valid to the intake
# root gate and from the ack's credit_load_flow into the selector. They
# are removed here, and placement's repair builds trees by location.
remove_buffers

set timing_flag [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement -density $::env(PLACE_DENSITY) -routability_driven {*}$timing_flag

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $::env(STAGE_OUT)
