// ==========================================================================
// txe_ring_frame.sv: ring frame handling on ring_clk
// ==========================================================================

module txe_ring_frame
  import txe_pkg::*;
(
  input  logic        ring_clk,
  input  logic [2:0]  ring_reset_stage,
  input  logic [5:0]  ring_node_id,

  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  output logic        ring_in_reset,
  output logic        request_toggle,
  output logic [15:0] request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        core_in_reset_sync,
  input  logic        done_toggle_sync,
  input  logic        core_error,
  input  logic [31:0] core_rdata
);

  // ------------------------------------------------------------------------
  // Frame fields
  // ------------------------------------------------------------------------
  localparam logic [31:0] RING_ID_VALUE = 32'h5458_4531;

  localparam logic [15:0] ADDRESS_RING_ID     = 16'h0000;
  localparam logic [15:0] ADDRESS_RING_STATUS = 16'h0001;

  logic [1:0]  in_kind;
  logic [5:0]  in_node;
  logic [1:0]  in_op;
  logic [5:0]  in_tag;
  logic [15:0] in_address;
  logic [31:0] in_data;

  assign in_kind    = ring_in_data[63:62];
  assign in_node    = ring_in_data[61:56];
  assign in_op      = ring_in_data[55:54];
  assign in_tag     = ring_in_data[53:48];
  assign in_address = ring_in_data[47:32];
  assign in_data    = ring_in_data[31:0];

  // ------------------------------------------------------------------------
  // Resets and status
  // ------------------------------------------------------------------------
  // Frame handling leaves reset with the port register, so the first frame
  // after ring_rst_n is sampled high is handled. The toggle is loaded for
  // stages 1 and 2 and one cycle after them (handshake_tail), so that the
  // last load takes done_toggle as sampled a full ring cycle after
  // ring_in_reset rose, when the core has stopped flipping it even after a
  // one-cycle reset. The status rises one cycle before the first load and
  // falls one cycle after the last, so the core never sees a running ring
  // with a stale toggle.
  logic frame_reset;
  logic handshake_tail;
  logic handshake_reset;

  assign frame_reset     = ring_reset_stage[0];
  assign handshake_reset = ring_reset_stage[1] | ring_reset_stage[2] | handshake_tail;

  always_ff @(posedge ring_clk) begin
    handshake_tail <= ring_reset_stage[2];
    ring_in_reset  <= frame_reset | handshake_reset;
  end

  // ------------------------------------------------------------------------
  // Access state
  // ------------------------------------------------------------------------
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_WAIT,
    ACCESS_RESPOND
  } access_state_t;

  access_state_t access_state;

  logic        frame_valid;
  logic        request_for_node;
  logic        request_accept;
  logic        request_busy;
  logic        response_send;
  logic [5:0]  request_tag;
  logic        request_op_valid;
  logic        request_local;
  logic        decode_done;
  logic        wait_done;
  logic [1:0]  response_op;
  logic [31:0] response_data;

  assign frame_valid      = ring_in_valid && !frame_reset;
  assign request_for_node = frame_valid && in_kind == FRAME_REQUEST && in_node == ring_node_id;
  assign request_accept   = request_for_node && access_state == ACCESS_IDLE;
  assign request_busy     = request_for_node && access_state != ACCESS_IDLE;
  assign response_send    = !frame_valid && access_state == ACCESS_RESPOND;

  assign request_local = request_address == ADDRESS_RING_ID || request_address == ADDRESS_RING_STATUS;
  assign decode_done   = !request_op_valid || request_local || core_in_reset_sync;
  assign wait_done     = core_in_reset_sync || done_toggle_sync == request_toggle;

  always_ff @(posedge ring_clk) begin
    if (frame_reset) begin
      access_state <= ACCESS_IDLE;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (request_accept) begin
            access_state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          if (decode_done) begin
            access_state <= ACCESS_RESPOND;
          end else if (!handshake_reset) begin
            access_state <= ACCESS_WAIT;
          end
        end
        ACCESS_WAIT: begin
          if (wait_done) begin
            access_state <= ACCESS_RESPOND;
          end
        end
        default: begin
          if (response_send) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Request hold registers
  // ------------------------------------------------------------------------
  // Held from acceptance until the response leaves, so the core can sample
  // address and data at any time while the toggle differs.
  always_ff @(posedge ring_clk) begin
    if (request_accept) begin
      request_tag      <= in_tag;
      request_address  <= in_address;
      request_write    <= in_op == 2'd1;
      request_op_valid <= in_op[1] == 1'b0;
      request_data     <= in_data;
    end
  end

  // ------------------------------------------------------------------------
  // Request toggle
  // ------------------------------------------------------------------------
  // Zero while the core reads in reset, so a joint reset ends idle. The
  // core copies the toggle throughout its own reset and init, which lasts
  // far longer than the crossing. A request taken at the edge that samples
  // ring_rst_n low is dropped without a flip, because the flip would reach
  // the core together with ring_in_reset and start it or not by chance.
  always_ff @(posedge ring_clk) begin
    if (core_in_reset_sync) begin
      request_toggle <= 1'b0;
    end else if (handshake_reset) begin
      request_toggle <= done_toggle_sync;
    end else if (access_state == ACCESS_DECODE && !decode_done && !frame_reset) begin
      request_toggle <= ~request_toggle;
    end
  end

  // ------------------------------------------------------------------------
  // Response
  // ------------------------------------------------------------------------
  logic decode_error;

  assign decode_error = !request_op_valid || (request_local ? request_write : core_in_reset_sync);

  always_ff @(posedge ring_clk) begin
    if (access_state == ACCESS_DECODE && decode_done) begin
      if (decode_error) begin
        response_op   <= RING_ERROR;
        response_data <= '0;
      end else if (request_address == ADDRESS_RING_ID) begin
        response_op   <= RING_OK;
        response_data <= RING_ID_VALUE;
      end else begin
        response_op   <= RING_OK;
        response_data <= {31'd0, core_in_reset_sync};
      end
    end else if (access_state == ACCESS_WAIT && wait_done) begin
      if (core_in_reset_sync || core_error) begin
        response_op   <= RING_ERROR;
        response_data <= '0;
      end else begin
        response_op   <= RING_OK;
        response_data <= core_rdata;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Ring output
  // ------------------------------------------------------------------------
  // A request taken off the ring leaves its slot empty. A request that
  // meets a pending access is answered BUSY in its own slot.
  always_ff @(posedge ring_clk) begin
    if (frame_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= (frame_valid && !request_accept) || response_send;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (request_busy) begin
      ring_out_data <= {FRAME_RESPONSE, ring_node_id, RING_BUSY, in_tag, in_address, 32'd0};
    end else if (frame_valid && !request_accept) begin
      ring_out_data <= ring_in_data;
    end else if (response_send) begin
      ring_out_data <= {FRAME_RESPONSE, ring_node_id, response_op, request_tag, request_address, response_data};
    end
  end

endmodule
