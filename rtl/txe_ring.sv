// ==========================================================================
// txe_ring.sv: register ring slave
// ==========================================================================

module txe_ring
  import txe_pkg::*;
(
  // ------------------------------------------------------------------------
  // Ring side
  // ------------------------------------------------------------------------
  input  logic        ring_clk,
  input  logic [2:0]  ring_reset_stage,
  input  logic [5:0]  ring_node_id,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  // ------------------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------------------
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,
  input  logic        core_in_reset,

  output logic        unit_write [RING_UNITS],
  output logic [15:0] unit_addr  [RING_UNITS],
  output logic [31:0] unit_wdata [RING_UNITS],
  output logic        reg_valid_intake,
  output logic        reg_valid_select,
  output logic        reg_valid_ack,
  output logic        reg_valid_cpl,
  output logic        reg_valid_rtx,
  output logic        reg_valid_desc_out,
  input  logic        reg_done,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata,

  output logic        cfg_enable,
  output logic [2:0]  cfg_mtu,
  output logic [4:0]  cfg_rtx_timeout,
  output logic [15:0] cfg_rtx_prescale,
  input  logic        err_ack_window,
  input  logic        err_ack_malformed,
  input  logic        err_wr_malformed,
  input  logic        err_wr_disabled
);

  logic        ring_in_reset;
  logic        request_toggle;
  logic [15:0] request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        done_toggle;
  logic        response_error;
  logic [31:0] response_data;

  logic        ring_in_reset_sync;
  logic        request_toggle_sync;
  logic        core_in_reset_sync;
  logic        done_toggle_sync;

  // ------------------------------------------------------------------------
  // Crossings
  // ------------------------------------------------------------------------
  txe_sync #(.WIDTH(2)) u_sync_to_core (
    .clk      (clk),
    .async_in ({ring_in_reset, request_toggle}),
    .sync_out ({ring_in_reset_sync, request_toggle_sync})
  );

  txe_sync #(.WIDTH(2)) u_sync_to_ring (
    .clk      (ring_clk),
    .async_in ({core_in_reset, done_toggle}),
    .sync_out ({core_in_reset_sync, done_toggle_sync})
  );

  // ------------------------------------------------------------------------
  // Ring clock side
  // ------------------------------------------------------------------------
  txe_ring_frame u_frame (
    .ring_clk           (ring_clk),
    .ring_reset_stage   (ring_reset_stage),
    .ring_node_id       (ring_node_id),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .ring_in_reset      (ring_in_reset),
    .request_toggle     (request_toggle),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_data       (request_data),
    .core_in_reset_sync (core_in_reset_sync),
    .done_toggle_sync   (done_toggle_sync),
    .core_error         (response_error),
    .core_rdata         (response_data)
  );

  // ------------------------------------------------------------------------
  // Core clock side
  // ------------------------------------------------------------------------
  txe_ring_core u_core (
    .clk                 (clk),
    .rst                 (rst),
    .rst_early           (rst_early),
    .core_in_reset       (core_in_reset),
    .request_toggle_sync (request_toggle_sync),
    .ring_in_reset_sync  (ring_in_reset_sync),
    .request_address     (request_address),
    .request_write       (request_write),
    .request_data        (request_data),
    .done_toggle         (done_toggle),
    .response_error      (response_error),
    .response_data       (response_data),
    .unit_write          (unit_write),
    .unit_addr           (unit_addr),
    .unit_wdata          (unit_wdata),
    .reg_valid_intake    (reg_valid_intake),
    .reg_valid_select    (reg_valid_select),
    .reg_valid_ack       (reg_valid_ack),
    .reg_valid_cpl       (reg_valid_cpl),
    .reg_valid_rtx       (reg_valid_rtx),
    .reg_valid_desc_out  (reg_valid_desc_out),
    .reg_done            (reg_done),
    .reg_error           (reg_error),
    .reg_rdata           (reg_rdata),
    .cfg_enable          (cfg_enable),
    .cfg_mtu             (cfg_mtu),
    .cfg_rtx_timeout     (cfg_rtx_timeout),
    .cfg_rtx_prescale    (cfg_rtx_prescale),
    .err_ack_window      (err_ack_window),
    .err_ack_malformed   (err_ack_malformed),
    .err_wr_malformed    (err_wr_malformed),
    .err_wr_disabled     (err_wr_disabled)
  );

endmodule
