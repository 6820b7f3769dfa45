# ==========================================================================
# extract.tcl: parasitics of a routed database
# ==========================================================================

source flow/open.tcl
open_stage $::env(STAGE_IN)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUT)
