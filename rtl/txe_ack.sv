// ==========================================================================
// txe_ack.sv: ack demultiplexer, window update and packet retire
// ==========================================================================

module txe_ack #(
  parameter int RETIRE_WIDTH = 8
) (
  input  logic                       clk,
  input  logic                       gclk,
  input  logic                       rst,
  input  logic                       rst_next,
  input  logic                       rst_early,
  input  logic                       scan_en,
  output logic                       wake,

  // ------------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------------
  input  logic                       reg_valid,
  input  logic                       reg_write,
  input  logic [15:0]                reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_done,
  output logic                       reg_error,
  output logic [31:0]                reg_rdata,

  input  logic                       init_valid,
  input  logic [6:0]                 init_addr,
  input  logic                       core_ready,
  output logic                       err_ack_window,
  output logic                       err_ack_malformed,

  // ------------------------------------------------------------------------
  // Ack port
  // ------------------------------------------------------------------------
  input  logic                       ack_valid,
  output logic                       ack_ready,
  input  logic [95:0]                ack_data,

  // ------------------------------------------------------------------------
  // Selector interface
  // ------------------------------------------------------------------------
  output logic [7:0]                 span_read_flow,
  input  logic [5:0]                 span_read_count,
  output logic                       span_dec_valid,
  output logic                       span_dec_wake,
  output logic [7:0]                 span_dec_flow,
  output logic [7:0]                 span_dec_next_flow,
  output logic [5:0]                 span_dec_count,
  output logic                       credit_load_valid,
  output logic [7:0]                 credit_load_flow,
  output logic [5:0]                 credit_load_value,
  input  logic                       credit_stall,
  input  logic                       slot_write_valid,
  input  logic [7:0]                 slot_write_flow,
  input  logic [4:0]                 slot_write_psn,
  input  logic                       slot_write_full,
  input  logic [15:0]                slot_write_value,
  output logic                       slot_write_stop,

  // ------------------------------------------------------------------------
  // Retransmit interface
  // ------------------------------------------------------------------------
  input  logic [5:0]                 timer_now,
  output logic                       timer_rearm_valid,
  output logic [7:0]                 timer_rearm_flow,
  input  logic                       probe_valid,
  input  logic [7:0]                 probe_flow,
  output logic                       probe_ready,
  output logic                       ack_waiting,
  output logic                       issue_blocked,
  input  logic                       probe_hold,
  input  logic                       probe_live,
  output logic                       probe_done,
  output logic                       probe_confirmed,
  output logic [23:0]                probe_oldest,
  output logic [5:0]                 probe_span,
  output logic [31:0]                probe_map,
  output logic                       flow_update_valid,
  output logic [7:0]                 flow_update_flow,
  output logic [23:0]                flow_update_oldest,
  output logic [31:0]                flow_update_map,
  input  logic                       rtx_slot_read_valid,
  input  logic [7:0]                 rtx_slot_read_flow,
  input  logic [4:0]                 rtx_slot_read_psn,
  output logic                       rtx_slot_read_ready,
  output logic                       rtx_slot_valid,
  output logic [15:0]                rtx_slot_data,

  // ------------------------------------------------------------------------
  // Retire events to the message side
  // ------------------------------------------------------------------------
  output logic [RETIRE_WIDTH-1:0]    retire_valid,
  output logic                       retire_any,
  output logic [10*RETIRE_WIDTH-1:0] retire_tag,
  output logic [RETIRE_WIDTH-1:0]    retire_single,
  input  logic                       retire_ready
);

  localparam int JOB_DEPTH = 4;

  // Each bank drives its own lanes of the retire group.
  localparam int BANK_LANES = RETIRE_WIDTH / 4;

  localparam logic [1:0] OP_ACK   = 2'd0;
  localparam logic [1:0] OP_PROBE = 2'd1;
  localparam logic [1:0] OP_FAS   = 2'd2;
  localparam logic [1:0] OP_WB    = 2'd3;

  localparam logic [15:0] ADDR_CNT_ACK      = 16'h0023;
  localparam logic [15:0] ADDR_CNT_ACK_DROP = 16'h0024;

  // ------------------------------------------------------------------------
  // Ack skid buffer
  // ------------------------------------------------------------------------
  // Two entries on the free-running clock. ack_ready is registered and
  // promises room for one more record at the next edge, so the entry at
  // the write pointer is free while it is high.
  logic [95:0] skid_entry [2];
  logic        skid_read_pointer;
  logic        skid_write_pointer;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_push;
  logic        skid_pop;
  logic [95:0] skid_head;

  assign skid_push       = ack_valid && ack_ready;
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
  assign skid_head       = skid_entry[skid_read_pointer];

  always_ff @(posedge clk) begin
    if (rst_early) begin
      ack_ready <= 1'b0;
    end else begin
      ack_ready <= core_ready && !rst && (skid_count_next <= 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_read_pointer  <= 1'b0;
      skid_write_pointer <= 1'b0;
      skid_count         <= '0;
    end else begin
      if (skid_push) begin
        skid_write_pointer <= !skid_write_pointer;
      end
      if (skid_pop) begin
        skid_read_pointer <= !skid_read_pointer;
      end
      skid_count <= skid_count_next;
    end
  end

  // The free entry loads whenever ack_ready is high, valid or not, so that
  // its clock gate enable comes from registers. ack_valid arrives 600 ps
  // into the cycle, and as a gate enable it missed setup by 200 ps.
  always_ff @(posedge clk) begin
    if (ack_ready) begin
      skid_entry[skid_write_pointer] <= ack_data;
    end
  end

  // ------------------------------------------------------------------------
  // Ring access decode
  // ------------------------------------------------------------------------
  logic access_fas;
  logic access_wb;
  logic access_pmm;
  logic access_counter;
  logic ring_fas_pending;
  logic ring_pmm_pending;

  assign access_fas     = reg_addr[15:8] == 8'h31;
  assign access_wb      = reg_addr[15:8] == 8'h32;
  assign access_pmm     = reg_addr[15:12] == 4'h4;
  assign access_counter = (reg_addr == ADDR_CNT_ACK) || (reg_addr == ADDR_CNT_ACK_DROP);

  // ------------------------------------------------------------------------
  // Stage 1: issue and FAS/WB read
  // ------------------------------------------------------------------------
  // Order of the read port: a ring read, then a retransmit probe, then an
  // ack. An ack is issued only when the job queue can take the job of
  // every ack already in the pipeline, and not while the selector asks for
  // a cycle without a credit load (credit_stall). probe_hold puts the ack
  // ahead of a waiting probe for one cycle, after a ring access took the
  // cycle that the scan had left to it.
  logic       s2_valid;
  logic [1:0] s2_op;
  logic       s3_valid;
  logic [1:0] s3_op;
  logic       s4_valid;
  logic [1:0] s4_op;
  logic [2:0] job_count;
  logic       job_pop;
  logic [2:0] acks_in_flight;
  logic       job_room;
  logic       issue_ring;
  logic       issue_probe;
  logic       issue_ack;
  logic       issue;
  logic [1:0] issue_op;
  logic [7:0] issue_flow;

  assign acks_in_flight = {2'd0, s2_valid && (s2_op == OP_ACK)}
                        + {2'd0, s3_valid && (s3_op == OP_ACK)}
                        + {2'd0, s4_valid && (s4_op == OP_ACK)};
  assign job_room       = ({1'b0, job_count} - {3'd0, job_pop} + {1'b0, acks_in_flight})
                        < 4'(JOB_DEPTH);

  assign issue_ring  = ring_fas_pending;
  assign issue_probe = !issue_ring && probe_valid && !probe_hold;
  assign issue_ack   = !issue_ring && (!probe_valid || probe_hold) && !credit_stall && (skid_count != 2'd0)
                    && job_room;
  assign issue       = issue_ring || issue_probe || issue_ack;
  assign skid_pop    = issue_ack;
  assign probe_ready = issue_probe;
  assign ack_waiting = skid_count != 2'd0;

  assign issue_blocked = issue_ring || credit_stall;

  always_comb begin
    issue_op   = OP_ACK;
    issue_flow = skid_head[7:0];
    if (issue_ring) begin
      issue_op   = access_wb ? OP_WB : OP_FAS;
      issue_flow = reg_addr[7:0];
    end else if (issue_probe) begin
      issue_op   = OP_PROBE;
      issue_flow = probe_flow;
    end
  end

  logic [63:0] fas_read_data;
  logic [63:0] wb_read_data;

  // ------------------------------------------------------------------------
  // Stage 2: read data
  // ------------------------------------------------------------------------
  logic [7:0]  s2_flow;
  logic [23:0] s2_cum;
  logic [31:0] s2_sack;
  logic [5:0]  s2_credit;
  logic        s2_credit_valid;
  logic        s2_malformed;

  always_ff @(posedge gclk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= issue;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue) begin
      s2_op           <= issue_op;
      s2_flow         <= issue_flow;
      s2_cum          <= skid_head[31:8];
      s2_sack         <= skid_head[63:32];
      s2_credit       <= skid_head[69:64];
      s2_credit_valid <= skid_head[70];
      s2_malformed    <= skid_head[95:71] != 25'd0;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 3: forwarding and window check
  // ------------------------------------------------------------------------
  logic [7:0]  s3_flow;
  logic [23:0] s3_cum;
  logic [31:0] s3_sack;
  logic [5:0]  s3_credit;
  logic        s3_credit_valid;
  logic        s3_malformed;
  logic [63:0] s3_fas_word;
  logic [63:0] s3_wb_word;
  logic        s3_match_s4;
  logic        s3_match_last;
  logic        s3_match_older;
  logic [5:0]  s3_count;
  logic        s3_dec_valid;
  logic [7:0]  s3_dec_flow;
  logic [5:0]  s3_dec_count;

  // Forwarding compares, made one stage early against the operations that
  // will be in stage 4, last and older when this one reaches stage 3. The
  // pipeline never holds, so those are the operations now in stage 3,
  // stage 4 and last. Only the word is compared here, and the half is
  // taken from the source flow in stage 3.
  logic [7:0]  s4_flow;
  logic [7:0]  last_flow;

  always_ff @(posedge gclk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (s2_valid) begin
      s3_op           <= s2_op;
      s3_flow         <= s2_flow;
      s3_cum          <= s2_cum;
      s3_sack         <= s2_sack;
      s3_credit       <= s2_credit;
      s3_credit_valid <= s2_credit_valid;
      s3_malformed    <= s2_malformed;
      s3_fas_word     <= fas_read_data;
      s3_wb_word      <= wb_read_data;
      s3_match_s4     <= s2_flow[7:1] == s3_flow[7:1];
      s3_match_last   <= s2_flow[7:1] == s4_flow[7:1];
      s3_match_older  <= s2_flow[7:1] == last_flow[7:1];
      s3_count        <= span_read_count;
    end
  end

  // The selector's count is read in stage 2, and a decrement sent in that
  // cycle is not in it. The decrement is kept for one cycle for the span
  // check against the reference sum.
  always_ff @(posedge gclk) begin
    if (rst) begin
      s3_dec_valid <= 1'b0;
    end else begin
      s3_dec_valid <= span_dec_valid;
    end
  end

  always_ff @(posedge gclk) begin
    s3_dec_flow  <= span_dec_flow;
    s3_dec_count <= span_dec_count;
  end

  // Writes of the three operations ahead have not landed when this read
  // was taken: the one in stage 4 (still being computed) and the two
  // before it, kept by flow in last and older.
  logic        s4_writes;
  logic [23:0] s4_new_oldest;
  logic [5:0]  s4_new_stamp;
  logic [31:0] s4_new_map;
  logic        last_valid;
  logic [23:0] last_oldest;
  logic [5:0]  last_stamp;
  logic [31:0] last_map;
  logic        older_valid;
  logic        older_half;
  logic [23:0] older_oldest;
  logic [5:0]  older_stamp;
  logic [31:0] older_map;

  typedef struct packed {
    logic [5:0]  stamp;
    logic [23:0] oldest;
    logic [31:0] map;
  } flow_state_t;

  function automatic flow_state_t forward_state(input logic        half,
                                                input flow_state_t stored,
                                                input logic        hit4_valid,
                                                input logic        hit4_half,
                                                input flow_state_t hit4,
                                                input logic        hit1_valid,
                                                input logic        hit1_half,
                                                input flow_state_t hit1,
                                                input logic        hit2_valid,
                                                input logic        hit2_half,
                                                input flow_state_t hit2);
    if (hit4_valid && (hit4_half == half)) begin
      return hit4;
    end else if (hit1_valid && (hit1_half == half)) begin
      return hit1;
    end else if (hit2_valid && (hit2_half == half)) begin
      return hit2;
    end
    return stored;
  endfunction

  flow_state_t s4_state_new;
  flow_state_t last_state;
  flow_state_t older_state;
  flow_state_t s3_state;
  flow_state_t s3_state_low;
  flow_state_t s3_state_high;
  flow_state_t s3_stored_low;
  flow_state_t s3_stored_high;

  assign s4_state_new.stamp    = s4_new_stamp;
  assign s4_state_new.oldest   = s4_new_oldest;
  assign s4_state_new.map      = s4_new_map;
  assign last_state.stamp      = last_stamp;
  assign last_state.oldest     = last_oldest;
  assign last_state.map        = last_map;
  assign older_state.stamp     = older_stamp;
  assign older_state.oldest    = older_oldest;
  assign older_state.map       = older_map;
  assign s3_stored_low.stamp   = s3_fas_word[29:24];
  assign s3_stored_low.oldest  = s3_fas_word[23:0];
  assign s3_stored_low.map     = s3_wb_word[31:0];
  assign s3_stored_high.stamp  = s3_fas_word[61:56];
  assign s3_stored_high.oldest = s3_fas_word[55:32];
  assign s3_stored_high.map    = s3_wb_word[63:32];

  logic hit4_valid;
  logic hit_last_valid;
  logic hit_older_valid;

  assign hit4_valid      = s4_writes && s3_match_s4;
  assign hit_last_valid  = last_valid && s3_match_last;
  assign hit_older_valid = older_valid && s3_match_older;

  assign s3_state_low  = forward_state(1'b0,
                                       s3_stored_low,
                                       hit4_valid, s4_flow[0], s4_state_new,
                                       hit_last_valid, last_flow[0], last_state,
                                       hit_older_valid, older_half, older_state);
  assign s3_state_high = forward_state(1'b1,
                                       s3_stored_high,
                                       hit4_valid, s4_flow[0], s4_state_new,
                                       hit_last_valid, last_flow[0], last_state,
                                       hit_older_valid, older_half, older_state);
  assign s3_state      = s3_flow[0] ? s3_state_high : s3_state_low;

  // The span is the selector's count less the advance of every accepted
  // ack whose decrement was not in that count: the one in stage 4, those in
  // the job queue and the one sent in the cycle of the read.
  logic [7:0]  job_flow   [JOB_DEPTH];
  logic [5:0]  job_advance[JOB_DEPTH];
  logic [JOB_DEPTH-1:0] job_held;
  logic [2:0]  job_read_pointer;
  logic        s4_accept;
  logic [5:0]  s4_advance;
  logic [5:0]  s2_queued;
  logic [5:0]  s3_queued;
  logic        s4_hit;
  logic [23:0] s3_advance_full;
  logic [5:0]  s3_span;
  logic        s3_in_window;
  logic        s3_accept;

  // The selector decodes the count read from its own copy of the stage 2
  // flow, so the stage's other loads stay off that decode.
  logic [7:0] span_flow;

  (* keep *) always_ff @(posedge gclk) begin
    if (issue) begin
      span_flow <= issue_flow;
    end
  end

  assign span_read_flow = span_flow;

  // The jobs and the job that stage 4 pushes at this edge are summed in
  // stage 2, one cycle before the check. A job that pops at this edge stays
  // in the sum, because its decrement is sent in this cycle and is not in
  // the count read here. Job entries are summed by position, each with its
  // own held bit, so no pointer arithmetic is in the path. The sum is taken
  // modulo 64, like the span, and written as one sum of masked terms so
  // that synthesis builds an adder tree rather than a chain.
  logic [5:0] queued_term [JOB_DEPTH+1];

  always_comb begin
    for (int entry = 0; entry < JOB_DEPTH; entry++) begin
      queued_term[entry] = job_advance[entry] & {6{job_held[entry] && (job_flow[entry] == s2_flow)}};
    end
    queued_term[JOB_DEPTH] = s4_advance & {6{s4_valid && s4_accept && (s4_flow == s2_flow)}};
  end

  assign s2_queued = queued_term[0] + queued_term[1] + queued_term[2] + queued_term[3] + queued_term[4];

  always_ff @(posedge gclk) begin
    if (s2_valid) begin
      s3_queued <= s2_queued;
    end
  end

  // The span is formed with and without the ack in stage 4, and that ack's
  // flow match selects one at the end.
  logic [5:0] s3_span_alone;
  logic [5:0] s3_span_behind;

  assign s4_hit          = s4_valid && s4_accept && s3_match_s4 && (s4_flow[0] == s3_flow[0]);
  assign s3_span_alone   = s3_count - s3_queued;
  assign s3_span_behind  = s3_count - s3_queued - s4_advance;
  assign s3_span         = s4_hit ? s3_span_behind : s3_span_alone;
  // D and the window check are formed against every source of OLDEST, and
  // the forwarding select picks among the results, so the select, which
  // waits for the probe of stage 4, is not in series with the subtraction.
  localparam int SOURCES = 5;

  logic [23:0]        s4_cum;
  logic [23:0]        s4_oldest;
  logic [23:0]        source_oldest [SOURCES];
  logic [SOURCES-1:0] source_take;
  logic [5:0]         source_advance [SOURCES];
  logic [SOURCES-1:0] source_in_window;
  logic [5:0]         s3_advance;
  logic               hit4_same;
  logic               hit_last_same;
  logic               hit_older_same;

  assign source_oldest[0] = s4_cum;
  assign source_oldest[1] = s4_oldest;
  assign source_oldest[2] = last_oldest;
  assign source_oldest[3] = older_oldest;
  assign source_oldest[4] = s3_flow[0] ? s3_stored_high.oldest : s3_stored_low.oldest;

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      logic [23:0] advance;
      advance                  = s3_cum - source_oldest[source];
      source_advance[source]   = advance[5:0];
      source_in_window[source] = (advance[23:6] == 18'd0) && (advance[5:0] <= s3_span);
    end
  end

  assign hit4_same      = hit4_valid && (s4_flow[0] == s3_flow[0]);
  assign hit_last_same  = hit_last_valid && (last_flow[0] == s3_flow[0]);
  assign hit_older_same = hit_older_valid && (older_half == s3_flow[0]);

  always_comb begin
    source_take = SOURCES'(1) << 4;
    if (hit4_same) begin
      source_take = s4_accept ? SOURCES'(1) << 0 : SOURCES'(1) << 1;
    end else if (hit_last_same) begin
      source_take = SOURCES'(1) << 2;
    end else if (hit_older_same) begin
      source_take = SOURCES'(1) << 3;
    end
  end

  always_comb begin
    s3_advance   = '0;
    s3_in_window = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      s3_advance   |= source_advance[source] & {6{source_take[source]}};
      s3_in_window |= source_in_window[source] && source_take[source];
    end
  end

  assign s3_advance_full = s3_cum - s3_state.oldest;
  assign s3_accept       = (s3_op == OP_ACK) && !s3_malformed && s3_in_window;

  // ------------------------------------------------------------------------
  // Stage 4: map update and retire mask
  // ------------------------------------------------------------------------
  logic        s4_malformed;
  logic        s4_window_drop;
  logic [31:0] s4_sack;
  logic [5:0]  s4_credit;
  logic        s4_credit_valid;
  logic [5:0]  s4_span;
  logic [5:0]  s4_stamp;
  logic [31:0] s4_map;

  always_ff @(posedge gclk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (s3_valid) begin
      s4_op           <= s3_op;
      s4_flow         <= s3_flow;
      s4_accept       <= s3_accept;
      s4_malformed    <= (s3_op == OP_ACK) && s3_malformed;
      s4_window_drop  <= (s3_op == OP_ACK) && !s3_malformed && !s3_in_window;
      s4_advance      <= s3_advance;
      s4_cum          <= s3_cum;
      s4_sack         <= s3_sack;
      s4_credit       <= s3_credit;
      s4_credit_valid <= s3_credit_valid;
      s4_span         <= s3_span;
      s4_stamp        <= s3_state.stamp;
      s4_oldest       <= s3_state.oldest;
      s4_map          <= s3_state.map;
    end
  end

  logic [31:0] span_mask;
  logic [31:0] advance_mask;
  logic [31:0] sack_placed;
  logic [31:0] acked;
  logic [31:0] retire_mask;
  logic        probe_hit;

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      span_mask[bit_index]    = 6'(bit_index) < s4_span;
      advance_mask[bit_index] = 6'(bit_index) < s4_advance;
    end
  end

  // SACK bit i stands for PSN CUM + 1 + i, that is position advance + 1 + i
  // from the old OLDEST. Positions at or beyond the span are ignored.
  assign sack_placed = ({s4_sack[30:0], 1'b0} << s4_advance) & span_mask;
  assign acked       = advance_mask | sack_placed;
  assign retire_mask = acked & ~s4_map;

  // The new map is the old one and the placed SACK bits, both shifted down
  // by the advance. The SACK bits return to their own positions, so only
  // the bound of the span and of the word, less the advance, is formed.
  logic [31:0] sack_kept;
  logic [31:0] sack_reach;
  logic [5:0]  reach_limit;
  logic [6:0]  reach;

  assign sack_kept   = {s4_sack[30:0], 1'b0};
  assign reach_limit = (s4_span > 6'd32) ? 6'd32 : s4_span;
  assign reach       = {1'b0, reach_limit} - {1'b0, s4_advance};

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      sack_reach[bit_index] = !reach[6] && (reach[5:0] > 6'(bit_index));
    end
  end

  assign probe_hit     = (s4_op == OP_PROBE) && probe_live && (s4_span != 6'd0);
  assign s4_writes     = s4_valid && (s4_accept || probe_hit);
  assign s4_new_oldest = s4_accept ? s4_cum : s4_oldest;
  assign s4_new_stamp  = ((s4_accept && (s4_advance != 6'd0)) || probe_hit) ? timer_now : s4_stamp;
  assign s4_new_map    = s4_accept ? ((s4_map >> s4_advance) | (sack_kept & sack_reach)) : s4_map;

  always_ff @(posedge gclk) begin
    if (rst) begin
      last_valid  <= 1'b0;
      older_valid <= 1'b0;
    end else begin
      last_valid  <= s4_writes;
      older_valid <= last_valid;
    end
  end

  always_ff @(posedge gclk) begin
    last_flow    <= s4_flow;
    last_oldest  <= s4_new_oldest;
    last_stamp   <= s4_new_stamp;
    last_map     <= s4_new_map;
    older_half   <= last_flow[0];
    older_oldest <= last_oldest;
    older_stamp  <= last_stamp;
    older_map    <= last_map;
  end

  // ------------------------------------------------------------------------
  // FAS and WB
  // ------------------------------------------------------------------------
  logic        fas_write_enable;
  logic        wb_write_enable;
  logic [6:0]  write_address;
  logic [63:0] fas_write_data;
  logic [63:0] wb_write_data;
  logic [63:0] half_mask;

  assign half_mask        = s4_flow[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  assign fas_write_enable = init_valid || s4_writes;
  assign wb_write_enable  = init_valid || (s4_valid && s4_accept);
  assign write_address    = init_valid ? init_addr : s4_flow[7:1];
  assign fas_write_data   = init_valid ? 64'd0
                          : {2{2'd0, s4_new_stamp, s4_new_oldest}};
  assign wb_write_data    = init_valid ? 64'd0 : {2{s4_new_map}};

  txe_regfile_128x64 u_fas_ram (
    .clk           (gclk),
    .scan_en       (scan_en),
    .read_enable   (issue),
    .read_address  (issue_flow[7:1]),
    .read_data     (fas_read_data),
    .write_enable  (fas_write_enable),
    .write_address (write_address),
    .write_data    (fas_write_data),
    .write_mask    (init_valid ? {64{1'b1}} : half_mask)
  );

  txe_regfile_128x64 u_wb_ram (
    .clk           (gclk),
    .scan_en       (scan_en),
    .read_enable   (issue),
    .read_address  (issue_flow[7:1]),
    .read_data     (wb_read_data),
    .write_enable  (wb_write_enable),
    .write_address (write_address),
    .write_data    (wb_write_data),
    .write_mask    (init_valid ? {64{1'b1}} : half_mask)
  );

  // ------------------------------------------------------------------------
  // Stage 4 results
  // ------------------------------------------------------------------------
  logic [31:0] count_ack;
  logic [31:0] count_drop;

  always_ff @(posedge gclk) begin
    if (rst) begin
      credit_load_valid <= 1'b0;
      timer_rearm_valid <= 1'b0;
      probe_done        <= 1'b0;
      flow_update_valid <= 1'b0;
      err_ack_window    <= 1'b0;
      err_ack_malformed <= 1'b0;
      count_ack         <= '0;
      count_drop        <= '0;
    end else begin
      credit_load_valid <= s4_valid && s4_accept && s4_credit_valid;
      timer_rearm_valid <= s4_valid && s4_accept && (s4_advance != 6'd0);
      probe_done        <= s4_valid && (s4_op == OP_PROBE);
      flow_update_valid <= s4_valid && s4_accept;
      err_ack_window    <= s4_valid && s4_window_drop;
      err_ack_malformed <= s4_valid && s4_malformed;
      if (s4_valid && s4_accept) begin
        count_ack <= count_ack + 32'd1;
      end
      if (s4_valid && (s4_window_drop || s4_malformed)) begin
        count_drop <= count_drop + 32'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (s4_valid) begin
      credit_load_flow   <= s4_flow;
      credit_load_value  <= s4_credit;
      timer_rearm_flow   <= s4_flow;
      probe_confirmed    <= probe_hit;
      probe_oldest       <= s4_oldest;
      probe_span         <= s4_span;
      probe_map          <= s4_map;
      flow_update_flow   <= s4_flow;
      flow_update_oldest <= s4_new_oldest;
      flow_update_map    <= s4_new_map;
    end
  end

  // ------------------------------------------------------------------------
  // Job queue
  // ------------------------------------------------------------------------
  // A job is an accepted ack that advances OLDEST or retires packets. At
  // its head the PMM reads of all its banks are queued, and the span
  // decrement goes to the selector in the same cycle.
  logic [31:0] job_spread [JOB_DEPTH];
  logic [31:0] push_rotated;
  logic [31:0] push_spread;
  logic [1:0]  push_flow_sum;
  logic [2:0]  job_write_pointer;
  logic        job_push;
  logic [7:0]  head_flow;
  logic [5:0]  head_advance;
  logic [31:0] head_banks;
  logic        head_valid;
  logic        retire_push_ready;

  assign job_push   = s4_valid && s4_accept && ((s4_advance != 6'd0) || (retire_mask != 32'd0));
  assign head_valid = job_count != 3'd0;

  always_ff @(posedge gclk) begin
    if (rst) begin
      job_held <= '0;
    end else begin
      for (int entry = 0; entry < JOB_DEPTH; entry++) begin
        if (job_push && (job_write_pointer[1:0] == 2'(entry))) begin
          job_held[entry] <= 1'b1;
        end else if (job_pop && (job_read_pointer[1:0] == 2'(entry))) begin
          job_held[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      job_read_pointer  <= '0;
      job_write_pointer <= '0;
      job_count         <= '0;
    end else begin
      if (job_push) begin
        job_write_pointer <= job_write_pointer + 3'd1;
      end
      if (job_pop) begin
        job_read_pointer <= job_read_pointer + 3'd1;
      end
      job_count <= job_count + {2'd0, job_push} - {2'd0, job_pop};
    end
  end

  always_ff @(posedge gclk) begin
    if (job_push) begin
      job_flow[job_write_pointer[1:0]]    <= s4_flow;
      job_spread[job_write_pointer[1:0]]  <= push_spread;
      job_advance[job_write_pointer[1:0]] <= s4_advance;
    end
  end

  // Position i of the mask is PSN base + i. Its bank is that PSN's low bits
  // plus the flow's, and its slot within the word is PSN[4:2]. The mask is
  // put in bank order when the job is pushed, so the PMM reads at the head
  // take it from the job entry directly.
  assign push_rotated  = (retire_mask << s4_oldest[4:0])
                       | (retire_mask >> (6'd32 - {1'b0, s4_oldest[4:0]}));
  assign push_flow_sum = s4_flow[1:0] + s4_flow[3:2];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] lane;
      lane = 2'(bank) - push_flow_sum;
      for (int slot = 0; slot < 8; slot++) begin
        push_spread[8*bank + slot] = push_rotated[{3'(slot), lane}];
      end
    end
  end

  assign head_banks = job_spread[job_read_pointer[1:0]];

  assign job_pop        = head_valid && retire_push_ready;
  assign span_dec_valid = job_pop && (head_advance != 6'd0);
  assign span_dec_flow  = head_flow;
  assign span_dec_count = head_advance;

  // Decrement flag for the selector's gate
  // The selector's root gate sees span_dec_valid through a flop that is
  // loaded from the next job head and the next PMM levels. The banks that a
  // job needs are kept per entry, so the flop's input skips the rotate.
  function automatic logic [3:0] banks_of(input logic [31:0] mask,
                                          input logic [1:0]  base,
                                          input logic [3:0]  flow);
    logic [3:0] lane_any;
    logic [3:0] banks;
    logic [1:0] shift;
    lane_any = '0;
    for (int position = 0; position < 32; position++) begin
      lane_any[position % 4] = lane_any[position % 4] | mask[position];
    end
    shift = base + flow[1:0] + flow[3:2];
    for (int bank = 0; bank < 4; bank++) begin
      banks[bank] = lane_any[2'(bank) - shift];
    end
    return banks;
  endfunction

  logic [3:0] job_banks [JOB_DEPTH];
  logic [3:0] push_banks;
  logic [3:0] room_next;
  logic [2:0] next_count;
  logic [1:0] next_pointer;
  logic       next_from_push;
  logic [3:0] next_banks;
  logic [3:0] head_need;
  logic [5:0] next_advance;
  logic       span_dec_next;

  assign push_banks = banks_of(retire_mask, s4_oldest[1:0], s4_flow[3:0]);

  always_ff @(posedge gclk) begin
    if (job_push) begin
      job_banks[job_write_pointer[1:0]] <= push_banks;
    end
  end

  assign next_count     = job_count + {2'd0, job_push} - {2'd0, job_pop};
  assign next_pointer   = job_read_pointer[1:0] + {1'b0, job_pop};
  assign next_from_push = job_push && (job_write_pointer[1:0] == next_pointer);
  assign next_banks     = next_from_push ? push_banks : job_banks[next_pointer];
  assign next_advance   = next_from_push ? s4_advance : job_advance[next_pointer];
  assign span_dec_next  = !rst && (next_count != 3'd0) && (next_advance != 6'd0)
                       && ((next_banks & ~room_next) == 4'd0);

  always_ff @(posedge gclk) begin
    span_dec_wake <= span_dec_next;
  end

  // Head registers
  // The head's flow, advance and banks are registered from the next head,
  // so the selector's decrement and the PMM push start at flops. During
  // rst the read pointer returns to entry 0, which the registers follow.
  // The entry is chosen by a compare per entry. Synthesis turned a plain
  // indexed read with the push bypass into a read port with a registered
  // pointer, which put the multiplexer back behind the flops.
  logic [1:0] head_pointer_next;
  logic       head_from_push;
  logic [7:0] head_flow_next;
  logic [5:0] head_advance_next;
  logic [3:0] head_need_next;

  assign head_pointer_next = rst ? 2'd0 : next_pointer;
  assign head_from_push    = job_push && (job_write_pointer[1:0] == head_pointer_next);

  always_comb begin
    head_flow_next    = job_flow[0];
    head_advance_next = job_advance[0];
    head_need_next    = job_banks[0];
    for (int entry = 1; entry < JOB_DEPTH; entry++) begin
      if (head_pointer_next == 2'(entry)) begin
        head_flow_next    = job_flow[entry];
        head_advance_next = job_advance[entry];
        head_need_next    = job_banks[entry];
      end
    end
    if (head_from_push) begin
      head_flow_next    = s4_flow;
      head_advance_next = s4_advance;
      head_need_next    = push_banks;
    end
  end

  // Flow of the entry after the head, kept in the same way
  logic [1:0] second_pointer_next;
  logic       second_from_push;
  logic [7:0] second_flow_next;
  logic [7:0] second_flow;

  assign second_pointer_next = head_pointer_next + 2'd1;
  assign second_from_push    = job_push && (job_write_pointer[1:0] == second_pointer_next);

  always_comb begin
    second_flow_next = job_flow[0];
    for (int entry = 1; entry < JOB_DEPTH; entry++) begin
      if (second_pointer_next == 2'(entry)) begin
        second_flow_next = job_flow[entry];
      end
    end
    if (second_from_push) begin
      second_flow_next = s4_flow;
    end
  end

  always_ff @(posedge gclk) begin
    head_flow    <= head_flow_next;
    head_advance <= head_advance_next;
    head_need    <= head_need_next;
    second_flow  <= second_flow_next;
  end

  // Next head flow for the selector's early read
  // The selector reads the count of the next head's flow one cycle ahead.
  // The select below waits for the pop but not for the push, so it is
  // exact only when the queue holds a job in the next cycle. A queue that
  // is empty after the pop can only take the job that stage 4 pushes.
  assign span_dec_next_flow = job_pop ? ((job_count == 3'd1) ? s4_flow : second_flow)
                                      : ((job_count == 3'd0) ? s4_flow : head_flow);

  // ------------------------------------------------------------------------
  // PMM
  // ------------------------------------------------------------------------
  logic [3:0]   bank_retire_valid;
  logic [31:0]  bank_retire_mask;
  logic [511:0] bank_retire_word;
  logic [31:0]  bank_retire_take;
  logic         pmm_idle;
  logic         pmm_ring_ready;
  logic         pmm_ring_valid;
  logic [31:0]  pmm_ring_data;

  txe_pmm u_pmm (
    .clk               (gclk),
    .rst               (rst),
    .scan_en           (scan_en),
    .slot_write_valid  (slot_write_valid),
    .slot_write_flow   (slot_write_flow),
    .slot_write_psn    (slot_write_psn),
    .slot_write_full   (slot_write_full),
    .slot_write_value  (slot_write_value),
    .slot_write_stop   (slot_write_stop),
    .retire_push_valid (head_valid),
    .retire_push_flow  (head_flow),
    .retire_push_mask  (head_banks),
    .retire_push_need  (head_need),
    .retire_push_ready (retire_push_ready),
    .retire_room_next  (room_next),
    .retire_valid      (bank_retire_valid),
    .retire_mask       (bank_retire_mask),
    .retire_word       (bank_retire_word),
    .retire_take       (bank_retire_take),
    .slot_read_valid   (rtx_slot_read_valid),
    .slot_read_flow    (rtx_slot_read_flow),
    .slot_read_psn     (rtx_slot_read_psn),
    .slot_read_ready   (rtx_slot_read_ready),
    .slot_valid        (rtx_slot_valid),
    .slot_data         (rtx_slot_data),
    .ring_read_valid   (ring_pmm_pending),
    .ring_read_bank    (reg_addr[11:10]),
    .ring_read_word    (reg_addr[9:2]),
    .ring_read_quarter (reg_addr[1:0]),
    .ring_read_ready   (pmm_ring_ready),
    .ring_valid        (pmm_ring_valid),
    .ring_data         (pmm_ring_data),
    .idle              (pmm_idle)
  );

  // ------------------------------------------------------------------------
  // Retire group
  // ------------------------------------------------------------------------
  // Every bank takes the lowest set slots of its mask into its own lanes.
  // The group register is loaded when it is empty or being taken.
  logic                      group_load;
  logic [RETIRE_WIDTH-1:0]   group_valid;
  logic [10*RETIRE_WIDTH-1:0] group_tag;
  logic [RETIRE_WIDTH-1:0]   group_single;

  assign group_load = (retire_valid == '0) || retire_ready;

  always_comb begin
    group_valid      = '0;
    group_tag        = '0;
    group_single     = '0;
    bank_retire_take = '0;
    for (int bank = 0; bank < 4; bank++) begin
      logic [7:0] remaining;
      remaining = bank_retire_valid[bank] ? bank_retire_mask[8*bank +: 8] : 8'd0;
      for (int lane = 0; lane < BANK_LANES; lane++) begin
        logic [7:0]  lowest;
        logic [15:0] slot_word;
        lowest    = remaining & (~remaining + 8'd1);
        remaining = remaining & ~lowest;
        slot_word = '0;
        for (int slot = 0; slot < 8; slot++) begin
          if (lowest[slot]) begin
            slot_word = bank_retire_word[128*bank + 16*slot +: 16];
          end
        end
        group_valid[bank*BANK_LANES + lane]           = lowest != 8'd0;
        group_tag[10*(bank*BANK_LANES + lane) +: 10]  = slot_word[15:6];
        group_single[bank*BANK_LANES + lane]          = (slot_word[5:1] == 5'd0) && slot_word[0];
        if (group_load) begin
          bank_retire_take[8*bank +: 8] = bank_retire_take[8*bank +: 8] | lowest;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      retire_valid <= '0;
      retire_any   <= 1'b0;
    end else if (group_load) begin
      retire_valid <= group_valid;
      retire_any   <= group_valid != '0;
    end
  end

  always_ff @(posedge gclk) begin
    if (group_load) begin
      retire_tag    <= group_tag;
      retire_single <= group_single;
    end
  end

  // ------------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------------
  logic unused_bits;

  // SACK bit 31 always lies beyond the window; FAS bits 31:30 of each half
  // are stored as 0.
  assign unused_bits = ^{reg_wdata, s4_sack[31], s3_fas_word[63:62], s3_fas_word[31:30]};

  always_ff @(posedge gclk) begin
    if (rst) begin
      ring_fas_pending <= 1'b0;
      ring_pmm_pending <= 1'b0;
    end else begin
      if (reg_valid && !reg_write && (access_fas || access_wb)) begin
        ring_fas_pending <= 1'b1;
      end else if (issue_ring) begin
        ring_fas_pending <= 1'b0;
      end
      if (reg_valid && !reg_write && access_pmm) begin
        ring_pmm_pending <= 1'b1;
      end else if (pmm_ring_ready) begin
        ring_pmm_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      reg_done  <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_done  <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
      if (reg_valid && reg_write) begin
        reg_done  <= 1'b1;
        reg_error <= 1'b1;
      end
      if (reg_valid && !reg_write && access_counter) begin
        reg_done  <= 1'b1;
        reg_rdata <= reg_addr[0] ? count_ack : count_drop;
      end
      // A ring read's flow is the held register address, so the state of
      // stage 4 is the forwarded word of the half that it reads.
      if (s4_valid && (s4_op == OP_FAS)) begin
        reg_done  <= 1'b1;
        reg_rdata <= {2'd0, s4_stamp, s4_oldest};
      end
      if (s4_valid && (s4_op == OP_WB)) begin
        reg_done  <= 1'b1;
        reg_rdata <= s4_map;
      end
      if (pmm_ring_valid) begin
        reg_done  <= 1'b1;
        reg_rdata <= pmm_ring_data;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Root gate enable
  // ------------------------------------------------------------------------
  // The gate leaves about half a cycle for its enable, so every term below
  // is a flop. wake_reset is a copy of rst kept apart from the reset tree.
  logic wake_reset;

  (* keep *) always_ff @(posedge clk) begin
    wake_reset <= rst_next;
  end

  assign wake = wake_reset || init_valid || (skid_count != 2'd0) || s2_valid || s3_valid || s4_valid
             || last_valid || older_valid || head_valid || !pmm_idle || retire_any
             || credit_load_valid || timer_rearm_valid || probe_done || flow_update_valid
             || err_ack_window || err_ack_malformed || ring_fas_pending || ring_pmm_pending
             || reg_done || slot_write_valid || probe_valid || rtx_slot_read_valid;

  // Wake check
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | rst;
  end

  wake_matches_reference: assert property (@(posedge clk)
    !(reset_seen || rst)
    || (wake == (rst || init_valid || (skid_count != 2'd0) || s2_valid || s3_valid || s4_valid
                 || last_valid || older_valid || head_valid || !pmm_idle || (retire_valid != '0)
                 || credit_load_valid || timer_rearm_valid || probe_done || flow_update_valid
                 || err_ack_window || err_ack_malformed || ring_fas_pending || ring_pmm_pending
                 || reg_done || slot_write_valid || probe_valid || rtx_slot_read_valid)));

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------
  // Reference span: every term summed in stage 3, with the decrement sent
  // in the cycle of the count read kept for one cycle
  logic [6:0] pending_reference;

  always_comb begin
    pending_reference = (s4_valid && s4_accept && (s4_flow == s3_flow)) ? {1'b0, s4_advance} : 7'd0;
    if (s3_dec_valid && (s3_dec_flow == s3_flow)) begin
      pending_reference = pending_reference + {1'b0, s3_dec_count};
    end
    for (int entry = 0; entry < JOB_DEPTH; entry++) begin
      if (job_held[entry] && (job_flow[entry] == s3_flow)) begin
        pending_reference = pending_reference + {1'b0, job_advance[entry]};
      end
    end
  end

  window_matches_reference: assert property (@(posedge clk)
    !reset_seen || rst || !s3_valid
    || ((s3_advance == s3_advance_full[5:0])
        && (s3_in_window == ((s3_advance_full[23:6] == 18'd0) && (s3_advance_full[5:0] <= s3_span)))));

  span_matches_reference: assert property (@(posedge clk)
    !reset_seen || rst || !s3_valid || (s3_span == s3_count - pending_reference[5:0]));

  span_dec_wake_exact: assert property (@(posedge clk)
    !reset_seen || (span_dec_wake == span_dec_valid));

  head_matches_queue: assert property (@(posedge clk)
    !reset_seen
    || ((head_flow == job_flow[job_read_pointer[1:0]])
        && (head_advance == job_advance[job_read_pointer[1:0]])
        && (head_need == job_banks[job_read_pointer[1:0]])
        && (second_flow == job_flow[job_read_pointer[1:0] + 2'd1])));

  next_flow_exact: assert property (@(posedge gclk)
    rst || (next_count == 3'd0) || (span_dec_next_flow == (next_from_push ? s4_flow : job_flow[next_pointer])));

  job_banks_exact: assert property (@(posedge clk)
    !reset_seen || !head_valid
    || (job_banks[job_read_pointer[1:0]] == {head_banks[31:24] != 8'd0, head_banks[23:16] != 8'd0,
                                             head_banks[15:8] != 8'd0, head_banks[7:0] != 8'd0}));

  job_queue_no_overflow: assert property (@(posedge gclk)
    rst || !job_push || (job_count != 3'(JOB_DEPTH)) || job_pop);

  retire_width_legal: assert property (@(posedge gclk)
    (RETIRE_WIDTH >= 4) && (RETIRE_WIDTH <= 16));

endmodule
