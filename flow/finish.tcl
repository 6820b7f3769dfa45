# ==========================================================================
# finish.tcl: fill, final views and extracted timing
# ==========================================================================

source flow/open.tcl
source flow/report.tcl
open_stage $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
global_connect
check_placement -verbose

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------
set stem [file rootname $::env(STAGE_OUT)]
write_db $::env(STAGE_OUT)
write_def $stem.def
write_verilog $stem.v

# --------------------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stem.spef

# Each corner reads the extraction itself: one read leaves the fast corner's
# hold a few picoseconds off sign-off's.
read_spef -corner slow $stem.spef
read_spef -corner fast $stem.spef
stage_report 6_final
