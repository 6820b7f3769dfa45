// ==========================================================================
// lundy_txe_tb.sv: self-checking top-level testbench of lundy_txe
// ==========================================================================

`timescale 1ns / 1ps

module lundy_txe_tb #(
  parameter int RETIRE_WIDTH = 4
);

  import txe_pkg::*;

  // ------------------------------------------------------------------------
  // Limits and constants
  // ------------------------------------------------------------------------
  localparam int     MESSAGE_LIMIT    = 65536;
  localparam int     SLOTS            = 64;
  localparam int     GRACE            = 40;
  localparam int     RTX_AFTER_ACK    = 24;
  localparam int     LATENCY_LIMIT    = 9;
  localparam int     READY_LIMIT      = 140;
  localparam int     RING_REPLY_LIMIT = 80;
  localparam int     ERROR_LIMIT      = 10;
  localparam int     TIMER_EARLY      = 16;
  localparam int     TIMER_LATE       = 48;
  localparam int     BURST_LATENCY    = 64;
  localparam int     RTX_SLOT         = 16;
  localparam int     TAG_SETTLE       = 20;
  localparam int     TAG_WAIT         = 400;
  localparam int     TAG_SKID         = 4;
  localparam int     TAG_BEHIND       = 8;
  localparam int     RTX_PERIOD_MIN   = 192;
  localparam int     RTX_PERIOD_COUNT = 6;
  localparam int     HELD_GAP         = 40;
  localparam int     HELD_PACKETS     = 4;
  localparam int     HELD_CYCLES      = 24;
  localparam int     HELD_LIMIT       = 100;
  localparam int     ZERO_REQUESTS    = 24;
  localparam int     ZERO_LEAD        = 16;
  localparam int     LANE_LEAD        = 6;
  localparam int     LANE_LEAD_STEPS  = 3;
  localparam int     LANE_GAP_MIN     = 1;
  localparam int     LANE_GAP_MAX     = 8;
  localparam int     SHORT_ROUNDS     = 21;
  localparam int     SHORT_FLOW       = 155;
  localparam int     BUSY_PEERS       = 8;
  localparam int     BUSY_ROUNDS      = 4;
  localparam int     BUSY_LEAD        = 8;
  localparam int     SHARED_PEER      = 45;
  localparam int     SHARED_QUEUES    = 4;
  localparam int     SHARED_PACKETS   = 64;
  localparam int     SHARED_WARMUP    = 20;
  localparam int     SHARED_CYCLES    = 200;
  localparam int     SHARED_RATE_MIN  = 750;
  localparam real    SHORT_PERIOD     = 10.117;
  localparam int     STREAM_ACKS      = 1200;
  localparam int     STREAM_LEAD      = 50;
  localparam int     TOGETHER_PEER    = 10;
  localparam int     TOGETHER_WAIT    = 260;
  localparam int     TOGETHER_TAKEN   = 96;
  localparam int     RTX_SCAN_BOUND   = 404;
  localparam int     SCAN_LENGTH      = 100;
  localparam int     ORDER_TURNS      = 2;
  localparam int     ORDER_TRAFFIC    = 4000;
  localparam int     LINK_QUEUE       = 1;
  localparam int     LINK_PEER        = 0;
  localparam int     LINK_BEHIND      = 6;
  localparam int     LINK_HEAD        = 8;
  localparam int     LINK_OFFSET_LOW  = 40;
  localparam int     LINK_OFFSET_HIGH = 80;
  localparam int     RETURN_ROUNDS    = 16;
  localparam int     RETURN_LONG      = 16;
  localparam int     RETURN_SETTLE    = 10;
  localparam int     RETIRE_DEFAULT   = 4;
  localparam real    RETIRE_RATE_MIN  = 0.95;
  localparam int     RETIRE_ACK_MAX   = 8;
  localparam int     RETIRE_ROUNDS    = 4;
  localparam real    RETIRE_MARGIN    = 1.05;
  localparam int     SPREAD_WARMUP    = 3000;
  localparam int     SPREAD_CYCLES    = 10000;
  localparam int     SPREAD_ACK_DELAY = 40;
  localparam int     REFUSED_QUEUE    = 100;
  localparam int     REFUSED_HISTORY  = 2;
  localparam int     REFUSED_GAP_MAX  = 16;
  localparam int     REFUSED_ACK_LEAD = 10;
  localparam int     STEADY_WARMUP    = 800;
  localparam int     STEADY_CYCLES    = 4000;
  localparam int     IDLE_CYCLES      = 3000;
  localparam longint NEVER            = 64'h3fff_ffff_ffff_ffff;

  localparam logic [31:0] RING_ID_VALUE = 32'h5458_4531;

  localparam int READY_HIGH   = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LOW    = 3;

  localparam int REFUSED_MALFORMED = 0;
  localparam int REFUSED_DISABLED  = 1;
  localparam int REFUSED_BEHIND_OK = 2;

  localparam int GENERATOR_OFF     = 0;
  localparam int GENERATOR_FULL    = 1;
  localparam int GENERATOR_PARTIAL = 2;
  localparam int GENERATOR_RANDOM  = 3;
  localparam int GENERATOR_SPREAD  = 4;

  localparam int EXPECT_NONE  = 0;
  localparam int EXPECT_FRAME = 1;
  localparam int EXPECT_EMPTY = 2;
  localparam int EXPECT_SLOT  = 3;
  localparam int EXPECT_QUIET = 4;

  localparam logic [15:0] REG_RING_ID      = 16'h0000;
  localparam logic [15:0] REG_RING_STATUS  = 16'h0001;
  localparam logic [15:0] REG_CONTROL      = 16'h0010;
  localparam logic [15:0] REG_RTX_TIMEOUT  = 16'h0011;
  localparam logic [15:0] REG_RTX_PRESCALE = 16'h0012;
  localparam logic [15:0] REG_ERROR        = 16'h0013;
  localparam logic [15:0] REG_CNT_WR       = 16'h0020;
  localparam logic [15:0] REG_CNT_DESC_NEW = 16'h0021;
  localparam logic [15:0] REG_CNT_DESC_RTX = 16'h0022;
  localparam logic [15:0] REG_CNT_ACK      = 16'h0023;
  localparam logic [15:0] REG_CNT_ACK_DROP = 16'h0024;
  localparam logic [15:0] REG_CNT_CPL      = 16'h0025;
  localparam logic [15:0] REG_CNT_TIMEOUT  = 16'h0026;
  localparam logic [15:0] REG_FLOW_CONFIG  = 16'h1000;
  localparam logic [15:0] REG_QC           = 16'h2000;

  // ------------------------------------------------------------------------
  // Ports and design
  // ------------------------------------------------------------------------
  logic         clk            = 1'b0;
  logic         rst_n          = 1'b0;
  logic         wr_valid       = 1'b0;
  logic         wr_ready;
  logic [127:0] wr_data        = '0;
  logic         ack_valid      = 1'b0;
  logic         ack_ready;
  logic [95:0]  ack_data       = '0;
  logic         desc_valid;
  logic         desc_ready     = 1'b0;
  logic [127:0] desc_data;
  logic         cpl_valid;
  logic         cpl_ready      = 1'b0;
  logic [63:0]  cpl_data;
  logic         ring_clk       = 1'b0;
  logic         ring_rst_n     = 1'b0;
  logic         ring_in_valid  = 1'b0;
  logic [63:0]  ring_in_data   = '0;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic [5:0]   ring_node_id   = 6'd13;
  logic         scan_en        = 1'b0;
  logic [15:0]  scan_in        = '0;
  logic [15:0]  scan_out;

  // A netlist has no parameters, so the width reaches the design only in
  // RTL builds that define RTL_PARAMETERS.
`ifdef RTL_PARAMETERS
  lundy_txe #(.RETIRE_WIDTH(RETIRE_WIDTH)) dut (
`else
  lundy_txe dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_data        (wr_data),
    .ack_valid      (ack_valid),
    .ack_ready      (ack_ready),
    .ack_data       (ack_data),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------------
  // Run options
  // ------------------------------------------------------------------------
  string  test_name    = "";
  bit     trace        = 1'b0;
  real    core_period  = 1.111;
  real    drive_delay  = 0.25;
  longint cycle        = 0;
  longint ring_cycle   = 0;
  longint watchdog     = 200000;
  int     error_count  = 0;
  bit     run_finished = 1'b0;

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------
  initial begin : core_clock
    real high_time;
    void'($value$plusargs("period_ns=%f", core_period));
    drive_delay = core_period / 4.0;
    high_time   = core_period / 2.0;
    forever begin
      #(core_period - high_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  // The ring clock starts off the core clock's phase, so the two drift.
  // ring_period is read at every edge, so a run can change it.
  real ring_period = 10.0;

  initial begin : ring_clock
    void'($value$plusargs("ring_period_ns=%f", ring_period));
    #(3.7);
    forever begin
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
      #(ring_period / 2.0);
    end
  end

  // ------------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------------
  longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned width;
    if (high <= low) return low;
    width = unsigned'(high - low + 1);
    return low + int'(random32() % width);
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // ------------------------------------------------------------------------
  // Failure reporting
  // ------------------------------------------------------------------------
  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  function automatic void finish_run();
    if (run_finished) return;
    run_finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test=%s errors=%0d", test_name, error_count);
    $finish;
  endfunction

  // ------------------------------------------------------------------------
  // Register model
  // ------------------------------------------------------------------------
  bit          control_enable;
  logic [2:0]  control_mtu;
  logic [4:0]  rtx_timeout;
  logic [15:0] rtx_prescale;
  logic [3:0]  error_bits;
  logic [31:0] count_wr;
  logic [31:0] count_desc_new;
  logic [31:0] count_desc_rtx;
  logic [31:0] count_ack;
  logic [31:0] count_ack_drop;
  logic [31:0] count_cpl;
  int          bursts_seen;
  bit          queue_enable [NUM_QUEUES];
  logic [5:0]  flow_credit [NUM_FLOWS];
  bit          flow_credit_by_ack [NUM_FLOWS];
  bit          flow_enable [NUM_FLOWS];
  bit          core_registers_ready = 1'b0;

  // Grace windows are counted in descriptor slots, that is edges at which
  // desc_ready is 1 and no retransmit is taken, because packets granted
  // under an old setting can wait in the output queue behind them.
  longint      new_slot_count = 0;
  int          credit_grace_value [NUM_FLOWS];
  longint      credit_grace_until [NUM_FLOWS];
  longint      enable_grace_until [NUM_FLOWS];
  longint      control_grace_until = -1;

  // ------------------------------------------------------------------------
  // Messages
  // ------------------------------------------------------------------------
  logic [6:0]  message_queue      [MESSAGE_LIMIT];
  logic [5:0]  message_peer       [MESSAGE_LIMIT];
  logic [15:0] message_cookie     [MESSAGE_LIMIT];
  logic [1:0]  message_status     [MESSAGE_LIMIT];
  logic [2:0]  message_mtu        [MESSAGE_LIMIT];
  int          message_packets    [MESSAGE_LIMIT];
  int          message_sent       [MESSAGE_LIMIT];
  int          message_retired    [MESSAGE_LIMIT];
  longint      message_posted     [MESSAGE_LIMIT];
  longint      message_first_desc [MESSAGE_LIMIT];
  longint      message_completed  [MESSAGE_LIMIT];
  int          message_count = 0;
  int          outstanding   = 0;
  int          posted_list  [NUM_QUEUES][$];
  int          sending_list [NUM_QUEUES][$];
  longint      last_completion_cycle [NUM_QUEUES];
  logic [7:0]  last_new_flow [NUM_QUEUES];

  // ------------------------------------------------------------------------
  // Flows and packets
  // ------------------------------------------------------------------------
  logic [23:0]  flow_next   [NUM_FLOWS];
  logic [23:0]  flow_oldest [NUM_FLOWS];
  bit           packet_valid        [NUM_FLOWS][SLOTS];
  logic [23:0]  packet_psn          [NUM_FLOWS][SLOTS];
  logic [127:0] packet_desc         [NUM_FLOWS][SLOTS];
  int           packet_message      [NUM_FLOWS][SLOTS];
  bit           packet_retired      [NUM_FLOWS][SLOTS];
  longint       packet_retire_cycle [NUM_FLOWS][SLOTS];
  longint       packet_sent_cycle   [NUM_FLOWS][SLOTS];
  bit           strict_choice [NUM_PEERS];

  // Chunk that holds each tag, and its packets not yet retired
  int           tag_chunk [NUM_TAGS];
  int           tag_left  [NUM_TAGS];

  // Retransmit timer and bursts, as seen at the ports
  bit           check_rtx_timing = 1'b0;
  longint       timer_arm          [NUM_FLOWS];
  longint       timer_rtx_base     [NUM_FLOWS];
  longint       total_retransmits = 0;
  longint       timer_arm_previous [NUM_FLOWS];
  bit           timer_arm_by_ack   [NUM_FLOWS];
  bit           timer_reported     [NUM_FLOWS];
  bit           burst_active       [NUM_FLOWS];
  logic [23:0]  burst_last_psn     [NUM_FLOWS];
  longint       burst_last_cycle   [NUM_FLOWS];
  longint       burst_start        [NUM_FLOWS];
  int           retransmit_seen    [NUM_FLOWS];
  longint       first_retransmit   [NUM_FLOWS];
  bit           log_retransmits   = 1'b0;
  logic [31:0]  retransmit_log    [$];

  // Order of bursts, as seen at the ports. A flow's wait counts the bursts
  // that each other flow starts after its timeout was due, and an epoch per
  // flow clears them at every re-arm.
  bit           check_burst_order = 1'b0;
  longint       order_arm         [NUM_FLOWS];
  bit           order_reported    [NUM_FLOWS];
  int           order_epoch       [NUM_FLOWS];
  int           order_count       [NUM_FLOWS][NUM_FLOWS];
  int           order_count_epoch [NUM_FLOWS][NUM_FLOWS];
  int           order_last_flow   = -1;
  logic [23:0]  order_last_psn    [NUM_FLOWS];

  // ------------------------------------------------------------------------
  // Network model
  // ------------------------------------------------------------------------
  logic [23:0] receiver_cum  [NUM_FLOWS];
  logic [31:0] receiver_map  [NUM_FLOWS];
  bit          flow_blackhole [NUM_FLOWS];
  bit          ack_mute       [NUM_FLOWS];
  int          drop_psn       [NUM_FLOWS];
  int          net_drop_percent     = 0;
  int          net_rtx_drop_percent = 0;
  int          net_ack_loss_percent = 0;
  int          net_delay_min        = 4;
  int          net_delay_max        = 4;
  int          net_credit_percent   = 0;
  int          net_credit_low       = 1;
  int          net_credit_high      = 32;
  bit          net_hold             = 1'b0;
  logic [95:0] ack_list_data [$];
  longint      ack_list_due  [$];
  logic [95:0] ack_manual    [$];

  // ------------------------------------------------------------------------
  // Port drivers
  // ------------------------------------------------------------------------
  logic [127:0] wr_list [$];
  bit           wr_from_list          = 1'b0;
  int           last_list_id          = -1;
  bit           wr_pause              = 1'b0;
  int           wr_gap_percent        = 0;
  int           ack_gap_percent       = 0;
  int           desc_ready_mode       = READY_HIGH;
  int           desc_ready_percent    = 50;
  int           cpl_ready_mode        = READY_HIGH;
  int           cpl_ready_percent     = 50;
  int           generator_mode        = GENERATOR_OFF;
  longint       generator_count       = 0;
  int           generator_percent     = 50;
  int           generator_queue_low   = 0;
  int           generator_queue_high  = NUM_QUEUES - 1;
  int           generator_peer_low    = 0;
  int           generator_peer_high   = NUM_PEERS - 1;
  int           generator_max_packets = 4;
  int           generator_long_percent = 0;
  int           generator_long_packets = 100;
  int           generator_long_low     = 33;
  int           generator_single_percent = 0;
  int           generator_gap_max      = 0;
  int           generator_gap_left     = 0;
  int           generator_malformed_percent = 0;
  int           generator_turn_queues  = 0;
  bit           generator_skip [NUM_QUEUES];

  bit           core_reset_hold   = 1'b1;
  int           core_reset_count  = 0;
  logic         rst_n_next        = 1'b0;
  logic         wr_valid_next     = 1'b0;
  logic [127:0] wr_data_next      = '0;
  logic         ack_valid_next    = 1'b0;
  logic [95:0]  ack_data_next     = '0;
  logic         desc_ready_next   = 1'b0;
  logic         cpl_ready_next    = 1'b0;

  // ------------------------------------------------------------------------
  // Core monitor state
  // ------------------------------------------------------------------------
  bit           core_in_reset     = 1'b0;
  bit           core_judged       = 1'b0;
  longint       edge_reset        = -100;
  longint       edge_release      = -100;
  bit           waiting_wr_ready  = 1'b0;
  bit           waiting_ack_ready = 1'b0;
  longint       wr_ready_rise     = -1;
  longint       ack_ready_rise    = -1;
  longint       last_wr_fire      = -1;
  longint       last_ack_fire     = -1;
  longint       first_wr_after_release  = -1;
  longint       first_ack_after_release = -1;
  longint       last_desc_low     = 0;
  bit           desc_hold         = 1'b0;
  logic [127:0] desc_hold_data    = '0;
  bit           cpl_hold          = 1'b0;
  logic [63:0]  cpl_hold_data     = '0;
  bit           window_open       = 1'b0;
  longint       window_desc       = 0;
  longint       window_ack        = 0;
  longint       window_wr         = 0;

  // ------------------------------------------------------------------------
  // Ring state
  // ------------------------------------------------------------------------
  bit           ring_reset_hold     = 1'b1;
  int           ring_reset_request  = 0;
  int           ring_reset_state    = 0;
  int           ring_reset_left     = 0;
  bit           ring_reset_noise    = 1'b0;
  bit           ring_quiet          = 1'b0;
  int           ring_foreign_percent = 0;
  logic [63:0]  ring_master [$];
  logic [63:0]  ring_responses [$];
  longint       ring_response_cycles [$];
  bit           ring_lock           = 1'b0;
  bit           ring_background     = 1'b1;
  bit           ring_background_busy = 1'b0;
  logic [5:0]   ring_tag            = 6'd0;
  int           ring_epoch          = 0;
  int           ring_core_reset_tag = -1;
  longint       ring_core_reset_at  = -1;
  logic         ring_rst_n_next     = 1'b0;
  logic         ring_in_valid_next  = 1'b0;
  logic [63:0]  ring_in_data_next   = '0;
  bit           ring_in_reset       = 1'b0;
  bit           ring_judged         = 1'b0;
  longint       ring_reset_edge     = -100;
  int           ring_expect         = EXPECT_NONE;
  bit           ring_expect_busy    = 1'b0;
  logic [63:0]  ring_expect_frame   = '0;
  bit           ring_pending        = 1'b0;
  logic [63:0]  ring_pending_frame  = '0;
  int           ring_pending_age    = 0;
  longint       ring_last_request   = -1;
  int           busy_bank           = 0;

  // ------------------------------------------------------------------------
  // Field helpers
  // ------------------------------------------------------------------------
  function automatic int mtu_bytes(logic [2:0] code);
    return 256 << ((code > 3'd4) ? 4 : int'(code));
  endfunction

  function automatic int packets_of(logic [19:0] length, logic [2:0] code);
    int size;
    size = mtu_bytes(code);
    if (length == 0) return 1;
    return (int'(length) + size - 1) / size;
  endfunction

  function automatic int effective_credit(logic [5:0] credit);
    return (credit > 6'd32) ? 32 : int'(credit);
  endfunction

  // PSN distance modulo 2^24
  function automatic int psn_distance(logic [23:0] later, logic [23:0] earlier);
    logic [23:0] distance;
    distance = later - earlier;
    return int'(distance);
  endfunction

  function automatic int span_of(int flow);
    return psn_distance(flow_next[flow], flow_oldest[flow]);
  endfunction

  function automatic int credit_limit(int flow);
    int limit;
    limit = effective_credit(flow_credit[flow]);
    if (new_slot_count <= credit_grace_until[flow] && credit_grace_value[flow] > limit)
      limit = credit_grace_value[flow];
    return limit;
  endfunction

  function automatic bit flow_grace(int flow);
    return new_slot_count <= credit_grace_until[flow] || new_slot_count <= enable_grace_until[flow];
  endfunction

  function automatic int timeout_min_cycles();
    int ticks;
    int tick;
    ticks = (rtx_timeout == 0) ? 1 : int'(rtx_timeout);
    tick  = ((rtx_prescale < 16'd15) ? 15 : int'(rtx_prescale)) + 1;
    return ticks * tick;
  endfunction

  function automatic int timeout_max_cycles();
    int tick;
    tick = ((rtx_prescale < 16'd15) ? 15 : int'(rtx_prescale)) + 1;
    return timeout_min_cycles() + tick + 64;
  endfunction

  // Latest cycle after an arm at which a timeout must have been taken with
  // every flow due together
  function automatic int timeout_bound_cycles();
    return timeout_max_cycles() - 64 + RTX_SCAN_BOUND;
  endfunction

  function automatic logic [127:0] make_work_request(int queue, int peer, int length, logic [15:0] cookie);
    logic [127:0] record;
    record        = '0;
    record[6:0]   = queue[6:0];
    record[13:8]  = peer[5:0];
    record[35:16] = length[19:0];
    record[63:48] = cookie;
    return record;
  endfunction

  // Bit n of the work request MBZ fields, n from 0 to 78
  function automatic int malformed_bit(int n);
    if (n == 0) return 7;
    if (n < 3) return 13 + n;
    if (n < 15) return 33 + n;
    return 49 + n;
  endfunction

  function automatic logic [95:0] make_ack(int flow, logic [23:0] cum, logic [31:0] sack,
                                           int credit, bit credit_valid);
    logic [95:0] record;
    record        = '0;
    record[7:0]   = flow[7:0];
    record[31:8]  = cum;
    record[63:32] = sack;
    record[69:64] = credit[5:0];
    record[70]    = credit_valid;
    return record;
  endfunction

  function automatic int length_for(int packets, logic [2:0] code);
    int size;
    size = mtu_bytes(code);
    if (packets <= 1) return random_range(0, size);
    return (packets - 1) * size + random_range(1, size);
  endfunction

  // ------------------------------------------------------------------------
  // Reset of the bench's view of the core
  // ------------------------------------------------------------------------
  function automatic void clear_core_model();
    control_enable       = 1'b1;
    control_mtu          = 3'd4;
    rtx_timeout          = 5'd8;
    rtx_prescale         = 16'd255;
    error_bits           = '0;
    count_wr             = '0;
    count_desc_new       = '0;
    count_desc_rtx       = '0;
    count_ack            = '0;
    count_ack_drop       = '0;
    count_cpl            = '0;
    bursts_seen          = 0;
    order_last_flow      = -1;
    control_grace_until  = -1;
    outstanding          = 0;
    core_registers_ready = 1'b0;
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      queue_enable[queue] = 1'b1;
      posted_list[queue].delete();
      sending_list[queue].delete();
      last_completion_cycle[queue] = -1;
      last_new_flow[queue] = '0;
    end
    for (int flow = 0; flow < NUM_FLOWS; flow++) begin
      flow_credit[flow]        = 6'd32;
      flow_credit_by_ack[flow] = 1'b0;
      flow_enable[flow]        = 1'b1;
      credit_grace_value[flow] = 0;
      credit_grace_until[flow] = -1;
      enable_grace_until[flow] = -1;
      flow_next[flow]          = '0;
      flow_oldest[flow]        = '0;
      receiver_cum[flow]       = '0;
      receiver_map[flow]       = '0;
      timer_arm[flow]          = 0;
      timer_rtx_base[flow]     = 0;
      timer_arm_previous[flow] = 0;
      timer_arm_by_ack[flow]   = 1'b0;
      timer_reported[flow]     = 1'b0;
      burst_active[flow]       = 1'b0;
      burst_last_psn[flow]     = '0;
      burst_last_cycle[flow]   = 0;
      burst_start[flow]        = 0;
      retransmit_seen[flow]    = 0;
      first_retransmit[flow]   = 0;
      drop_psn[flow]           = -1;
      order_arm[flow]          = 0;
      order_reported[flow]     = 1'b0;
      order_epoch[flow]        = order_epoch[flow] + 1;
      order_last_psn[flow]     = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        packet_valid[flow][slot]   = 1'b0;
        packet_retired[flow][slot] = 1'b0;
      end
    end
    for (int tag = 0; tag < NUM_TAGS; tag++) begin
      tag_chunk[tag] = -1;
      tag_left[tag]  = 0;
    end
    ack_list_data.delete();
    ack_list_due.delete();
    ack_manual.delete();
    wr_list.delete();
  endfunction

  initial begin : bench_setup
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    for (int flow = 0; flow < NUM_FLOWS; flow++) begin
      flow_blackhole[flow] = 1'b0;
      ack_mute[flow]       = 1'b0;
    end
    for (int queue = 0; queue < NUM_QUEUES; queue++)
      generator_skip[queue] = 1'b0;
    for (int peer = 0; peer < NUM_PEERS; peer++)
      strict_choice[peer] = 1'b0;
    for (int flow = 0; flow < NUM_FLOWS; flow++) begin
      order_epoch[flow] = 0;
      for (int other = 0; other < NUM_FLOWS; other++) begin
        order_count[flow][other]       = 0;
        order_count_epoch[flow][other] = -1;
      end
    end
    clear_core_model();
  end

  // ------------------------------------------------------------------------
  // Scoreboard: work requests
  // ------------------------------------------------------------------------
  function automatic void on_work_request(logic [127:0] record);
    int id;
    int queue;
    bit malformed;
    queue     = int'(record[6:0]);
    malformed = record[7] || (|record[15:14]) || (|record[47:36]) || (|record[127:64]);
    if (outstanding >= MESSAGE_LIMIT - 1) begin
      fail("bench message table is full");
      return;
    end
    id = message_count % MESSAGE_LIMIT;
    message_count++;
    message_queue[id]      = record[6:0];
    message_peer[id]       = record[13:8];
    message_cookie[id]     = record[63:48];
    message_mtu[id]        = control_mtu;
    message_packets[id]    = packets_of(record[35:16], control_mtu);
    message_sent[id]       = 0;
    message_retired[id]    = 0;
    message_posted[id]     = cycle;
    message_first_desc[id] = -1;
    message_completed[id]  = -1;
    if (malformed) begin
      message_status[id] = STATUS_MALFORMED;
      error_bits[2] = 1'b1;
    end else if (!queue_enable[queue]) begin
      message_status[id] = STATUS_DISABLED;
      error_bits[3] = 1'b1;
    end else begin
      message_status[id] = STATUS_OK;
      sending_list[queue].push_back(id);
    end
    posted_list[queue].push_back(id);
    count_wr++;
    outstanding++;
  endfunction

  // ------------------------------------------------------------------------
  // Scoreboard: completions
  // ------------------------------------------------------------------------
  function automatic void on_completion(logic [63:0] record);
    int id;
    int queue;
    queue = int'(record[6:0]);
    if (record[7] || (|record[15:10]) || (|record[63:32]))
      fail($sformatf("CPL %h: reserved bits are not 0", record));
    if (posted_list[queue].size() == 0) begin
      fail($sformatf("CPL %h: queue %0d has no work request waiting for a completion", record, queue));
      return;
    end
    id = posted_list[queue].pop_front();
    if (record[9:8] != message_status[id] || record[31:16] != message_cookie[id])
      fail($sformatf("CPL queue %0d: expected status %0d cookie %h (posted at cycle %0d), seen status %0d cookie %h",
                     queue, message_status[id], message_cookie[id], message_posted[id], record[9:8], record[31:16]));
    if (message_status[id] == STATUS_OK && message_retired[id] < message_packets[id])
      fail($sformatf("CPL queue %0d cookie %h: only %0d of %0d packets acknowledged", queue,
                     message_cookie[id], message_retired[id], message_packets[id]));
    message_completed[id] = cycle;
    last_completion_cycle[queue] = cycle;
    count_cpl++;
    outstanding--;
  endfunction

  // ------------------------------------------------------------------------
  // Scoreboard: acknowledgement of packets
  // ------------------------------------------------------------------------
  function automatic int chunk_key(int id, int index);
    return id * 128 + index / CHUNK_PACKETS;
  endfunction

  function automatic void retire_packet(int flow, logic [23:0] psn);
    int slot;
    int id;
    int tag;
    slot = int'(psn[5:0]);
    if (!packet_valid[flow][slot] || packet_psn[flow][slot] != psn || packet_retired[flow][slot]) return;
    packet_retired[flow][slot]      = 1'b1;
    packet_retire_cycle[flow][slot] = cycle;
    id = packet_message[flow][slot];
    if (id < 0) return;
    message_retired[id]++;
    tag = int'(packet_desc[flow][slot][82:73]);
    if (tag_chunk[tag] == chunk_key(id, int'(packet_desc[flow][slot][66:55])) && tag_left[tag] > 0) tag_left[tag]--;
  endfunction

  function automatic bit psn_retired(int flow, logic [23:0] psn);
    logic [23:0] ahead;
    int slot;
    ahead = psn - flow_oldest[flow];
    if (int'(ahead) >= span_of(flow)) return 1'b1;
    slot = int'(psn[5:0]);
    if (packet_valid[flow][slot] && packet_psn[flow][slot] == psn) return packet_retired[flow][slot];
    return 1'b1;
  endfunction

  function automatic void set_ack_credit(int flow, logic [5:0] credit);
    int limit;
    limit = credit_limit(flow);
    credit_grace_value[flow] = (effective_credit(credit) > limit) ? effective_credit(credit) : limit;
    credit_grace_until[flow] = new_slot_count + GRACE;
    flow_credit[flow]        = credit;
    flow_credit_by_ack[flow] = 1'b1;
  endfunction

  function automatic void on_ack(logic [95:0] record);
    int flow;
    logic [23:0] cum;
    logic [23:0] distance;
    int span;
    flow     = int'(record[7:0]);
    cum      = record[31:8];
    distance = cum - flow_oldest[flow];
    span     = span_of(flow);
    if (|record[95:71]) begin
      error_bits[1] = 1'b1;
      count_ack_drop++;
      return;
    end
    if (int'(distance) > span) begin
      error_bits[0] = 1'b1;
      count_ack_drop++;
      return;
    end
    count_ack++;
    if (record[70]) set_ack_credit(flow, record[69:64]);
    for (logic [23:0] psn = flow_oldest[flow]; psn != cum; psn++)
      retire_packet(flow, psn);
    for (int i = 0; i < 32; i++)
      if (record[32 + i] && int'(distance) + 1 + i < span)
        retire_packet(flow, cum + 24'(1 + i));
    if (distance != 0) begin
      flow_oldest[flow] = cum;
      order_rearm(flow);
      timer_arm_previous[flow] = timer_arm[flow];
      timer_arm[flow]          = cycle;
      timer_rtx_base[flow]     = total_retransmits;
      timer_arm_by_ack[flow]   = 1'b1;
      timer_reported[flow]     = 1'b0;
    end
  endfunction

  // ------------------------------------------------------------------------
  // Network model: receiver and ack generation
  // ------------------------------------------------------------------------
  function automatic void queue_network_ack(int flow);
    logic [95:0] record;
    record = make_ack(flow, receiver_cum[flow], receiver_map[flow], 0, 1'b0);
    if (net_credit_percent > 0 && chance(net_credit_percent)) begin
      record[69:64] = 6'(random_range(net_credit_low, net_credit_high));
      record[70]    = 1'b1;
    end
    ack_list_data.push_back(record);
    ack_list_due.push_back(cycle + random_range(net_delay_min, net_delay_max));
  endfunction

  function automatic void deliver(int flow, logic [23:0] psn, bit retransmit);
    logic [23:0] distance;
    if (flow_blackhole[flow]) return;
    if (!retransmit && drop_psn[flow] >= 0 && psn == 24'(drop_psn[flow])) begin
      drop_psn[flow] = -1;
      return;
    end
    if (chance(retransmit ? net_rtx_drop_percent : net_drop_percent)) return;
    distance = psn - receiver_cum[flow];
    if (distance == 0) begin
      receiver_cum[flow]++;
      while (receiver_map[flow][0]) begin
        receiver_map[flow] = receiver_map[flow] >> 1;
        receiver_cum[flow]++;
      end
      receiver_map[flow] = receiver_map[flow] >> 1;
    end else if (distance <= 24'd32) begin
      receiver_map[flow][distance - 1] = 1'b1;
    end
    if (!ack_mute[flow] && !chance(net_ack_loss_percent)) queue_network_ack(flow);
  endfunction

  // ------------------------------------------------------------------------
  // Scoreboard: descriptors
  // ------------------------------------------------------------------------
  function automatic int expected_flow(int peer);
    int best;
    int best_span;
    int flow;
    int span;
    best      = -1;
    best_span = 1000;
    for (int k = 0; k < FLOWS_PER_PEER; k++) begin
      flow = peer * FLOWS_PER_PEER + k;
      span = span_of(flow);
      if (flow_enable[flow] && span < WINDOW && span < effective_credit(flow_credit[flow]) && span < best_span) begin
        best      = flow;
        best_span = span;
      end
    end
    return best;
  endfunction

  function automatic void check_burst_end(int flow);
    logic [23:0] psn;
    logic [23:0] behind;
    int slot;
    psn    = burst_last_psn[flow] + 24'd1;
    behind = flow_oldest[flow] - psn;
    if (behind != 0 && behind < 24'd64) psn = flow_oldest[flow];
    while (psn_distance(psn, flow_oldest[flow]) < span_of(flow)) begin
      slot = int'(psn[5:0]);
      if (packet_valid[flow][slot] && packet_psn[flow][slot] == psn && !packet_retired[flow][slot] &&
          packet_sent_cycle[flow][slot] <= burst_start[flow] - BURST_LATENCY)
        fail($sformatf("DESC flow %0d: the retransmit burst of cycle %0d left out PSN %0d", flow, burst_start[flow], psn));
      psn++;
    end
  endfunction

  function automatic void track_retransmit(int flow, logic [23:0] psn);
    logic [23:0] step;
    bit continuing;
    longint base;
    step       = psn - burst_last_psn[flow];
    continuing = burst_active[flow] && step >= 24'd1 && step < 24'd64;
    if (check_rtx_timing && cycle - burst_last_cycle[flow] > longint'(timeout_min_cycles() / 2))
      continuing = 1'b0;
    if (continuing) begin
      for (logic [23:0] skipped = burst_last_psn[flow] + 24'd1; skipped != psn; skipped++)
        if (!psn_retired(flow, skipped))
          fail($sformatf("DESC flow %0d: retransmit burst skipped unacknowledged PSN %0d", flow, skipped));
    end else begin
      if (burst_active[flow] && check_rtx_timing) check_burst_end(flow);
      if (check_rtx_timing) begin
        base = (timer_arm_by_ack[flow] && cycle - timer_arm[flow] < 24) ? timer_arm_previous[flow] : timer_arm[flow];
        if (cycle - base < longint'(timeout_min_cycles() - TIMER_EARLY))
          fail($sformatf("DESC flow %0d: retransmit at cycle %0d, %0d cycles after the deadline was armed, timeout is %0d",
                         flow, cycle, cycle - base, timeout_min_cycles()));
      end
      for (logic [23:0] skipped = flow_oldest[flow]; skipped != psn && (psn - skipped) < 24'd64; skipped++)
        if (!psn_retired(flow, skipped))
          fail($sformatf("DESC flow %0d: retransmit burst starts at PSN %0d but PSN %0d is unacknowledged", flow, psn, skipped));
      bursts_seen++;
      burst_active[flow]       = 1'b1;
      burst_start[flow]        = cycle;
      timer_arm_previous[flow] = timer_arm[flow];
      timer_arm[flow]          = cycle;
      timer_rtx_base[flow]     = total_retransmits;
      timer_arm_by_ack[flow]   = 1'b0;
      timer_reported[flow]     = 1'b0;
    end
    burst_last_psn[flow]   = psn;
    burst_last_cycle[flow] = cycle;
  endfunction

  // Burst order
  // A waiting flow's timeout is due at its arm plus the timeout bound and
  // the pipeline allowance of reading 3. Every other flow may then start one
  // burst in its turn and one that was already held before the waiting
  // flow's own burst starts.
  function automatic void order_rearm(int flow);
    order_arm[flow]      = cycle;
    order_epoch[flow]    = order_epoch[flow] + 1;
    order_reported[flow] = 1'b0;
  endfunction

  function automatic void track_burst_order(int flow, logic [23:0] psn);
    logic [23:0] step;
    longint limit;
    step = psn - order_last_psn[flow];
    order_last_psn[flow] = psn;
    if (order_last_flow == flow && step != 0 && step < 24'd64) return;
    order_last_flow = flow;
    order_rearm(flow);
    if (!check_burst_order) return;
    limit = longint'(timeout_bound_cycles() + TIMER_LATE);
    for (int waiting = 0; waiting < NUM_FLOWS; waiting++) begin
      if (waiting == flow || order_reported[waiting] || span_of(waiting) == 0 || cycle <= order_arm[waiting] + limit)
        continue;
      if (order_count_epoch[waiting][flow] != order_epoch[waiting]) begin
        order_count_epoch[waiting][flow] = order_epoch[waiting];
        order_count[waiting][flow]       = 0;
      end
      order_count[waiting][flow]++;
      if (order_count[waiting][flow] > ORDER_TURNS) begin
        fail($sformatf("DESC flow %0d: its burst %0d after cycle %0d, by which flow %0d (armed at cycle %0d, span %0d, OLDEST %0d) had to time out, and flow %0d has had no burst since",
                       flow, order_count[waiting][flow], order_arm[waiting] + limit, waiting, order_arm[waiting],
                       span_of(waiting), flow_oldest[waiting], waiting));
        order_reported[waiting] = 1'b1;
      end
    end
  endfunction

  function automatic void on_new_descriptor(logic [127:0] record);
    int flow;
    int queue;
    int id;
    int index;
    int slot;
    int span_before;
    int span_after;
    int limit;
    int expected;
    int tag;
    int key;
    logic [23:0] psn;
    flow  = int'(record[7:0]);
    psn   = record[31:8];
    queue = int'(record[38:32]);
    index = int'(record[66:55]);
    count_desc_new++;
    id = -1;
    if (sending_list[queue].size() == 0) begin
      fail($sformatf("DESC %h: new packet of queue %0d, which has no packet left to send", record, queue));
    end else begin
      id = sending_list[queue][0];
      if (record[54:39] != message_cookie[id] || index != message_sent[id] ||
          record[67] != (message_sent[id] == 0) || record[68] != (message_sent[id] == message_packets[id] - 1) ||
          record[72:70] != message_mtu[id] || record[7:2] != message_peer[id])
        fail($sformatf("DESC %h: queue %0d expected cookie %h index %0d of %0d mtu %0d peer %0d, seen cookie %h index %0d first %0d last %0d mtu %0d flow %0d",
                       record, queue, message_cookie[id], message_sent[id], message_packets[id], message_mtu[id],
                       message_peer[id], record[54:39], index, record[67], record[68], record[72:70], flow));
    end
    if (psn != flow_next[flow])
      fail($sformatf("DESC flow %0d: new PSN %0d, expected %0d", flow, psn, flow_next[flow]));

    // A tag belongs to one chunk from its first packet until its last retires.
    if (id >= 0) begin
      tag = int'(record[82:73]);
      key = chunk_key(id, index);
      if (tag_chunk[tag] != key) begin
        if (tag_left[tag] > 0)
          fail($sformatf("DESC %h: tag %0d is still held by another chunk with %0d packets unacknowledged",
                         record, tag, tag_left[tag]));
        tag_chunk[tag] = key;
        tag_left[tag]  = message_packets[id] - (index / CHUNK_PACKETS) * CHUNK_PACKETS;
        if (tag_left[tag] > CHUNK_PACKETS) tag_left[tag] = CHUNK_PACKETS;
      end
    end
    span_before = span_of(flow);
    span_after  = psn_distance(psn + 24'd1, flow_oldest[flow]);
    limit       = credit_limit(flow);
    if (span_after > WINDOW)
      fail($sformatf("DESC flow %0d: span %0d exceeds the window of 32", flow, span_after));
    else if (span_after > limit)
      fail($sformatf("DESC flow %0d: span %0d exceeds the credit %0d", flow, span_after, limit));
    if (!flow_enable[flow] && new_slot_count > enable_grace_until[flow])
      fail($sformatf("DESC flow %0d: new packet on a disabled flow", flow));
    if (!control_enable && new_slot_count > control_grace_until)
      fail("DESC: new packet while CONTROL.ENABLE is 0");
    expected = flow;
    if (strict_choice[flow / FLOWS_PER_PEER]) begin
      expected = expected_flow(flow / FLOWS_PER_PEER);
      for (int k = 0; k < FLOWS_PER_PEER; k++)
        if (flow_grace((flow / FLOWS_PER_PEER) * FLOWS_PER_PEER + k)) expected = flow;
      if (expected != flow)
        fail($sformatf("DESC queue %0d: packet sent on flow %0d, the least-loaded open flow is %0d", queue, flow, expected));
    end
    slot = int'(psn[5:0]);
    packet_valid[flow][slot]      = 1'b1;
    packet_psn[flow][slot]        = psn;
    packet_desc[flow][slot]       = record;
    packet_message[flow][slot]    = id;
    packet_retired[flow][slot]    = 1'b0;
    packet_sent_cycle[flow][slot] = cycle;
    if (span_before == 0) begin
      order_rearm(flow);
      timer_arm_previous[flow] = timer_arm[flow];
      timer_arm[flow]          = cycle;
      timer_rtx_base[flow]     = total_retransmits;
      timer_arm_by_ack[flow]   = 1'b0;
      timer_reported[flow]     = 1'b0;
    end
    flow_next[flow] = psn + 24'd1;
    if (id >= 0) begin
      if (message_sent[id] == 0) message_first_desc[id] = cycle;
      message_sent[id]++;
      if (message_sent[id] == message_packets[id]) void'(sending_list[queue].pop_front());
    end
    last_new_flow[queue] = record[7:0];
  endfunction

  function automatic void on_retransmit(logic [127:0] record);
    int flow;
    int slot;
    logic [23:0] psn;
    logic [127:0] difference;
    flow = int'(record[7:0]);
    psn  = record[31:8];
    slot = int'(psn[5:0]);
    if (first_retransmit[flow] < 0) first_retransmit[flow] = cycle;
    count_desc_rtx++;
    total_retransmits++;
    retransmit_seen[flow]++;
    if (log_retransmits) retransmit_log.push_back(record[31:0]);
    if (!packet_valid[flow][slot] || packet_psn[flow][slot] != psn) begin
      fail($sformatf("DESC %h: retransmit of flow %0d PSN %0d, which was never sent", record, flow, psn));
      return;
    end
    difference = record ^ packet_desc[flow][slot];
    if (difference != (128'd1 << 69))
      fail($sformatf("DESC %h: retransmit differs from the original %h", record, packet_desc[flow][slot]));
    if (packet_retired[flow][slot] && last_desc_low < packet_retire_cycle[flow][slot] &&
        cycle - packet_retire_cycle[flow][slot] > RTX_AFTER_ACK)
      fail($sformatf("DESC flow %0d PSN %0d: retransmitted %0d cycles after the ack of cycle %0d",
                     flow, psn, cycle - packet_retire_cycle[flow][slot], packet_retire_cycle[flow][slot]));
    track_retransmit(flow, psn);
    track_burst_order(flow, psn);
  endfunction

  function automatic void on_descriptor(logic [127:0] record);
    if (|record[127:83]) fail($sformatf("DESC %h: reserved bits are not 0", record));
    if (record[69]) on_retransmit(record);
    else on_new_descriptor(record);
    deliver(int'(record[7:0]), record[31:8], record[69]);
  endfunction

  // The port shows a timeout only when its burst leaves, so every retransmit
  // sent since the arm extends the limit by RTX_SLOT cycles.
  function automatic void check_timers();
    longint limit;
    for (int flow = 0; flow < NUM_FLOWS; flow++) begin
      limit = longint'(timeout_max_cycles() + TIMER_LATE) + RTX_SLOT * (total_retransmits - timer_rtx_base[flow]);
      if (span_of(flow) != 0 && !timer_reported[flow] && last_desc_low < timer_arm[flow] &&
          cycle - timer_arm[flow] > limit) begin
        fail($sformatf("DESC flow %0d: no retransmit %0d cycles after the deadline was armed at cycle %0d (span %0d)",
                       flow, cycle - timer_arm[flow], timer_arm[flow], span_of(flow)));
        timer_reported[flow] = 1'b1;
      end
    end
  endfunction

  // ------------------------------------------------------------------------
  // Work request generator
  // ------------------------------------------------------------------------
  function automatic bit generate_work_request(output logic [127:0] record);
    int queue;
    int peer;
    int packets;
    int round;
    record = '0;
    case (generator_mode)
      GENERATOR_FULL: begin
        queue = int'(generator_count % NUM_QUEUES);
        round = int'(generator_count / NUM_QUEUES);
        peer  = (queue * 3 + round * 7) % NUM_PEERS;
        record = make_work_request(queue, peer, random_range(0, 256), 16'(random32()));
      end
      GENERATOR_PARTIAL: begin
        if (cycle % 4 != 0) return 1'b0;
        queue = int'(generator_count % 32) * 4;
        peer  = int'((generator_count * 5 + generator_count / 32) % NUM_PEERS);
        record = make_work_request(queue, peer, random_range(0, 256), 16'(random32()));
      end
      GENERATOR_RANDOM: begin
        if (generator_gap_left > 0) begin
          generator_gap_left--;
          return 1'b0;
        end
        if (!chance(generator_percent)) return 1'b0;
        queue = random_range(generator_queue_low, generator_queue_high);
        if (generator_skip[queue]) return 1'b0;
        peer = random_range(generator_peer_low, generator_peer_high);
        if (generator_single_percent > 0 && chance(generator_single_percent))
          packets = 1;
        else
          packets = chance(generator_long_percent) ? random_range(generator_long_low, generator_long_packets)
                                                   : random_range(1, generator_max_packets);
        record = make_work_request(queue, peer, length_for(packets, control_mtu), 16'(random32()));
        if (chance(generator_malformed_percent)) record[malformed_bit(random_range(0, 78))] = 1'b1;
        if (generator_gap_max > 0) generator_gap_left = random_range(0, generator_gap_max);
      end
      GENERATOR_SPREAD: begin
        queue  = (generator_turn_queues > 0) ? int'(generator_count % generator_turn_queues)
                                             : random_range(0, NUM_QUEUES - 1);
        peer   = random_range(0, NUM_PEERS - 1);
        record = make_work_request(queue, peer, random_range(0, 256), 16'(random32()));
      end
      default: return 1'b0;
    endcase
    generator_count++;
    return 1'b1;
  endfunction

  // ------------------------------------------------------------------------
  // Core monitor and drivers
  // ------------------------------------------------------------------------
  always @(posedge clk) begin : core_monitor
    bit discard;
    bit wr_fire;
    bit ack_fire;
    bit desc_fire;
    bit cpl_fire;
    bit found;
    logic [127:0] next_record;
    cycle = cycle + 1;

    // Reset edges
    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        edge_reset    = cycle;
        clear_core_model();
        wr_valid_next  = 1'b0;
        ack_valid_next = 1'b0;
      end
    end else if (core_in_reset) begin
      core_in_reset     = 1'b0;
      edge_release      = cycle;
      first_wr_after_release  = -1;
      first_ack_after_release = -1;
      waiting_wr_ready  = 1'b1;
      waiting_ack_ready = 1'b1;
    end
    if (!core_judged && core_in_reset && cycle >= edge_reset + 2) core_judged = 1'b1;
    discard = core_in_reset || cycle <= edge_reset + 1;

    // Outputs held at 0 in reset, ready rising after it
    if (core_judged && cycle >= edge_reset + 2) begin
      if (core_in_reset) begin
        if (wr_ready || ack_ready || desc_valid || cpl_valid)
          fail($sformatf("reset edge %0d: wr_ready %0d ack_ready %0d desc_valid %0d cpl_valid %0d, expected all 0",
                         edge_reset, wr_ready, ack_ready, desc_valid, cpl_valid));
      end else begin
        if (waiting_wr_ready && wr_ready) begin
          waiting_wr_ready = 1'b0;
          wr_ready_rise    = cycle;
        end
        if (waiting_ack_ready && ack_ready) begin
          waiting_ack_ready = 1'b0;
          ack_ready_rise    = cycle;
        end
        if ((waiting_wr_ready || waiting_ack_ready) && cycle > edge_release + READY_LIMIT + 1) begin
          fail($sformatf("reset released at edge %0d: wr_ready %0d ack_ready %0d still 0 at edge %0d",
                         edge_release, wr_ready, ack_ready, cycle));
          waiting_wr_ready  = 1'b0;
          waiting_ack_ready = 1'b0;
        end
      end
    end

    // Transfers
    wr_fire   = wr_valid && wr_ready;
    ack_fire  = ack_valid && ack_ready;
    desc_fire = desc_valid && desc_ready;
    cpl_fire  = cpl_valid && cpl_ready;
    if (core_judged && !discard) begin
      if (desc_hold && (!desc_valid || desc_data != desc_hold_data))
        fail($sformatf("DESC: valid %0d data %h changed before the transfer of %h", desc_valid, desc_data, desc_hold_data));
      if (cpl_hold && (!cpl_valid || cpl_data != cpl_hold_data))
        fail($sformatf("CPL: valid %0d data %h changed before the transfer of %h", cpl_valid, cpl_data, cpl_hold_data));
      if (trace) begin
        if (wr_fire)   $display("TXN %0d WR %032h", cycle, wr_data);
        if (ack_fire)  $display("TXN %0d ACK %024h", cycle, ack_data);
        if (desc_fire) $display("TXN %0d DESC %032h", cycle, desc_data);
        if (cpl_fire)  $display("TXN %0d CPL %016h", cycle, cpl_data);
      end
      if (cpl_fire)  on_completion(cpl_data);
      if (desc_fire) on_descriptor(desc_data);
      if (ack_fire) begin
        on_ack(ack_data);
        last_ack_fire = cycle;
        if (first_ack_after_release < 0 && cycle > edge_release) first_ack_after_release = cycle;
      end
      if (wr_fire) begin
        on_work_request(wr_data);
        last_wr_fire = cycle;
        if (wr_from_list) last_list_id = (message_count - 1) % MESSAGE_LIMIT;
        if (first_wr_after_release < 0 && cycle > edge_release) first_wr_after_release = cycle;
      end
      if (!desc_ready) last_desc_low = cycle;
      else if (!(desc_fire && desc_data[69])) new_slot_count++;
      if (window_open) begin
        if (desc_fire) window_desc++;
        if (ack_fire)  window_ack++;
        if (wr_fire)   window_wr++;
      end
      if (check_rtx_timing && cycle % 8 == 0) check_timers();
    end
    desc_hold     = !core_in_reset && desc_valid && !desc_ready;
    desc_hold_data = desc_data;
    cpl_hold      = !core_in_reset && cpl_valid && !cpl_ready;
    cpl_hold_data = cpl_data;

    // Work request driver
    if (wr_fire || !wr_valid_next) begin
      wr_valid_next = 1'b0;
      if (!wr_pause && !(wr_gap_percent > 0 && chance(wr_gap_percent))) begin
        if (wr_list.size() > 0) begin
          wr_data_next  = wr_list.pop_front();
          wr_valid_next = 1'b1;
          wr_from_list  = 1'b1;
        end else if (generator_mode != GENERATOR_OFF && generate_work_request(next_record)) begin
          wr_data_next  = next_record;
          wr_valid_next = 1'b1;
          wr_from_list  = 1'b0;
        end
      end
    end

    // Ack driver
    if (ack_fire || !ack_valid_next) begin
      ack_valid_next = 1'b0;
      if (!(ack_gap_percent > 0 && chance(ack_gap_percent))) begin
        if (ack_manual.size() > 0) begin
          ack_data_next  = ack_manual.pop_front();
          ack_valid_next = 1'b1;
        end else if (!net_hold) begin
          found = 1'b0;
          for (int i = 0; i < ack_list_data.size() && !found; i++)
            if (ack_list_due[i] <= cycle) begin
              ack_data_next  = ack_list_data[i];
              ack_valid_next = 1'b1;
              ack_list_data.delete(i);
              ack_list_due.delete(i);
              found = 1'b1;
            end
        end
      end
    end

    // Ready inputs and reset
    case (desc_ready_mode)
      READY_TOGGLE: desc_ready_next = !desc_ready_next;
      READY_RANDOM: desc_ready_next = chance(desc_ready_percent);
      READY_LOW:    desc_ready_next = 1'b0;
      default:      desc_ready_next = 1'b1;
    endcase
    case (cpl_ready_mode)
      READY_TOGGLE: cpl_ready_next = !cpl_ready_next;
      READY_RANDOM: cpl_ready_next = chance(cpl_ready_percent);
      default:      cpl_ready_next = 1'b1;
    endcase
    if (ring_core_reset_at >= 0) begin
      core_reset_count   = int'(ring_core_reset_at);
      ring_core_reset_at = -1;
    end
    rst_n_next = !(core_reset_hold || core_reset_count > 0);
    if (core_reset_count > 0) core_reset_count--;

    if (cycle > watchdog) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog));
      finish_run();
    end
    if (error_count >= ERROR_LIMIT) finish_run();
  end

  // Inputs change a quarter period after the edge, away from every clock gate.
  always @(posedge clk) begin : core_drive
    #(drive_delay);
    rst_n      = rst_n_next;
    wr_valid   = wr_valid_next;
    wr_data    = wr_data_next;
    ack_valid  = ack_valid_next;
    ack_data   = ack_data_next;
    desc_ready = desc_ready_next;
    cpl_ready  = cpl_ready_next;
  end

  // ------------------------------------------------------------------------
  // Ring monitor and driver
  // ------------------------------------------------------------------------
  function automatic logic [63:0] busy_frame(logic [63:0] request);
    logic [63:0] frame;
    frame        = request;
    frame[63:62] = 2'b10;
    frame[61:56] = ring_node_id;
    frame[55:54] = RING_BUSY;
    frame[31:0]  = '0;
    return frame;
  endfunction

  function automatic void check_response(logic [63:0] frame);
    bit write;
    write = ring_pending_frame[54];
    if (frame[63:62] != 2'b10 || frame[61:56] != ring_node_id || frame[53:48] != ring_pending_frame[53:48] ||
        frame[47:32] != ring_pending_frame[47:32] || (frame[55:54] != RING_OK && frame[55:54] != RING_ERROR) ||
        ((write || frame[55:54] == RING_ERROR) && frame[31:0] != 0))
      fail($sformatf("RINGOUT %h: not a valid response to request %h", frame, ring_pending_frame));
  endfunction

  function automatic int expect_from_input(logic valid, logic [63:0] frame);
    ring_expect_busy = 1'b0;
    if (!valid) return ring_pending ? EXPECT_SLOT : EXPECT_EMPTY;
    if (frame[63:62] == 2'b01 && frame[61:56] == ring_node_id) begin
      ring_last_request = ring_cycle;
      if (ring_core_reset_tag >= 0 && frame[53:48] == 6'(ring_core_reset_tag)) begin
        ring_core_reset_at  = 100;
        ring_core_reset_tag = -1;
      end
      if (ring_pending) begin
        ring_expect_frame = busy_frame(frame);
        ring_expect_busy  = 1'b1;
        return EXPECT_FRAME;
      end
      ring_pending       = 1'b1;
      ring_pending_frame = frame;
      ring_pending_age   = 0;
      return EXPECT_EMPTY;
    end
    ring_expect_frame = frame;
    return EXPECT_FRAME;
  endfunction

  function automatic logic [63:0] foreign_frame();
    logic [63:0] frame;
    frame = {random32(), random32()};
    if (frame[63:62] == 2'b01 && frame[61:56] == ring_node_id) frame[56] = !frame[56];
    return frame;
  endfunction

  always @(posedge ring_clk) begin : ring_monitor
    ring_cycle = ring_cycle + 1;

    // Output against the expectation of the previous edge
    if (ring_judged) begin
      if (trace && ring_out_valid) $display("TXN %0d RINGOUT %016h", cycle, ring_out_data);
      case (ring_expect)
        EXPECT_FRAME:
          if (!ring_out_valid || ring_out_data != ring_expect_frame)
            fail($sformatf("RINGOUT: expected frame %h one cycle after ring_in, seen valid %0d data %h",
                           ring_expect_frame, ring_out_valid, ring_out_data));
          else if (ring_expect_busy) begin
            ring_responses.push_back(ring_out_data);
            ring_response_cycles.push_back(cycle);
          end
        EXPECT_EMPTY, EXPECT_QUIET:
          if (ring_out_valid)
            fail($sformatf("RINGOUT %h: expected an empty slot (%s)", ring_out_data,
                           ring_expect == EXPECT_QUIET ? "ring reset" : "no response waiting"));
        EXPECT_SLOT:
          if (ring_out_valid) begin
            check_response(ring_out_data);
            ring_responses.push_back(ring_out_data);
            ring_response_cycles.push_back(cycle);
            ring_pending = 1'b0;
          end
        default: ;
      endcase
      if (ring_pending) begin
        ring_pending_age++;
        if (ring_pending_age == RING_REPLY_LIMIT)
          fail($sformatf("RING: no response to request %h after %0d ring cycles", ring_pending_frame, RING_REPLY_LIMIT));
      end
    end

    // Reset edges and the expectation for the next edge
    if (!ring_rst_n) begin
      if (!ring_in_reset) begin
        ring_in_reset   = 1'b1;
        ring_reset_edge = ring_cycle;
        ring_expect     = expect_from_input(ring_in_valid, ring_in_data);
      end else begin
        ring_expect      = EXPECT_QUIET;
        ring_expect_busy = 1'b0;
        if (ring_pending) ring_epoch++;
        ring_pending = 1'b0;
      end
    end else if (ring_in_reset) begin
      ring_in_reset    = 1'b0;
      ring_expect      = EXPECT_QUIET;
      ring_expect_busy = 1'b0;
      ring_pending  = 1'b0;
      ring_epoch++;
    end else begin
      if (trace && ring_judged && ring_in_valid) $display("TXN %0d RINGIN %016h", cycle, ring_in_data);
      ring_expect = expect_from_input(ring_in_valid, ring_in_data);
    end
    if (!ring_judged && ring_in_reset && ring_cycle >= ring_reset_edge + 1) ring_judged = 1'b1;

    // Driver
    ring_in_valid_next = 1'b0;
    ring_in_data_next  = '0;
    ring_rst_n_next    = !ring_reset_hold;
    // ring_reset_request edges sample ring_rst_n low. A frame waiting in
    // ring_master goes out with the first of them, where it is still handled.
    if (ring_reset_state == 0 && ring_reset_request > 0) begin
      ring_rst_n_next    = 1'b0;
      ring_reset_left    = ring_reset_request - 1;
      ring_reset_request = 0;
      ring_reset_state   = (ring_reset_left == 0) ? 2 : 1;
      if (ring_master.size() > 0 && !ring_quiet) begin
        ring_in_valid_next = 1'b1;
        ring_in_data_next  = ring_master.pop_front();
      end
    end else if (ring_reset_state == 1) begin
      ring_rst_n_next = 1'b0;
      if (ring_reset_noise && chance(60)) begin
        ring_in_valid_next = 1'b1;
        ring_in_data_next  = {random32(), random32()};
      end
      ring_reset_left--;
      if (ring_reset_left == 0) ring_reset_state = 2;
    end else if (ring_reset_state == 2) begin
      ring_reset_state = 0;
    end else if (!ring_reset_hold && !ring_quiet) begin
      if (ring_master.size() > 0) begin
        ring_in_valid_next = 1'b1;
        ring_in_data_next  = ring_master.pop_front();
      end else if (ring_foreign_percent > 0 && chance(ring_foreign_percent)) begin
        ring_in_valid_next = 1'b1;
        ring_in_data_next  = foreign_frame();
      end
    end
  end

  always @(posedge ring_clk) begin : ring_drive
    #(1.0);
    ring_rst_n    = ring_rst_n_next;
    ring_in_valid = ring_in_valid_next;
    ring_in_data  = ring_in_data_next;
  end

  // ------------------------------------------------------------------------
  // Waiting
  // ------------------------------------------------------------------------
  task automatic tick(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic ring_tick(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  function automatic bit core_idle();
    if (outstanding != 0 || wr_list.size() != 0 || wr_valid || ack_valid) return 1'b0;
    if (ack_list_data.size() != 0 || ack_manual.size() != 0 || desc_valid || cpl_valid) return 1'b0;
    for (int flow = 0; flow < NUM_FLOWS; flow++)
      if (flow_next[flow] != flow_oldest[flow]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic report_stuck(string where);
    int shown;
    shown = 0;
    fail($sformatf("%s: %0d work requests without completion, %0d acks queued", where, outstanding, ack_list_data.size()));
    for (int queue = 0; queue < NUM_QUEUES && shown < 4; queue++)
      if (posted_list[queue].size() != 0) begin
        $display("  queue %0d: %0d waiting, head cookie %h sent %0d of %0d retired %0d status %0d",
                 queue, posted_list[queue].size(), message_cookie[posted_list[queue][0]],
                 message_sent[posted_list[queue][0]], message_packets[posted_list[queue][0]],
                 message_retired[posted_list[queue][0]], message_status[posted_list[queue][0]]);
        shown++;
      end
    shown = 0;
    for (int flow = 0; flow < NUM_FLOWS && shown < 4; flow++)
      if (flow_next[flow] != flow_oldest[flow]) begin
        $display("  flow %0d: oldest %0d next %0d receiver %0d credit %0d enable %0d",
                 flow, flow_oldest[flow], flow_next[flow], receiver_cum[flow], flow_credit[flow], flow_enable[flow]);
        shown++;
      end
  endtask

  task automatic open_network();
    net_drop_percent     = 0;
    net_rtx_drop_percent = 0;
    net_ack_loss_percent = 0;
    net_hold             = 1'b0;
    for (int flow = 0; flow < NUM_FLOWS; flow++) begin
      flow_blackhole[flow] = 1'b0;
      drop_psn[flow]       = -1;
      if (ack_mute[flow]) begin
        ack_mute[flow] = 1'b0;
        if (flow_next[flow] != flow_oldest[flow]) queue_network_ack(flow);
      end
    end
  endtask

  // Stop the sources, heal the network and wait until every work request
  // has completed and every flow is empty.
  task automatic drain(input int limit);
    longint start;
    generator_mode = GENERATOR_OFF;
    open_network();
    start = cycle;
    while (!core_idle()) begin
      tick(1);
      if (cycle - start > limit) begin
        report_stuck("drain");
        return;
      end
    end
    tick(40);
    if (!core_idle() || desc_valid || cpl_valid) report_stuck("drain, after 40 quiet cycles");
  endtask

  task automatic wait_posted(input int limit);
    longint start;
    start = cycle;
    while (wr_list.size() != 0 || (wr_valid_next && wr_from_list)) begin
      tick(1);
      if (cycle - start > limit) begin
        fail($sformatf("work requests not taken: %0d queued, wr_ready %0d", wr_list.size(), wr_ready));
        return;
      end
    end
  endtask

  task automatic wait_sent(input int id, input int limit);
    longint start;
    start = cycle;
    while (message_sent[id] < message_packets[id]) begin
      tick(1);
      if (cycle - start > limit) begin
        fail($sformatf("queue %0d cookie %h: %0d of %0d packets sent after %0d cycles",
                       message_queue[id], message_cookie[id], message_sent[id], message_packets[id], limit));
        return;
      end
    end
  endtask

  task automatic wait_completed(input int id, input int limit);
    longint start;
    start = cycle;
    while (message_completed[id] < 0) begin
      tick(1);
      if (cycle - start > limit) begin
        fail($sformatf("queue %0d cookie %h: no completion after %0d cycles",
                       message_queue[id], message_cookie[id], limit));
        return;
      end
    end
  endtask

  task automatic pause_posting();
    longint start;
    wr_pause = 1'b1;
    start    = cycle;
    while (wr_valid) begin
      tick(1);
      if (cycle - start > 5000) begin
        fail("work request not taken while posting is paused");
        return;
      end
    end
    tick(2);
  endtask

  // ------------------------------------------------------------------------
  // Ring accesses
  // ------------------------------------------------------------------------
  // A request counts as lost when a ring reset follows its departure.
  task automatic ring_exchange(input logic [63:0] frame, output logic [1:0] status,
                               output logic [31:0] read_data, output bit lost);
    int epoch;
    int waited;
    bit found;
    status    = RING_ERROR;
    read_data = '0;
    lost      = 1'b0;
    found     = 1'b0;
    waited    = 0;
    ring_master.push_back(frame);
    while (ring_master.size() != 0) ring_tick(1);
    epoch = ring_epoch;
    while (!found && !lost) begin
      for (int i = 0; i < ring_responses.size() && !found; i++)
        if (ring_responses[i][53:48] == frame[53:48]) begin
          status    = ring_responses[i][55:54];
          read_data = ring_responses[i][31:0];
          ring_responses.delete(i);
          ring_response_cycles.delete(i);
          found = 1'b1;
        end
      if (!found && ring_epoch != epoch) lost = 1'b1;
      if (!found && !lost) begin
        ring_tick(1);
        waited++;
        if (waited > 2 * RING_REPLY_LIMIT) begin
          fail($sformatf("RING: request %h got no response", frame));
          lost = 1'b1;
        end
      end
    end
  endtask

  // The background reader marks itself busy before it looks at
  // ring_background, so an access that it starts in the same time step as
  // the stop is waited for as well.
  task automatic stop_ring_background();
    int waited;
    ring_background = 1'b0;
    waited = 0;
    while (ring_background_busy || ring_lock || ring_pending) begin
      ring_tick(1);
      if (++waited > 3 * RING_REPLY_LIMIT) begin
        fail("RING: background access still open after the stop");
        return;
      end
    end
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] read_data, output bit lost);
    logic [63:0] frame;
    while (ring_lock) ring_tick(1);
    ring_lock = 1'b1;
    frame     = {2'b01, ring_node_id, 1'b0, write, ring_tag, address, write ? data : random32()};
    ring_tag  = ring_tag + 6'd1;
    ring_exchange(frame, status, read_data, lost);
    ring_lock = 1'b0;
  endtask

  function automatic bit core_address(logic [15:0] address);
    return address > 16'h0001;
  endfunction

  // 0 unmapped, 1 read only, 2 read and write
  function automatic int register_kind(logic [15:0] address);
    if (address <= 16'h0001) return 1;
    if (address >= 16'h0010 && address <= 16'h0013) return 2;
    if (address >= 16'h0020 && address <= 16'h0026) return 1;
    if (address >= 16'h1000 && address <= 16'h10ff) return 2;
    if (address >= 16'h2000 && address <= 16'h20ff) return 2;
    if (address >= 16'h3000 && address <= 16'h32ff) return 1;
    if (address >= 16'h4000 && address <= 16'h4fff) return 1;
    if (address >= 16'h5000 && address <= 16'h57ff) return 1;
    return 0;
  endfunction

  function automatic logic [1:0] expected_status(bit write, logic [15:0] address);
    if (core_address(address) && !core_registers_ready) return RING_ERROR;
    if (register_kind(address) == 0) return RING_ERROR;
    if (write && register_kind(address) != 2) return RING_ERROR;
    return RING_OK;
  endfunction

  // Value of a register as the model holds it. exact is 0 where the model
  // can't know it (debug windows, or counters while traffic runs).
  function automatic logic [31:0] model_value(logic [15:0] address, bit quiet, output bit exact);
    int flow;
    logic [31:0] value;
    value = '0;
    exact = 1'b1;
    if (address == REG_RING_ID) value = RING_ID_VALUE;
    else if (address == REG_RING_STATUS) value = core_registers_ready ? 32'd0 : 32'd1;
    else if (address == REG_CONTROL) value = {25'd0, control_mtu, 3'd0, control_enable};
    else if (address == REG_RTX_TIMEOUT) value = {27'd0, rtx_timeout};
    else if (address == REG_RTX_PRESCALE) value = {16'd0, rtx_prescale};
    else if (address == REG_ERROR) begin
      value = {28'd0, error_bits};
      exact = quiet;
    end else if (address >= REG_CNT_WR && address <= REG_CNT_TIMEOUT) begin
      exact = quiet;
      case (address)
        REG_CNT_WR:       value = count_wr;
        REG_CNT_DESC_NEW: value = count_desc_new;
        REG_CNT_DESC_RTX: value = count_desc_rtx;
        REG_CNT_ACK:      value = count_ack;
        REG_CNT_ACK_DROP: value = count_ack_drop;
        REG_CNT_CPL:      value = count_cpl;
        default:          exact = 1'b0;
      endcase
    end else if (address >= REG_FLOW_CONFIG && address <= REG_FLOW_CONFIG + 16'h00ff) begin
      flow  = int'(address[7:0]);
      value = {10'd0, quiet ? 6'(span_of(flow)) : 6'd0, 7'd0, flow_enable[flow], 2'd0, flow_credit[flow]};
    end else if (address >= REG_QC && address <= REG_QC + 16'h00ff) begin
      value = address[0] ? 32'd0 : {31'd0, queue_enable[address[7:1]]};
    end else exact = 1'b0;
    return value;
  endfunction

  task automatic reg_read(input logic [15:0] address, output logic [1:0] status, output logic [31:0] data);
    bit lost;
    ring_access(1'b0, address, 32'd0, status, data, lost);
    if (lost) fail($sformatf("RING: read of %h lost to a ring reset", address));
  endtask

  // Read and compare with the model. With quiet set, counters, ERROR and SPAN
  // are compared too, because the block is settled.
  task automatic reg_check(input logic [15:0] address, input bit quiet);
    logic [1:0] status;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] mask;
    bit exact;
    int flow;
    reg_read(address, status, data);
    if (status != expected_status(1'b0, address)) begin
      fail($sformatf("RING read %h: status %0d, expected %0d", address, status, expected_status(1'b0, address)));
      return;
    end
    if (status != RING_OK) begin
      if (data != 0) fail($sformatf("RING read %h: error response carries data %h", address, data));
      return;
    end
    value = model_value(address, quiet, exact);
    if (!exact) return;
    mask = 32'hffff_ffff;
    if (address >= REG_FLOW_CONFIG && address <= REG_FLOW_CONFIG + 16'h00ff) begin
      flow = int'(address[7:0]);
      if (!quiet) mask[21:16] = '0;
      // A credit above 32 loaded from an ack acts as 32 and may be stored as 32.
      if (flow_credit_by_ack[flow] && flow_credit[flow] > 6'd32 && data[5:0] == 6'd32) mask[5:0] = '0;
    end
    if ((data & mask) != (value & mask))
      fail($sformatf("RING read %h: data %h, expected %h", address, data, value));
  endtask

  task automatic reg_expect(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                            input logic [1:0] expected, input bit check_data, input logic [31:0] expected_data);
    logic [1:0] status;
    logic [31:0] data;
    bit lost;
    ring_access(write, address, write_data, status, data, lost);
    if (lost) fail($sformatf("RING access to %h lost to a ring reset", address));
    else if (status != expected)
      fail($sformatf("RING %s %h: status %0d, expected %0d", write ? "write" : "read", address, status, expected));
    else if ((check_data || status != RING_OK || write) && data != (write || status != RING_OK ? 32'd0 : expected_data))
      fail($sformatf("RING %s %h: data %h, expected %h", write ? "write" : "read", address, data,
                     write || status != RING_OK ? 32'd0 : expected_data));
  endtask

  function automatic void apply_write(logic [15:0] address, logic [31:0] data);
    int flow;
    if (address == REG_CONTROL) begin
      control_enable = data[0];
      control_mtu    = (data[6:4] > 3'd4) ? 3'd4 : data[6:4];
    end else if (address == REG_RTX_TIMEOUT) rtx_timeout = data[4:0];
    else if (address == REG_RTX_PRESCALE) rtx_prescale = data[15:0];
    else if (address == REG_ERROR) error_bits = error_bits & ~data[3:0];
    else if (address >= REG_FLOW_CONFIG && address <= REG_FLOW_CONFIG + 16'h00ff) begin
      flow = int'(address[7:0]);
      flow_credit[flow]        = data[5:0];
      flow_credit_by_ack[flow] = 1'b0;
      flow_enable[flow]        = data[8];
    end else if (address >= REG_QC && address <= REG_QC + 16'h00ff) begin
      if (!address[0]) queue_enable[address[7:1]] = data[0];
    end
  endfunction

  // Write through the model. Settings that the engine may pick up at any
  // point between request and response are graced from the request on.
  // Posting stops while a write changes the MTU or a posting queue's QC,
  // because a request taken meanwhile may see either value.
  task automatic reg_set(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] status;
    logic [31:0] unused;
    logic [1:0] expected;
    bit lost;
    bit paused;
    int flow;
    int limit;
    flow   = int'(address[7:0]);
    paused = 1'b0;
    if (!wr_pause && core_registers_ready &&
        ((address == REG_CONTROL && ((data[6:4] > 3'd4) ? 3'd4 : data[6:4]) != control_mtu) ||
         (address >= REG_QC && address <= REG_QC + 16'h00ff && !address[0] &&
          !generator_skip[address[7:1]] && data[0] != queue_enable[address[7:1]]))) begin
      pause_posting();
      paused = 1'b1;
    end
    if (address >= REG_FLOW_CONFIG && address <= REG_FLOW_CONFIG + 16'h00ff) begin
      limit = credit_limit(flow);
      credit_grace_value[flow] = (effective_credit(data[5:0]) > limit) ? effective_credit(data[5:0]) : limit;
      credit_grace_until[flow] = NEVER;
      enable_grace_until[flow] = NEVER;
    end
    if (address == REG_CONTROL) control_grace_until = NEVER;
    expected = expected_status(1'b1, address);
    ring_access(1'b1, address, data, status, unused, lost);
    if (lost) fail($sformatf("RING write %h lost to a ring reset", address));
    else if (status != expected)
      fail($sformatf("RING write %h data %h: status %0d, expected %0d", address, data, status, expected));
    else if (unused != 0)
      fail($sformatf("RING write %h: response data %h, expected 0", address, unused));
    if (!lost && status == RING_OK) apply_write(address, data);
    if (address >= REG_FLOW_CONFIG && address <= REG_FLOW_CONFIG + 16'h00ff) begin
      credit_grace_until[flow] = new_slot_count + GRACE;
      enable_grace_until[flow] = new_slot_count + GRACE;
    end
    if (address == REG_CONTROL) control_grace_until = new_slot_count + GRACE;
    if (paused) wr_pause = 1'b0;
  endtask

  task automatic set_flow(input int flow, input int credit, input bit enable);
    reg_set(REG_FLOW_CONFIG + 16'(flow), {23'd0, enable, 2'd0, 6'(credit)});
  endtask

  task automatic set_queue(input int queue, input bit enable);
    pause_posting();
    reg_set(REG_QC + 16'(2 * queue), {31'd0, enable});
    wr_pause = 1'b0;
  endtask

  task automatic set_mtu(input int code);
    pause_posting();
    reg_set(REG_CONTROL, {25'd0, 3'(code), 3'd0, control_enable});
    wr_pause = 1'b0;
  endtask

  task automatic set_timeout(input int ticks, input int prescale);
    reg_set(REG_RTX_TIMEOUT, 32'(ticks));
    reg_set(REG_RTX_PRESCALE, 32'(prescale));
  endtask

  task automatic check_counters();
    logic [1:0] status;
    logic [31:0] data;
    reg_check(REG_CNT_WR, 1'b1);
    reg_check(REG_CNT_DESC_NEW, 1'b1);
    reg_check(REG_CNT_DESC_RTX, 1'b1);
    reg_check(REG_CNT_ACK, 1'b1);
    reg_check(REG_CNT_ACK_DROP, 1'b1);
    reg_check(REG_CNT_CPL, 1'b1);
    reg_check(REG_ERROR, 1'b1);
    reg_read(REG_CNT_TIMEOUT, status, data);
    if (status != RING_OK || int'(data) < bursts_seen)
      fail($sformatf("CNT_TIMEOUT: status %0d value %0d, at least %0d timeouts were seen", status, data, bursts_seen));
    if (status == RING_OK && count_desc_rtx == 0 && data != 0)
      fail($sformatf("CNT_TIMEOUT is %0d with no retransmit sent", data));
  endtask

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------
  task automatic wait_core_ready();
    logic [1:0] status;
    logic [31:0] data;
    longint start;
    int reads;
    start = cycle;
    while (core_in_reset || waiting_wr_ready || waiting_ack_ready) begin
      tick(1);
      if (cycle - start > 2000) begin
        fail("core reset: ready never rose");
        return;
      end
    end
    reads = 0;
    data  = 32'd1;
    while (data[0]) begin
      reg_read(REG_RING_STATUS, status, data);
      if (status != RING_OK) fail($sformatf("RING_STATUS read: status %0d", status));
      if (++reads > 40) begin
        fail("RING_STATUS.CORE_RESET never cleared");
        return;
      end
    end
    core_registers_ready = 1'b1;
  endtask

  task automatic startup();
    core_reset_hold = 1'b1;
    ring_reset_hold = 1'b1;
    tick(12);
    ring_tick(3);
    ring_reset_hold = 1'b0;
    core_reset_hold = 1'b0;
    wait_core_ready();
    reg_check(REG_RING_ID, 1'b1);
  endtask

  // ------------------------------------------------------------------------
  // Posting helpers
  // ------------------------------------------------------------------------
  task automatic post(input int queue, input int peer, input int packets);
    wr_list.push_back(make_work_request(queue, peer, length_for(packets, control_mtu), 16'(random32())));
  endtask

  // Post one request and return its message number once it is taken.
  task automatic post_one(input int queue, input int peer, input int packets, output int id);
    wait_posted(4000);
    post(queue, peer, packets);
    wait_posted(4000);
    id = last_list_id;
  endtask

  // A hand-made ack that covers packets the receiver has not seen moves the
  // receiver with it, so that its own later acks stay in the window.
  task automatic send_ack(input int flow, input logic [23:0] cum, input logic [31:0] sack,
                          input int credit, input bit credit_valid);
    logic [23:0] ahead;
    logic [23:0] distance;
    logic [23:0] psn;
    ahead = cum - receiver_cum[flow];
    if (ahead != 0 && ahead < 24'd64 && (flow_next[flow] - cum) < 24'd64) begin
      receiver_map[flow] = (ahead >= 24'd32) ? 32'd0 : receiver_map[flow] >> ahead;
      receiver_cum[flow] = cum;
    end
    for (int i = 0; i < 32; i++) begin
      psn      = cum + 24'(1 + i);
      distance = psn - receiver_cum[flow];
      if (sack[i] && (flow_next[flow] - psn) != 0 && (flow_next[flow] - psn) < 24'd64 &&
          distance >= 24'd1 && distance <= 24'd32)
        receiver_map[flow][distance - 1] = 1'b1;
    end
    ack_manual.push_back(make_ack(flow, cum, sack, credit, credit_valid));
  endtask

  task automatic wait_acks_taken(input int limit);
    longint start;
    start = cycle;
    while (ack_manual.size() != 0 || ack_valid) begin
      tick(1);
      if (cycle - start > limit) begin
        fail("acks not taken");
        return;
      end
    end
    tick(30);
  endtask

  task automatic mute_peer(input int peer, input bit mute);
    for (int k = 0; k < FLOWS_PER_PEER; k++) begin
      ack_mute[peer * FLOWS_PER_PEER + k] = mute;
      if (!mute && flow_next[peer * FLOWS_PER_PEER + k] != flow_oldest[peer * FLOWS_PER_PEER + k])
        queue_network_ack(peer * FLOWS_PER_PEER + k);
    end
  endtask

  task automatic release_held_acks();
    net_hold = 1'b0;
  endtask

  task automatic measure_window(input int warmup, input int cycles, output real start_ns, output real end_ns);
    tick(warmup);
    window_desc = 0;
    window_ack  = 0;
    window_wr   = 0;
    start_ns    = $realtime;
    window_open = 1'b1;
    tick(cycles);
    window_open = 1'b0;
    end_ns      = $realtime;
  endtask

  // ------------------------------------------------------------------------
  // Test: full_load
  // ------------------------------------------------------------------------
  task automatic test_full_load();
    real start_ns;
    real end_ns;
    longint desc_rate;
    longint ack_rate;
    longint wr_rate;
    net_delay_min  = 6;
    net_delay_max  = 6;
    generator_mode = GENERATOR_FULL;
    measure_window(STEADY_WARMUP, STEADY_CYCLES, start_ns, end_ns);
    desc_rate = window_desc * 1000 / STEADY_CYCLES;
    ack_rate  = window_ack * 1000 / STEADY_CYCLES;
    wr_rate   = window_wr * 1000 / STEADY_CYCLES;
    $display("FIGURE desc_per_kcycle %0d", desc_rate);
    $display("FIGURE ack_per_kcycle %0d", ack_rate);
    $display("FIGURE wr_per_kcycle %0d", wr_rate);
    $display("FIGURE steady_start_ns %0.3f", start_ns);
    $display("FIGURE steady_end_ns %0.3f", end_ns);
    if (desc_rate < 995 || ack_rate < 995 || wr_rate < 995)
      fail($sformatf("full load: %0d descriptors, %0d acks and %0d work requests per 1,000 cycles, 995 each required",
                     desc_rate, ack_rate, wr_rate));

    // Go on until CNT_WR has counted past 2^16, so its upper half is read too
    while (count_wr < 32'h0001_0040) tick(100);
    drain(4000);
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // Test: partial_load
  // ------------------------------------------------------------------------
  task automatic test_partial_load();
    real start_ns;
    real end_ns;
    net_delay_min  = 6;
    net_delay_max  = 6;
    generator_mode = GENERATOR_PARTIAL;
    measure_window(STEADY_WARMUP / 2, STEADY_CYCLES, start_ns, end_ns);
    $display("FIGURE steady_start_ns %0.3f", start_ns);
    $display("FIGURE steady_end_ns %0.3f", end_ns);
    $display("FIGURE partial_wr_per_kcycle %0d", window_wr * 1000 / STEADY_CYCLES);
    if (window_desc + 4 < window_wr || window_desc > window_wr + 4)
      fail($sformatf("partial load: %0d descriptors for %0d single-packet requests in the window", window_desc, window_wr));
    drain(4000);
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // Test: idle
  // ------------------------------------------------------------------------
  task automatic test_idle();
    int id;
    int flow;
    longint wake;
    logic [1:0] status;
    logic [31:0] data;
    net_delay_min         = 2;
    net_delay_max         = 20;
    generator_mode        = GENERATOR_RANDOM;
    generator_percent     = 60;
    generator_max_packets = 6;
    tick(1500);
    drain(6000);
    check_counters();
    tick(100);
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    tick(IDLE_CYCLES);
    $display("FIGURE idle_end_ns %0.3f", $realtime);

    // First cycle after the idle: one request, one ack and one ring read
    flow = 4 * 21 + 1;
    wake = cycle;
    id   = message_count % MESSAGE_LIMIT;
    post(40, 21, 1);
    send_ack(flow, flow_oldest[flow], 32'd0, 7, 1'b1);
    fork
      reg_expect(1'b0, REG_CONTROL, 32'd0, RING_OK, 1'b1, 32'h41);
    join_none
    tick(3);
    if (last_wr_fire != wake + 2 || last_ack_fire != wake + 2)
      fail($sformatf("idle wake-up: request taken at edge %0d and ack at edge %0d, both expected at edge %0d",
                     last_wr_fire, last_ack_fire, wake + 2));
    wait_completed(id, 2000);
    drain(2000);
    reg_check(REG_FLOW_CONFIG + 16'(flow), 1'b1);
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // Test: latency
  // ------------------------------------------------------------------------
  task automatic test_latency();
    int id;
    int queue;
    int peer;
    int packets;
    int latency;
    int worst;
    real start_ns;
    real end_ns;
    longint rate;
    worst = 0;
    for (int round = 0; round < 32; round++) begin
      if (round % 8 == 4) set_mtu(random_range(0, 4));
      queue   = random_range(0, NUM_QUEUES - 1);
      peer    = random_range(0, NUM_PEERS - 1);
      packets = (round % 4 == 0) ? random_range(2, 40) : 1;
      strict_choice[peer] = 1'b1;
      net_hold = 1'b1;
      post_one(queue, peer, packets, id);
      wait_sent(id, 2000);
      latency = int'(message_first_desc[id] - message_posted[id]);
      if (latency > worst) worst = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("latency: request on queue %0d taken at edge %0d, first descriptor at edge %0d (%0d cycles)",
                       queue, message_posted[id], message_first_desc[id], latency));
      strict_choice[peer] = 1'b0;
      release_held_acks();
      wait_completed(id, 3000);
      tick(40);
    end

    // The last queue completing alone twice. The second completion is
    // picked with no queue left above the previous pick, so the walk's
    // round robin has to wrap.
    for (int round = 0; round < 2; round++) begin
      post_one(NUM_QUEUES - 1, random_range(0, NUM_PEERS - 1), 1, id);
      wait_completed(id, 1000);
      tick(40);
    end
    $display("FIGURE latency_max_cycles %0d", worst);
    drain(4000);

    // Four queues sending to one peer at once
    net_delay_min = 6;
    net_delay_max = 6;
    for (int k = 0; k < SHARED_QUEUES; k++) post(60 + k, SHARED_PEER, SHARED_PACKETS);
    wait_posted(200);
    measure_window(SHARED_WARMUP, SHARED_CYCLES, start_ns, end_ns);
    rate = window_desc * 1000 / SHARED_CYCLES;
    $display("FIGURE shared_peer_desc_per_kcycle %0d", rate);
    if (rate < SHARED_RATE_MIN)
      fail($sformatf("%0d queues sending to peer %0d: %0d descriptors in %0d cycles, %0d per 1,000 expected",
                     SHARED_QUEUES, SHARED_PEER, window_desc, SHARED_CYCLES, SHARED_RATE_MIN));
    drain(4000);
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // Test: order
  // ------------------------------------------------------------------------
  // Single-packet requests on queues queue_low to queue_high and peers
  // peer_low to peer_high, both in turn
  task automatic fill_tags(input int count, input int queue_low, input int queue_high,
                           input int peer_low, input int peer_high);
    for (int i = 0; i < count; i++)
      post(queue_low + i % (queue_high - queue_low + 1), peer_low + i % (peer_high - peer_low + 1), 1);
  endtask

  task automatic wait_all_sent(input int limit);
    longint start;
    int unsent;
    start = cycle;
    do begin
      unsent = 0;
      for (int queue = 0; queue < NUM_QUEUES; queue++) unsent += sending_list[queue].size();
      if (unsent == 0) break;
      tick(1);
    end while (cycle - start <= limit);
    if (unsent != 0) fail($sformatf("tags: %0d requests taken but not sent after %0d cycles", unsent, limit));
  endtask

  // Requests that a tag count allows, in order, from a quiet engine: 896 free
  // tags and every queue's reserved tail. The first request that finds
  // neither waits, and every request behind it waits too.
  function automatic int tags_allow(int queues [$], int from, ref int free_tags, ref bit reserved [NUM_QUEUES]);
    int taken;
    taken = 0;
    for (int i = from; i < queues.size(); i++) begin
      if (free_tags > 0) free_tags--;
      else if (reserved[queues[i]]) reserved[queues[i]] = 1'b0;
      else break;
      taken++;
    end
    return taken;
  endfunction

  // Post the requests with acks held and check that exactly the expected
  // number leaves as descriptors. The rest must wait with wr_ready low.
  task automatic expect_taken(input int expected, input int desc_base, input int transfer_base,
                              input int pending, string pattern);
    longint start;
    int ready_high;
    start = cycle;
    while (int'(count_desc_new) - desc_base < expected && cycle - start < 8000) tick(1);
    if (int'(count_desc_new) - desc_base != expected)
      fail($sformatf("tags, %s: %0d requests sent, %0d expected", pattern, int'(count_desc_new) - desc_base, expected));
    if (pending == 0) return;

    tick(TAG_SETTLE);
    ready_high = 0;
    for (int i = 0; i < TAG_WAIT; i++) begin
      if (wr_ready && wr_valid) ready_high++;
      tick(1);
    end
    if (int'(count_desc_new) - desc_base != expected)
      fail($sformatf("tags, %s: %0d requests sent, only %0d have a tag", pattern,
                     int'(count_desc_new) - desc_base, expected));
    if (ready_high != 0)
      fail($sformatf("tags, %s: wr_ready high for %0d cycles while a request waits for a tag", pattern, ready_high));
    if (message_count - transfer_base > expected + TAG_SKID)
      fail($sformatf("tags, %s: %0d transfers for %0d requests with a tag", pattern,
                     message_count - transfer_base, expected));
  endtask

  task automatic run_tag_pattern(input int queues [$], string pattern, output int taken);
    int free_tags;
    bit reserved [NUM_QUEUES];
    int desc_base;
    int transfer_base;
    free_tags = NUM_TAGS - NUM_QUEUES;
    for (int queue = 0; queue < NUM_QUEUES; queue++) reserved[queue] = 1'b1;
    taken = tags_allow(queues, 0, free_tags, reserved);
    desc_base     = int'(count_desc_new);
    transfer_base = message_count;
    net_hold = 1'b1;
    foreach (queues[i]) post(queues[i], i % NUM_PEERS, 1);
    expect_taken(taken, desc_base, transfer_base, queues.size() - taken, pattern);
    $display("FIGURE order_tags_%s %0d", pattern, taken);
    if (taken < NUM_TAGS - NUM_QUEUES)
      fail($sformatf("tags, %s: %0d requests in flight, at least 896 expected", pattern, taken));
  endtask

  // Ack the packet of a single-packet message that is the oldest on its flow.
  task automatic ack_message(input int id);
    for (int flow = 0; flow < NUM_FLOWS; flow++)
      if (flow_next[flow] != flow_oldest[flow] && packet_message[flow][flow_oldest[flow][5:0]] == id) begin
        send_ack(flow, flow_oldest[flow] + 24'd1, 32'd0, 0, 1'b0);
        return;
      end
    fail($sformatf("tags: message of queue %0d cookie %h is not the oldest packet of any flow",
                   message_queue[id], message_cookie[id]));
  endtask

  // Ack every packet of message id with an index below limit. The message
  // must be the only traffic on its peer's flows.
  task automatic ack_first_packets(input int id, input int limit);
    int flow;
    int slot;
    logic [23:0] psn;
    for (int k = 0; k < FLOWS_PER_PEER; k++) begin
      flow = int'(message_peer[id]) * FLOWS_PER_PEER + k;
      psn  = flow_oldest[flow];
      while (psn != flow_next[flow]) begin
        slot = int'(psn[5:0]);
        if (packet_message[flow][slot] != id || int'(packet_desc[flow][slot][66:55]) >= limit) break;
        psn++;
      end
      if (psn != flow_oldest[flow]) send_ack(flow, psn, 32'd0, 0, 1'b0);
    end
  endtask

  task automatic test_order();
    int long_id;
    int after_id;
    int id;
    int first;
    int taken;
    int gap;
    int worst_gap;
    int long_first;
    int long_second;
    int desc_base;
    int free_tags;
    bit reserved [NUM_QUEUES];
    int queues [$];
    longint previous;
    longint start;
    set_mtu(0);
    set_timeout(31, 65535);

    // Long messages ahead of short ones on one queue, other queues busy
    net_delay_min = 2;
    net_delay_max = 30;
    post(5, 9, 100);
    post(5, 9, 1);
    post(5, 10, 2);
    post(5, 9, 40);
    post(6, 11, 70);
    post(6, 12, 1);
    generator_mode         = GENERATOR_RANDOM;
    generator_percent      = 40;
    generator_queue_low    = 7;
    generator_max_packets  = 3;
    generator_long_percent = 5;
    generator_long_packets = 80;
    tick(2500);
    generator_queue_low = 0;
    drain(8000);

    // One queue completing back to back
    net_hold = 1'b1;
    first = message_count % MESSAGE_LIMIT;
    for (int i = 0; i < 48; i++) post(9, 7, 1);
    wait_posted(2000);
    wait_sent((first + 47) % MESSAGE_LIMIT, 2000);
    release_held_acks();
    wait_completed((first + 47) % MESSAGE_LIMIT, 3000);
    worst_gap = 0;
    previous  = message_completed[first];
    for (int i = 1; i < 48; i++) begin
      gap = int'(message_completed[(first + i) % MESSAGE_LIMIT] - previous);
      if (gap > worst_gap) worst_gap = gap;
      previous = message_completed[(first + i) % MESSAGE_LIMIT];
    end
    $display("FIGURE order_completion_gap_max %0d", worst_gap);
    drain(4000);

    // Tags: every queue in turn, then a queue whose tail is taken
    first = message_count % MESSAGE_LIMIT;
    queues.delete();
    for (int i = 0; i < NUM_TAGS - NUM_QUEUES; i++) queues.push_back(i % NUM_QUEUES);
    queues.push_back(10);
    queues.push_back(10);
    for (int i = 0; i < 2 + TAG_BEHIND; i++) queues.push_back(11);
    run_tag_pattern(queues, "in_turn", taken);

    // A completion frees one tag, which lets exactly two waiting requests in
    desc_base = int'(count_desc_new);
    ack_message(first);
    wait_completed(first, 2000);
    start = cycle;
    while (int'(count_desc_new) - desc_base < 2 && cycle - start < 2000) tick(1);
    tick(TAG_WAIT);
    if (int'(count_desc_new) - desc_base != 2)
      fail($sformatf("tags: %0d waiting requests sent after one tag freed, 2 expected", int'(count_desc_new) - desc_base));
    if (wr_ready && wr_valid) fail("tags: wr_ready high while a request to queue 11 waits for a tag");
    release_held_acks();
    drain(12000);

    // Tags: 896 requests on 16 queues, then one on every queue
    queues.delete();
    for (int i = 0; i < NUM_TAGS - NUM_QUEUES; i++) queues.push_back(i % 16);
    for (int i = 0; i < NUM_QUEUES; i++) queues.push_back((i * 37 + 5) % NUM_QUEUES);
    for (int i = 0; i < TAG_BEHIND; i++) queues.push_back(i * 11);
    run_tag_pattern(queues, "distinct_tail", taken);
    $display("FIGURE order_requests_in_flight %0d", taken);
    if (taken != NUM_TAGS)
      fail($sformatf("tags: %0d requests in flight when the last 128 fall on distinct queues, 1,024 expected", taken));
    release_held_acks();
    drain(12000);

    // Tags: random queues
    queues.delete();
    for (int i = 0; i < NUM_TAGS; i++) queues.push_back(random_range(0, NUM_QUEUES - 1));
    run_tag_pattern(queues, "random", taken);
    release_held_acks();
    drain(12000);

    // Long messages whose next chunk finds no free tag
    net_hold = 1'b1;
    first = message_count % MESSAGE_LIMIT;
    fill_tags(NUM_TAGS - NUM_QUEUES - 1, 2, NUM_QUEUES - 1, 2, NUM_PEERS - 1);
    wait_posted(4000);
    wait_all_sent(2000);
    long_first = message_count % MESSAGE_LIMIT;
    post(0, 0, CHUNK_PACKETS + 1);
    post(0, 0, 1);
    post(1, 1, CHUNK_PACKETS + 1);
    wait_posted(2000);
    long_second = (long_first + 2) % MESSAGE_LIMIT;
    start = cycle;
    while ((message_sent[long_first] < CHUNK_PACKETS || message_sent[long_second] < CHUNK_PACKETS) &&
           cycle - start < 2000)
      tick(1);
    if (message_sent[long_first] < CHUNK_PACKETS || message_sent[long_second] < CHUNK_PACKETS)
      fail($sformatf("tags: first chunks of the long messages sent %0d and %0d of 32 packets",
                     message_sent[long_first], message_sent[long_second]));
    for (int flow = 0; flow < 2 * FLOWS_PER_PEER; flow++)
      if (flow_next[flow] != flow_oldest[flow]) send_ack(flow, flow_next[flow], 32'd0, 0, 1'b0);
    wait_acks_taken(500);
    tick(300);
    if (message_completed[long_first] >= 0 || message_completed[long_second] >= 0 ||
        message_completed[(long_first + 1) % MESSAGE_LIMIT] >= 0)
      fail("tags: a long message or the request behind it completed before its last packet was sent");

    // One tag frees, and a request on a queue with its tail competes for it
    ack_message(first);
    wait_completed(first, 2000);
    post(3, 3, 1);
    start = cycle;
    while ((message_sent[long_first] <= CHUNK_PACKETS || message_sent[long_second] <= CHUNK_PACKETS) &&
           cycle - start < 2000)
      tick(1);
    if (message_sent[long_first] <= CHUNK_PACKETS || message_sent[long_second] <= CHUNK_PACKETS)
      fail($sformatf("tags: last packets of the long messages not sent (%0d and %0d of 33) with their first chunks acked",
                     message_sent[long_first], message_sent[long_second]));
    wait_posted(2000);
    release_held_acks();
    drain(12000);
    post_one(0, 0, 1, id);
    wait_completed(id, 2000);

    // A chunk that is not its message's last frees its tag while no other
    // tag is free. The freed tag must go to one new chunk only.
    net_hold = 1'b1;
    post_one(20, 5, 40, long_id);
    wait_sent(long_id, 2000);
    fill_tags(NUM_TAGS - NUM_QUEUES - 2, 30, NUM_QUEUES - 1, 8, NUM_PEERS - 1);
    wait_posted(4000);
    wait_all_sent(2000);
    ack_first_packets(long_id, CHUNK_PACKETS);
    wait_acks_taken(500);
    tick(60);
    post(21, 6, 1);
    post(22, 6, 1);
    wait_posted(2000);
    tick(20);
    post(21, 6, 1);
    post(22, 6, 1);
    tick(300);
    if (message_completed[long_id] >= 0) fail("tags: a 40-packet message completed with 8 packets unacknowledged");
    release_held_acks();
    drain(12000);

    // Chunks loaded with no tag for their next chunk, each with the next
    // message of its queue posted behind it, on queues 0 and 52
    net_hold = 1'b1;
    fill_tags(400, 2, 51, 2, NUM_PEERS - 1);
    fill_tags(NUM_TAGS - NUM_QUEUES - 4 - 400, 53, NUM_QUEUES - 1, 2, NUM_PEERS - 1);
    wait_posted(4000);
    wait_all_sent(2000);
    first = message_count % MESSAGE_LIMIT;
    post(0, 0, 1);
    post(52, 1, 1);
    post(0, 0, CHUNK_PACKETS + 1);
    post(52, 1, CHUNK_PACKETS + 1);
    post(0, 0, 1);
    post(52, 1, 1);
    wait_posted(2000);
    start = cycle;
    while ((message_sent[(first + 2) % MESSAGE_LIMIT] < CHUNK_PACKETS ||
            message_sent[(first + 3) % MESSAGE_LIMIT] < CHUNK_PACKETS) && cycle - start < 2000)
      tick(1);
    tick(40);
    for (int k = 2; k < 4; k++) begin
      long_id  = (first + k) % MESSAGE_LIMIT;
      after_id = (first + k + 2) % MESSAGE_LIMIT;
      if (message_sent[long_id] != CHUNK_PACKETS || message_sent[after_id] != 0)
        fail($sformatf("tags: queue %0d sent %0d packets of its 33-packet message and %0d of the next one with no free tag, 32 and 0 expected",
                       message_queue[long_id], message_sent[long_id], message_sent[after_id]));
    end
    for (int flow = 0; flow < 2 * FLOWS_PER_PEER; flow++)
      if (flow_next[flow] != flow_oldest[flow]) send_ack(flow, flow_next[flow], 32'd0, 0, 1'b0);
    wait_acks_taken(500);
    for (int k = 2; k < 6; k++) wait_sent((first + k) % MESSAGE_LIMIT, 2000);
    release_held_acks();
    drain(12000);

    // A message completing while its link to the next tag is pending
    for (int peer = 0; peer < NUM_PEERS - 1; peer++) mute_peer(peer, 1'b1);
    fill_tags(NUM_TAGS - NUM_QUEUES, 8, NUM_QUEUES - 1, 0, NUM_PEERS - 2);
    wait_posted(4000);
    wait_all_sent(2000);
    post_one(7, 63, 1, id);
    wait_completed(id, 3000);
    post_one(7, 63, 2, id);
    wait_completed(id, 3000);
    tick(200);
    for (int peer = 0; peer < NUM_PEERS - 1; peer++) mute_peer(peer, 1'b0);
    drain(12000);
    post_one(7, 63, 3, id);
    wait_completed(id, 2000);
    drain(2000);

    // A post that links a pending tail as its queue starts to load it
    link_load_case();

    // A freed tag of the last load comes back behind a sending message
    tag_return_case();
    check_counters();
  endtask

  // A request to a queue with a pending tail waits for a freed tag, and the
  // tag is freed at a swept offset, so that in some round the post falls in
  // the cycle in which the queue starts to load that tail. The first four
  // messages behind the head are copied into the intake's stage buffer, so
  // the tail is the second one read from MT. Each round leaves one tag more
  // free than it found, and one more filler takes it.
  task automatic link_load_case();
    int fill_first;
    int head_id;
    int last_id;
    int round;
    longint base;
    for (int peer = 0; peer < NUM_PEERS; peer++) mute_peer(peer, 1'b1);
    fill_first = message_count % MESSAGE_LIMIT;
    fill_tags(NUM_TAGS - NUM_QUEUES - LINK_BEHIND, 8, NUM_QUEUES - 1, 1, NUM_PEERS - 1);
    wait_posted(4000);
    wait_all_sent(2000);

    round = 0;
    for (int offset = LINK_OFFSET_LOW; offset <= LINK_OFFSET_HIGH; offset++) begin
      head_id = message_count % MESSAGE_LIMIT;
      last_id = (head_id + LINK_BEHIND + 1) % MESSAGE_LIMIT;
      post(LINK_QUEUE, LINK_PEER, LINK_HEAD);
      for (int i = 0; i <= LINK_BEHIND; i++) post(LINK_QUEUE, LINK_PEER, 1);
      while (message_count % MESSAGE_LIMIT == head_id) tick(1);
      base = message_posted[head_id];
      while (cycle < base + offset) tick(1);
      ack_message((fill_first + round) % MESSAGE_LIMIT);
      wait_completed((fill_first + round) % MESSAGE_LIMIT, 2000);
      wait_posted(2000);
      wait_sent(last_id, 2000);

      // Release the round's messages, then take back the extra tag
      mute_peer(LINK_PEER, 1'b0);
      wait_completed(last_id, 2000);
      mute_peer(LINK_PEER, 1'b1);
      post(8 + round % (NUM_QUEUES - 8), 1 + round % (NUM_PEERS - 1), 1);
      wait_posted(2000);
      wait_all_sent(2000);
      round++;
    end
    for (int peer = 0; peer < NUM_PEERS; peer++) mute_peer(peer, 1'b0);
    drain(12000);
  endtask

  // The short message behind a long one is the last load before the second
  // half, and its tag is freed when it completes. With the engine quiet the
  // freed tags come back as the entries of the posts behind the second long
  // message, which the stage buffer copies while no load runs. Every message
  // must still leave once, on its own queue and in posting order.
  task automatic tag_return_case();
    int first;
    int behind;
    int queue;
    for (int round = 0; round < RETURN_ROUNDS; round++) begin
      queue = 40 + 2 * (round % 4);

      first = message_count % MESSAGE_LIMIT;
      post(queue, queue % NUM_PEERS, RETURN_LONG);
      post(queue, queue % NUM_PEERS, 1);
      wait_posted(2000);
      wait_completed((first + 1) % MESSAGE_LIMIT, 3000);
      tick(RETURN_SETTLE);

      first  = message_count % MESSAGE_LIMIT;
      behind = 1 + round % 4;
      post(queue + 1, (queue + 1) % NUM_PEERS, RETURN_LONG);
      for (int i = 0; i < behind; i++) post(queue + 1, (queue + 1) % NUM_PEERS, 1);
      wait_posted(2000);
      wait_completed((first + behind) % MESSAGE_LIMIT, 3000);
      tick(RETURN_SETTLE);
    end
    drain(4000);
  endtask

  // ------------------------------------------------------------------------
  // Test: retransmit
  // ------------------------------------------------------------------------
  task automatic wait_retransmit(input int flow, input int count, input int limit);
    longint start;
    start = cycle;
    while (retransmit_seen[flow] < count) begin
      tick(1);
      if (cycle - start > limit) begin
        fail($sformatf("flow %0d: %0d retransmits seen, %0d expected within %0d cycles",
                       flow, retransmit_seen[flow], count, limit));
        return;
      end
    end
  endtask

  task automatic test_retransmit();
    int id;
    int first;
    int flow;
    int bursts;
    int seen;
    int retransmits;
    int other;
    int gap;
    int waiting;
    int target;
    int peer;
    longint last;
    longint start;
    logic [1:0] status;
    logic [31:0] timeouts;
    logic [31:0] data;
    logic [23:0] first_psn;
    flow = 4 * 5;
    set_timeout(3, 15);
    for (int k = 1; k < 4; k++) set_flow(flow + k, 32, 1'b0);
    net_delay_min = 3;
    net_delay_max = 8;
    check_rtx_timing = 1'b1;
    for (int f = 0; f < NUM_FLOWS; f++) begin
      timer_arm[f]      = cycle;
      timer_rtx_base[f] = total_retransmits;
    end

    // One packet lost inside a message: only it is sent again
    drop_psn[flow] = int'(flow_next[flow]) + 2;
    post_one(1, 5, 8, id);
    wait_completed(id, 2000);
    if (retransmit_seen[flow] != 1)
      fail($sformatf("flow %0d: %0d retransmits for one lost packet", flow, retransmit_seen[flow]));

    // Everything lost for three timeout periods
    flow_blackhole[flow] = 1'b1;
    bursts = bursts_seen;
    post_one(2, 5, 4, id);
    wait_retransmit(flow, retransmit_seen[flow] + 12, 2000);
    flow_blackhole[flow] = 1'b0;
    wait_completed(id, 2000);
    if (bursts_seen - bursts < 3) fail($sformatf("flow %0d: %0d timeouts seen, 3 expected", flow, bursts_seen - bursts));


    // A cumulative ack in the middle of a burst
    flow_blackhole[flow] = 1'b1;
    post_one(3, 5, 32, id);
    wait_sent(id, 2000);
    wait_retransmit(flow, retransmit_seen[flow] + 1, 2000);
    send_ack(flow, flow_oldest[flow] + 24'd20, 32'h0000_0005, 0, 1'b0);
    flow_blackhole[flow] = 1'b0;
    wait_completed(id, 3000);

    // Bursts over packets of six queues with desc_ready mostly low, so a
    // retransmit waits at the port with the next one behind it. Burst timing
    // is not judged here, because the port delays each burst by a random time.
    check_rtx_timing = 1'b0;
    flow_blackhole[flow] = 1'b1;
    first = message_count % MESSAGE_LIMIT;
    for (int queue = 20; queue < 26; queue++) post(queue, 5, 2);
    wait_posted(1000);
    for (int i = 0; i < 6; i++) wait_sent((first + i) % MESSAGE_LIMIT, 1000);
    desc_ready_mode    = READY_RANDOM;
    desc_ready_percent = 40;
    wait_retransmit(flow, retransmit_seen[flow] + 24, 4000);
    desc_ready_mode = READY_HIGH;
    flow_blackhole[flow] = 1'b0;
    for (int i = 0; i < 6; i++) wait_completed((first + i) % MESSAGE_LIMIT, 3000);
    drain(3000);
    check_rtx_timing = 1'b1;
    for (int f = 0; f < NUM_FLOWS; f++) begin
      timer_arm[f]      = cycle;
      timer_rtx_base[f] = total_retransmits;
    end
    for (int k = 1; k < 4; k++) set_flow(flow + k, 32, 1'b1);

    // Loss of packets and acks on many flows
    net_drop_percent       = 8;
    net_rtx_drop_percent   = 8;
    net_ack_loss_percent   = 20;
    generator_mode         = GENERATOR_RANDOM;
    generator_percent      = 30;
    generator_peer_high    = 7;
    generator_max_packets  = 6;
    tick(3000);
    drain(8000);

    // RTX_TIMEOUT 0 and RTX_PRESCALE 7 act as one tick of 16 cycles
    set_timeout(0, 7);
    reg_check(REG_RTX_TIMEOUT, 1'b1);
    reg_check(REG_RTX_PRESCALE, 1'b1);
    for (int k = 0; k < 4; k++) flow_blackhole[flow + k] = 1'b1;
    post_one(5, 5, 3, id);
    wait_sent(id, 500);
    wait_retransmit(flow, retransmit_seen[flow] + 3, 1000);
    for (int k = 0; k < 4; k++) flow_blackhole[flow + k] = 1'b0;
    wait_completed(id, 1000);
    drain(2000);

    // Acks that move OLDEST by one packet every few cycles, while timeouts
    // of 16 cycles start bursts on the same four flows. Timing is not judged,
    // because the acks re-arm the deadlines faster than the scan visits them.
    check_rtx_timing = 1'b0;
    for (int k = 0; k < 4; k++) flow_blackhole[flow + k] = 1'b1;
    post_one(6, 5, 40, id);
    wait_sent(id, 500);
    for (int round = 0; round < 10; round++)
      for (int k = 0; k < 4; k++) begin
        if (flow_next[flow + k] != flow_oldest[flow + k])
          send_ack(flow + k, flow_oldest[flow + k] + 24'd1, 32'd0, 0, 1'b0);
        tick(random_range(2, 8));
      end
    for (int k = 0; k < 4; k++) flow_blackhole[flow + k] = 1'b0;
    wait_completed(id, 2000);
    drain(2000);
    check_rtx_timing = 1'b1;
    for (int f = 0; f < NUM_FLOWS; f++) begin
      timer_arm[f]      = cycle;
      timer_rtx_base[f] = total_retransmits;
    end

    // One flow of every scan group, each on its own lane, timing out three
    // times at RTX_TIMEOUT 2 and RTX_PRESCALE 63. The flows below it on its
    // peer carry one packet each and are acked by hand, so the packet lands
    // on it. Each timeout moves the deadline by three ticks, so the three
    // deadlines take both values of each of the low three bits.
    set_timeout(2, 63);
    for (int group = 0; group < 16; group++) begin
      target = 16 * group + (7 * group) % 16;
      peer   = target / FLOWS_PER_PEER;
      mute_peer(peer, 1'b1);
      flow_blackhole[target] = 1'b1;
      for (int k = 0; k <= target % FLOWS_PER_PEER; k++) begin
        post_one(30 + k, peer, 1, id);
        wait_sent(id, 500);
      end
      for (int k = 1; k <= target % FLOWS_PER_PEER; k++)
        send_ack(target - k, flow_next[target - k], 32'd0, 0, 1'b0);
      wait_retransmit(target, retransmit_seen[target] + 3, 1500);
      send_ack(target, flow_next[target], 32'd0, 0, 1'b0);
      wait_acks_taken(200);
      flow_blackhole[target] = 1'b0;
      mute_peer(peer, 1'b0);
      wait_completed(id, 500);
    end

    // One retransmission per 256-cycle timeout period
    set_timeout(4, 63);
    reg_read(REG_CNT_TIMEOUT, status, timeouts);
    flow_blackhole[flow] = 1'b1;
    post_one(4, 5, 1, id);
    wait_sent(id, 500);
    seen        = retransmit_seen[flow];
    retransmits = 0;
    last        = -1;
    start       = cycle;
    while (message_completed[id] < 0 && cycle - start < 4000) begin
      tick(1);
      if (cycle - start >= 2560) flow_blackhole[flow] = 1'b0;
      if (retransmit_seen[flow] != seen) begin
        if (last >= 0 && cycle - last < RTX_PERIOD_MIN)
          fail($sformatf("flow %0d: retransmits %0d cycles apart, timeout period is 256", flow, cycle - last));
        retransmits += retransmit_seen[flow] - seen;
        seen = retransmit_seen[flow];
        last = cycle;
      end
    end
    flow_blackhole[flow] = 1'b0;
    wait_completed(id, 1000);
    reg_read(REG_CNT_TIMEOUT, status, data);
    if (retransmits < RTX_PERIOD_COUNT || status != RING_OK || data - timeouts != 32'(retransmits))
      fail($sformatf("flow %0d: %0d retransmits in 2,560 cycles, CNT_TIMEOUT rose by %0d", flow, retransmits,
                     data - timeouts));
    check_rtx_timing = 1'b0;

    // A burst held by desc_ready right after a burst on another flow. The
    // PSNs of the two flows are kept more than a window apart, so a held
    // packet judged against the earlier flow's window would look acked.
    other = 4 * 6;
    for (int k = 1; k < 4; k++) set_flow(other + k, 32, 1'b0);
    gap = psn_distance(flow_next[other], flow_next[flow] + 24'd1);
    if (gap < HELD_GAP || gap > (1 << 24) - HELD_GAP) begin
      post_one(8, 6, 2 * HELD_GAP, id);
      wait_completed(id, 2000);
    end
    drop_psn[flow] = int'(flow_next[flow]);
    post_one(7, 5, 1, id);
    wait_retransmit(flow, retransmit_seen[flow] + 1, 1000);
    wait_completed(id, 1000);

    flow_blackhole[other] = 1'b1;
    post_one(9, 6, HELD_PACKETS, id);
    wait_sent(id, 500);
    first_psn       = flow_oldest[other];
    desc_ready_mode = READY_LOW;
    start           = cycle;
    while (!(desc_valid && desc_data[69] && desc_data[7:0] == 8'(other))) begin
      tick(1);
      if (cycle - start > 1000) begin
        fail($sformatf("flow %0d: no retransmit at the port %0d cycles after its packets left", other, cycle - start));
        break;
      end
    end
    tick(HELD_CYCLES);
    retransmit_log.delete();
    log_retransmits = 1'b1;
    desc_ready_mode = READY_HIGH;
    tick(HELD_LIMIT);
    log_retransmits = 1'b0;
    seen = 0;
    foreach (retransmit_log[i]) begin
      if (retransmit_log[i][7:0] != 8'(other)) continue;
      if (retransmit_log[i][31:8] != first_psn + 24'(seen))
        fail($sformatf("DESC flow %0d: held burst sent PSN %0d where PSN %0d was next",
                       other, retransmit_log[i][31:8], first_psn + 24'(seen)));
      seen++;
    end
    if (seen != HELD_PACKETS)
      fail($sformatf("DESC flow %0d: held burst sent %0d of %0d unacknowledged packets within %0d cycles of desc_ready",
                     other, seen, HELD_PACKETS, HELD_LIMIT));
    flow_blackhole[other] = 1'b0;
    wait_completed(id, 2000);
    check_counters();

    // Sixteen full windows whose deadlines are re-armed within 16 cycles of
    // each other at a timeout of one 16-cycle tick. Each flow must time out
    // within two ticks and 64 cycles of its re-arm. Its first retransmit
    // may wait behind one 32-packet burst of each of the sixteen flows, at
    // RTX_SLOT cycles a retransmit as for every other timeout.
    set_timeout(31, 200);
    for (int peer = TOGETHER_PEER; peer < TOGETHER_PEER + 4; peer++) begin
      mute_peer(peer, 1'b1);
      for (int k = 0; k < 4; k++) post(40 + 4 * (peer - TOGETHER_PEER) + k, peer, WINDOW);
    end
    wait_posted(2000);
    wait_all_sent(3000);
    set_timeout(1, 15);
    start = cycle;
    reg_read(REG_CNT_TIMEOUT, status, timeouts);
    if (cycle - start < TOGETHER_WAIT) tick(TOGETHER_WAIT - int'(cycle - start));
    for (int f = TOGETHER_PEER * 4; f < TOGETHER_PEER * 4 + 16; f++) begin
      first_retransmit[f] = -1;
      send_ack(f, flow_oldest[f] + 24'd1, 32'd0, 0, 1'b0);
    end
    while (ack_manual.size() != 0 || ack_valid) tick(1);
    last = 0;
    for (int f = TOGETHER_PEER * 4; f < TOGETHER_PEER * 4 + 16; f++) begin
      if (span_of(f) != WINDOW - 1)
        fail($sformatf("flow %0d: span %0d after the re-arming ack, %0d expected", f, span_of(f), WINDOW - 1));
      if (timer_arm[f] > last) last = timer_arm[f];
    end
    tick(int'(last + TOGETHER_TAKEN - cycle));
    reg_read(REG_CNT_TIMEOUT, status, data);
    $display("FIGURE together_timeouts %0d", data - timeouts);
    if (status != RING_OK || data - timeouts < 32'd16)
      fail($sformatf("CNT_TIMEOUT rose by %0d within %0d cycles of re-arming 16 flows at cycle %0d, 16 expected",
                     data - timeouts, TOGETHER_TAKEN, last));
    gap = TOGETHER_TAKEN + TIMER_LATE + RTX_SLOT * 16 * WINDOW;
    while (cycle <= last + gap) begin
      waiting = 0;
      for (int f = TOGETHER_PEER * 4; f < TOGETHER_PEER * 4 + 16; f++)
        if (first_retransmit[f] < 0) waiting++;
      if (waiting == 0) break;
      tick(1);
    end
    for (int f = TOGETHER_PEER * 4; f < TOGETHER_PEER * 4 + 16; f++)
      if (first_retransmit[f] < 0 || first_retransmit[f] - timer_arm[f] > gap)
        fail($sformatf("flow %0d: re-armed at cycle %0d, first retransmit %0s", f, timer_arm[f],
                       first_retransmit[f] < 0 ? $sformatf("not seen within %0d cycles", gap)
                                               : $sformatf("%0d cycles later, %0d allowed", first_retransmit[f] - timer_arm[f], gap)));
    for (int peer = TOGETHER_PEER; peer < TOGETHER_PEER + 4; peer++) mute_peer(peer, 1'b0);
    drain(8000);
    set_timeout(3, 15);
    check_counters();

    scan_bound_case();
    burst_order_case();
  endtask

  // Every flow with one packet and no ack at all, from both resets. The
  // read of CNT_TIMEOUT leaves after the last flow's timeout bound and must
  // count a timeout of every flow.
  task automatic scan_bound_case();
    logic [1:0]  status;
    logic [31:0] start_count;
    logic [31:0] end_count;
    longint      first_arm;
    longint      last_arm;
    longint      due;
    startup();
    set_timeout(4, 15);
    reg_read(REG_CNT_TIMEOUT, status, start_count);
    for (int flow = 0; flow < NUM_FLOWS; flow++) ack_mute[flow] = 1'b1;
    for (int peer = 0; peer < NUM_PEERS; peer++)
      for (int k = 0; k < FLOWS_PER_PEER; k++)
        wr_list.push_back(make_work_request((FLOWS_PER_PEER * peer + k) % NUM_QUEUES, peer, SCAN_LENGTH, 16'(random32())));
    wait_posted(2000);
    wait_all_sent(2000);
    first_arm = NEVER;
    last_arm  = 0;
    for (int flow = 0; flow < NUM_FLOWS; flow++) begin
      if (span_of(flow) != 1)
        fail($sformatf("flow %0d: span %0d after the 256 requests, one packet expected", flow, span_of(flow)));
      if (timer_arm[flow] < first_arm) first_arm = timer_arm[flow];
      if (timer_arm[flow] > last_arm) last_arm = timer_arm[flow];
    end
    due = last_arm + longint'(timeout_bound_cycles());
    while (cycle <= due) tick(1);
    reg_read(REG_CNT_TIMEOUT, status, end_count);
    $display("FIGURE scan_bound_spread %0d", last_arm - first_arm);
    $display("FIGURE scan_bound_timeouts %0d", end_count - start_count);
    if (status != RING_OK || end_count - start_count < 32'(NUM_FLOWS))
      fail($sformatf("CNT_TIMEOUT rose by %0d from the first arm at cycle %0d to a read sent at cycle %0d, after the last arm at cycle %0d and its bound of %0d cycles; %0d flows were due",
                     end_count - start_count, first_arm, due, last_arm, timeout_bound_cycles(), NUM_FLOWS));
    open_network();
    drain(6000);
    check_counters();
  endtask

  // Random traffic on every queue and peer with loss of descriptors and
  // acks, from both resets, with the burst order checked.
  task automatic burst_order_case();
    startup();
    set_timeout(4, 39);
    net_delay_min            = 0;
    net_delay_max            = 200;
    net_drop_percent         = 18;
    net_rtx_drop_percent     = 18;
    net_ack_loss_percent     = 30;
    net_credit_percent       = 10;
    net_credit_low           = 8;
    net_credit_high          = 32;
    generator_queue_low      = 0;
    generator_queue_high     = NUM_QUEUES - 1;
    generator_peer_low       = 0;
    generator_peer_high      = NUM_PEERS - 1;
    generator_percent        = 100;
    generator_gap_max        = 2;
    generator_single_percent = 50;
    generator_max_packets    = 4;
    generator_long_percent   = 6;
    generator_long_low       = 5;
    generator_long_packets   = 80;
    generator_malformed_percent = 0;
    check_burst_order        = 1'b1;
    generator_mode           = GENERATOR_RANDOM;
    tick(ORDER_TRAFFIC);
    net_credit_percent = 0;
    drain(10000);
    check_burst_order        = 1'b0;
    generator_gap_max        = 0;
    generator_single_percent = 0;
    generator_long_low       = 33;
    $display("FIGURE burst_order_bursts %0d", bursts_seen);
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // Test: backpressure
  // ------------------------------------------------------------------------
  task automatic test_backpressure();
    set_mtu(2);
    set_timeout(8, 63);
    net_delay_min         = 2;
    net_delay_max         = 12;
    net_drop_percent      = 2;
    generator_mode        = GENERATOR_RANDOM;
    generator_percent     = 70;
    generator_max_packets = 4;
    wr_gap_percent        = 30;
    ack_gap_percent       = 30;

    desc_ready_mode = READY_TOGGLE;
    cpl_ready_mode  = READY_TOGGLE;
    tick(2000);
    desc_ready_mode    = READY_RANDOM;
    cpl_ready_mode     = READY_RANDOM;
    desc_ready_percent = 50;
    cpl_ready_percent  = 50;
    tick(2000);
    desc_ready_percent = 15;
    cpl_ready_percent  = 85;
    wr_gap_percent     = 0;
    tick(2000);
    desc_ready_mode   = READY_TOGGLE;
    generator_percent = 30;
    cpl_ready_percent = 10;
    ack_gap_percent   = 70;
    tick(1500);
    generator_mode     = GENERATOR_OFF;
    cpl_ready_percent  = 40;
    desc_ready_percent = 40;
    desc_ready_mode    = READY_RANDOM;
    tick(1500);
    desc_ready_mode = READY_HIGH;
    cpl_ready_mode  = READY_HIGH;
    wr_gap_percent  = 0;
    ack_gap_percent = 0;
    drain(6000);
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // Test: errors
  // ------------------------------------------------------------------------
  // A refused request is stored as a zero-packet word at its queue's tail,
  // which after reset is the tag of the queue's own number.
  task automatic check_error_word(input int tag, input int id);
    logic [15:0] address;
    logic [1:0]  status;
    logic [31:0] low;
    logic [31:0] high;
    address = 16'h5000 + 16'(512 * (tag % 4) + 2 * (tag / 4));
    reg_read(address, status, low);
    if (status != RING_OK) fail($sformatf("MT_DEBUG read %h: status %0d", address, status));
    reg_read(address + 16'd1, status, high);
    if (status != RING_OK) fail($sformatf("MT_DEBUG read %h: status %0d", address + 16'd1, status));
    if (low[6:0] != message_queue[id] || low[12:7] != message_peer[id] || low[28:13] != message_cookie[id] ||
        low[31:29] != message_mtu[id])
      fail($sformatf("MT word of tag %0d: bits 31:0 %h, expected queue %0d peer %0d cookie %h mtu %0d",
                     tag, low, message_queue[id], message_peer[id], message_cookie[id], message_mtu[id]));
    if (!high[12] || high[11] || high[19:13] != 7'd1 || high[26:20] != 7'd0 || high[28:27] != message_status[id])
      fail($sformatf("MT word of tag %0d: bits 63:32 %h, expected ERROR 1, WAIT 0, CHUNK 1, LAST 0, status %0d",
                     tag, high, message_status[id]));
  endtask

  task automatic test_errors();
    int id;
    int flow;
    int first;
    logic [1:0] lane_start;
    logic [127:0] record;
    logic [95:0] ack;
    set_timeout(2, 15);
    net_delay_min = 2;
    net_delay_max = 6;

    // Malformed requests between good ones
    for (int n = 0; n < 79; n += 6) begin
      post(10, 3, 1);
      record = make_work_request(10, 4, 100, 16'(random32()));
      record[malformed_bit(n)] = 1'b1;
      wr_list.push_back(record);
      post(11, 4, 2);
    end
    drain(4000);
    reg_check(REG_ERROR, 1'b1);
    reg_set(REG_ERROR, 32'h0000_0004);
    reg_check(REG_ERROR, 1'b1);

    // Disabled queue
    set_queue(20, 1'b0);
    post(20, 6, 1);
    post(21, 6, 1);
    record = make_work_request(20, 6, 0, 16'(random32()));
    record[malformed_bit(30)] = 1'b1;
    wr_list.push_back(record);
    post(20, 6, 3);
    drain(3000);
    reg_check(REG_QC + 16'd40, 1'b1);
    reg_check(REG_ERROR, 1'b1);
    reg_set(REG_ERROR, 32'h0000_000c);
    set_queue(20, 1'b1);
    post_one(20, 6, 2, id);
    wait_completed(id, 2000);
    drain(2000);

    // Refused requests of 100 packets, first on their queues since reset
    set_queue(22, 1'b0);
    post_one(22, 7, 100, id);
    wait_completed(id, 1000);
    check_error_word(22, id);
    record = make_work_request(23, 7, length_for(100, control_mtu), 16'(random32()));
    record[malformed_bit(40)] = 1'b1;
    wr_list.push_back(record);
    wait_posted(1000);
    id = last_list_id;
    wait_completed(id, 1000);
    check_error_word(23, id);
    set_queue(22, 1'b1);
    reg_set(REG_ERROR, 32'h0000_000c);

    // Malformed ack that would retire a packet and load a credit
    mute_peer(2, 1'b1);
    post_one(12, 2, 1, id);
    wait_sent(id, 1000);
    flow = int'(last_new_flow[12]);
    tick(20);
    ack = make_ack(flow, flow_next[flow], 32'd0, 5, 1'b1);
    ack[71 + random_range(0, 24)] = 1'b1;
    ack_manual.push_back(ack);
    wait_acks_taken(500);
    reg_check(REG_FLOW_CONFIG + 16'(flow), 1'b1);
    reg_check(REG_ERROR, 1'b1);

    // Cumulative PSN beyond NEXT, then at NEXT
    send_ack(flow, flow_next[flow] + 24'd1, 32'd0, 9, 1'b1);
    send_ack(flow, flow_next[flow] + 24'd40, 32'd0, 9, 1'b1);
    wait_acks_taken(500);
    if (message_completed[id] >= 0) fail("errors: an ack beyond NEXT completed a message");
    send_ack(flow, flow_next[flow], 32'd0, 20, 1'b1);
    wait_acks_taken(500);
    wait_completed(id, 1000);
    reg_check(REG_FLOW_CONFIG + 16'(flow), 1'b1);

    // Cumulative PSN behind OLDEST
    send_ack(flow, flow_oldest[flow] - 24'd1, 32'd0, 3, 1'b1);
    send_ack(flow, flow_oldest[flow] - 24'd200, 32'd0, 3, 1'b1);
    wait_acks_taken(500);
    reg_check(REG_FLOW_CONFIG + 16'(flow), 1'b1);
    reg_check(REG_ERROR, 1'b1);
    mute_peer(2, 1'b0);
    set_flow(flow, 32, 1'b1);
    drain(2000);
    check_counters();
    reg_set(REG_ERROR, 32'h0000_000f);

    // Selective bits beyond the span are ignored
    flow = 4 * 3;
    for (int k = 1; k < 4; k++) set_flow(flow + k, 32, 1'b0);
    mute_peer(3, 1'b1);
    check_rtx_timing = 1'b1;
    for (int f = 0; f < NUM_FLOWS; f++) begin
      timer_arm[f]      = cycle;
      timer_rtx_base[f] = total_retransmits;
    end
    post_one(13, 3, 1, id);
    wait_sent(id, 1000);
    tick(10);
    send_ack(flow, flow_oldest[flow], 32'hffff_ffff, 0, 1'b0);
    wait_acks_taken(500);
    post(13, 3, 1);
    post(14, 3, 1);
    post(15, 3, 1);
    wait_posted(1000);
    tick(20);
    send_ack(flow, flow_oldest[flow] + 24'd1, 32'd0, 0, 1'b0);
    wait_acks_taken(500);
    wait_retransmit(flow, retransmit_seen[flow] + 3, 1000);
    mute_peer(3, 1'b0);
    drain(3000);
    check_rtx_timing = 1'b0;
    for (int k = 1; k < 4; k++) set_flow(flow + k, 32, 1'b1);
    check_counters();
    reg_set(REG_ERROR, 32'h0000_000f);
    reg_check(REG_ERROR, 1'b1);

    // Malformed requests on idle queues whose done events meet countdown
    // done events and single-packet retires in the completion stage. One
    // cumulative ack retires four two-packet messages and four single-packet
    // ones on flow 36 from a PSN that is a multiple of 32, so the first
    // retire group holds the two-packet chunks and the second the others.
    // The requests are presented from 16 cycles before the ack to 15 after it.
    set_timeout(31, 65535);
    flow = 4 * 9;
    for (int k = 1; k < 4; k++) set_flow(flow + k, 32, 1'b0);
    mute_peer(9, 1'b1);
    for (int offset = -ZERO_LEAD; offset < ZERO_LEAD; offset++) begin
      if (flow_next[flow][4:0] != 5'd0) begin
        post_one(24, 9, 32 - int'(flow_next[flow][4:0]), id);
        wait_sent(id, 1000);
        send_ack(flow, flow_next[flow], 32'd0, 0, 1'b0);
        wait_completed(id, 500);
      end
      first = message_count % MESSAGE_LIMIT;
      for (int i = 0; i < 4; i++) post(24 + i, 9, 2);
      wait_posted(1000);
      for (int i = 0; i < 4; i++) wait_sent((first + i) % MESSAGE_LIMIT, 1000);
      for (int i = 0; i < 4; i++) post(28 + i, 9, 1);
      wait_posted(1000);
      for (int i = 4; i < 8; i++) wait_sent((first + i) % MESSAGE_LIMIT, 1000);
      tick(20);
      if (offset > 0) begin
        send_ack(flow, flow_next[flow], 32'd0, 0, 1'b0);
        tick(offset);
      end
      for (int i = 0; i < ZERO_REQUESTS; i++) begin
        record = make_work_request(64 + i, 9, 0, 16'(random32()));
        record[malformed_bit(0)] = 1'b1;
        wr_list.push_back(record);
      end
      if (offset <= 0) begin
        tick(-offset);
        send_ack(flow, flow_next[flow], 32'd0, 0, 1'b0);
      end
      wait_posted(1000);
      wait_acks_taken(500);
      for (int i = 0; i < 8; i++) wait_completed((first + i) % MESSAGE_LIMIT, 500);
    end

    // Single-packet retire in lane 0 behind a countdown. A three-packet
    // message fills PMM banks 1 to 3 of flow 36 and a single-packet one bank
    // 0. The first ack retires the three-packet message, and the second,
    // LANE_GAP_MIN to LANE_GAP_MAX cycles later, the single packet, while
    // malformed requests on idle queues send zero-packet done events. Some
    // gap puts the single packet in the completion stage in the cycle of the
    // countdown's done event, with a zero-packet done event beside it.
    lane_start = 2'd1 - 2'(flow) - 2'(flow >> 2);
    if (flow_next[flow][1:0] != lane_start) begin
      post_one(24, 9, int'(lane_start - flow_next[flow][1:0]), id);
      wait_sent(id, 1000);
      send_ack(flow, flow_next[flow], 32'd0, 0, 1'b0);
      wait_completed(id, 500);
    end
    for (int lead = LANE_LEAD; lead < LANE_LEAD + LANE_LEAD_STEPS; lead++)
      for (int gap = LANE_GAP_MIN; gap <= LANE_GAP_MAX; gap++) begin
        post_one(24, 9, 3, first);
        wait_sent(first, 1000);
        post_one(25, 9, 1, id);
        wait_sent(id, 1000);
        tick(20);
        for (int i = 0; i < ZERO_REQUESTS; i++) begin
          record = make_work_request(64 + i, 9, 0, 16'(random32()));
          record[malformed_bit(0)] = 1'b1;
          wr_list.push_back(record);
        end
        tick(lead);
        send_ack(flow, flow_next[flow] - 24'd1, 32'd0, 0, 1'b0);
        tick(gap);
        send_ack(flow, flow_next[flow], 32'd0, 0, 1'b0);
        wait_posted(1000);
        wait_acks_taken(500);
        wait_completed(first, 500);
        wait_completed(id, 500);
        wait_completed(last_list_id, 500);
      end
    mute_peer(9, 1'b0);
    drain(2000);
    for (int k = 1; k < 4; k++) set_flow(flow + k, 32, 1'b1);
    set_timeout(2, 15);
    check_counters();

    // Packet-less requests on a queue whose next tags hold completed error
    // words of another queue, 0 to 16 idle cycles apart: two MALFORMED, two
    // DISABLED, and one MALFORMED behind an OK message that completes near it
    mute_peer(12, 1'b1);
    for (int gap = 0; gap <= REFUSED_GAP_MAX; gap++)
      refused_pair(REFUSED_QUEUE, REFUSED_QUEUE + 1, gap, REFUSED_MALFORMED);
    set_queue(REFUSED_QUEUE + 2, 1'b0);
    for (int gap = 0; gap <= REFUSED_GAP_MAX; gap++)
      refused_pair(REFUSED_QUEUE + 2, REFUSED_QUEUE + 3, gap, REFUSED_DISABLED);
    set_queue(REFUSED_QUEUE + 2, 1'b1);
    for (int gap = 0; gap <= REFUSED_GAP_MAX; gap++)
      refused_pair(REFUSED_QUEUE + 4, REFUSED_QUEUE + 5, gap, REFUSED_BEHIND_OK);
    mute_peer(12, 1'b0);
    drain(2000);
    check_counters();
  endtask

  // Post a request with MBZ bit 7 or 15 set, or a plain one, and wait for
  // its completion.
  task automatic post_refused(input int queue, input int bit_index);
    logic [127:0] record;
    int id;
    record = make_work_request(queue, 12, 0, 16'(random32()));
    if (bit_index > 0) record[bit_index] = 1'b1;
    wr_list.push_back(record);
    wait_posted(1000);
    id = last_list_id;
    wait_completed(id, 1000);
  endtask

  // The history posts on the other queue and on the queue in turn, each
  // request completing before the next, so that freed tags are taken again
  // and the queue's next tags hold completed error words.
  task automatic refused_pair(input int queue, input int other, input int gap, input int kind);
    logic [127:0] first;
    logic [127:0] second;
    int id;
    int flow;
    int offset;
    for (int round = 0; round < REFUSED_HISTORY; round++) begin
      post_refused(other, 7);
      post_refused(queue, kind == REFUSED_DISABLED ? 0 : 7);
    end
    first  = make_work_request(queue, 12, 0, 16'(random32()));
    second = make_work_request(queue, 12, 0, 16'(random32()));
    if (kind != REFUSED_DISABLED) begin
      first[7]   = 1'b1;
      second[15] = 1'b1;
    end
    id = message_count % MESSAGE_LIMIT;
    case (kind)
      REFUSED_MALFORMED, REFUSED_DISABLED: begin
        wr_list.push_back(first);
        tick(gap + 1);
        wr_list.push_back(second);
      end
      default: begin
        // The ack goes in REFUSED_ACK_LEAD cycles before the request at gap
        // 0 and 16 - REFUSED_ACK_LEAD cycles after it at gap 16.
        post_one(queue, 12, 1, id);
        wait_sent(id, 500);
        flow = int'(last_new_flow[queue]);
        tick(10);
        offset = gap - REFUSED_ACK_LEAD;
        if (offset < 0) begin
          send_ack(flow, flow_next[flow], 32'd0, 0, 1'b0);
          tick(-offset);
          wr_list.push_back(second);
        end else begin
          wr_list.push_back(second);
          tick(offset);
          send_ack(flow, flow_next[flow], 32'd0, 0, 1'b0);
        end
      end
    endcase
    wait_posted(1000);
    wait_acks_taken(500);
    wait_completed(id, 500);
    wait_completed(last_list_id, 500);
  endtask

  // ------------------------------------------------------------------------
  // Test: ring
  // ------------------------------------------------------------------------
  localparam int CHAIN_PROBE_CYCLES = 4096;

  bit scan_chains_seen = 1'b0;

  // Shifts ones and then zeros with scan_en 1 and the port checks off, and
  // records whether scan_out ever leaves 0. Each phase is longer than any
  // chain on either clock, so a stitched chain shows a 1 in one of the two
  // phases whatever its polarity. The RTL and the synthesized netlist tie
  // scan_out low. Both domains are reset afterwards because a stitched
  // netlist has shifted every flop.
  task automatic probe_scan_chains();
    logic [15:0] active;
    active      = '0;
    core_judged = 1'b0;
    ring_judged = 1'b0;
    scan_en     = 1'b1;
    for (int phase = 0; phase < 2; phase++) begin
      scan_in = (phase == 0) ? '1 : '0;
      repeat (CHAIN_PROBE_CYCLES) begin
        tick(1);
        active = active | scan_out;
      end
    end
    scan_en = 1'b0;
    scan_in = '0;
    scan_chains_seen = active != '0;
    if (scan_chains_seen)
      $display("BENCH NOTE cycle %0d: scan_out %h active in shift, so the netlist has stitched chains",
               cycle, active);
    else
      $display("BENCH NOTE cycle %0d: scan_out held at 0 through %0d shift cycles, so no chain is stitched",
               cycle, 2 * CHAIN_PROBE_CYCLES);
    startup();
  endtask

  task automatic test_ring();
    logic [63:0] first;
    logic [63:0] second;
    logic [15:0] unmapped [14];
    logic [15:0] read_only [9];
    logic [15:0] windows [10];
    int id;
    longint start;
    unmapped  = '{16'h0002, 16'h000f, 16'h0014, 16'h001f, 16'h0027, 16'h0100, 16'h10ff + 16'd1,
                  16'h1fff, 16'h2100, 16'h3300, 16'h5800, 16'h6000, 16'h8000, 16'hffff};
    read_only = '{REG_RING_ID, REG_RING_STATUS, REG_CNT_WR, REG_CNT_ACK, REG_CNT_TIMEOUT,
                  16'h3000, 16'h31ff, 16'h4abc, 16'h57ff};
    windows   = '{16'h3000, 16'h30ff, 16'h3100, 16'h31ff, 16'h3200, 16'h32ff, 16'h4000, 16'h4fff,
                  16'h5000, 16'h57ff};
    probe_scan_chains();
    ring_foreign_percent  = 40;
    generator_mode        = GENERATOR_RANDOM;
    generator_percent     = 10;
    generator_queue_low   = 64;
    net_delay_min         = 2;
    net_delay_max         = 10;

    // Identification and status
    reg_check(REG_RING_ID, 1'b0);
    reg_check(REG_RING_STATUS, 1'b0);

    // Configuration fields
    reg_set(REG_CONTROL, 32'hffff_ffff);
    reg_check(REG_CONTROL, 1'b0);
    reg_set(REG_CONTROL, 32'h0000_0031);
    reg_check(REG_CONTROL, 1'b0);
    reg_set(REG_CONTROL, 32'h0000_0051);
    reg_check(REG_CONTROL, 1'b0);
    reg_set(REG_CONTROL, 32'h0000_0041);
    reg_set(REG_RTX_TIMEOUT, 32'hffff_ffff);
    reg_check(REG_RTX_TIMEOUT, 1'b0);
    reg_set(REG_RTX_TIMEOUT, 32'd8);
    reg_set(REG_RTX_PRESCALE, 32'hffff_ffff);
    reg_check(REG_RTX_PRESCALE, 1'b0);
    reg_set(REG_RTX_PRESCALE, 32'd255);
    reg_check(REG_RTX_PRESCALE, 1'b0);
    reg_set(REG_FLOW_CONFIG + 16'd37 * 4, 32'hffff_ffff);
    reg_check(REG_FLOW_CONFIG + 16'd37 * 4, 1'b0);
    reg_set(REG_FLOW_CONFIG + 16'd255, 32'h0000_0005);
    reg_check(REG_FLOW_CONFIG + 16'd255, 1'b0);
    reg_set(REG_FLOW_CONFIG + 16'd37 * 4, 32'h0000_0120);
    reg_set(REG_FLOW_CONFIG + 16'd255, 32'h0000_0120);
    reg_check(REG_FLOW_CONFIG, 1'b0);
    generator_skip[77] = 1'b1;
    generator_skip[127] = 1'b1;
    pause_posting();
    reg_set(REG_QC + 16'd154, 32'hffff_fffe);
    reg_check(REG_QC + 16'd154, 1'b0);
    reg_set(REG_QC + 16'd154, 32'h0000_0001);
    reg_check(REG_QC + 16'd154, 1'b0);
    reg_set(REG_QC + 16'd255, 32'hffff_ffff);
    reg_check(REG_QC + 16'd255, 1'b0);
    reg_check(REG_QC + 16'd254, 1'b0);
    wr_pause = 1'b0;
    generator_skip[77] = 1'b0;
    generator_skip[127] = 1'b0;

    // Debug windows, unmapped addresses and read-only registers
    foreach (windows[i]) reg_check(windows[i], 1'b0);
    foreach (unmapped[i]) begin
      reg_expect(1'b0, unmapped[i], 32'd0, RING_ERROR, 1'b1, 32'd0);
      reg_expect(1'b1, unmapped[i], 32'hffff_ffff, RING_ERROR, 1'b1, 32'd0);
    end
    foreach (read_only[i]) reg_expect(1'b1, read_only[i], 32'hffff_ffff, RING_ERROR, 1'b1, 32'd0);
    reg_check(REG_RING_ID, 1'b0);
    reg_check(REG_RING_STATUS, 1'b0);

    // A second request while one is pending
    for (int round = 0; round < 4; round++) begin
      while (ring_lock) ring_tick(1);
      ring_lock = 1'b1;
      first  = {2'b01, ring_node_id, 2'b00, ring_tag, REG_CONTROL, random32()};
      second = {2'b01, ring_node_id, 2'b00, ring_tag + 6'd1, REG_RTX_TIMEOUT, random32()};
      ring_tag = ring_tag + 6'd2;
      ring_master.push_back(first);
      for (int k = 0; k < round; k++) ring_master.push_back(foreign_frame());
      ring_master.push_back(second);
      ring_tick(RING_REPLY_LIMIT / 2);
      if (ring_responses.size() != 2 ||
          !((ring_responses[0][53:48] == second[53:48] && ring_responses[0][55:54] == RING_BUSY &&
             ring_responses[1][53:48] == first[53:48] && ring_responses[1][55:54] == RING_OK &&
             ring_responses[1][31:0] == 32'h41) ||
            (ring_responses[1][53:48] == second[53:48] && ring_responses[1][55:54] == RING_BUSY &&
             ring_responses[0][53:48] == first[53:48] && ring_responses[0][55:54] == RING_OK &&
             ring_responses[0][31:0] == 32'h41)))
        fail($sformatf("RING busy case %0d: %0d responses, expected OK for %h and BUSY for %h",
                       round, ring_responses.size(), first, second));
      ring_responses.delete();
      ring_response_cycles.delete();
      ring_lock = 1'b0;
    end

    // Counters and error bits after traffic, with a busy ring
    ring_foreign_percent = 80;
    record_malformed();
    tick(2000);
    ring_foreign_percent = 30;
    drain(4000);
    check_counters();
    reg_set(REG_ERROR, 32'h0000_0004);
    reg_check(REG_ERROR, 1'b1);

    // SPAN of flows with packets in flight
    mute_peer(9, 1'b1);
    post_one(30, 9, 6, id);
    wait_sent(id, 2000);
    tick(40);
    for (int k = 0; k < 4; k++) reg_check(REG_FLOW_CONFIG + 16'(36 + k), 1'b1);
    mute_peer(9, 1'b0);
    drain(2000);
    ring_foreign_percent = 0;

    // Debug reads of FSS, FAS and WB with scan_en 1. Flow 44 holds two
    // packets and a selective ack, flow 200 is idle.
    set_timeout(31, 65535);
    for (int k = 1; k < 4; k++) set_flow(44 + k, 32, 1'b0);
    mute_peer(11, 1'b1);
    post_one(31, 11, 2, id);
    wait_sent(id, 1000);
    tick(20);
    send_ack(44, flow_oldest[44], 32'h0000_0001, 0, 1'b0);
    wait_acks_taken(200);
    pause_posting();
    if (scan_chains_seen) begin
      $display("BENCH SKIP cycle %0d: FSS, FAS and WB reads with scan_en 1, which shifts every flop of a stitched netlist",
               cycle);
    end else begin
      check_scan_read(16'h3000 + 16'd44, 16'h3000 + 16'd200);
      check_scan_read(16'h3100 + 16'd44, 16'h3100 + 16'd200);
      check_scan_read(16'h3200 + 16'd44, 16'h3200 + 16'd200);
    end
    wr_pause = 1'b0;
    mute_peer(11, 1'b0);
    wait_completed(id, 1000);
    for (int k = 1; k < 4; k++) set_flow(44 + k, 32, 1'b1);
    set_timeout(8, 255);
    drain(2000);
    check_counters();

    // A FLOW_CONFIG write of flow 40 while flow 36 takes an ack at every
    // edge, each loading a credit with OLDEST unchanged. The write must be
    // answered within the ring monitor's limit while the acks still come.
    for (int i = 0; i < STREAM_ACKS; i++)
      ack_manual.push_back(make_ack(36, flow_oldest[36], 32'd0, 20 + i % 12, 1'b1));
    tick(STREAM_LEAD);
    start = cycle;
    reg_set(REG_FLOW_CONFIG + 16'd40, 32'h0000_012f);
    if (ack_manual.size() == 0)
      fail($sformatf("RING write of FLOW_CONFIG 40 under an ack stream: answered %0d cycles after the request, after the stream ended",
                     cycle - start));
    reg_check(REG_FLOW_CONFIG + 16'd40, 1'b1);
    wait_acks_taken(2 * STREAM_ACKS);
    set_flow(36, 32, 1'b1);
    set_flow(40, 32, 1'b1);
    reg_check(REG_FLOW_CONFIG + 16'd36, 1'b1);
    drain(2000);
    check_counters();
  endtask

  // The wrappers hold every memory enable low while scan_en is 1, and a
  // register file keeps its output until the next read. A debug read in
  // shift therefore returns the word of the port's previous read, here the
  // busy word, and the idle word reads back unchanged once scan_en is 0.
  task automatic check_scan_read(input logic [15:0] busy_address, input logic [15:0] idle_address);
    logic [1:0]  status;
    logic [31:0] busy_word;
    logic [31:0] idle_word;
    logic [31:0] data;
    reg_read(idle_address, status, idle_word);
    reg_read(busy_address, status, busy_word);
    tick(2);
    scan_en = 1'b1;
    reg_read(idle_address, status, data);
    tick(2);
    scan_en = 1'b0;
    if (status != RING_OK || data != busy_word)
      fail($sformatf("RING read %h with scan_en 1: status %0d data %h, expected the previous read's %h",
                     idle_address, status, data, busy_word));
    reg_read(idle_address, status, data);
    if (status != RING_OK || data != idle_word)
      fail($sformatf("RING read %h after scan_en 1: status %0d data %h, expected %h as before",
                     idle_address, status, data, idle_word));
  endtask

  task automatic record_malformed();
    logic [127:0] record;
    record = make_work_request(70, 1, 10, 16'hbad0);
    record[100] = 1'b1;
    wr_list.push_back(record);
  endtask

  // ------------------------------------------------------------------------
  // Test: window
  // ------------------------------------------------------------------------
  task automatic test_window();
    int id;
    int long_id;
    int flow;
    int sent;
    int first_flow;
    set_timeout(31, 65535);
    set_mtu(0);

    // Every flow of a peer at the window, other peers going ahead
    mute_peer(4, 1'b1);
    strict_choice[4] = 1'b1;
    post_one(2, 4, 200, id);
    for (int i = 0; i < 20; i++) post(40 + i, 20 + i, 2);
    tick(1500);
    if (message_sent[id] != 4 * WINDOW)
      fail($sformatf("window: %0d packets in flight to peer 4, expected %0d", message_sent[id], 4 * WINDOW));
    for (int i = 0; i < 20; i++)
      if (posted_list[40 + i].size() != 0) fail($sformatf("window: queue %0d held behind a full peer", 40 + i));
    strict_choice[4] = 1'b0;
    mute_peer(4, 1'b0);
    wait_completed(id, 6000);
    drain(4000);

    // Credit and enable from the ring, credit from an ack
    first_flow = 4 * 4;
    set_flow(first_flow + 0, 3, 1'b1);
    set_flow(first_flow + 1, 0, 1'b1);
    set_flow(first_flow + 2, 5, 1'b1);
    set_flow(first_flow + 3, 32, 1'b0);
    tick(60);
    mute_peer(4, 1'b1);
    strict_choice[4] = 1'b1;
    post_one(3, 4, 20, id);
    tick(300);
    if (message_sent[id] != 8) fail($sformatf("credit: %0d packets sent, credits allow 8", message_sent[id]));
    set_flow(first_flow + 1, 2, 1'b1);
    tick(300);
    if (message_sent[id] != 10) fail($sformatf("credit: %0d packets sent, credits allow 10", message_sent[id]));
    send_ack(first_flow, flow_oldest[first_flow], 32'd0, 6, 1'b1);
    wait_acks_taken(200);
    tick(200);
    if (message_sent[id] != 13) fail($sformatf("credit from ack: %0d packets sent, credits allow 13", message_sent[id]));
    reg_check(REG_FLOW_CONFIG + 16'(first_flow), 1'b1);
    strict_choice[4] = 1'b0;
    for (int k = 0; k < 4; k++) set_flow(first_flow + k, 32, 1'b1);
    mute_peer(4, 1'b0);
    wait_completed(id, 4000);
    drain(4000);

    // Credit lowered by the ring while the peer is at its limits
    first_flow    = 4 * 6;
    net_delay_min = 30;
    net_delay_max = 60;
    for (int i = 0; i < 6; i++) post(60 + i, 6, 60);
    tick(200);
    for (int round = 0; round < 16; round++) begin
      flow = first_flow + random_range(0, 3);
      set_flow(flow, random_range(0, 8), 1'b1);
      tick(random_range(5, 60));
      set_flow(flow, (round % 3 == 0) ? 31 : 32, 1'b1);
    end
    for (int k = 0; k < 4; k++) set_flow(first_flow + k, 32, 1'b1);
    drain(10000);

    // Least-loaded choice after partial acks
    first_flow    = 4 * 7;
    net_delay_min = 2;
    net_delay_max = 6;
    mute_peer(7, 1'b1);
    strict_choice[7] = 1'b1;
    for (int round = 0; round < 12; round++) begin
      post(70 + round % 4, 7, random_range(1, 6));
      wait_posted(500);
      tick(40);
      strict_choice[7] = 1'b0;
      flow = first_flow + random_range(0, 3);
      if (flow_next[flow] != flow_oldest[flow])
        send_ack(flow, flow_oldest[flow] + 24'(random_range(1, span_of(flow))), 32'd0, 0, 1'b0);
      wait_acks_taken(200);
      strict_choice[7] = 1'b1;
    end
    strict_choice[7] = 1'b0;
    mute_peer(7, 1'b0);
    drain(4000);

    // Acks of one chunk on four flows in consecutive cycles
    first_flow = 4 * 8;
    mute_peer(8, 1'b1);
    post_one(4, 8, 8, id);
    wait_sent(id, 1000);
    tick(10);
    for (int k = 0; k < 4; k++) send_ack(first_flow + k, flow_next[first_flow + k], 32'd0, 0, 1'b0);
    wait_completed(id, 500);
    mute_peer(8, 1'b0);
    drain(2000);

    // Acks for both flows of a word, back to back
    set_timeout(2, 15);
    set_flow(first_flow + 2, 32, 1'b0);
    set_flow(first_flow + 3, 32, 1'b0);
    mute_peer(8, 1'b1);
    check_rtx_timing = 1'b1;
    for (int f = 0; f < NUM_FLOWS; f++) begin
      timer_arm[f]      = cycle;
      timer_rtx_base[f] = total_retransmits;
    end
    post_one(5, 8, 8, id);
    wait_sent(id, 1000);
    tick(10);
    send_ack(first_flow, flow_oldest[first_flow], 32'h0000_0002, 0, 1'b0);
    send_ack(first_flow + 1, flow_oldest[first_flow + 1], 32'h0000_0001, 0, 1'b0);
    send_ack(first_flow, flow_oldest[first_flow], 32'h0000_0001, 0, 1'b0);
    send_ack(first_flow + 1, flow_oldest[first_flow + 1] + 24'd1, 32'd0, 0, 1'b0);
    wait_acks_taken(200);
    sent = retransmit_seen[first_flow] + retransmit_seen[first_flow + 1];
    tick(400);
    if (retransmit_seen[first_flow] + retransmit_seen[first_flow + 1] == sent)
      fail("window: no retransmit after selective acks on flows of one word");
    mute_peer(8, 1'b0);
    drain(3000);
    check_rtx_timing = 1'b0;
    set_flow(first_flow + 2, 32, 1'b1);
    set_flow(first_flow + 3, 32, 1'b1);
    set_timeout(31, 65535);

    // Duplicate ack three cycles later, on an idle ack pipeline
    first_flow = 4 * 10;
    mute_peer(10, 1'b1);
    post_one(11, 10, 2, id);
    wait_sent(id, 500);
    tick(30);
    if (span_of(first_flow) != 1 || span_of(first_flow + 1) != 1)
      fail($sformatf("duplicate ack: spans %0d and %0d on flows %0d and %0d, 1 and 1 expected",
                     span_of(first_flow), span_of(first_flow + 1), first_flow, first_flow + 1));
    send_ack(first_flow, flow_oldest[first_flow] + 24'd1, 32'd0, 0, 1'b0);
    send_ack(44, flow_oldest[44], 32'd0, 0, 1'b0);
    send_ack(45, flow_oldest[45], 32'd0, 0, 1'b0);
    send_ack(first_flow, flow_oldest[first_flow] + 24'd1, 32'd0, 0, 1'b0);
    wait_acks_taken(200);
    if (message_completed[id] >= 0) fail("duplicate ack: completion before the second flow was acked");
    reg_check(REG_FLOW_CONFIG + 16'(first_flow), 1'b1);
    mute_peer(10, 1'b0);
    wait_completed(id, 500);

    // Duplicate ack across a 17-packet retire on a third flow
    for (int k = 1; k < 4; k++) set_flow(48 + k, 32, 1'b0);
    mute_peer(12, 1'b1);
    mute_peer(10, 1'b1);
    post_one(12, 12, 17, long_id);
    wait_sent(long_id, 500);
    post_one(11, 10, 2, id);
    wait_sent(id, 500);
    tick(30);
    send_ack(first_flow, flow_oldest[first_flow] + 24'd1, 32'd0, 0, 1'b0);
    send_ack(48, flow_oldest[48] + 24'd17, 32'd0, 0, 1'b0);
    send_ack(45, flow_oldest[45], 32'd0, 0, 1'b0);
    send_ack(first_flow, flow_oldest[first_flow] + 24'd1, 32'd0, 0, 1'b0);
    wait_acks_taken(200);
    wait_completed(long_id, 500);
    if (message_completed[id] >= 0) fail("duplicate ack after a long retire: completion before the second flow was acked");
    reg_check(REG_FLOW_CONFIG + 16'(first_flow), 1'b1);
    reg_check(REG_FLOW_CONFIG + 16'd48, 1'b1);
    mute_peer(10, 1'b0);
    wait_completed(id, 500);
    mute_peer(12, 1'b0);
    for (int k = 1; k < 4; k++) set_flow(48 + k, 32, 1'b1);
    drain(2000);

    // One chunk acked on four flows in consecutive cycles, then one word back to back
    first_flow = 4 * 13;
    mute_peer(13, 1'b1);
    post_one(13, 13, 4, id);
    wait_sent(id, 500);
    tick(30);
    for (int k = 0; k < 4; k++) send_ack(first_flow + k, flow_next[first_flow + k], 32'd0, 0, 1'b0);
    wait_acks_taken(200);
    wait_completed(id, 500);
    for (int k = 0; k < 4; k++) reg_check(REG_FLOW_CONFIG + 16'(first_flow + k), 1'b1);
    post_one(14, 13, 4, id);
    wait_sent(id, 500);
    tick(30);
    send_ack(first_flow + 2, flow_next[first_flow + 2], 32'd0, 0, 1'b0);
    send_ack(first_flow + 3, flow_next[first_flow + 3], 32'd0, 0, 1'b0);
    wait_acks_taken(200);
    if (message_completed[id] >= 0) fail("four-flow chunk: completion with two flows unacknowledged");
    send_ack(first_flow, flow_next[first_flow], 32'd0, 0, 1'b0);
    send_ack(first_flow + 1, flow_next[first_flow + 1], 32'd0, 0, 1'b0);
    wait_acks_taken(200);
    wait_completed(id, 500);
    for (int k = 0; k < 4; k++) reg_check(REG_FLOW_CONFIG + 16'(first_flow + k), 1'b1);
    mute_peer(13, 1'b0);
    drain(2000);

    // Peers with one flow closed and one two packets from its credit
    for (int peer = 17; peer < 25; peer++) begin
      set_flow(4 * peer + 2, 2, 1'b1);
      set_flow(4 * peer + 3, 32, 1'b0);
    end
    tick(60);
    for (int peer = 17; peer < 25; peer++) begin
      mute_peer(peer, 1'b1);
      strict_choice[peer] = 1'b1;
      post_one(80 + peer, peer, 3, id);
      wait_sent(id, 300);
      strict_choice[peer] = 1'b0;
    end
    for (int peer = 17; peer < 25; peer++) begin
      set_flow(4 * peer + 2, 32, 1'b1);
      set_flow(4 * peer + 3, 32, 1'b1);
      mute_peer(peer, 1'b0);
    end
    drain(2000);

    // Acks on disabled flows open none of them
    first_flow = 4 * 25;
    mute_peer(25, 1'b1);
    post_one(91, 25, 2, id);
    wait_sent(id, 500);
    for (int k = 0; k < 4; k++) set_flow(first_flow + k, 32, 1'b0);
    tick(60);
    post_one(92, 25, 2, long_id);
    for (int k = 0; k < 2; k++) send_ack(first_flow + k, flow_next[first_flow + k], 32'd0, 0, 1'b0);
    wait_acks_taken(200);
    tick(200);
    if (message_sent[long_id] != 0)
      fail($sformatf("window: %0d packets sent to peer 25 with every flow disabled", message_sent[long_id]));
    for (int k = 0; k < 4; k++) set_flow(first_flow + k, 32, 1'b1);
    mute_peer(25, 1'b0);
    wait_completed(long_id, 1000);
    drain(2000);
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // Test: resets
  // ------------------------------------------------------------------------
  task automatic reset_traffic();
    net_delay_min         = 2;
    net_delay_max         = 12;
    generator_mode        = GENERATOR_RANDOM;
    generator_percent     = 50;
    generator_max_packets = 4;
  endtask

  task automatic check_ready_after_reset(string which);
    if (first_wr_after_release != wr_ready_rise)
      fail($sformatf("%s: wr_ready rose at edge %0d but the waiting request was taken at edge %0d",
                     which, wr_ready_rise, first_wr_after_release));
    if (first_ack_after_release != ack_ready_rise)
      fail($sformatf("%s: ack_ready rose at edge %0d but the waiting ack was taken at edge %0d",
                     which, ack_ready_rise, first_ack_after_release));
  endtask

  // A request and an ack wait at the ports through the reset.
  task automatic present_during_reset();
    while (!core_in_reset) tick(1);
    tick(3);
    post(0, 0, 1);
    send_ack(0, 24'd0, 32'd0, 32, 1'b1);
  endtask

  task automatic test_resets();
    logic [1:0] status;
    logic [31:0] data;
    logic [63:0] frame;
    bit lost;
    int id;
    real base_period;
    set_timeout(4, 15);
    reset_traffic();
    generator_skip[9] = 1'b1;
    // The reader keeps its own status, data and lost, because a fork that
    // captures the task's variables keeps Verilator from flattening the bench
    // into its root class. Sign-off compiles a long process outside the root
    // with optimization, which takes most of an hour.
    fork
      begin
        logic [1:0]  status;
        logic [31:0] data;
        bit          lost;
        while (!run_finished) begin
          ring_background_busy = 1'b1;
          if (ring_background) begin
            ring_access(1'b0, REG_RING_ID, 32'd0, status, data, lost);
            if (!lost && (status != RING_OK || data != RING_ID_VALUE))
              fail($sformatf("RING_ID read: status %0d data %h", status, data));
          end
          ring_background_busy = 1'b0;
          ring_tick(random_range(5, 30));
        end
      end
    join_none

    // Core reset alone in mid-traffic
    reg_set(REG_CONTROL, 32'h0000_0021);
    reg_set(REG_FLOW_CONFIG + 16'd3, 32'h0000_0107);
    set_queue(5, 1'b0);
    tick(1500);
    stop_ring_background();
    core_reset_count = 100;
    present_during_reset();
    ring_tick(4);
    reg_expect(1'b0, REG_RING_STATUS, 32'd0, RING_OK, 1'b1, 32'd1);
    reg_expect(1'b0, REG_CONTROL, 32'd0, RING_ERROR, 1'b1, 32'd0);
    ring_background = 1'b1;
    wait_core_ready();
    reg_set(REG_QC + 16'd18, 32'd0);
    check_ready_after_reset("core reset");
    reg_check(REG_QC + 16'd18, 1'b0);
    reg_check(REG_CONTROL, 1'b0);
    reg_check(REG_QC + 16'd10, 1'b0);
    reg_check(REG_FLOW_CONFIG + 16'd3, 1'b0);
    post_one(9, 1, 1, id);
    wait_completed(id, 3000);
    set_queue(9, 1'b1);
    tick(1000);
    drain(6000);
    check_counters();

    // Ring reset alone, with a write pending in the core
    set_timeout(4, 15);
    reset_traffic();
    reg_set(REG_FLOW_CONFIG + 16'd3, 32'h0000_0107);
    stop_ring_background();
    ring_lock = 1'b1;
    frame     = {2'b01, ring_node_id, 2'b01, ring_tag, REG_RTX_PRESCALE, 32'd20};
    ring_tag  = ring_tag + 6'd1;
    ring_master.push_back(frame);
    while (ring_master.size() != 0) ring_tick(1);
    ring_reset_noise   = 1'b1;
    ring_reset_request = 7;
    while (ring_reset_state == 0) ring_tick(1);
    frame    = {2'b01, ring_node_id, 2'b00, ring_tag, REG_RTX_PRESCALE, random32()};
    ring_tag = ring_tag + 6'd1;
    ring_exchange(frame, status, data, lost);
    ring_reset_noise = 1'b0;
    ring_lock = 1'b0;
    if (lost || status != RING_OK || (data != 32'd15 && data != 32'd20))
      fail($sformatf("ring reset: first read after it gave status %0d data %h lost %0d, expected 15 or 20",
                     status, data, lost));
    else apply_write(REG_RTX_PRESCALE, data);
    ring_responses.delete();
    ring_response_cycles.delete();
    ring_background = 1'b1;
    reg_check(REG_FLOW_CONFIG + 16'd3, 1'b0);
    reg_check(REG_RING_ID, 1'b0);
    tick(1000);
    drain(6000);
    check_counters();

    // Ring reset alone while a FLOW_CONFIG write waits in the core behind
    // a run of credit loads on another flow. The write rewrites the value in
    // force, so it may or may not take effect. No response may come for it,
    // and the next access must be executed normally.
    stop_ring_background();
    for (int i = 0; i < 300; i++) ack_manual.push_back(make_ack(120, flow_oldest[120], 32'd0, 32, 1'b1));
    tick(20);
    ring_lock = 1'b1;
    frame     = {2'b01, ring_node_id, 2'b01, ring_tag, REG_FLOW_CONFIG + 16'd121, 32'h0000_0120};
    ring_tag  = ring_tag + 6'd1;
    ring_master.push_back(frame);
    while (ring_master.size() != 0) ring_tick(1);
    ring_reset_request = 7;
    while (ring_reset_state == 0) ring_tick(1);
    while (ring_reset_state != 0 || ring_in_reset) ring_tick(1);
    ring_responses.delete();
    ring_response_cycles.delete();
    ring_lock = 1'b0;
    reg_check(REG_CONTROL, 1'b0);
    reg_check(REG_RTX_PRESCALE, 1'b0);
    wait_acks_taken(1000);
    reg_check(REG_FLOW_CONFIG + 16'd121, 1'b0);
    reg_check(REG_CONTROL, 1'b0);
    ring_background = 1'b1;
    drain(2000);
    check_counters();

    // Both resets together in mid-traffic
    reset_traffic();
    generator_skip[10] = 1'b1;
    tick(1000);
    stop_ring_background();
    core_reset_count   = 20;
    ring_reset_request = 4;
    present_during_reset();
    while (ring_reset_state != 0 || ring_in_reset) ring_tick(1);
    ring_background = 1'b1;
    wait_core_ready();
    reg_set(REG_QC + 16'd20, 32'd0);
    check_ready_after_reset("both resets");
    reg_check(REG_QC + 16'd20, 1'b0);
    reg_set(REG_QC + 16'd20, 32'd1);
    tick(1000);
    drain(6000);
    check_counters();

    // A ring write pending when the core reset starts
    reset_traffic();
    tick(500);
    stop_ring_background();
    ring_lock = 1'b1;
    frame     = {2'b01, ring_node_id, 2'b01, ring_tag, REG_CONTROL, 32'h0000_0021};
    ring_core_reset_tag = int'(ring_tag);
    ring_tag  = ring_tag + 6'd1;
    ring_exchange(frame, status, data, lost);
    ring_lock = 1'b0;
    if (lost || status != RING_ERROR || data != 0)
      fail($sformatf("core reset with a ring write pending: status %0d data %h lost %0d, expected one ERROR",
                     status, data, lost));
    reg_expect(1'b0, REG_CONTROL, 32'd0, RING_ERROR, 1'b1, 32'd0);
    ring_tick(5);
    if (ring_responses.size() != 0) fail("core reset: a second response arrived");
    ring_background = 1'b1;
    wait_core_ready();
    reg_check(REG_CONTROL, 1'b0);
    tick(500);
    drain(6000);
    check_counters();

    // One-cycle ring resets 0 to 6 ring edges after the slave takes a read,
    // each followed by a FLOW_CONFIG write and its read-back. The ring clock
    // runs at 10.117 ns here, so the edges drift across the core clock's
    // phase from one round to the next.
    stop_ring_background();
    base_period = ring_period;
    ring_period = SHORT_PERIOD;
    for (int round = 0; round < SHORT_ROUNDS; round++)
      short_ring_reset(round % 7, (round / 7) % 2, round % 3, round);
    ring_period = base_period;
    busy_bank_ring_resets();
    for (int k = 0; k < 4; k++) set_flow(SHORT_FLOW - k, 32, 1'b1);
    ring_background = 1'b1;
    drain(4000);
    check_counters();
  endtask

  // One-cycle ring resets 1 to 4 ring edges after the slave takes a
  // PMM_DEBUG read of a bank that selective acks keep busy with retire work,
  // so the read is still open in the core when the reset ends. Each ack
  // retires the packets of one full window that lie in that bank.
  task automatic busy_bank_ring_resets();
    logic [31:0] sack;
    logic [23:0] psn;
    logic [1:0]  bank;
    set_timeout(31, 65535);
    for (int peer = 0; peer < BUSY_PEERS; peer++) begin
      mute_peer(peer, 1'b1);
      post(peer, peer, FLOWS_PER_PEER * WINDOW);
    end
    wait_posted(2000);
    wait_all_sent(4000);
    for (int flow = 0; flow < FLOWS_PER_PEER * BUSY_PEERS; flow++)
      if (span_of(flow) != WINDOW)
        fail($sformatf("flow %0d: span %0d before the busy-bank rounds, %0d expected", flow, span_of(flow), WINDOW));
    for (int round = 0; round < BUSY_ROUNDS; round++) begin
      busy_bank = round % 4;
      for (int flow = 0; flow < FLOWS_PER_PEER * BUSY_PEERS; flow++) begin
        sack = '0;
        for (int i = 0; i < WINDOW - 1; i++) begin
          psn  = flow_oldest[flow] + 24'(1 + i);
          bank = psn[1:0] + 2'(flow) + 2'(flow >> 2);
          if (bank == 2'(busy_bank)) sack[i] = 1'b1;
        end
        send_ack(flow, flow_oldest[flow], sack, 0, 1'b0);
      end
      while (ack_manual.size() > FLOWS_PER_PEER * BUSY_PEERS - BUSY_LEAD) tick(1);
      short_ring_reset(1 + round, 0, 3, SHORT_ROUNDS + round);
      wait_acks_taken(2000);
    end
    for (int peer = 0; peer < BUSY_PEERS; peer++) mute_peer(peer, 1'b0);
    set_timeout(4, 15);
  endtask

  // The read is taken at ring edge r, ring_rst_n is sampled low at edge
  // r + delay only, and the write is sampled at edge r + delay + 2 + late,
  // the first or second edge at which the slave handles frames again. The
  // read's response may come before the reset or not at all.
  task automatic short_ring_reset(input int delay, input int late, input int kind, input int round);
    logic [63:0] frame;
    logic [15:0] address;
    logic [15:0] target;
    logic [31:0] value;
    logic [1:0]  status;
    logic [31:0] data;
    bit lost;
    case (kind)
      0:       address = 16'h3000 + 16'h1b;
      1:       address = 16'h4000 + 16'(random_range(0, 16'hfff));
      3:       address = 16'h4000 + 16'(1024 * busy_bank + random_range(0, 1023));
      default: address = REG_CONTROL;
    endcase
    target = REG_FLOW_CONFIG + 16'(SHORT_FLOW - round % 4);
    value  = 32'h0000_0100 | 32'(1 + (round * 7) % 40);
    while (ring_lock) ring_tick(1);
    ring_lock = 1'b1;
    frame    = {2'b01, ring_node_id, 2'b00, ring_tag, address, random32()};
    ring_tag = ring_tag + 6'd1;
    ring_master.push_back(frame);
    if (delay == 0) ring_reset_request = 1;
    while (ring_master.size() != 0) ring_tick(1);
    if (delay > 0) begin
      ring_tick(delay - 1);
      ring_reset_request = 1;
    end
    while (ring_reset_state == 0) ring_tick(1);
    ring_tick(late);
    frame    = {2'b01, ring_node_id, 2'b01, ring_tag, target, value};
    ring_tag = ring_tag + 6'd1;
    ring_exchange(frame, status, data, lost);
    ring_responses.delete();
    ring_response_cycles.delete();
    ring_lock = 1'b0;
    if (lost || status != RING_OK || data != 0)
      fail($sformatf("one-cycle ring reset %0d edges after a read of %h: write of %h to %h gave status %0d data %h lost %0d",
                     delay, address, value, target, status, data, lost));
    else apply_write(target, value);
    reg_expect(1'b0, target, 32'd0, RING_OK, 1'b1, value);
  endtask

  // ------------------------------------------------------------------------
  // Test: random
  // ------------------------------------------------------------------------
  int changed_flows [$];

  task automatic random_ring_event();
    int flow;
    int queue;
    logic [95:0] ack;
    case (random_range(0, 7))
      0: reg_check(16'h0020 + 16'(random_range(0, 6)), 1'b0);
      1: reg_check(16'h3000 + 16'(random_range(0, 16'h2ff)), 1'b0);
      2: begin
        flow = random_range(0, NUM_FLOWS - 1);
        changed_flows.push_back(flow);
        set_flow(flow, random_range(1, 32), 1'b1);
      end
      3: begin
        flow = random_range(0, NUM_FLOWS - 1);
        changed_flows.push_back(flow);
        set_flow(flow, 32, chance(50));
      end
      4: begin
        queue = random_range(0, NUM_QUEUES - 1);
        generator_skip[queue] = 1'b1;
        set_queue(queue, !queue_enable[queue]);
        generator_skip[queue] = 1'b0;
      end
      5: begin
        flow = random_range(0, NUM_FLOWS - 1);
        ack  = make_ack(flow, flow_oldest[flow] - 24'(random_range(40, 1000)), random32(), 1, 1'b1);
        if (chance(50)) begin
          ack[31:8] = flow_next[flow] + 24'(random_range(33, 1000));
        end
        if (chance(30)) ack[71 + random_range(0, 24)] = 1'b1;
        ack_manual.push_back(ack);
      end
      6: begin
        reg_set(REG_CONTROL, {25'd0, control_mtu, 3'd0, 1'b0});
        tick(random_range(20, 200));
        reg_set(REG_CONTROL, {25'd0, control_mtu, 3'd0, 1'b1});
      end
      default: reg_check(REG_FLOW_CONFIG + 16'(random_range(0, 255)), 1'b0);
    endcase
  endtask

  task automatic test_random();
    int seed;
    seed = 7;
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (longint'(seed) * 64'h9e37_79b9_7f4a_7c15);
    void'(random32());
    set_timeout(random_range(2, 6), random_range(15, 40));
    for (int phase = 0; phase < 4; phase++) begin
      set_mtu(random_range(0, 4));
      net_delay_min               = random_range(1, 10);
      net_delay_max               = net_delay_min + random_range(0, 30);
      net_drop_percent            = random_range(0, 5);
      net_rtx_drop_percent        = random_range(0, 5);
      net_ack_loss_percent        = random_range(0, 10);
      net_credit_percent          = random_range(0, 5);
      net_credit_low              = 2;
      net_credit_high             = 40;
      generator_mode              = GENERATOR_RANDOM;
      generator_percent           = random_range(8, 25);
      generator_max_packets       = random_range(1, 6);
      generator_long_percent      = random_range(0, 2);
      generator_long_packets      = 90;
      generator_malformed_percent = 2;
      desc_ready_mode             = random_range(0, 2);
      cpl_ready_mode              = random_range(0, 2);
      desc_ready_percent          = random_range(30, 90);
      cpl_ready_percent           = random_range(30, 90);
      wr_gap_percent              = random_range(0, 30);
      ack_gap_percent             = random_range(0, 20);
      for (int step = 0; step < 8; step++) begin
        tick(random_range(100, 400));
        random_ring_event();
      end
      generator_mode = GENERATOR_OFF;
      net_credit_percent = 0;
      while (changed_flows.size() != 0) set_flow(changed_flows.pop_front(), 32, 1'b1);
      for (int queue = 0; queue < NUM_QUEUES; queue++)
        if (!queue_enable[queue]) set_queue(queue, 1'b1);
      if (!control_enable) reg_set(REG_CONTROL, {25'd0, control_mtu, 3'd0, 1'b1});
      net_credit_percent = 100;
      net_credit_low     = 32;
      net_credit_high    = 32;
      drain(10000);
      net_credit_percent = 0;
    end
    desc_ready_mode = READY_HIGH;
    cpl_ready_mode  = READY_HIGH;
    wr_gap_percent  = 0;
    ack_gap_percent = 0;
    drain(2000);
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // Test: retire_rate
  // ------------------------------------------------------------------------
  // Four 32-packet messages to every peer, sent with the network muted, so
  // that every flow holds a full window.
  task automatic fill_windows();
    for (int peer = 0; peer < NUM_PEERS; peer++)
      for (int k = 0; k < FLOWS_PER_PEER; k++) post((FLOWS_PER_PEER * peer + k) % NUM_QUEUES, peer, WINDOW);
    wait_posted(20000);
    wait_all_sent(20000);
    for (int flow = 0; flow < NUM_FLOWS; flow++)
      if (span_of(flow) != WINDOW) fail($sformatf("flow %0d: span %0d, a full window expected", flow, span_of(flow)));
  endtask

  // Edges from the first transfer of the queued acks to the last, both
  // counted
  task automatic time_acks(output longint edges);
    longint first;
    longint offered;
    offered = cycle;
    while (last_ack_fire <= offered) tick(1);
    first = last_ack_fire;
    while (ack_manual.size() != 0 || ack_valid) tick(1);
    edges = last_ack_fire - first + 1;
  endtask

  // Request i on queue i mod 128 to peer i mod 64, each of 32 packets at the
  // reset MTU, from both resets with the network muted. Every flow then
  // holds a full window drawn from the four messages of its peer.
  task automatic fill_mixed_windows();
    int length;
    startup();
    set_timeout(31, 65535);
    for (int peer = 0; peer < NUM_PEERS; peer++) mute_peer(peer, 1'b1);
    for (int i = 0; i < FLOWS_PER_PEER * NUM_PEERS; i++) begin
      length = WINDOW * mtu_bytes(control_mtu) - random_range(0, 4000);
      wr_list.push_back(make_work_request(i % NUM_QUEUES, i % NUM_PEERS, length, 16'(random32())));
    end
    wait_posted(20000);
    wait_all_sent(20000);
    for (int flow = 0; flow < NUM_FLOWS; flow++)
      if (span_of(flow) != WINDOW) fail($sformatf("flow %0d: span %0d, a full window expected", flow, span_of(flow)));
  endtask

  task automatic judge_ack_rate(input string pattern, input int packets);
    int acks;
    longint edges;
    real rate;
    acks = ack_manual.size();
    time_acks(edges);
    rate = real'(acks) / real'(edges);
    $display("FIGURE retire_acks_per_cycle_%s %0.3f", pattern, rate);
    if (rate < RETIRE_RATE_MIN)
      fail($sformatf("retire rate, %s: %0d acks of %0d packets each took %0d cycles (%0.3f a cycle), %0.2f required at RETIRE_WIDTH %0d",
                     pattern, acks, packets, edges, rate, RETIRE_RATE_MIN, RETIRE_WIDTH));
    wait_acks_taken(1000);
  endtask

  task automatic judge_window_acks(input string figure);
    int acks;
    longint edges;
    real per_ack;
    real allowed;
    for (int flow = 0; flow < NUM_FLOWS; flow++)
      send_ack(flow, flow_oldest[flow] + 24'(WINDOW), 32'd0, 0, 1'b0);
    acks = ack_manual.size();
    time_acks(edges);
    per_ack = real'(edges) / real'(acks);
    allowed = real'(WINDOW) / real'(RETIRE_WIDTH) * RETIRE_MARGIN;
    $display("FIGURE %s %0.2f", figure, per_ack);
    if (per_ack > allowed)
      fail($sformatf("retire rate, %s: %0d whole-window acks took %0d cycles (%0.2f an ack), %0.2f allowed at RETIRE_WIDTH %0d",
                     figure, acks, edges, per_ack, allowed, RETIRE_WIDTH));
    wait_acks_taken(1000);
  endtask

  task automatic test_retire_rate();
    int ack_packets;
    logic [23:0] oldest [NUM_FLOWS];
    set_timeout(31, 65535);
    for (int peer = 0; peer < NUM_PEERS; peer++) mute_peer(peer, 1'b1);

    // Acks of RETIRE_WIDTH packets. The first half of each window is acked
    // across the flows in turn, the second half flow by flow.
    fill_windows();
    for (int flow = 0; flow < NUM_FLOWS; flow++) oldest[flow] = flow_oldest[flow];
    for (int step = 1; step * RETIRE_WIDTH <= WINDOW / 2; step++)
      for (int flow = 0; flow < NUM_FLOWS; flow++)
        send_ack(flow, oldest[flow] + 24'(step * RETIRE_WIDTH), 32'd0, 0, 1'b0);
    judge_ack_rate("across", RETIRE_WIDTH);
    for (int flow = 0; flow < NUM_FLOWS; flow++)
      for (int step = 1; step * RETIRE_WIDTH <= WINDOW / 2; step++)
        send_ack(flow, oldest[flow] + 24'(WINDOW / 2 + step * RETIRE_WIDTH), 32'd0, 0, 1'b0);
    judge_ack_rate("along", RETIRE_WIDTH);

    // Whole-window acks
    fill_windows();
    judge_window_acks("retire_cycles_per_window_ack");
    for (int peer = 0; peer < NUM_PEERS; peer++) mute_peer(peer, 1'b0);
    drain(4000);
    check_counters();

    // Windows mixed from four messages. Each ack retires RETIRE_WIDTH
    // packets, but no more than RETIRE_ACK_MAX, so 4 at RETIRE_WIDTH 4 and
    // 8 at 16, and RETIRE_ROUNDS rounds go over the flows in turn.
    ack_packets = (RETIRE_WIDTH < RETIRE_ACK_MAX) ? RETIRE_WIDTH : RETIRE_ACK_MAX;
    $display("FIGURE retire_mixed_ack_packets %0d", ack_packets);
    fill_mixed_windows();
    for (int flow = 0; flow < NUM_FLOWS; flow++) oldest[flow] = flow_oldest[flow];
    for (int round = 1; round <= RETIRE_ROUNDS; round++)
      for (int flow = 0; flow < NUM_FLOWS; flow++)
        send_ack(flow, oldest[flow] + 24'(round * ack_packets), 32'd0, 0, 1'b0);
    judge_ack_rate("mixed", ack_packets);
    for (int peer = 0; peer < NUM_PEERS; peer++) mute_peer(peer, 1'b0);
    drain(8000);
    check_counters();

    // Whole-window acks on mixed windows
    fill_mixed_windows();
    judge_window_acks("retire_cycles_per_window_ack_mixed");
    for (int peer = 0; peer < NUM_PEERS; peer++) mute_peer(peer, 1'b0);
    drain(8000);
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // Test: random_queues
  // ------------------------------------------------------------------------
  task automatic measure_spread(input int turn_queues, string pattern);
    real start_ns;
    real end_ns;
    longint desc_rate;
    longint ack_rate;
    longint wr_rate;
    generator_turn_queues = turn_queues;
    generator_mode        = GENERATOR_SPREAD;
    measure_window(SPREAD_WARMUP, SPREAD_CYCLES, start_ns, end_ns);
    desc_rate = window_desc * 1000 / SPREAD_CYCLES;
    ack_rate  = window_ack * 1000 / SPREAD_CYCLES;
    wr_rate   = window_wr * 1000 / SPREAD_CYCLES;
    $display("FIGURE %s_desc_per_kcycle %0d", pattern, desc_rate);
    $display("FIGURE %s_ack_per_kcycle %0d", pattern, ack_rate);
    $display("FIGURE %s_wr_per_kcycle %0d", pattern, wr_rate);
    if (desc_rate < 995 || ack_rate < 995 || wr_rate < 995)
      fail($sformatf("%s: %0d descriptors, %0d acks and %0d work requests per 1,000 cycles, 995 each required",
                     pattern, desc_rate, ack_rate, wr_rate));
    drain(6000);
  endtask

  task automatic test_random_queues();
    int seed;
    seed = 7;
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (longint'(seed) * 64'h9e37_79b9_7f4a_7c15);
    void'(random32());
    net_delay_min = SPREAD_ACK_DELAY;
    net_delay_max = SPREAD_ACK_DELAY;
    measure_spread(0, "random_queues");
    measure_spread(4, "four_queues");
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // Test: capacity
  // ------------------------------------------------------------------------
  // Single-packet requests with acks held until neither a request nor a
  // descriptor has been transferred for TAG_WAIT cycles. A request is in
  // flight once its descriptor has left.
  task automatic fill_messages(input int queues, string pattern);
    int desc_base;
    int transfer_base;
    int sent;
    int quiet;
    desc_base     = int'(count_desc_new);
    transfer_base = message_count;
    net_hold = 1'b1;
    for (int i = 0; i < NUM_TAGS + 64; i++) post(i % queues, i % NUM_PEERS, 1);
    sent  = 0;
    quiet = 0;
    while (quiet < TAG_WAIT) begin
      tick(1);
      quiet = (last_wr_fire == cycle || int'(count_desc_new) != sent || wr_list.size() == 0) ? 0 : quiet + 1;
      sent  = int'(count_desc_new);
    end
    $display("FIGURE capacity_%s %0d", pattern, int'(count_desc_new) - desc_base);
    $display("FIGURE capacity_%s_transfers %0d", pattern, message_count - transfer_base);
    if (int'(count_desc_new) - desc_base < NUM_TAGS)
      fail($sformatf("capacity, %s: %0d messages in flight when wr_ready stayed 0, %0d required",
                     pattern, int'(count_desc_new) - desc_base, NUM_TAGS));
    release_held_acks();
    drain(20000);
  endtask

  task automatic test_capacity();
    set_timeout(31, 65535);
    fill_messages(1, "one_queue");
    fill_messages(8, "eight_queues");
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // Main sequence
  // ------------------------------------------------------------------------
  initial begin : main
    #(0.01);
    case (test_name)
      "full_load":     watchdog = 80000;
      "partial_load":  watchdog = 20000;
      "idle":          watchdog = 30000;
      "latency":       watchdog = 40000;
      "order":         watchdog = 120000;
      "retransmit":    watchdog = 80000;
      "backpressure":  watchdog = 60000;
      "errors":        watchdog = 60000;
      "ring":          watchdog = 60000;
      "window":        watchdog = 80000;
      "resets":        watchdog = 80000;
      "random":        watchdog = 120000;
      "retire_rate":   watchdog = 120000;
      "random_queues": watchdog = 60000;
      "capacity":      watchdog = 40000;
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        finish_run();
      end
    endcase
`ifndef RTL_PARAMETERS
    if (RETIRE_WIDTH != RETIRE_DEFAULT)
      fail($sformatf("RETIRE_WIDTH %0d reaches the design only with RTL_PARAMETERS defined", RETIRE_WIDTH));
`endif
    ring_node_id = (test_name == "ring") ? 6'd42 : 6'd13;
    startup();
    case (test_name)
      "full_load":     test_full_load();
      "partial_load":  test_partial_load();
      "idle":          test_idle();
      "latency":       test_latency();
      "order":         test_order();
      "retransmit":    test_retransmit();
      "backpressure":  test_backpressure();
      "errors":        test_errors();
      "ring":          test_ring();
      "window":        test_window();
      "resets":        test_resets();
      "random":        test_random();
      "retire_rate":   test_retire_rate();
      "random_queues": test_random_queues();
      "capacity":      test_capacity();
      default: ;
    endcase
    if (outstanding != 0) fail($sformatf("end of test: %0d work requests without completion", outstanding));
    stop_ring_background();
    if (ring_pending || ring_lock) fail("end of test: a ring request has no response");
    finish_run();
  end

endmodule
