# ==========================================================================
# lundy_txe_shift.sdc: scan shift mode constraints
# ==========================================================================

set constraints_dir [file dirname [file normalize [info script]]]

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# --------------------------------------------------------------------------
# Test controls
# --------------------------------------------------------------------------
# Shift mode: every scan flop takes SI and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/lundy_txe_common.sdc
source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# --------------------------------------------------------------------------
# clk: scan chains 0 to 14 and the core interfaces
# --------------------------------------------------------------------------
set core_inputs  [get_ports {rst_n scan_en wr_valid wr_data[*] cpl_ready desc_ready ack_valid ack_data[*]
                             scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                             scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                             scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {wr_ready cpl_valid cpl_data[*] desc_valid desc_data[*] ack_ready
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                             scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                             scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_clock -max 4000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# --------------------------------------------------------------------------
# ring_clk: scan chain 15 and the register ring
# --------------------------------------------------------------------------
set ring_inputs  [get_ports {ring_rst_n ring_in_valid ring_in_data[*] ring_node_id[*] scan_in[15]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[15]}]
set_input_delay  {*}$ring_clock -max 4000 $ring_inputs
set_input_delay  {*}$ring_clock -min 0    $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# --------------------------------------------------------------------------
# clk and ring_clk crossing
# --------------------------------------------------------------------------
source $constraints_dir/lundy_txe_crossing.sdc
