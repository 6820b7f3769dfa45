// ==========================================================================
// txe_rtx.sv: retransmit timer scan and retransmit burst
// ==========================================================================

module txe_rtx (
  input  logic            clk,
  input  logic            gclk,
  input  logic            rst,
  input  logic            rst_early,
  input  logic            scan_en,
  output logic            wake,

  // ------------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------------
  input  logic            reg_valid,
  input  logic            reg_write,
  input  logic [15:0]     reg_addr,
  input  logic [31:0]     reg_wdata,
  output logic            reg_done,
  output logic            reg_error,
  output logic [31:0]     reg_rdata,

  input  logic [4:0]      cfg_rtx_timeout,
  input  logic [15:0]     cfg_rtx_prescale,

  // ------------------------------------------------------------------------
  // Deadline events
  // ------------------------------------------------------------------------
  input  logic [1535:0]   flow_span,
  input  logic            timer_arm_valid,
  input  logic [7:0]      timer_arm_flow,
  input  logic            timer_rearm_valid,
  input  logic [7:0]      timer_rearm_flow,
  output logic [5:0]      timer_now,

  // ------------------------------------------------------------------------
  // Expiry probe through the ack pipeline
  // ------------------------------------------------------------------------
  output logic            probe_valid,
  output logic [7:0]      probe_flow,
  input  logic            probe_ready,
  output logic            probe_live,
  input  logic            probe_done,
  input  logic            probe_confirmed,
  input  logic [23:0]     probe_oldest,
  input  logic [5:0]      probe_span,
  input  logic [31:0]     probe_map,
  input  logic            flow_update_valid,
  input  logic [7:0]      flow_update_flow,
  input  logic [23:0]     flow_update_oldest,
  input  logic [31:0]     flow_update_map,

  // ------------------------------------------------------------------------
  // PMM slot read
  // ------------------------------------------------------------------------
  output logic            rtx_slot_read_valid,
  output logic [7:0]      rtx_slot_read_flow,
  output logic [4:0]      rtx_slot_read_psn,
  input  logic            rtx_slot_read_ready,
  input  logic            rtx_slot_valid,
  input  logic [15:0]     rtx_slot_data,

  // ------------------------------------------------------------------------
  // Chunk read from the message side
  // ------------------------------------------------------------------------
  output logic            chunk_read_valid,
  output logic [9:0]      chunk_read_tag,
  input  logic            chunk_read_ready,
  input  logic            chunk_valid,
  input  logic [6:0]      chunk_queue,
  input  logic [15:0]     chunk_cookie,
  input  logic [6:0]      chunk_number,
  input  logic            chunk_last,
  input  logic [2:0]      chunk_mtu,

  // ------------------------------------------------------------------------
  // Retransmit descriptor
  // ------------------------------------------------------------------------
  output logic            rtx_desc_valid,
  output logic [127:0]    rtx_desc_data,
  input  logic            rtx_desc_ready
);

  localparam int FLOWS = 256;
  localparam int LANES = 16;

  localparam logic [15:0] ADDR_CNT_TIMEOUT = 16'h0026;
  localparam logic [15:0] PRESCALE_MIN     = 16'd15;

  logic unused_inputs;

  assign unused_inputs = ^{clk, rst_early, scan_en, reg_wdata};

  // ------------------------------------------------------------------------
  // Time base
  // ------------------------------------------------------------------------
  // A tick is PRESCALE + 1 cycles, at least 16, so the 16-cycle sweep sees
  // every flow once a tick. The counters stop with no flow in flight.
  logic [FLOWS-1:0] busy;
  logic             any_busy;
  logic [15:0]      prescale_count;
  logic [15:0]      prescale_limit;
  logic [5:0]       now;
  logic [5:0]       deadline_value;
  logic [4:0]       timeout;

  for (genvar flow = 0; flow < FLOWS; flow++) begin : g_busy
    assign busy[flow] = flow_span[6*flow +: 6] != 6'd0;
  end

  assign any_busy       = busy != '0;
  assign prescale_limit = (cfg_rtx_prescale < PRESCALE_MIN) ? PRESCALE_MIN : cfg_rtx_prescale;
  assign timeout        = (cfg_rtx_timeout == 5'd0) ? 5'd1 : cfg_rtx_timeout;

  // Expiry is taken when the tick count reaches the deadline, which is
  // between TIMEOUT and TIMEOUT + 1 ticks after the arm.
  assign deadline_value = now + {1'b0, timeout} + 6'd1;
  assign timer_now      = now;

  always_ff @(posedge gclk) begin
    if (rst) begin
      prescale_count <= '0;
      now            <= '0;
    end else if (any_busy) begin
      if (prescale_count >= prescale_limit) begin
        prescale_count <= '0;
        now            <= now + 6'd1;
      end else begin
        prescale_count <= prescale_count + 16'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Coarse deadlines
  // ------------------------------------------------------------------------
  // Six bits hold a deadline up to 32 ticks ahead with no alias; a deadline
  // 32 or more ticks behind the tick count reads as not expired.
  logic [5:0] deadline [FLOWS];
  logic       expiry_load;
  logic [7:0] expiry_flow;

  logic [FLOWS-1:0] load_select;

  assign load_select = (timer_arm_valid   ? (FLOWS'(1) << timer_arm_flow)   : '0)
                     | (timer_rearm_valid ? (FLOWS'(1) << timer_rearm_flow) : '0)
                     | (expiry_load       ? (FLOWS'(1) << expiry_flow)      : '0);

  for (genvar flow = 0; flow < FLOWS; flow++) begin : g_deadline
    logic load;

    assign load = load_select[flow];

    always_ff @(posedge gclk) begin
      if (rst) begin
        deadline[flow] <= '0;
      end else if (load) begin
        deadline[flow] <= deadline_value;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------------
  logic [3:0]       scan_group;
  logic [LANES-1:0] lane_expired;
  logic [LANES-1:0] hits;
  logic [LANES-1:0] live_hits;
  logic [LANES-1:0] lowest_hit;
  logic [3:0]       lowest_lane;
  logic             probe_start;
  logic             probe_outstanding;
  logic             burst_active;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_expired[lane] = busy[{scan_group, 4'(lane)}]
                        && (6'(now - deadline[{scan_group, 4'(lane)}]) < 6'd32);
    end
  end

  // The sweep holds its group while hits are pending, so each hit is
  // checked again against its deadline before its probe is sent.
  assign live_hits  = hits & lane_expired;
  assign lowest_hit = live_hits & (~live_hits + 16'd1);

  always_comb begin
    lowest_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lowest_hit[lane]) begin
        lowest_lane = 4'(lane);
      end
    end
  end

  assign probe_start = (live_hits != '0) && !probe_valid && !probe_outstanding && !burst_active;

  always_ff @(posedge gclk) begin
    if (rst) begin
      scan_group <= '0;
      hits       <= '0;
    end else if (hits == '0) begin
      if (any_busy) begin
        hits <= lane_expired;
        if (lane_expired == '0) begin
          scan_group <= scan_group + 4'd1;
        end
      end
    end else if (live_hits == '0) begin
      hits       <= '0;
      scan_group <= scan_group + 4'd1;
    end else if (probe_start) begin
      hits <= live_hits & ~lowest_hit;
    end
  end

  // ------------------------------------------------------------------------
  // Probe
  // ------------------------------------------------------------------------
  // The probe reads the flow's FAS and WB words through the ack pipeline.
  // A deadline load on the flow after the probe starts means an ack moved
  // OLDEST first, so probe_live falls and the expiry is not confirmed.
  logic       stale;
  logic [7:0] start_flow;

  function automatic logic loaded(input logic [7:0] flow,
                                  input logic       arm_valid,
                                  input logic [7:0] arm_flow,
                                  input logic       rearm_valid,
                                  input logic [7:0] rearm_flow);
    return (arm_valid && (arm_flow == flow)) || (rearm_valid && (rearm_flow == flow));
  endfunction

  assign start_flow = {scan_group, lowest_lane};

  always_ff @(posedge gclk) begin
    if (rst) begin
      probe_valid       <= 1'b0;
      probe_outstanding <= 1'b0;
      stale             <= 1'b0;
    end else begin
      if (probe_start) begin
        probe_valid <= 1'b1;
      end else if (probe_ready) begin
        probe_valid <= 1'b0;
      end
      if (probe_ready) begin
        probe_outstanding <= 1'b1;
      end else if (probe_done) begin
        probe_outstanding <= 1'b0;
      end
      if (probe_start) begin
        stale <= loaded(start_flow, timer_arm_valid, timer_arm_flow,
                        timer_rearm_valid, timer_rearm_flow);
      end else begin
        stale <= stale || loaded(probe_flow, timer_arm_valid, timer_arm_flow,
                                 timer_rearm_valid, timer_rearm_flow);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (probe_start) begin
      probe_flow <= start_flow;
    end
  end

  // The load events arrive from registers, so a load in the cycle that the
  // probe reaches stage 4 of the ack pipeline is still seen.
  assign probe_live = !stale && !loaded(probe_flow, timer_arm_valid, timer_arm_flow,
                                        timer_rearm_valid, timer_rearm_flow);

  // ------------------------------------------------------------------------
  // Timeout count and re-arm
  // ------------------------------------------------------------------------
  logic        burst_start;
  logic [31:0] count_timeout;

  assign burst_start = probe_done && probe_confirmed;
  assign expiry_load = burst_start;
  assign expiry_flow = probe_flow;

  always_ff @(posedge gclk) begin
    if (rst) begin
      count_timeout <= '0;
    end else if (burst_start) begin
      count_timeout <= count_timeout + 32'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Burst
  // ------------------------------------------------------------------------
  typedef enum logic [2:0] {
    PACKET_PICK,
    PACKET_READ,
    PACKET_SLOT,
    PACKET_CHUNK,
    PACKET_RESPONSE,
    PACKET_SEND
  } packet_state_t;

  packet_state_t state;
  logic [7:0]    burst_flow;
  logic [23:0]   burst_psn;
  logic [5:0]    burst_left;
  logic [23:0]   window_oldest;
  logic [31:0]   window_map;
  logic [23:0]   packet_psn;
  logic [15:0]   packet_slot;
  logic [6:0]    packet_queue;
  logic [15:0]   packet_cookie;
  logic [6:0]    packet_chunk;
  logic          packet_chunk_last;
  logic [2:0]    packet_mtu;

  // A packet is dropped once an ack has passed it or marked it received.
  function automatic logic acknowledged(input logic [23:0] psn,
                                        input logic [23:0] oldest,
                                        input logic [31:0] map);
    logic [23:0] offset;
    offset = psn - oldest;
    return (offset[23:5] != 19'd0) || map[offset[4:0]];
  endfunction

  logic pick_skip;
  logic send_drop;

  assign pick_skip = acknowledged(burst_psn, window_oldest, window_map);
  assign send_drop = acknowledged(packet_psn, window_oldest, window_map);

  always_ff @(posedge gclk) begin
    if (rst) begin
      burst_active <= 1'b0;
      state        <= PACKET_PICK;
    end else begin
      if (burst_start) begin
        burst_active <= 1'b1;
        state        <= PACKET_PICK;
      end else if (burst_active) begin
        case (state)
          PACKET_PICK: begin
            if (burst_left == 6'd0) begin
              burst_active <= 1'b0;
            end else if (!pick_skip) begin
              state <= PACKET_READ;
            end
          end
          PACKET_READ: begin
            if (rtx_slot_read_ready) begin
              state <= PACKET_SLOT;
            end
          end
          PACKET_SLOT: begin
            if (rtx_slot_valid) begin
              state <= PACKET_CHUNK;
            end
          end
          PACKET_CHUNK: begin
            if (chunk_read_ready) begin
              state <= PACKET_RESPONSE;
            end
          end
          PACKET_RESPONSE: begin
            if (chunk_valid) begin
              state <= PACKET_SEND;
            end
          end
          default: begin
            if (send_drop || rtx_desc_ready) begin
              state <= PACKET_PICK;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (burst_start) begin
      burst_flow    <= probe_flow;
      burst_psn     <= probe_oldest;
      burst_left    <= probe_span;
      window_oldest <= probe_oldest;
      window_map    <= probe_map;
    end else begin
      if (burst_active && (state == PACKET_PICK) && (burst_left != 6'd0)) begin
        burst_psn  <= burst_psn + 24'd1;
        burst_left <= burst_left - 6'd1;
      end
      if (flow_update_valid && (flow_update_flow == burst_flow)) begin
        window_oldest <= flow_update_oldest;
        window_map    <= flow_update_map;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if ((state == PACKET_PICK) && burst_active) begin
      packet_psn <= burst_psn;
    end
    if ((state == PACKET_SLOT) && rtx_slot_valid) begin
      packet_slot <= rtx_slot_data;
    end
    if ((state == PACKET_RESPONSE) && chunk_valid) begin
      packet_queue      <= chunk_queue;
      packet_cookie     <= chunk_cookie;
      packet_chunk      <= chunk_number;
      packet_chunk_last <= chunk_last;
      packet_mtu        <= chunk_mtu;
    end
  end

  assign rtx_slot_read_valid = burst_active && (state == PACKET_READ);
  assign rtx_slot_read_flow  = burst_flow;
  assign rtx_slot_read_psn   = packet_psn[4:0];
  assign chunk_read_valid    = burst_active && (state == PACKET_CHUNK);
  assign chunk_read_tag      = packet_slot[15:6];

  // ------------------------------------------------------------------------
  // Retransmitted descriptor
  // ------------------------------------------------------------------------
  logic [11:0] packet_index;

  assign packet_index   = {packet_chunk, packet_slot[5:1]};
  assign rtx_desc_valid = burst_active && (state == PACKET_SEND) && !send_drop;
  assign rtx_desc_data  = {45'd0,
                           packet_slot[15:6],
                           packet_mtu,
                           1'b1,
                           packet_slot[0] && packet_chunk_last,
                           packet_index == 12'd0,
                           packet_index,
                           packet_cookie,
                           packet_queue,
                           packet_psn,
                           burst_flow};

  // ------------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------------
  always_ff @(posedge gclk) begin
    if (rst) begin
      reg_done  <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_done  <= reg_valid;
      reg_error <= reg_valid && reg_write;
      reg_rdata <= (reg_valid && !reg_write && (reg_addr == ADDR_CNT_TIMEOUT))
                 ? count_timeout : 32'd0;
    end
  end

  // ------------------------------------------------------------------------
  // Root gate enable
  // ------------------------------------------------------------------------
  assign wake = rst || any_busy || timer_arm_valid || timer_rearm_valid || probe_valid
             || probe_outstanding || probe_done || burst_active || flow_update_valid
             || (hits != '0) || reg_done;

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------
  one_slot_read: assert property (@(posedge gclk)
    rst || !rtx_slot_valid || (state == PACKET_SLOT));

  one_chunk_read: assert property (@(posedge gclk)
    rst || !chunk_valid || (state == PACKET_RESPONSE));

endmodule
