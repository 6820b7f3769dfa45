# ==========================================================================
# lundy_txe_func.sdc: functional mode constraints
# ==========================================================================

set constraints_dir [file dirname [file normalize [info script]]]

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
create_clock -name clk      -period 1111  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# --------------------------------------------------------------------------
# Test controls
# --------------------------------------------------------------------------
# The flow leaves scan_en free (flow_scan_free) so that shift paths are
# repaired for hold together with the functional ones.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    # Functional mode: scan shift and every clock gate's test enable are off.
    set_case_analysis 0 [get_ports scan_en]
}

source $constraints_dir/lundy_txe_common.sdc
source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# --------------------------------------------------------------------------
# clk: work requests (west)
# --------------------------------------------------------------------------
set wr_inputs  [get_ports {wr_valid wr_data[*]}]
set wr_outputs [get_ports wr_ready]
set_input_delay  {*}$core_clock -max 400 $wr_inputs
set_input_delay  {*}$core_clock -min 0   $wr_inputs
set_output_delay {*}$core_clock -max 400 $wr_outputs
set_output_delay {*}$core_clock -min 0   $wr_outputs

# --------------------------------------------------------------------------
# clk: completions (west)
# --------------------------------------------------------------------------
set cpl_inputs  [get_ports cpl_ready]
set cpl_outputs [get_ports {cpl_valid cpl_data[*]}]
set_input_delay  {*}$core_clock -max 500 $cpl_inputs
set_input_delay  {*}$core_clock -min 0   $cpl_inputs
set_output_delay {*}$core_clock -max 500 $cpl_outputs
set_output_delay {*}$core_clock -min 0   $cpl_outputs

# --------------------------------------------------------------------------
# clk: descriptors (east)
# --------------------------------------------------------------------------
set desc_inputs  [get_ports desc_ready]
set desc_outputs [get_ports {desc_valid desc_data[*]}]
set_input_delay  {*}$core_clock -max 450 $desc_inputs
set_input_delay  {*}$core_clock -min 0   $desc_inputs
set_output_delay {*}$core_clock -max 450 $desc_outputs
set_output_delay {*}$core_clock -min 0   $desc_outputs

# --------------------------------------------------------------------------
# clk: acks (north)
# --------------------------------------------------------------------------
set ack_inputs  [get_ports {ack_valid ack_data[*]}]
set ack_outputs [get_ports ack_ready]
set_input_delay  {*}$core_clock -max 600 $ack_inputs
set_input_delay  {*}$core_clock -min 0   $ack_inputs
set_output_delay {*}$core_clock -max 600 $ack_outputs
set_output_delay {*}$core_clock -min 0   $ack_outputs

# --------------------------------------------------------------------------
# clk: reset and test ports (south)
# --------------------------------------------------------------------------
set core_test_inputs  [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
                                  scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                                  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_clock -max 500 $core_test_inputs
set_input_delay  {*}$core_clock -min 0   $core_test_inputs
set_output_delay {*}$core_clock -max 500 $core_test_outputs
set_output_delay {*}$core_clock -min 0   $core_test_outputs

# --------------------------------------------------------------------------
# ring_clk: register ring (south)
# --------------------------------------------------------------------------
set ring_inputs  [get_ports {ring_rst_n ring_in_valid ring_in_data[*] ring_node_id[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_clock -max 4000 $ring_inputs
set_input_delay  {*}$ring_clock -min 0    $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# The last chain runs on ring_clk.
set ring_test_inputs  [get_ports {scan_in[15]}]
set ring_test_outputs [get_ports {scan_out[15]}]
set_input_delay  {*}$ring_clock -max 500 $ring_test_inputs
set_input_delay  {*}$ring_clock -min 0   $ring_test_inputs
set_output_delay {*}$ring_clock -max 500 $ring_test_outputs
set_output_delay {*}$ring_clock -min 0   $ring_test_outputs

# --------------------------------------------------------------------------
# clk and ring_clk crossing
# --------------------------------------------------------------------------
source $constraints_dir/lundy_txe_crossing.sdc
