// ==========================================================================
// lundy_txe.sv: reliable-datagram send engine top
// ==========================================================================

module lundy_txe #(
  parameter int RETIRE_WIDTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [127:0] wr_data,

  input  logic         ack_valid,
  output logic         ack_ready,
  input  logic [95:0]  ack_data,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [127:0] desc_data,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,
  input  logic [5:0]   ring_node_id,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ========================================================================
  // Resets and init
  // ========================================================================
  localparam int CORE_RESET_STAGES = 4;
  localparam int RING_RESET_STAGES = 3;

  logic [CORE_RESET_STAGES-1:0] core_reset_stage;
  logic [RING_RESET_STAGES-1:0] ring_reset_stage;
  logic                         rst_early;
  logic                         rst;
  logic                         rst_next;
  logic                         init_valid;
  logic [6:0]                   init_addr;
  logic                         core_ready;
  logic                         core_in_reset;

  txe_reset #(.STAGES(CORE_RESET_STAGES)) u_core_reset (
    .clk         (clk),
    .reset_n     (rst_n),
    .reset_stage (core_reset_stage)
  );

  txe_reset #(.STAGES(RING_RESET_STAGES)) u_ring_reset (
    .clk         (ring_clk),
    .reset_n     (ring_rst_n),
    .reset_stage (ring_reset_stage)
  );

  // rst_early rises with the port register and falls with the last stage,
  // so the ready and valid registers are held low through the whole pulse.
  assign rst_early = |core_reset_stage;
  assign rst       = core_reset_stage[CORE_RESET_STAGES-1];
  assign rst_next  = core_reset_stage[CORE_RESET_STAGES-2];

  // Every gated unit takes its own copy of the last stage, so that each tree
  // starts near its unit. The copies are equal flops, so each block is marked
  // keep to stop synthesis from merging them into the last stage.
  logic intake_rst;
  logic tags_rst;
  logic cpl_rst;
  logic select_rst;
  logic ack_rst;
  logic rtx_rst;
  logic desc_out_rst;

  (* keep *) always_ff @(posedge clk) begin
    intake_rst <= rst_next;
  end

  (* keep *) always_ff @(posedge clk) begin
    tags_rst <= rst_next;
  end

  (* keep *) always_ff @(posedge clk) begin
    cpl_rst <= rst_next;
  end

  (* keep *) always_ff @(posedge clk) begin
    select_rst <= rst_next;
  end

  (* keep *) always_ff @(posedge clk) begin
    ack_rst <= rst_next;
  end

  (* keep *) always_ff @(posedge clk) begin
    rtx_rst <= rst_next;
  end

  (* keep *) always_ff @(posedge clk) begin
    desc_out_rst <= rst_next;
  end

  txe_init u_init (
    .clk             (clk),
    .rst_early       (rst_early),
    .init_valid      (init_valid),
    .init_addr       (init_addr),
    .core_ready      (core_ready),
    .core_in_reset   (core_in_reset)
  );

  // The chains are stitched after synthesis.
  assign scan_out = '0;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;

  // ========================================================================
  // Register ring slave
  // ========================================================================
  logic        unit_write [txe_pkg::RING_UNITS];
  logic [15:0] unit_addr  [txe_pkg::RING_UNITS];
  logic [31:0] unit_wdata [txe_pkg::RING_UNITS];
  logic        reg_done;
  logic        reg_error;
  logic [31:0] reg_rdata;

  logic        cfg_enable;
  logic [2:0]  cfg_mtu;
  logic [4:0]  cfg_rtx_timeout;
  logic [15:0] cfg_rtx_prescale;
  logic        err_ack_window;
  logic        err_ack_malformed;
  logic        err_wr_malformed;
  logic        err_wr_disabled;

  logic        intake_reg_valid;
  logic        select_reg_valid;
  logic        ack_reg_valid;
  logic        cpl_reg_valid;
  logic        rtx_reg_valid;
  logic        desc_out_reg_valid;

  logic        intake_reg_done;
  logic        select_reg_done;
  logic        ack_reg_done;
  logic        cpl_reg_done;
  logic        rtx_reg_done;
  logic        desc_out_reg_done;

  logic        intake_reg_error;
  logic        select_reg_error;
  logic        ack_reg_error;
  logic        cpl_reg_error;
  logic        rtx_reg_error;
  logic        desc_out_reg_error;

  logic [31:0] intake_reg_rdata;
  logic [31:0] select_reg_rdata;
  logic [31:0] ack_reg_rdata;
  logic [31:0] cpl_reg_rdata;
  logic [31:0] rtx_reg_rdata;
  logic [31:0] desc_out_reg_rdata;

  // Only the addressed unit answers, and the others hold 0.
  assign reg_done  = intake_reg_done | select_reg_done | ack_reg_done | cpl_reg_done | rtx_reg_done | desc_out_reg_done;
  assign reg_error = intake_reg_error | select_reg_error | ack_reg_error | cpl_reg_error | rtx_reg_error | desc_out_reg_error;
  assign reg_rdata = intake_reg_rdata | select_reg_rdata | ack_reg_rdata | cpl_reg_rdata | rtx_reg_rdata | desc_out_reg_rdata;

  txe_ring u_ring (
    .ring_clk           (ring_clk),
    .ring_reset_stage   (ring_reset_stage),
    .ring_node_id       (ring_node_id),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .clk                (clk),
    .rst                (rst),
    .rst_early          (rst_early),
    .core_in_reset      (core_in_reset),
    .unit_write         (unit_write),
    .unit_addr          (unit_addr),
    .unit_wdata         (unit_wdata),
    .reg_valid_intake   (intake_reg_valid),
    .reg_valid_select   (select_reg_valid),
    .reg_valid_ack      (ack_reg_valid),
    .reg_valid_cpl      (cpl_reg_valid),
    .reg_valid_rtx      (rtx_reg_valid),
    .reg_valid_desc_out (desc_out_reg_valid),
    .reg_done           (reg_done),
    .reg_error          (reg_error),
    .reg_rdata          (reg_rdata),
    .cfg_enable         (cfg_enable),
    .cfg_mtu            (cfg_mtu),
    .cfg_rtx_timeout    (cfg_rtx_timeout),
    .cfg_rtx_prescale   (cfg_rtx_prescale),
    .err_ack_window     (err_ack_window),
    .err_ack_malformed  (err_ack_malformed),
    .err_wr_malformed   (err_wr_malformed),
    .err_wr_disabled    (err_wr_disabled)
  );

  // ========================================================================
  // Root clock gates
  // ========================================================================
  logic intake_wake;
  logic tags_wake;
  logic cpl_wake;
  logic select_wake;
  logic ack_wake;
  logic rtx_wake;
  logic desc_out_wake;

  logic intake_gclk;
  logic tags_gclk;
  logic cpl_gclk;
  logic select_gclk;
  logic ack_gclk;
  logic rtx_gclk;
  logic desc_out_gclk;

  txe_clock_gate u_root_gate_intake (
    .clk         (clk),
    .enable      (intake_wake | intake_reg_valid),
    .test_enable (scan_en),
    .gated_clk   (intake_gclk)
  );

  txe_clock_gate u_root_gate_tags (
    .clk         (clk),
    .enable      (tags_wake),
    .test_enable (scan_en),
    .gated_clk   (tags_gclk)
  );

  txe_clock_gate u_root_gate_cpl (
    .clk         (clk),
    .enable      (cpl_wake | cpl_reg_valid),
    .test_enable (scan_en),
    .gated_clk   (cpl_gclk)
  );

  txe_clock_gate u_root_gate_select (
    .clk         (clk),
    .enable      (select_wake | select_reg_valid),
    .test_enable (scan_en),
    .gated_clk   (select_gclk)
  );

  txe_clock_gate u_root_gate_ack (
    .clk         (clk),
    .enable      (ack_wake | ack_reg_valid),
    .test_enable (scan_en),
    .gated_clk   (ack_gclk)
  );

  txe_clock_gate u_root_gate_rtx (
    .clk         (clk),
    .enable      (rtx_wake | rtx_reg_valid),
    .test_enable (scan_en),
    .gated_clk   (rtx_gclk)
  );

  txe_clock_gate u_root_gate_desc_out (
    .clk         (clk),
    .enable      (desc_out_wake | desc_out_reg_valid),
    .test_enable (scan_en),
    .gated_clk   (desc_out_gclk)
  );

  // ========================================================================
  // Message side
  // ========================================================================
  // Queue pick and result
  logic         pick_valid;
  logic [6:0]   pick_queue;
  logic [5:0]   pick_peer;
  logic [63:0]  pick_peer_hot;
  logic [9:0]   pick_tag;
  logic [4:0]   pick_slot;
  logic         pick_chunk_last;
  logic [11:0]  pick_index;
  logic         pick_last;
  logic [15:0]  pick_cookie;
  logic [2:0]   pick_mtu;
  logic         pick_result_valid;
  logic         pick_result_grant;
  logic [6:0]   pick_result_queue;
  logic [127:0] peer_room;

  // Tag allocation and free
  logic [1:0]   tag_ready;
  logic [9:0]   tag_next0;
  logic [9:0]   tag_next1;
  logic [1:0]   tag_take;
  logic         tag_demand;
  logic         free_valid;
  logic [9:0]   free_tag;

  // MT requests and chunk events
  logic         mt_valid;
  logic [1:0]   mt_op;
  logic [9:0]   mt_tag;
  logic [63:0]  mt_wdata;
  logic         mt_ready;
  logic         mt_rvalid;
  logic [63:0]  mt_rdata;
  logic         zero_done_valid;
  logic [9:0]   zero_done_tag;
  logic         reuse_valid;
  logic [6:0]   reuse_queue;
  logic         cancel_valid;
  logic [6:0]   cancel_queue;
  logic [9:0]   cancel_tag;
  logic [127:0] event_queue_hit;
  logic         unpark_valid;
  logic [6:0]   unpark_queue;

  // Retire events
  logic [RETIRE_WIDTH-1:0]    retire_valid;
  logic                       retire_any;
  logic [10*RETIRE_WIDTH-1:0] retire_tag;
  logic [RETIRE_WIDTH-1:0]    retire_single;
  logic                       retire_ready;

  // Chunk read for retransmission
  logic         chunk_read_valid;
  logic [9:0]   chunk_read_tag;
  logic         chunk_read_ready;
  logic         chunk_valid;
  logic [6:0]   chunk_queue;
  logic [15:0]  chunk_cookie;
  logic [6:0]   chunk_number;
  logic         chunk_last;
  logic [2:0]   chunk_mtu;

  txe_intake u_intake (
    .clk               (clk),
    .gclk              (intake_gclk),
    .rst               (intake_rst),
    .rst_next          (rst_next),
    .rst_early         (rst_early),
    .scan_en           (scan_en),
    .wake              (intake_wake),
    .reg_valid         (intake_reg_valid),
    .reg_write         (unit_write[txe_pkg::RING_UNIT_INTAKE]),
    .reg_addr          (unit_addr[txe_pkg::RING_UNIT_INTAKE]),
    .reg_wdata         (unit_wdata[txe_pkg::RING_UNIT_INTAKE]),
    .reg_done          (intake_reg_done),
    .reg_error         (intake_reg_error),
    .reg_rdata         (intake_reg_rdata),
    .init_valid        (init_valid),
    .init_addr         (init_addr),
    .core_ready        (core_ready),
    .cfg_enable        (cfg_enable),
    .cfg_mtu           (cfg_mtu),
    .err_wr_malformed  (err_wr_malformed),
    .err_wr_disabled   (err_wr_disabled),
    .wr_valid          (wr_valid),
    .wr_ready          (wr_ready),
    .wr_data           (wr_data),
    .pick_valid        (pick_valid),
    .pick_queue        (pick_queue),
    .pick_peer         (pick_peer),
    .pick_peer_hot     (pick_peer_hot),
    .pick_tag          (pick_tag),
    .pick_slot         (pick_slot),
    .pick_chunk_last   (pick_chunk_last),
    .pick_index        (pick_index),
    .pick_last         (pick_last),
    .pick_cookie       (pick_cookie),
    .pick_mtu          (pick_mtu),
    .pick_result_valid (pick_result_valid),
    .pick_result_grant (pick_result_grant),
    .pick_result_queue (pick_result_queue),
    .peer_room         (peer_room),
    .tag_ready         (tag_ready),
    .tag_next0         (tag_next0),
    .tag_next1         (tag_next1),
    .tag_take          (tag_take),
    .tag_demand        (tag_demand),
    .mt_valid          (mt_valid),
    .mt_op             (mt_op),
    .mt_tag            (mt_tag),
    .mt_wdata          (mt_wdata),
    .mt_ready          (mt_ready),
    .mt_rvalid         (mt_rvalid),
    .mt_rdata          (mt_rdata),
    .zero_done_valid   (zero_done_valid),
    .zero_done_tag     (zero_done_tag),
    .reuse_valid       (reuse_valid),
    .reuse_queue       (reuse_queue),
    .cancel_valid      (cancel_valid),
    .cancel_queue      (cancel_queue),
    .cancel_tag        (cancel_tag),
    .event_queue_hit   (event_queue_hit),
    .unpark_valid      (unpark_valid),
    .unpark_queue      (unpark_queue)
  );

  txe_tags u_tags (
    .clk        (clk),
    .gclk       (tags_gclk),
    .rst        (tags_rst),
    .rst_next   (rst_next),
    .rst_early  (rst_early),
    .scan_en    (scan_en),
    .wake       (tags_wake),
    .tag_ready  (tag_ready),
    .tag_next0  (tag_next0),
    .tag_next1  (tag_next1),
    .tag_take   (tag_take),
    .tag_demand (tag_demand),
    .free_valid (free_valid),
    .free_tag   (free_tag)
  );

  txe_cpl #(.RETIRE_WIDTH(RETIRE_WIDTH)) u_cpl (
    .clk              (clk),
    .gclk             (cpl_gclk),
    .rst              (cpl_rst),
    .rst_next         (rst_next),
    .rst_early        (rst_early),
    .scan_en          (scan_en),
    .wake             (cpl_wake),
    .reg_valid        (cpl_reg_valid),
    .reg_write        (unit_write[txe_pkg::RING_UNIT_CPL]),
    .reg_addr         (unit_addr[txe_pkg::RING_UNIT_CPL]),
    .reg_wdata        (unit_wdata[txe_pkg::RING_UNIT_CPL]),
    .reg_done         (cpl_reg_done),
    .reg_error        (cpl_reg_error),
    .reg_rdata        (cpl_reg_rdata),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_data         (cpl_data),
    .retire_valid     (retire_valid),
    .retire_any       (retire_any),
    .retire_tag       (retire_tag),
    .retire_single    (retire_single),
    .retire_ready     (retire_ready),
    .chunk_read_valid (chunk_read_valid),
    .chunk_read_tag   (chunk_read_tag),
    .chunk_read_ready (chunk_read_ready),
    .chunk_valid      (chunk_valid),
    .chunk_queue      (chunk_queue),
    .chunk_cookie     (chunk_cookie),
    .chunk_number     (chunk_number),
    .chunk_last       (chunk_last),
    .chunk_mtu        (chunk_mtu),
    .mt_valid         (mt_valid),
    .mt_op            (mt_op),
    .mt_tag           (mt_tag),
    .mt_wdata         (mt_wdata),
    .mt_ready         (mt_ready),
    .mt_rvalid        (mt_rvalid),
    .mt_rdata         (mt_rdata),
    .zero_done_valid  (zero_done_valid),
    .zero_done_tag    (zero_done_tag),
    .reuse_valid      (reuse_valid),
    .reuse_queue      (reuse_queue),
    .cancel_valid     (cancel_valid),
    .cancel_queue     (cancel_queue),
    .cancel_tag       (cancel_tag),
    .event_queue_hit  (event_queue_hit),
    .unpark_valid     (unpark_valid),
    .unpark_queue     (unpark_queue),
    .free_valid       (free_valid),
    .free_tag         (free_tag)
  );

  // ========================================================================
  // Flow side
  // ========================================================================
  // Span read, busy flows and credit updates
  logic [7:0]    span_read_flow;
  logic [5:0]    span_read_count;
  logic [255:0]  flow_busy;
  logic          busy_any;
  logic          span_dec_valid;
  logic          span_dec_wake;
  logic [7:0]    span_dec_flow;
  logic [7:0]    span_dec_next_flow;
  logic [5:0]    span_dec_count;
  logic          credit_load_valid;
  logic [7:0]    credit_load_flow;
  logic [5:0]    credit_load_value;
  logic          credit_stall;

  // PMM slot writes and reads
  logic          slot_write_valid;
  logic [7:0]    slot_write_flow;
  logic [4:0]    slot_write_psn;
  logic          slot_write_full;
  logic [15:0]   slot_write_value;
  logic          slot_write_stop;
  logic          rtx_slot_read_valid;
  logic [7:0]    rtx_slot_read_flow;
  logic [4:0]    rtx_slot_read_psn;
  logic          rtx_slot_read_ready;
  logic          rtx_slot_valid;
  logic [15:0]   rtx_slot_data;

  // Timers and expiry probe
  logic          timer_arm_valid;
  logic [7:0]    timer_arm_flow;
  logic          timer_rearm_valid;
  logic [7:0]    timer_rearm_flow;
  logic [5:0]    timer_now;
  logic          probe_valid;
  logic [7:0]    probe_flow;
  logic          probe_ready;
  logic          ack_waiting;
  logic          issue_blocked;
  logic          probe_hold;
  logic          probe_live;
  logic          probe_done;
  logic          probe_confirmed;
  logic [23:0]   probe_oldest;
  logic [5:0]    probe_span;
  logic [31:0]   probe_map;
  logic          flow_update_valid;
  logic [7:0]    flow_update_flow;
  logic [23:0]   flow_update_oldest;
  logic [31:0]   flow_update_map;

  // Descriptor sources
  logic          new_desc_valid;
  logic [127:0]  new_desc_data;
  logic          new_desc_stop;
  logic          rtx_desc_valid;
  logic [127:0]  rtx_desc_data;
  logic          rtx_desc_ready;

  txe_select u_select (
    .clk                 (clk),
    .gclk                (select_gclk),
    .ack_gclk            (ack_gclk),
    .rst                 (select_rst),
    .rst_next            (rst_next),
    .rst_early           (rst_early),
    .scan_en             (scan_en),
    .wake                (select_wake),
    .reg_valid           (select_reg_valid),
    .reg_write           (unit_write[txe_pkg::RING_UNIT_SELECT]),
    .reg_addr            (unit_addr[txe_pkg::RING_UNIT_SELECT]),
    .reg_wdata           (unit_wdata[txe_pkg::RING_UNIT_SELECT]),
    .reg_done            (select_reg_done),
    .reg_error           (select_reg_error),
    .reg_rdata           (select_reg_rdata),
    .init_valid          (init_valid),
    .init_addr           (init_addr),
    .cfg_enable          (cfg_enable),
    .pick_valid          (pick_valid),
    .pick_queue          (pick_queue),
    .pick_peer           (pick_peer),
    .pick_peer_hot       (pick_peer_hot),
    .pick_tag            (pick_tag),
    .pick_slot           (pick_slot),
    .pick_chunk_last     (pick_chunk_last),
    .pick_index          (pick_index),
    .pick_last           (pick_last),
    .pick_cookie         (pick_cookie),
    .pick_mtu            (pick_mtu),
    .pick_result_valid   (pick_result_valid),
    .pick_result_grant   (pick_result_grant),
    .pick_result_queue   (pick_result_queue),
    .peer_room           (peer_room),
    .span_dec_valid      (span_dec_valid),
    .span_dec_wake       (span_dec_wake),
    .span_dec_flow       (span_dec_flow),
    .span_dec_next_flow  (span_dec_next_flow),
    .span_dec_count      (span_dec_count),
    .credit_load_valid   (credit_load_valid),
    .credit_load_flow    (credit_load_flow),
    .credit_load_value   (credit_load_value),
    .credit_stall        (credit_stall),
    .span_read_flow      (span_read_flow),
    .span_read_count     (span_read_count),
    .flow_busy           (flow_busy),
    .busy_any            (busy_any),
    .timer_arm_valid     (timer_arm_valid),
    .timer_arm_flow      (timer_arm_flow),
    .slot_write_valid    (slot_write_valid),
    .slot_write_flow     (slot_write_flow),
    .slot_write_psn      (slot_write_psn),
    .slot_write_full     (slot_write_full),
    .slot_write_value    (slot_write_value),
    .slot_write_stop     (slot_write_stop),
    .new_desc_valid      (new_desc_valid),
    .new_desc_data       (new_desc_data),
    .new_desc_stop       (new_desc_stop)
  );

  txe_ack #(.RETIRE_WIDTH(RETIRE_WIDTH)) u_ack (
    .clk                 (clk),
    .gclk                (ack_gclk),
    .rst                 (ack_rst),
    .rst_next            (rst_next),
    .rst_early           (rst_early),
    .scan_en             (scan_en),
    .wake                (ack_wake),
    .reg_valid           (ack_reg_valid),
    .reg_write           (unit_write[txe_pkg::RING_UNIT_ACK]),
    .reg_addr            (unit_addr[txe_pkg::RING_UNIT_ACK]),
    .reg_wdata           (unit_wdata[txe_pkg::RING_UNIT_ACK]),
    .reg_done            (ack_reg_done),
    .reg_error           (ack_reg_error),
    .reg_rdata           (ack_reg_rdata),
    .init_valid          (init_valid),
    .init_addr           (init_addr),
    .core_ready          (core_ready),
    .err_ack_window      (err_ack_window),
    .err_ack_malformed   (err_ack_malformed),
    .ack_valid           (ack_valid),
    .ack_ready           (ack_ready),
    .ack_data            (ack_data),
    .span_read_flow      (span_read_flow),
    .span_read_count     (span_read_count),
    .span_dec_valid      (span_dec_valid),
    .span_dec_wake       (span_dec_wake),
    .span_dec_flow       (span_dec_flow),
    .span_dec_next_flow  (span_dec_next_flow),
    .span_dec_count      (span_dec_count),
    .credit_load_valid   (credit_load_valid),
    .credit_load_flow    (credit_load_flow),
    .credit_load_value   (credit_load_value),
    .credit_stall        (credit_stall),
    .slot_write_valid    (slot_write_valid),
    .slot_write_flow     (slot_write_flow),
    .slot_write_psn      (slot_write_psn),
    .slot_write_full     (slot_write_full),
    .slot_write_value    (slot_write_value),
    .slot_write_stop     (slot_write_stop),
    .timer_now           (timer_now),
    .timer_rearm_valid   (timer_rearm_valid),
    .timer_rearm_flow    (timer_rearm_flow),
    .probe_valid         (probe_valid),
    .probe_flow          (probe_flow),
    .probe_ready         (probe_ready),
    .ack_waiting         (ack_waiting),
    .issue_blocked       (issue_blocked),
    .probe_hold          (probe_hold),
    .probe_live          (probe_live),
    .probe_done          (probe_done),
    .probe_confirmed     (probe_confirmed),
    .probe_oldest        (probe_oldest),
    .probe_span          (probe_span),
    .probe_map           (probe_map),
    .flow_update_valid   (flow_update_valid),
    .flow_update_flow    (flow_update_flow),
    .flow_update_oldest  (flow_update_oldest),
    .flow_update_map     (flow_update_map),
    .rtx_slot_read_valid (rtx_slot_read_valid),
    .rtx_slot_read_flow  (rtx_slot_read_flow),
    .rtx_slot_read_psn   (rtx_slot_read_psn),
    .rtx_slot_read_ready (rtx_slot_read_ready),
    .rtx_slot_valid      (rtx_slot_valid),
    .rtx_slot_data       (rtx_slot_data),
    .retire_valid        (retire_valid),
    .retire_any          (retire_any),
    .retire_tag          (retire_tag),
    .retire_single       (retire_single),
    .retire_ready        (retire_ready)
  );

  txe_rtx u_rtx (
    .clk                 (clk),
    .gclk                (rtx_gclk),
    .rst                 (rtx_rst),
    .rst_next            (rst_next),
    .rst_early           (rst_early),
    .scan_en             (scan_en),
    .wake                (rtx_wake),
    .reg_valid           (rtx_reg_valid),
    .reg_write           (unit_write[txe_pkg::RING_UNIT_RTX]),
    .reg_addr            (unit_addr[txe_pkg::RING_UNIT_RTX]),
    .reg_wdata           (unit_wdata[txe_pkg::RING_UNIT_RTX]),
    .reg_done            (rtx_reg_done),
    .reg_error           (rtx_reg_error),
    .reg_rdata           (rtx_reg_rdata),
    .cfg_rtx_timeout     (cfg_rtx_timeout),
    .cfg_rtx_prescale    (cfg_rtx_prescale),
    .flow_busy           (flow_busy),
    .busy_any            (busy_any),
    .timer_arm_valid     (timer_arm_valid),
    .timer_arm_flow      (timer_arm_flow),
    .timer_rearm_valid   (timer_rearm_valid),
    .timer_rearm_flow    (timer_rearm_flow),
    .timer_now           (timer_now),
    .probe_valid         (probe_valid),
    .probe_flow          (probe_flow),
    .probe_ready         (probe_ready),
    .ack_waiting         (ack_waiting),
    .issue_blocked       (issue_blocked),
    .probe_hold          (probe_hold),
    .probe_live          (probe_live),
    .probe_done          (probe_done),
    .probe_confirmed     (probe_confirmed),
    .probe_oldest        (probe_oldest),
    .probe_span          (probe_span),
    .probe_map           (probe_map),
    .flow_update_valid   (flow_update_valid),
    .flow_update_flow    (flow_update_flow),
    .flow_update_oldest  (flow_update_oldest),
    .flow_update_map     (flow_update_map),
    .rtx_slot_read_valid (rtx_slot_read_valid),
    .rtx_slot_read_flow  (rtx_slot_read_flow),
    .rtx_slot_read_psn   (rtx_slot_read_psn),
    .rtx_slot_read_ready (rtx_slot_read_ready),
    .rtx_slot_valid      (rtx_slot_valid),
    .rtx_slot_data       (rtx_slot_data),
    .chunk_read_valid    (chunk_read_valid),
    .chunk_read_tag      (chunk_read_tag),
    .chunk_read_ready    (chunk_read_ready),
    .chunk_valid         (chunk_valid),
    .chunk_queue         (chunk_queue),
    .chunk_cookie        (chunk_cookie),
    .chunk_number        (chunk_number),
    .chunk_last          (chunk_last),
    .chunk_mtu           (chunk_mtu),
    .rtx_desc_valid      (rtx_desc_valid),
    .rtx_desc_data       (rtx_desc_data),
    .rtx_desc_ready      (rtx_desc_ready)
  );

  txe_desc_out u_desc_out (
    .clk            (clk),
    .gclk           (desc_out_gclk),
    .rst            (desc_out_rst),
    .rst_next       (rst_next),
    .rst_early      (rst_early),
    .scan_en        (scan_en),
    .wake           (desc_out_wake),
    .reg_valid      (desc_out_reg_valid),
    .reg_write      (unit_write[txe_pkg::RING_UNIT_DESC_OUT]),
    .reg_addr       (unit_addr[txe_pkg::RING_UNIT_DESC_OUT]),
    .reg_wdata      (unit_wdata[txe_pkg::RING_UNIT_DESC_OUT]),
    .reg_done       (desc_out_reg_done),
    .reg_error      (desc_out_reg_error),
    .reg_rdata      (desc_out_reg_rdata),
    .new_desc_valid (new_desc_valid),
    .new_desc_data  (new_desc_data),
    .new_desc_stop  (new_desc_stop),
    .rtx_desc_valid (rtx_desc_valid),
    .rtx_desc_data  (rtx_desc_data),
    .rtx_desc_ready (rtx_desc_ready),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data)
  );

  // ------------------------------------------------------------------------
  // Stage buffer against MT (simulation only)
  // ------------------------------------------------------------------------
  // Every buffered word must equal its MT word once the intake has no
  // operation on that tag queued and its last one has landed. The load
  // that takes a copy is checked the same way.
`ifndef SYNTHESIS
  function automatic logic [63:0] mt_memory_word(input logic [9:0] tag);
    case (tag[1:0])
      2'd0:    return u_cpl.u_mt.g_bank[0].g_b0.u_mt_bank0.u_macro.memory[tag[9:2]];
      2'd1:    return u_cpl.u_mt.g_bank[1].g_b1.u_mt_bank1.u_macro.memory[tag[9:2]];
      2'd2:    return u_cpl.u_mt.g_bank[2].g_b2.u_mt_bank2.u_macro.memory[tag[9:2]];
      default: return u_cpl.u_mt.g_bank[3].g_b3.u_mt_bank3.u_macro.memory[tag[9:2]];
    endcase
  endfunction

  longint check_cycle;
  longint intake_grant_cycle [1024];
  longint stage_checks;
  longint stage_hit_checks;
  longint stage_hit_unsettled;

  function automatic logic intake_settled(input logic [9:0] tag);
    logic queued;
    queued = (u_intake.post_link_valid && u_intake.post_link_tag == tag)
          || (u_intake.post_first_valid && u_intake.post_first_tag == tag)
          || (u_intake.post_chunk_valid && u_intake.post_chunk_tag == tag)
          || (u_intake.load_first_valid && u_intake.load_first_tag == tag)
          || (u_intake.load_chunk_valid && u_intake.load_chunk_tag == tag)
          || (u_intake.hold_valid && u_intake.hold_tag == tag)
          || (mt_valid && mt_tag == tag);
    return !queued && check_cycle > intake_grant_cycle[tag] + 4;
  endfunction

  initial begin
    check_cycle         = 0;
    stage_checks        = 0;
    stage_hit_checks    = 0;
    stage_hit_unsettled = 0;
    for (int t = 0; t < 1024; t++) begin
      intake_grant_cycle[t] = 0;
    end
  end

  always_ff @(posedge clk) begin
    check_cycle <= check_cycle + 1;
    if (mt_valid && mt_ready) begin
      intake_grant_cycle[mt_tag] <= check_cycle;
    end
    if (!intake_rst && !scan_en) begin
      for (int e = 0; e < u_intake.STAGE_ENTRIES; e++) begin
        if (u_intake.stage_valid[e] && intake_settled(u_intake.stage_tag[e])) begin
          stage_checks <= stage_checks + 1;
          assert (u_intake.stage_word[e] == 57'(mt_memory_word(u_intake.stage_tag[e]) >> 7))
            else $error("lundy_txe: stage buffer word of tag %0d differs from MT", u_intake.stage_tag[e]);
        end
      end
      if (u_intake.load_process && u_intake.load_staged) begin
        if (intake_settled(u_intake.load_tag)) begin
          stage_hit_checks <= stage_hit_checks + 1;
          assert (u_intake.load_word == mt_memory_word(u_intake.load_tag))
            else $error("lundy_txe: staged load of tag %0d differs from MT", u_intake.load_tag);
        end else begin
          stage_hit_unsettled <= stage_hit_unsettled + 1;
        end
      end
    end
  end

  final begin
    $display("lundy_txe: stage buffer checked in %0d cycles, %0d staged loads, %0d staged loads not settled",
             stage_checks, stage_hit_checks, stage_hit_unsettled);
  end
`endif

endmodule
