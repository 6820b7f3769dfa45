// ==========================================================================
// txe_ring_core.sv: ring access execution and global registers
// ==========================================================================

module txe_ring_core
  import txe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,
  input  logic        core_in_reset,

  input  logic        request_toggle_sync,
  input  logic        ring_in_reset_sync,
  input  logic [15:0] request_address,
  input  logic        request_write,
  input  logic [31:0] request_data,
  output logic        done_toggle,
  output logic        response_error,
  output logic [31:0] response_data,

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

  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;

  // ------------------------------------------------------------------------
  // Address map
  // ------------------------------------------------------------------------
  logic hit_global;
  logic hit_intake;
  logic hit_select;
  logic hit_ack;
  logic hit_cpl;
  logic hit_rtx;
  logic hit_desc_out;
  logic hit_unit;

  assign hit_global   = reg_addr[15:2] == 14'h0004;
  assign hit_intake   = reg_addr == 16'h0020 || reg_addr[15:8] == 8'h20;
  assign hit_desc_out = reg_addr == 16'h0021 || reg_addr == 16'h0022;
  assign hit_ack      = reg_addr == 16'h0023 || reg_addr == 16'h0024 || reg_addr[15:8] == 8'h31 || reg_addr[15:8] == 8'h32 || reg_addr[15:12] == 4'h4;
  assign hit_cpl      = reg_addr == 16'h0025 || reg_addr[15:11] == 5'b01010;
  assign hit_rtx      = reg_addr == 16'h0026;
  assign hit_select   = reg_addr[15:8] == 8'h10 || reg_addr[15:8] == 8'h30;
  assign hit_unit     = hit_intake || hit_select || hit_ack || hit_cpl || hit_rtx || hit_desc_out;

  // ------------------------------------------------------------------------
  // Access sequence
  // ------------------------------------------------------------------------
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_DISPATCH,
    CORE_WAIT
  } core_state_t;

  core_state_t core_state;

  logic access_start;
  logic access_finish;
  logic orphan;

  assign access_start  = core_state == CORE_IDLE && !ring_in_reset_sync && request_toggle_sync != done_toggle;
  assign access_finish = (core_state == CORE_DISPATCH && !hit_unit) || (core_state == CORE_WAIT && reg_done);

  always_ff @(posedge clk) begin
    if (core_in_reset) begin
      core_state <= CORE_IDLE;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (access_start) begin
            core_state <= CORE_DISPATCH;
          end
        end
        CORE_DISPATCH: begin
          if (hit_unit) begin
            core_state <= CORE_WAIT;
          end else begin
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          if (reg_done) begin
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // The ring data is held while the toggles differ, so it is sampled here
  // without further synchronization.
  always_ff @(posedge clk) begin
    if (access_start) begin
      reg_addr  <= request_address;
      reg_write <= request_write;
      reg_wdata <= request_data;
    end
  end

  // Each unit gets its own copy of the access, loaded with its reg_valid and
  // held until the next access to it. The copies sit near their units, so
  // the held address no longer crosses the die inside the access cycle.
  logic [RING_UNITS-1:0] unit_hit;

  assign unit_hit[RING_UNIT_INTAKE]   = hit_intake;
  assign unit_hit[RING_UNIT_SELECT]   = hit_select;
  assign unit_hit[RING_UNIT_ACK]      = hit_ack;
  assign unit_hit[RING_UNIT_CPL]      = hit_cpl;
  assign unit_hit[RING_UNIT_RTX]      = hit_rtx;
  assign unit_hit[RING_UNIT_DESC_OUT] = hit_desc_out;

  for (genvar unit = 0; unit < RING_UNITS; unit++) begin : g_unit_copy
    always_ff @(posedge clk) begin
      if (core_state == CORE_DISPATCH && unit_hit[unit]) begin
        unit_addr[unit]  <= reg_addr;
        unit_write[unit] <= reg_write;
        unit_wdata[unit] <= reg_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_in_reset) begin
      reg_valid_intake   <= 1'b0;
      reg_valid_select   <= 1'b0;
      reg_valid_ack      <= 1'b0;
      reg_valid_cpl      <= 1'b0;
      reg_valid_rtx      <= 1'b0;
      reg_valid_desc_out <= 1'b0;
    end else begin
      reg_valid_intake   <= core_state == CORE_DISPATCH && hit_intake;
      reg_valid_select   <= core_state == CORE_DISPATCH && hit_select;
      reg_valid_ack      <= core_state == CORE_DISPATCH && hit_ack;
      reg_valid_cpl      <= core_state == CORE_DISPATCH && hit_cpl;
      reg_valid_rtx      <= core_state == CORE_DISPATCH && hit_rtx;
      reg_valid_desc_out <= core_state == CORE_DISPATCH && hit_desc_out;
    end
  end

  // ------------------------------------------------------------------------
  // Done toggle
  // ------------------------------------------------------------------------
  // An access that sees the ring slave in reset completes without
  // toggling, because the ring side has already reloaded its request toggle
  // from this one. An access still open when rst_n is sampled low never
  // toggles either, so the ring answers it ERROR once the status arrives.
  always_ff @(posedge clk) begin
    if (core_in_reset) begin
      orphan <= 1'b0;
    end else if (access_finish) begin
      orphan <= 1'b0;
    end else if (core_state != CORE_IDLE && ring_in_reset_sync) begin
      orphan <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_in_reset) begin
      done_toggle <= ring_in_reset_sync ? 1'b0 : request_toggle_sync;
    end else if (access_finish && !orphan && !ring_in_reset_sync && !rst_early) begin
      done_toggle <= ~done_toggle;
    end
  end

  // ------------------------------------------------------------------------
  // Global registers
  // ------------------------------------------------------------------------
  localparam logic [15:0] ADDRESS_CONTROL      = 16'h0010;
  localparam logic [15:0] ADDRESS_RTX_TIMEOUT  = 16'h0011;
  localparam logic [15:0] ADDRESS_RTX_PRESCALE = 16'h0012;
  localparam logic [15:0] ADDRESS_ERROR        = 16'h0013;

  logic        global_write;
  logic [4:0]  rtx_timeout_value;
  logic [15:0] rtx_prescale_value;
  logic [3:0]  error_bits;
  logic [3:0]  error_events;
  logic [31:0] global_rdata;

  assign global_write = core_state == CORE_DISPATCH && hit_global && reg_write;
  assign error_events = {err_wr_disabled, err_wr_malformed, err_ack_malformed, err_ack_window};

  // A written MTU code above 4 is stored as 4. The timeout and prescaler
  // read back as written, and their outputs carry the value in effect.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable         <= 1'b1;
      cfg_mtu            <= 3'd4;
      rtx_timeout_value  <= 5'd8;
      cfg_rtx_timeout    <= 5'd8;
      rtx_prescale_value <= 16'd255;
      cfg_rtx_prescale   <= 16'd255;
    end else if (global_write) begin
      if (reg_addr == ADDRESS_CONTROL) begin
        cfg_enable <= reg_wdata[0];
        cfg_mtu    <= reg_wdata[6:4] > 3'd4 ? 3'd4 : reg_wdata[6:4];
      end
      if (reg_addr == ADDRESS_RTX_TIMEOUT) begin
        rtx_timeout_value <= reg_wdata[4:0];
        cfg_rtx_timeout   <= reg_wdata[4:0] == 5'd0 ? 5'd1 : reg_wdata[4:0];
      end
      if (reg_addr == ADDRESS_RTX_PRESCALE) begin
        rtx_prescale_value <= reg_wdata[15:0];
        cfg_rtx_prescale   <= reg_wdata[15:0] < 16'd15 ? 16'd15 : reg_wdata[15:0];
      end
    end
  end

  // An error event in the cycle of a clearing write stays set.
  always_ff @(posedge clk) begin
    if (rst) begin
      error_bits <= '0;
    end else if (global_write && reg_addr == ADDRESS_ERROR) begin
      error_bits <= (error_bits & ~reg_wdata[3:0]) | error_events;
    end else begin
      error_bits <= error_bits | error_events;
    end
  end

  always_comb begin
    case (reg_addr)
      ADDRESS_CONTROL:      global_rdata = {25'd0, cfg_mtu, 3'd0, cfg_enable};
      ADDRESS_RTX_TIMEOUT:  global_rdata = {27'd0, rtx_timeout_value};
      ADDRESS_RTX_PRESCALE: global_rdata = {16'd0, rtx_prescale_value};
      default:              global_rdata = {28'd0, error_bits};
    endcase
  end

  // ------------------------------------------------------------------------
  // Response
  // ------------------------------------------------------------------------
  // Held until the next access, with no reset, so a response that crosses
  // just ahead of a core reset is not cleared under the ring's sampling.
  always_ff @(posedge clk) begin
    if (core_state == CORE_DISPATCH && !hit_unit) begin
      response_error <= !hit_global;
      response_data  <= hit_global && !reg_write ? global_rdata : 32'd0;
    end else if (core_state == CORE_WAIT && reg_done) begin
      response_error <= reg_error;
      response_data  <= reg_error || reg_write ? 32'd0 : reg_rdata;
    end
  end

endmodule
