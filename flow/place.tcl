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
# scan_en reaches every scan flop and clock gate. A fanout bound makes
# repair_design build it a buffer tree.
set_max_fanout $::env(MAX_FANOUT) [current_design]
buffer_ports
repair_design

# --------------------------------------------------------------------------
# Setup repair
# --------------------------------------------------------------------------
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(PLACE_TNS_PERCENT)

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
# Every endpoint must be constrained, and every cell on the supply grid.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_text [sta::redirect_string_end]
puts $setup_text
if {[string trim $setup_text] ne ""} {
    error "place: check_setup reports problems"
}
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "place: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            incr floating
        }
    }
}
if {$floating > 0} {
    error "place: $floating supply pins are unconnected"
}

stage_report 3_place
write_db $::env(STAGE_OUT)
write_verilog [file rootname $::env(STAGE_OUT)].v
