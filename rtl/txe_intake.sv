// ==========================================================================
// txe_intake.sv: work request intake and segmenter
// ==========================================================================

module txe_intake
  import txe_pkg::STATUS_OK, txe_pkg::STATUS_DISABLED, txe_pkg::STATUS_MALFORMED,
         txe_pkg::NUM_QUEUES, txe_pkg::NUM_PEERS;
(
  input  logic            clk,
  input  logic            gclk,
  input  logic            rst,
  input  logic            rst_next,
  input  logic            rst_early,
  input  logic            scan_en,
  output logic            wake,

  // ------------------------------------------------------------------------
  // Register access (CNT_WR, QC)
  // ------------------------------------------------------------------------
  input  logic            reg_valid,
  input  logic            reg_write,
  input  logic [15:0]     reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic            reg_done,
  output logic            reg_error,
  output logic [31:0]     reg_rdata,

  input  logic            init_valid,
  input  logic [6:0]      init_addr,
  input  logic            core_ready,
  input  logic            cfg_enable,
  input  logic [2:0]      cfg_mtu,
  output logic            err_wr_malformed,
  output logic            err_wr_disabled,

  // ------------------------------------------------------------------------
  // Work request port
  // ------------------------------------------------------------------------
  input  logic            wr_valid,
  output logic            wr_ready,
  input  logic [127:0]    wr_data,

  // ------------------------------------------------------------------------
  // Queue pick to the flow selector
  // ------------------------------------------------------------------------
  output logic            pick_valid,
  output logic [6:0]      pick_queue,
  output logic [5:0]      pick_peer,
  output logic [63:0]     pick_peer_hot,
  output logic [9:0]      pick_tag,
  output logic [4:0]      pick_slot,
  output logic            pick_chunk_last,
  output logic [11:0]     pick_index,
  output logic            pick_last,
  output logic [15:0]     pick_cookie,
  output logic [2:0]      pick_mtu,
  input  logic            pick_result_valid,
  input  logic            pick_result_grant,
  input  logic [6:0]      pick_result_queue,
  input  logic [127:0]    peer_room,

  // ------------------------------------------------------------------------
  // Tag allocation (tag_take is combinational)
  // ------------------------------------------------------------------------
  input  logic [1:0]      tag_ready,
  input  logic [9:0]      tag_next0,
  input  logic [9:0]      tag_next1,
  output logic [1:0]      tag_take,
  output logic            tag_demand,

  // ------------------------------------------------------------------------
  // MT requests to the completion unit (mt_ready is combinational)
  // ------------------------------------------------------------------------
  output logic            mt_valid,
  output logic [1:0]      mt_op,
  output logic [9:0]      mt_tag,
  output logic [63:0]     mt_wdata,
  input  logic            mt_ready,
  input  logic            mt_rvalid,
  input  logic [63:0]     mt_rdata,

  // ------------------------------------------------------------------------
  // Chunk events with the completion unit
  // ------------------------------------------------------------------------
  output logic            zero_done_valid,
  output logic [9:0]      zero_done_tag,
  input  logic            reuse_valid,
  input  logic [6:0]      reuse_queue,
  input  logic            cancel_valid,
  input  logic [6:0]      cancel_queue,
  input  logic [9:0]      cancel_tag,
  input  logic [127:0]    event_queue_hit,
  output logic            unpark_valid,
  output logic [6:0]      unpark_queue
);


  localparam logic [1:0] OP_READ  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_LINK  = 2'd2;

  // Segmenter states
  // Bit 0 is set in SEND only and bit 1 in LOAD and REUSE only, so these
  // bits are the requests of the two round robins.
  localparam logic [2:0] SEG_IDLE  = 3'b000;
  localparam logic [2:0] SEG_SEND  = 3'b001;
  localparam logic [2:0] SEG_LOAD  = 3'b010;
  localparam logic [2:0] SEG_REUSE = 3'b110;
  localparam logic [2:0] SEG_WAIT  = 3'b100;

  // What follows the current chunk
  // LINK_NONE covers a successor not yet posted and a pending link, which
  // every reader treats alike.
  localparam logic [1:0] LINK_CHUNK = 2'd0;
  localparam logic [1:0] LINK_WAIT  = 2'd1;
  localparam logic [1:0] LINK_VALID = 2'd2;
  localparam logic [1:0] LINK_NONE  = 2'd3;

  // MT word fields
  localparam int F_NEXT    = 32;
  localparam int F_PENDING = 42;
  localparam int F_WAIT    = 43;
  localparam int F_ERROR   = 44;
  localparam int F_CHUNK   = 45;
  localparam int F_LAST    = 52;
  localparam int F_COUNT   = 59;

  // ------------------------------------------------------------------------
  // Port register and skid
  // ------------------------------------------------------------------------
  // Request as held in the pipeline: malformed, MTU, cookie, length, peer, queue
  localparam int REQ_BITS = 1 + 3 + 16 + 20 + 6 + 7;

  logic [REQ_BITS-1:0] wr_packed;
  logic                wr_take;
  logic                port_valid;
  logic [REQ_BITS-1:0] port_request;
  logic                skid_valid;
  logic [REQ_BITS-1:0] skid_request;
  logic                port_pop;

  assign wr_packed = {(wr_data[7] | |wr_data[15:14] | |wr_data[47:36] | |wr_data[127:64]),
                      cfg_mtu, wr_data[63:48], wr_data[35:16], wr_data[13:8], wr_data[6:0]};
  assign wr_take   = wr_valid & wr_ready;

  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      wr_ready   <= 1'b0;
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!port_valid || port_pop) begin
        port_valid <= skid_valid || wr_take;
        skid_valid <= 1'b0;
      end else begin
        skid_valid <= skid_valid || wr_take;
      end
      wr_ready <= core_ready && !(port_valid && !port_pop && (skid_valid || wr_take));
    end
  end

  always_ff @(posedge clk) begin
    if (!port_valid || port_pop) begin
      port_request <= skid_valid ? skid_request : wr_packed;
    end
    if (wr_take && !skid_valid) begin
      skid_request <= wr_packed;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 1: QC read
  // ------------------------------------------------------------------------
  logic                s1_valid;
  logic [REQ_BITS-1:0] s1_request;
  logic [NUM_QUEUES-1:0] s1_hit;
  logic                s1_advance;
  logic                s2_ready;
  logic                qc_ring;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]         qc_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]          qc_address;
  logic                qc_enable;
  logic                qc_write;
  logic [63:0]         qc_write_data;

  assign s1_advance = s1_valid && s2_ready && !init_valid && !qc_ring;
  assign port_pop   = port_valid && (!s1_valid || s1_advance);

  always_ff @(posedge gclk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (!s1_valid || s1_advance) begin
      s1_valid <= port_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (!s1_valid || s1_advance) begin
      s1_request <= port_request;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        s1_hit[q] <= port_request[6:0] == 7'(q);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------------
  logic        ring_pending;
  logic        ring_wait;
  logic        ring_qc;
  logic [31:0] count_wr;

  assign ring_qc = reg_addr[15:8] == 8'h20 && !reg_addr[0];
  assign qc_ring = ring_pending && !init_valid;

  always_ff @(posedge gclk) begin
    if (rst) begin
      ring_pending <= 1'b0;
      ring_wait    <= 1'b0;
      reg_done     <= 1'b0;
      reg_error    <= 1'b0;
      reg_rdata    <= '0;
    end else begin
      reg_done  <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
      if (reg_valid) begin
        if (ring_qc) begin
          ring_pending <= 1'b1;
        end else begin
          reg_done  <= 1'b1;
          reg_error <= reg_addr[15:8] != 8'h20 && (reg_write || reg_addr != 16'h0020);
          reg_rdata <= (!reg_write && reg_addr == 16'h0020) ? count_wr : '0;
        end
      end
      if (qc_ring) begin
        ring_pending <= 1'b0;
        ring_wait    <= !reg_write;
        reg_done     <= reg_write;
      end
      if (ring_wait) begin
        ring_wait <= 1'b0;
        reg_done  <= 1'b1;
        reg_rdata <= {31'd0, qc_data[0]};
      end
    end
  end

  // The count follows the request by one cycle, so that its adder is off the
  // stage 2 hold path. The upper half counts on a registered carry, which is
  // set when the lower half reaches all ones, so no carry crosses 32 bits in
  // one cycle.
  logic        count_wr_step;
  logic        count_wr_carry;
  logic [15:0] count_wr_low;

  assign count_wr_low = count_wr[15:0] + 16'(count_wr_step);

  always_ff @(posedge gclk) begin
    if (rst) begin
      count_wr_step  <= 1'b0;
      count_wr_carry <= 1'b0;
      count_wr       <= '0;
    end else begin
      count_wr_step  <= s1_advance;
      count_wr_carry <= &count_wr_low;
      count_wr[15:0] <= count_wr_low;
      if (count_wr_step && count_wr_carry) begin
        count_wr[31:16] <= count_wr[31:16] + 16'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // QC port: init, then ring, then stage 1
  // ------------------------------------------------------------------------
  // Only ENABLE is stored, so a ring write needs no read-modify-write.
  always_comb begin
    qc_enable     = 1'b1;
    qc_write      = 1'b1;
    qc_address    = init_addr;
    qc_write_data = 64'd1;
    if (init_valid) begin
      qc_enable = 1'b1;
    end else if (qc_ring) begin
      qc_write      = reg_write;
      qc_address    = reg_addr[7:1];
      qc_write_data = {63'd0, reg_wdata[0]};
    end else begin
      qc_enable  = s1_advance;
      qc_write   = 1'b0;
      qc_address = s1_request[6:0];
    end
  end

  txe_sram_128x64 u_qc_ram (
    .clk        (gclk),
    .scan_en    (scan_en),
    .enable     (qc_enable),
    .write      (qc_write),
    .address    (qc_address),
    .write_data (qc_write_data),
    .read_data  (qc_data)
  );

  // ------------------------------------------------------------------------
  // Per-queue state
  // ------------------------------------------------------------------------
  // Every field is written through one of a few shared ports (queue select
  // plus broadcast data) and read through one-hot AND-OR ports, so that no
  // field has a per-queue multiplexer of its own.
  typedef struct packed {
    logic [9:0]  tag;
    logic [6:0]  chunk;
    logic [4:0]  last_count;
    logic        last_chunk;
    logic [5:0]  peer;
    logic [15:0] cookie;
    logic [2:0]  mtu;
  } chunk_t;

  chunk_t [NUM_QUEUES-1:0] seg_chunk;
  logic [4:0]  seg_slot   [NUM_QUEUES];
  logic [2:0]  seg_state  [NUM_QUEUES];
  logic [2:0]  seg_state_next [NUM_QUEUES];
  logic        queue_any_busy;
  logic [9:0]  seg_link   [NUM_QUEUES];
  logic [1:0]  seg_follow [NUM_QUEUES];
  logic [9:0]  tail       [NUM_QUEUES];
  logic        pending    [NUM_QUEUES];

  // Queue selects
  logic [6:0]            s2_queue;
  logic [NUM_QUEUES-1:0] s2_hit;
  logic [NUM_QUEUES-1:0] main_hit;
  logic [NUM_QUEUES-1:0] tail_hit;
  logic [NUM_QUEUES-1:0] grant_hit;
  logic [NUM_QUEUES-1:0] reuse_hit;
  logic [NUM_QUEUES-1:0] cancel_hit;
  logic                  cancel_clear;
  logic                  grant_end;

  logic                  pick_valid_old;
  logic [6:0]            pick_queue_old;
  logic [NUM_QUEUES-1:0] pick_hit;
  logic [NUM_QUEUES-1:0] pick_hit_old;
  logic                  choice_valid;
  logic [NUM_QUEUES-1:0] choice_hit;
  logic                  load_process;
  logic                  load_hold;
  logic                  load_shared;
  logic                  load_none;
  logic                  load_land;
  logic                  load_end;
  logic                  seg_free;
  logic                  offer_take;
  logic                  offer_choice;
  logic                  offer_busy;
  logic                  offer_old;
  logic                  offer_pick;
  logic                  grant;
  logic                  pick_last_old;
  logic [1:0]            load_follow;
  logic [6:0]            load_queue;
  logic [NUM_QUEUES-1:0] load_hit;
  logic                  load_next_valid;
  logic [NUM_QUEUES-1:0] load_next_hit;

  // The selects of the write ports are one-hot registers or a 2:1 choice of
  // two of them. A load result lands on the segment fields only in a cycle in
  // which stage 2 writes none of them, and on the tail fields only while
  // stage 2 is held for it.
  assign main_hit  = load_land ? load_hit : s2_hit;
  assign tail_hit  = load_hold ? load_hit : s2_hit;
  assign grant_hit = pick_hit_old;

  // reuse_queue and cancel_queue come with their one-hot form
  assign reuse_hit  = event_queue_hit;
  assign cancel_hit = event_queue_hit;

  // OR of the lower bits, in log depth
  function automatic logic [2*NUM_QUEUES-1:0] below_twice(input logic [2*NUM_QUEUES-1:0] request);
    logic [2*NUM_QUEUES-1:0] seen;
    seen = request << 1;
    for (int step = 1; step < 2 * NUM_QUEUES; step = step * 2) begin
      seen = seen | (seen << step);
    end
    return seen;
  endfunction

  // State after the grant of a chunk's last packet
  function automatic logic [2:0] end_state(input logic message_end, input logic [1:0] follow);
    if (message_end) begin
      return (follow == LINK_VALID) ? SEG_LOAD : SEG_IDLE;
    end
    return (follow == LINK_CHUNK) ? SEG_LOAD : SEG_WAIT;
  endfunction

  function automatic logic [6:0] encode(input logic [NUM_QUEUES-1:0] hit);
    logic [6:0] index;
    index = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      index |= 7'(q) & {7{hit[q]}};
    end
    return index;
  endfunction

  // Stage 1 read port
  logic [9:0] port_tail;
  logic       port_pending;
  logic [2:0] port_state;
  logic [1:0] port_follow;

  always_comb begin
    port_tail    = '0;
    port_pending = 1'b0;
    port_state   = '0;
    port_follow  = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      port_tail    |= tail[q] & {10{s1_hit[q]}};
      port_pending |= pending[q] & s1_hit[q];
      port_state   |= seg_state[q] & {3{s1_hit[q]}};
      port_follow  |= seg_follow[q] & {2{s1_hit[q]}};
    end
  end

  // Load start and load result ports
  logic [9:0] start_link;
  logic [9:0] start_tag;
  logic       start_reuse;
  logic [9:0] result_tail;
  logic       result_pending;
  logic [4:0] result_last_count;

  always_comb begin
    start_link        = '0;
    start_tag         = '0;
    start_reuse       = 1'b0;
    result_tail       = '0;
    result_pending    = 1'b0;
    result_last_count = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      start_link        |= seg_link[q] & {10{load_next_hit[q]}};
      start_tag         |= seg_chunk[q].tag & {10{load_next_hit[q]}};
      start_reuse       |= seg_state[q] == SEG_REUSE && load_next_hit[q];
      result_tail       |= tail[q] & {10{load_hit[q]}};
      result_pending    |= pending[q] & load_hit[q];
      result_last_count |= seg_chunk[q].last_count & {5{load_hit[q]}};
    end
  end

  // Cancel port
  logic [9:0] cancel_tail;
  logic       cancel_pending;

  always_comb begin
    cancel_tail    = '0;
    cancel_pending = 1'b0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      cancel_tail    |= tail[q] & {10{cancel_hit[q]}};
      cancel_pending |= pending[q] & cancel_hit[q];
    end
  end

  // Pick port
  chunk_t     pick_read;
  logic [4:0] pick_read_slot;

  always_comb begin
    pick_read      = '0;
    pick_read_slot = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      pick_read      |= seg_chunk[q] & {$bits(chunk_t){choice_hit[q]}};
      pick_read_slot |= seg_slot[q] & {5{choice_hit[q]}};
    end
  end

  // ------------------------------------------------------------------------
  // Stage 2: checks, tags and entry
  // ------------------------------------------------------------------------
  logic                s2_valid;
  // The length is used in stage 1 only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [REQ_BITS-1:0] s2_request;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                s2_qc_fresh;
  logic                s2_qc_held;
  logic                s2_enabled;
  logic [5:0]          s2_peer;
  logic [15:0]         s2_cookie;
  logic [2:0]          s2_mtu;
  logic                s2_malformed;
  logic [1:0]          s2_status;
  logic [11:0]         s2_total;
  logic                s2_long;
  logic                s2_pending;
  logic [9:0]          s2_tail;
  logic [2:0]          s2_seg;
  logic [1:0]          s2_follow;
  logic                s2_direct;
  logic                s2_multi;
  logic                s2_post;
  logic                s2_block;
  logic [9:0]          s2_entry_tag;
  logic                s2_next_fresh;
  logic [9:0]          s2_next_tag;
  logic                s2_chunk_fresh;
  logic [9:0]          s2_chunk_tag;
  logic [1:0]          s2_take;
  logic [63:0]         s2_word;
  logic [63:0]         s2_first_word;
  logic [63:0]         s2_chunk_word;

  assign {s2_malformed, s2_mtu, s2_cookie} = s2_request[52:33];
  assign {s2_peer, s2_queue}              = s2_request[12:0];

  assign s2_enabled = s2_qc_fresh ? qc_data[0] : s2_qc_held;
  assign s2_status  = s2_malformed ? STATUS_MALFORMED : (!s2_enabled ? STATUS_DISABLED : STATUS_OK);

  assign s2_multi   = s2_status == STATUS_OK && s2_long;

  // A queue whose message ends with the grant in this cycle counts as idle,
  // so a post to it is loaded at once and not linked behind the end.
  logic s2_ends;
  logic s2_idle;

  assign s2_ends    = grant_end && pick_last_old && pick_queue_old == s2_queue
                   && s2_seg == SEG_SEND && s2_follow == LINK_NONE;
  assign s2_idle    = s2_seg == SEG_IDLE || s2_ends;
  assign s2_direct  = s2_status == STATUS_OK && s2_idle;

  // A zero-packet message is done at once unless the segmenter will still
  // read its entry on the way to its successor, in which case the load
  // engine marks it done when it steps over it. Either way the walk cannot
  // free the entry before the segmenter is past it.
  logic s2_follows_last;
  logic s2_zero_now;

  assign s2_follows_last = s2_seg == SEG_SEND && s2_follow == LINK_NONE;
  assign s2_zero_now     = s2_status != STATUS_OK && (s2_idle || s2_follows_last);

  // A post to a queue whose load result waits sees the queue in LOAD. It
  // links behind the result when that has nothing behind it, as a post
  // behind a sending last chunk does, but an error entry is then stepped
  // over by the load engine and not done at once.
  logic s2_behind_load;
  logic s2_links;

  assign s2_behind_load = load_shared && load_none && s2_queue == load_queue;
  assign s2_links       = (s2_follows_last && !s2_zero_now && !s2_ends) || s2_behind_load;

  // Tags: the entry (when the tail is pending), the new tail, the second chunk
  always_comb begin
    s2_take        = '0;
    s2_entry_tag   = s2_tail;
    s2_next_fresh  = 1'b0;
    s2_next_tag    = tag_next0;
    s2_chunk_fresh = 1'b0;
    s2_chunk_tag   = tag_next1;
    if (s2_pending) begin
      s2_entry_tag  = tag_next0;
      s2_next_fresh = tag_ready[1];
      s2_next_tag   = tag_next1;
      s2_take       = tag_ready[1] ? 2'b11 : {1'b0, tag_ready[0]};
    end else begin
      s2_next_fresh  = tag_ready[0];
      s2_chunk_fresh = s2_direct && s2_multi && tag_ready[1];
      s2_take        = {s2_chunk_fresh, tag_ready[0]};
    end
  end

  // Entry word of the first chunk
  always_comb begin
    s2_word                   = '0;
    s2_word[6:0]              = s2_queue;
    s2_word[12:7]             = s2_peer;
    s2_word[28:13]            = s2_cookie;
    s2_word[31:29]            = s2_mtu;
    s2_word[F_NEXT +: 10]     = s2_next_tag;
    s2_word[F_PENDING]        = !s2_next_fresh;
    s2_word[F_ERROR]          = s2_status != STATUS_OK;
    s2_word[F_CHUNK +: 7]     = (s2_status != STATUS_OK) ? 7'd1 : 7'd0;
    s2_word[F_LAST +: 7]      = (s2_status != STATUS_OK) ? 7'd0 : s2_total[11:5];
    s2_word[F_COUNT +: 5]     = (s2_status != STATUS_OK) ? {3'd0, s2_status} : s2_total[4:0];
  end

  // A multi-chunk message loaded at once links its second chunk here
  always_comb begin
    s2_first_word  = s2_word;
    s2_chunk_word  = s2_word;
    if (s2_direct && s2_multi) begin
      s2_first_word[F_COUNT +: 5] = 5'd31;
      if (s2_chunk_fresh) begin
        s2_first_word[F_NEXT +: 10] = s2_chunk_tag;
        s2_first_word[F_PENDING]    = 1'b0;
      end else begin
        s2_first_word[F_WAIT] = 1'b1;
      end
    end
    s2_chunk_word[F_CHUNK +: 7] = 7'd1;
  end

  // ------------------------------------------------------------------------
  // MT request channel
  // ------------------------------------------------------------------------
  logic        post_link_valid;
  logic [9:0]  post_link_tag;
  logic [16:0] post_link_data;
  logic        post_first_valid;
  logic        post_first_zero;
  logic [9:0]  post_first_tag;
  logic [63:0] post_first_word;
  logic        post_chunk_valid;
  logic [9:0]  post_chunk_tag;
  logic [63:0] post_chunk_word;
  logic        post_busy;
  logic        post_pending;
  logic        channel_free;
  logic        mt_zero;
  logic        hold_valid;

  // Load engine
  logic        load_skip;
  logic        load_fresh;
  logic        load_busy;
  logic        load_read;
  logic        load_read_issue;
  logic        load_wait;
  logic        load_rvalid;
  logic        load_reuse;
  logic [9:0]  load_tag;
  logic        load_first_valid;
  logic [9:0]  load_first_tag;
  logic [63:0] load_first_word;
  logic        load_chunk_valid;
  logic [9:0]  load_chunk_tag;
  logic [63:0] load_chunk_word;

  assign channel_free = !hold_valid;
  assign post_busy    = post_link_valid || post_first_valid || post_chunk_valid;

  // Posted requests wait for a running load of their queue and for a pick
  // result of their queue arriving in this cycle, so that one writer owns a
  // queue's link state.

  logic post_more;

  logic post_emit;
  logic load_op;
  logic load_turn;

  // Post and load operations take turns when both wait, so that neither a
  // steady stream of posts nor a run of loads stalls the other. A LINK goes
  // first, because a load of its queue can start in the cycle of the post
  // and read the tail word in the next.
  assign load_op   = load_read_issue || load_chunk_valid || load_first_valid;
  assign post_emit = channel_free && post_busy && (post_link_valid || !(load_op && load_turn));
  assign post_more = (post_link_valid && (post_first_valid || post_chunk_valid))
                   || (post_first_valid && post_chunk_valid)
                   || (post_busy && !post_emit);

  always_ff @(posedge gclk) begin
    if (rst) begin
      load_turn <= 1'b0;
    end else if (channel_free && load_op) begin
      load_turn <= post_emit;
    end
  end

  assign s2_block = (s2_pending && !tag_ready[0])
                  || post_more
                  || load_hold
                  || (load_busy && !load_shared && load_queue == s2_queue)
                  || (cancel_valid && cancel_queue == s2_queue);

  assign s2_post  = s2_valid && !s2_block;
  assign s2_ready = !s2_valid || s2_post;
  assign tag_take = s2_post ? s2_take : {1'b0, load_land && load_fresh && !load_skip};

  always_ff @(posedge gclk) begin
    if (rst) begin
      s2_valid    <= 1'b0;
      s2_qc_fresh <= 1'b0;
    end else begin
      if (s2_ready) begin
        s2_valid <= s1_advance;
      end
      s2_qc_fresh <= s1_advance;
    end
  end

  // Packets minus one, (LENGTH - 1) / MTU and 0 for an empty message, taken
  // in stage 1 so that stage 2 starts from the count
  logic [19:0] s1_length;
  logic [2:0]  s1_mtu;
  logic [19:0] s1_length_less;
  logic [11:0] s1_total;

  assign s1_length      = s1_request[32:13];
  assign s1_mtu         = s1_request[51:49];
  assign s1_length_less = s1_length - 20'd1;
  assign s1_total       = (s1_length == '0) ? '0 : 12'((s1_length_less >> 8) >> s1_mtu);

  always_ff @(posedge gclk) begin
    if (s1_advance) begin
      s2_request <= s1_request;
      s2_total   <= s1_total;
      s2_long    <= s1_total[11:5] != '0;
      s2_hit     <= s1_hit;
    end
    if (s2_qc_fresh) begin
      s2_qc_held <= qc_data[0];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      err_wr_malformed <= 1'b0;
      err_wr_disabled  <= 1'b0;
    end else begin
      err_wr_malformed <= s2_post && s2_status == STATUS_MALFORMED;
      err_wr_disabled  <= s2_post && s2_status == STATUS_DISABLED;
    end
  end

  // Post operations: link of a pending tail, first entry, second chunk
  logic post_link_next;
  logic post_first_next;
  logic post_chunk_next;

  always_comb begin
    post_link_next  = post_link_valid;
    post_first_next = post_first_valid;
    post_chunk_next = post_chunk_valid;
    if (rst) begin
      post_link_next  = 1'b0;
      post_first_next = 1'b0;
      post_chunk_next = 1'b0;
    end else if (s2_post) begin
      post_link_next  = s2_pending;
      post_first_next = 1'b1;
      post_chunk_next = s2_chunk_fresh;
    end else if (post_emit) begin
      if (post_link_valid) begin
        post_link_next = 1'b0;
      end else if (post_first_valid) begin
        post_first_next = 1'b0;
      end else begin
        post_chunk_next = 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    post_link_valid  <= post_link_next;
    post_first_valid <= post_first_next;
    post_chunk_valid <= post_chunk_next;
    post_pending     <= post_link_next || post_first_next || post_chunk_next;
  end

  always_ff @(posedge gclk) begin
    if (s2_post) begin
      post_link_tag   <= s2_tail;
      post_link_data  <= {s2_queue, s2_entry_tag};
      post_first_tag  <= s2_entry_tag;
      post_first_zero <= s2_zero_now;
      post_first_word <= s2_first_word;
      post_chunk_tag  <= s2_chunk_tag;
      post_chunk_word <= s2_chunk_word;
    end
  end

  // One operation a cycle into the MT channel
  logic        emit_load_read;
  logic        emit_load_first;
  logic        emit_load_chunk;

  assign emit_load_read  = !post_emit && load_read_issue;
  assign emit_load_chunk = !post_emit && !load_read_issue && load_chunk_valid;
  assign emit_load_first = !post_emit && !load_read_issue && !load_chunk_valid && load_first_valid;

  // The channel register has a one-entry hold behind it, so that operations
  // are issued against a registered flag and mt_ready only moves the two
  // registers. mt_ready comes through the MT arbiter late in the cycle.
  logic        issue_valid;
  logic [1:0]  issue_op;
  logic [9:0]  issue_tag;
  logic [63:0] issue_wdata;
  logic        issue_zero;
  logic        channel_move;
  logic [1:0]  hold_op;
  logic [9:0]  hold_tag;
  logic [63:0] hold_wdata;
  logic        hold_zero;

  assign issue_valid  = channel_free && (post_busy || load_op);
  assign channel_move = !mt_valid || mt_ready;

  always_comb begin
    issue_zero  = 1'b0;
    issue_wdata = {47'd0, post_link_data};
    if (post_emit && post_link_valid) begin
      issue_op  = OP_LINK;
      issue_tag = post_link_tag;
    end else if (post_emit && post_first_valid) begin
      issue_op    = OP_WRITE;
      issue_tag   = post_first_tag;
      issue_wdata = post_first_word;
      issue_zero  = post_first_zero;
    end else if (post_emit) begin
      issue_op    = OP_WRITE;
      issue_tag   = post_chunk_tag;
      issue_wdata = post_chunk_word;
    end else if (load_read_issue) begin
      issue_op  = OP_READ;
      issue_tag = load_tag;
    end else if (load_chunk_valid) begin
      issue_op    = OP_WRITE;
      issue_tag   = load_chunk_tag;
      issue_wdata = load_chunk_word;
    end else begin
      issue_op    = OP_WRITE;
      issue_tag   = load_first_tag;
      issue_wdata = load_first_word;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      mt_valid   <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      if (channel_move) begin
        mt_valid <= hold_valid || issue_valid;
      end
      hold_valid <= channel_move ? 1'b0 : hold_valid || issue_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (channel_move && hold_valid) begin
      mt_op    <= hold_op;
      mt_tag   <= hold_tag;
      mt_wdata <= hold_wdata;
      mt_zero  <= hold_zero;
    end else if (channel_move) begin
      mt_op    <= issue_op;
      mt_tag   <= issue_tag;
      mt_wdata <= issue_wdata;
      mt_zero  <= issue_valid && issue_zero;
    end
    if (!channel_move && !hold_valid) begin
      hold_op    <= issue_op;
      hold_tag   <= issue_tag;
      hold_wdata <= issue_wdata;
      hold_zero  <= issue_zero;
    end
  end

  // The done event of a zero-packet chunk follows its entry write, or the
  // load that stepped over it.
  // An entry write granted in cycle g lands at the end of g + 1, and a
  // speculative walk read issued in g returns the old word in g + 1. The
  // event is therefore sent in g + 2, so that the walk never keeps that
  // read.
  logic       skip_done;
  logic [9:0] skip_tag;
  logic       zero_write;
  logic       zero_written;
  logic [9:0] zero_written_tag;

  assign zero_write = mt_valid && mt_ready && mt_zero;

  always_ff @(posedge gclk) begin
    if (rst) begin
      zero_written    <= 1'b0;
      zero_done_valid <= 1'b0;
      skip_done       <= 1'b0;
    end else begin
      zero_written    <= zero_write;
      zero_done_valid <= zero_written || skip_done;
      skip_done       <= (load_land && load_skip) || (skip_done && zero_written);
    end
  end

  always_ff @(posedge gclk) begin
    zero_written_tag <= mt_tag;
    zero_done_tag    <= zero_written ? zero_written_tag : skip_tag;
    if (load_process) begin
      skip_tag <= load_tag;
    end
  end

  // ------------------------------------------------------------------------
  // Stage buffer: posted words not yet loaded
  // ------------------------------------------------------------------------
  // A post to a queue that is not idle keeps a copy of its entry word here,
  // and a load of that tag takes the copy instead of an MT read. The copy
  // follows the intake's own LINK of the word. Every other change of an MT
  // word needs its chunk loaded first, and a tag taken from the allocator
  // drops any copy of it.
  localparam int STAGE_ENTRIES = 4;

  logic [STAGE_ENTRIES-1:0] stage_valid;
  logic [9:0]               stage_tag  [STAGE_ENTRIES];
  logic [56:0]              stage_word [STAGE_ENTRIES];
  logic [STAGE_ENTRIES-1:0] stage_match;
  logic [STAGE_ENTRIES-1:0] stage_free;
  logic [STAGE_ENTRIES-1:0] stage_fill;
  logic                     stage_hit;
  logic                     stage_rvalid;
  logic                     load_staged;
  logic [56:0]              staged_word;
  logic [56:0]              stage_hit_word;

  always_comb begin
    stage_hit_word = '0;
    for (int e = 0; e < STAGE_ENTRIES; e++) begin
      stage_match[e] = stage_valid[e] && stage_tag[e] == load_tag;
      stage_hit_word |= stage_word[e] & {57{stage_match[e]}};
    end
  end

  assign stage_hit       = load_read && !load_reuse && |stage_match;
  assign load_read_issue = load_read && !stage_hit;
  assign load_rvalid     = mt_rvalid || stage_rvalid;

  // Lowest free entry
  always_comb begin
    for (int e = 0; e < STAGE_ENTRIES; e++) begin
      stage_free[e] = !stage_valid[e];
      for (int lower = 0; lower < e; lower++) begin
        stage_free[e] = stage_free[e] && stage_valid[lower];
      end
    end
  end

  assign stage_fill = stage_free & {STAGE_ENTRIES{s2_post && !s2_idle}};

  always_ff @(posedge gclk) begin
    if (rst) begin
      stage_valid  <= '0;
      stage_rvalid <= 1'b0;
    end else begin
      stage_rvalid <= stage_hit;
      for (int e = 0; e < STAGE_ENTRIES; e++) begin
        if ((stage_hit && stage_match[e])
            || (tag_take[0] && stage_tag[e] == tag_next0)
            || (tag_take[1] && stage_tag[e] == tag_next1)
            || (s2_post && stage_tag[e] == s2_entry_tag)) begin
          stage_valid[e] <= 1'b0;
        end
        if (stage_fill[e]) begin
          stage_valid[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int e = 0; e < STAGE_ENTRIES; e++) begin
      if (stage_fill[e]) begin
        stage_tag[e]  <= s2_entry_tag;
        stage_word[e] <= s2_first_word[63:7];
      end else if (s2_post && s2_pending && stage_tag[e] == s2_tail) begin
        stage_word[e][F_NEXT - 7 +: 10] <= s2_entry_tag;
        stage_word[e][F_PENDING - 7]    <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (stage_hit) begin
      staged_word <= stage_hit_word;
    end
  end

  // ------------------------------------------------------------------------
  // Load engine: next chunk or next message from MT
  // ------------------------------------------------------------------------
  logic [NUM_QUEUES-1:0] load_request;
  logic [NUM_QUEUES-1:0] seg_state_send;
  logic [2*NUM_QUEUES-1:0] load_twice;
  logic [2*NUM_QUEUES-1:0] load_below;
  logic [2*NUM_QUEUES-1:0] load_first;
  logic [NUM_QUEUES-1:0] load_select;
  logic [NUM_QUEUES-1:0] load_mask;
  logic                  load_start;
  logic                  load_take;
  logic [NUM_QUEUES-1:0] load_open;
  logic [NUM_QUEUES-1:0] load_claim;
  logic                  load_busy_next;
  logic [9:0]            load_tail;
  logic                  load_pending;
  logic [4:0]            load_queue_last_count;
  logic [63:0]           load_word;
  logic [63:0]           load_base;
  logic [6:0]            load_chunk;
  logic                  load_last;
  logic [4:0]            load_last_count;
  logic [9:0]            load_tail_now;
  logic                  load_pending_now;

  // The next load is chosen ahead by round robin and held as a one-hot
  // select, so that a load starts from registers. A queue stays in LOAD or
  // REUSE until its own load result, so the held choice stays valid. The
  // held choice is left out of the round robin whenever it is valid, which
  // gives the same result as leaving it out on load_start because the round
  // robin is only taken while none is held or one starts.
  assign load_take          = !load_next_valid || load_start;
  assign load_open          = load_request & ~load_claim;
  assign load_twice         = {load_open, load_open & load_mask};
  assign load_below         = below_twice(load_twice);
  assign load_first         = load_twice & ~load_below;
  assign load_select        = load_first[NUM_QUEUES +: NUM_QUEUES] | load_first[0 +: NUM_QUEUES];

  assign load_start = !load_busy && !skip_done && load_next_valid;

  // A reused tag is reloaded from its own word, which still holds the
  // message fields and the chunk number of the chunk before. Only the
  // packet count of the last chunk has been used up by the countdown, and
  // it comes from the queue state.
  assign load_word = load_staged ? {staged_word, load_queue} : mt_rdata;

  always_comb begin
    load_base = load_word;
    load_last_count = load_word[F_COUNT +: 5];
    if (load_reuse) begin
      load_base[F_CHUNK +: 7] = load_word[F_CHUNK +: 7] + 7'd1;
      load_last_count         = load_queue_last_count;
    end
  end

  assign load_chunk = load_base[F_CHUNK +: 7];
  assign load_last  = load_chunk == load_base[F_LAST +: 7];
  assign load_skip  = !load_reuse && load_word[F_ERROR];
  assign load_fresh = !load_last && tag_ready[0];

  always_comb begin
    if (load_skip || load_last) begin
      if (load_word[F_PENDING] || (load_word[F_NEXT +: 10] == load_tail && !load_pending)) begin
        load_follow = LINK_NONE;
      end else begin
        load_follow = LINK_VALID;
      end
    end else begin
      load_follow = load_fresh ? LINK_CHUNK : LINK_WAIT;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      load_next_valid  <= 1'b0;
      load_read        <= 1'b0;
      load_wait        <= 1'b0;
      load_process     <= 1'b0;
      load_first_valid <= 1'b0;
      load_chunk_valid <= 1'b0;
      load_mask        <= '0;
      load_staged      <= 1'b0;
    end else begin
      if (load_take) begin
        load_next_valid <= |load_open;
        if (|load_open) begin
          load_mask <= load_below[NUM_QUEUES] ? load_below[0 +: NUM_QUEUES] : load_below[NUM_QUEUES +: NUM_QUEUES];
        end
      end
      if (load_start) begin
        load_read <= 1'b1;
      end
      if (emit_load_read && channel_free) begin
        load_read <= 1'b0;
        load_wait <= 1'b1;
      end
      if (load_start) begin
        load_staged <= 1'b0;
      end
      if (stage_hit) begin
        load_read   <= 1'b0;
        load_wait   <= 1'b1;
        load_staged <= 1'b1;
      end
      if (load_wait && load_rvalid) begin
        load_wait    <= 1'b0;
        load_process <= 1'b1;
      end
      if (load_end) begin
        load_process     <= 1'b0;
        load_chunk_valid <= !load_skip && !load_last && load_fresh;
        load_first_valid <= !load_skip && (!load_last || load_reuse);
      end
      if (emit_load_chunk && channel_free) begin
        load_chunk_valid <= 1'b0;
      end
      if (emit_load_first && channel_free) begin
        load_first_valid <= 1'b0;
      end
    end
  end

  always_comb begin
    load_busy_next = load_busy;
    if (load_start) begin
      load_busy_next = 1'b1;
    end
    if (load_end) begin
      load_busy_next = !load_skip && (!load_last || load_reuse);
    end
    if (emit_load_first && channel_free) begin
      load_busy_next = 1'b0;
    end
    if (rst) begin
      load_busy_next = 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    load_busy <= load_busy_next;
  end

  // Load result
  // A plain result (last chunk, neither reused nor an error) takes no tag
  // and no tail, so the load engine holds it until stage 2 leaves the main
  // port free. It holds stage 2 itself only while another load waits or
  // after LOAD_PATIENCE cycles. Posts to its queue pass it unless its own
  // entry is unlinked, because a LINK would change the word that it holds.
  localparam logic [3:0] LOAD_PATIENCE = 4'd15;

  logic       load_plain;
  logic       load_single;
  logic       load_offered;
  logic       load_entry;
  logic [3:0] load_age;

  assign load_plain   = !load_skip && load_last && !load_reuse;
  assign load_offered = load_single && load_none;
  assign load_entry   = !load_process && load_wait && load_rvalid;
  assign seg_free     = !s2_valid || !(s2_seg == SEG_IDLE || (s2_seg == SEG_SEND && s2_follow == LINK_NONE)
                                       || (s2_queue == load_queue && load_none));
  assign load_land    = load_process && !offer_busy && (load_hold || seg_free);
  assign load_end     = load_land || (grant && offer_old);

  always_ff @(posedge gclk) begin
    if (load_entry) begin
      load_single <= load_plain && load_word[F_COUNT +: 5] == '0;
      load_age    <= '0;
    end else if (load_age != LOAD_PATIENCE) begin
      load_age <= load_age + 4'd1;
    end
  end

  always_ff @(posedge gclk) begin
    load_shared <= !rst && (load_entry ? load_plain && !load_word[F_PENDING] : load_shared && !load_end);
  end

  // Follow NONE of the waiting result, registered from the tail that this
  // cycle leaves, so that no per-queue port waits for the word compare
  always_ff @(posedge gclk) begin
    load_none <= (load_skip || load_last)
              && (load_word[F_PENDING]
                  || (load_word[F_NEXT +: 10] == load_tail_now
                      && !(load_pending_now && !(cancel_clear && cancel_queue == load_queue))));
  end

  always_ff @(posedge gclk) begin
    load_hold <= !rst && ((load_entry && !load_plain)
                          || (load_process && !load_end
                              && !(offer_take || offer_choice || (pick_valid && offer_pick))
                              && (load_hold || load_age == LOAD_PATIENCE || load_next_valid)));
  end

  // Queues held by the load engine, the running load while busy and the
  // held choice while valid. They are kept in a flop per queue beside
  // load_hit and load_next_hit, so that the round robin starts from
  // registers that drive one queue each instead of from the two valid
  // flops, which fan out to every queue.
  always_ff @(posedge gclk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      load_claim[q] <= (load_busy_next && (load_start ? load_next_hit[q] : load_hit[q]))
                    || (!rst && (load_take ? load_select[q] : load_next_hit[q]));
    end
  end

  always_ff @(posedge gclk) begin
    if (load_take) begin
      load_next_hit <= load_select;
    end
    if (load_start) begin
      load_hit   <= load_next_hit;
      load_queue <= encode(load_next_hit);
      load_reuse <= start_reuse;
      load_tag   <= start_reuse ? start_tag : start_link;
    end
    if (load_wait || load_process) begin
      load_tail    <= load_tail_now;
      load_pending <= load_pending_now && !(cancel_clear && cancel_queue == load_queue);
    end
    if (load_wait) begin
      load_queue_last_count <= result_last_count;
    end
    if (load_land) begin
      load_first_tag                 <= load_tag;
      load_first_word                <= load_base;
      load_first_word[F_COUNT +: 5]  <= load_last ? load_last_count : 5'd31;
      load_first_word[F_WAIT]        <= !load_last && !load_fresh;
      load_chunk_tag                 <= tag_next0;
      load_chunk_word                <= load_base;
      load_chunk_word[F_CHUNK +: 7]  <= load_chunk + 7'd1;
      load_chunk_word[F_COUNT +: 5]  <= load_last_count;
      if (load_fresh) begin
        load_first_word[F_NEXT +: 10] <= tag_next0;
        load_first_word[F_PENDING]    <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Queue pick
  // ------------------------------------------------------------------------
  logic [NUM_PEERS-1:0]  peer_idle;
  logic [NUM_PEERS-1:0]  peer_busy;
  logic [NUM_PEERS-1:0]  pick_peer_old_hot;
  logic [NUM_PEERS-1:0]  choice_peer_hot;
  logic [NUM_QUEUES-1:0] peer_match;
  logic                  peer_kill;
  logic [NUM_QUEUES-1:0] peer_now;
  logic [NUM_QUEUES-1:0] peer_ready;
  logic [NUM_QUEUES-1:0] eligible;
  logic [NUM_QUEUES-1:0] eligible_upper;
  logic [2*NUM_QUEUES-1:0] eligible_twice;
  logic [2*NUM_QUEUES-1:0] eligible_below;
  logic [2*NUM_QUEUES-1:0] eligible_first;
  logic [NUM_QUEUES-1:0] pick_mask;
  logic [NUM_QUEUES-1:0] choice_select;
  logic                  choice_any;
  logic                  round_valid;
  logic                  direct_valid;
  logic [NUM_QUEUES-1:0] direct_select;
  logic [NUM_QUEUES-1:0] choice_hit_copy;
  logic                  direct_offer;
  logic                  choice_idle;
  logic                  choice_busy;
  logic                  chunk_end_old;
  logic [5:0]            pick_peer_old;
  logic [4:0]            pick_slot_old;
  logic                  pick_chunk_last_old;
  logic [4:0]            select_last_slot;

  // Arbitration, first cycle
  // The pick takes two cycles, a round robin into a one-hot choice and then
  // the field read of the choice. The peer test of the first cycle is
  // registered per queue one cycle early, so it can pass a peer that the
  // second cycle refuses.

  // Peer decodes of the last two picks
  // pick_peer_hot and pick_peer_old_hot are the decodes of pick_peer and of
  // pick_peer_old with pick_valid_old, loaded beside those registers, so
  // that the peer tests start from flops. With the decodes taken from
  // pick_peer, synthesis folded pick_valid into them, ahead of the fanout
  // of every peer to all queues.
  always_ff @(posedge gclk) begin
    for (int p = 0; p < NUM_PEERS; p++) begin
      pick_peer_hot[p]     <= choice_peer_hot[p];
      pick_peer_old_hot[p] <= !rst && pick_valid && pick_peer_hot[p];
    end
  end

  // Peer test with and without this cycle's pick
  always_comb begin
    for (int p = 0; p < NUM_PEERS; p++) begin
      logic [1:0] room;
      room         = peer_room[2*p +: 2];
      peer_idle[p] = |room & ~(pick_peer_old_hot[p] && !room[1]);
      peer_busy[p] = |room & ~((pick_peer_hot[p] || pick_peer_old_hot[p]) && !room[1])
                   & ~(pick_peer_hot[p] && pick_peer_old_hot[p] && !room[0]);
    end
  end

  // Peer lookup per queue, by group of eight peers and then by peer
  // The lookup reads the test without this cycle's pick. pick_valid enters
  // after it, through peer_kill on the queues of pick_peer, because the
  // two tests differ only at that peer.
  assign peer_kill = pick_valid && !(|(pick_peer_hot & peer_busy));

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      logic [7:0] group;
      group = '0;
      for (int g = 0; g < 8; g++) begin
        group |= peer_idle[8*g +: 8] & {8{seg_chunk[q].peer[5:3] == 3'(g)}};
      end
      peer_match[q] = seg_chunk[q].peer == pick_peer;
      peer_now[q]   = group[seg_chunk[q].peer[2:0]] && !(peer_match[q] && peer_kill);
    end
  end

  always_ff @(posedge gclk) begin
    peer_ready <= peer_now;
  end

  // A queue whose pick result for its chunk's last packet arrives in this
  // cycle is left out. Its choice would have to be dropped after a grant,
  // and taking it would cost the direct choice of a message posted now.
  assign eligible = seg_state_send
                  & peer_ready
                  & ~choice_hit_copy
                  & ~pick_hit
                  & ~(pick_hit_old & {NUM_QUEUES{chunk_end_old}});

  // Round robin as one find-first over the masked and the full request side
  // by side, so that no wide multiplexer follows it. The same prefix ORs
  // give the next mask.
  assign eligible_upper = eligible & pick_mask;
  assign eligible_twice = {eligible, eligible_upper};
  assign eligible_below = below_twice(eligible_twice);
  assign eligible_first = eligible_twice & ~eligible_below;
  assign choice_select  = eligible_first[NUM_QUEUES +: NUM_QUEUES] | eligible_first[0 +: NUM_QUEUES];
  assign choice_any     = cfg_enable && |eligible;
  assign choice_valid   = round_valid || direct_valid || offer_choice;

  // A message posted to an idle queue becomes the choice at once when no
  // other queue is eligible. This keeps the uncontended schedule at the
  // length of a one-cycle pick.
  assign direct_offer = cfg_enable && s2_post && s2_direct;

  // Offer of a waiting load result
  // A plain one-packet result with nothing linked behind it goes to the
  // choice ahead of the round robin, which keeps its mask for the next
  // cycle. It is not offered while another load waits or when it can land
  // now, and one offer at a time is on its way to a pick result.
  logic [5:0] load_peer;
  logic       offer_peer;

  assign load_peer    = load_base[12:7];
  assign offer_busy   = offer_choice || (pick_valid && offer_pick) || offer_old;
  assign offer_take   = cfg_enable && load_process && load_offered && !load_next_valid && offer_peer
                      && !offer_busy && !load_hold && !seg_free;

  always_ff @(posedge gclk) begin
    offer_peer <= peer_idle[load_peer] && !(load_peer == pick_peer && peer_kill);
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      offer_pick <= 1'b0;
      offer_old  <= 1'b0;
    end else begin
      offer_pick <= offer_choice;
      offer_old  <= pick_valid && offer_pick;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      round_valid    <= 1'b0;
      direct_valid   <= 1'b0;
      offer_choice   <= 1'b0;
      pick_mask      <= '0;
    end else begin
      round_valid    <= choice_any && !offer_take;
      direct_valid   <= direct_offer && !choice_any && !offer_take;
      offer_choice   <= offer_take;
      if (choice_any && !offer_take) begin
        pick_mask <= eligible_below[NUM_QUEUES] ? eligible_below[0 +: NUM_QUEUES]
                                                : eligible_below[NUM_QUEUES +: NUM_QUEUES];
      end
    end
  end

  // The choice registers are 0 without a choice, except for the round
  // robin's choice while cfg_enable is 0, so they exclude their queues
  // unmasked. A dropped choice therefore keeps its queue out for one more
  // cycle. The round robin's and the direct choice are used only together,
  // so one register holds both.
  assign direct_select = s2_hit & {NUM_QUEUES{direct_offer && !choice_any}};

  (* keep *) always_ff @(posedge gclk) begin
    choice_hit <= offer_take ? load_hit : choice_select | direct_select;
  end

  // The round robin excludes the choice through a copy of choice_hit,
  // because the original also drives the field read and arrives late at
  // every queue. keep on both stops synthesis from merging them. The copy
  // leaves out an offered load result, whose queue is not eligible, and
  // keeps the round robin's choice that the offer displaced out for a cycle.
  (* keep *) always_ff @(posedge gclk) begin
    choice_hit_copy <= choice_select | direct_select;
  end

  // Field read, second cycle
  // The peer is tested again against the room of this cycle and the two
  // picks that it does not yet include. A choice that fails is dropped and
  // its queue stays eligible. The test reads the chosen peer's two results
  // through the peer field of the choice, and pick_valid selects one of
  // them last. choice_hit is one-hot whenever choice_valid is 1. An offered
  // load result is read from the load engine, which holds it until the load
  // ends.
  chunk_t     pick_row;
  chunk_t     offer_row;
  logic [4:0] pick_row_slot;

  always_comb begin
    offer_row            = '0;
    offer_row.tag        = load_tag;
    offer_row.chunk      = load_chunk;
    offer_row.last_count = load_last_count;
    offer_row.last_chunk = 1'b1;
    offer_row.peer       = load_peer;
    offer_row.cookie     = load_base[28:13];
    offer_row.mtu        = load_base[31:29];
  end

  assign pick_row      = offer_choice ? offer_row : pick_read;
  assign pick_row_slot = offer_choice ? 5'd0 : pick_read_slot;

  always_comb begin
    for (int p = 0; p < NUM_PEERS; p++) begin
      choice_peer_hot[p] = pick_row.peer == 6'(p);
    end
  end

  assign choice_idle = |(choice_peer_hot & peer_idle);
  assign choice_busy = |(choice_peer_hot & peer_busy);

  assign select_last_slot = pick_row.last_chunk ? pick_row.last_count : 5'd31;

  always_ff @(posedge gclk) begin
    if (rst) begin
      pick_valid     <= 1'b0;
      pick_valid_old <= 1'b0;
      chunk_end_old  <= 1'b0;
    end else begin
      pick_valid     <= cfg_enable && choice_valid && (pick_valid ? choice_busy : choice_idle);
      pick_valid_old <= pick_valid;
      chunk_end_old  <= pick_valid && pick_chunk_last;
    end
  end

  always_ff @(posedge gclk) begin
    pick_queue          <= encode(choice_hit);
    pick_hit            <= choice_hit;
    pick_peer           <= pick_row.peer;
    pick_tag            <= pick_row.tag;
    pick_slot           <= pick_row_slot;
    pick_index          <= {pick_row.chunk, pick_row_slot};
    pick_chunk_last     <= pick_row_slot == select_last_slot;
    pick_last           <= pick_row.last_chunk && pick_row_slot == select_last_slot;
    pick_cookie         <= pick_row.cookie;
    pick_mtu            <= pick_row.mtu;
    pick_queue_old      <= pick_queue;
    pick_hit_old        <= pick_hit;
    pick_peer_old       <= pick_peer;
    pick_slot_old       <= pick_slot;
    pick_chunk_last_old <= pick_chunk_last;
    pick_last_old       <= pick_last;
  end

  // ------------------------------------------------------------------------
  // Per-queue state update
  // ------------------------------------------------------------------------
  assign grant     = pick_result_valid && pick_result_grant;
  assign grant_end = grant && pick_chunk_last_old;


  // Main port data
  logic       main_state_write;
  logic [2:0] main_state;
  logic       main_chunk_write;
  chunk_t     main_chunk;
  logic       main_link_write;
  logic [9:0] main_link;
  logic [1:0] main_follow;
  logic       main_tail_write;
  logic [9:0] main_tail;
  logic       main_pending;

  // Segment fields
  always_comb begin
    main_chunk = '0;
    if (load_land) begin
      main_state_write      = 1'b1;
      main_state            = load_skip ? ((load_follow == LINK_VALID) ? SEG_LOAD : SEG_IDLE) : SEG_SEND;
      main_chunk_write      = !load_skip;
      main_chunk.tag        = load_tag;
      main_chunk.chunk      = load_chunk;
      main_chunk.last_count = load_last_count;
      main_chunk.last_chunk = load_last;
      main_chunk.peer       = load_base[12:7];
      main_chunk.cookie     = load_base[28:13];
      main_chunk.mtu        = load_base[31:29];
      main_link_write       = 1'b1;
      main_link             = (load_fresh && !load_skip) ? tag_next0 : load_word[F_NEXT +: 10];
      main_follow           = load_follow;
    end else begin
      main_state_write      = s2_post && s2_direct;
      main_state            = SEG_SEND;
      main_chunk_write      = s2_post && s2_direct;
      main_chunk.tag        = s2_entry_tag;
      main_chunk.chunk      = '0;
      main_chunk.last_count = s2_total[4:0];
      main_chunk.last_chunk = s2_total[11:5] == '0;
      main_chunk.peer       = s2_peer;
      main_chunk.cookie     = s2_cookie;
      main_chunk.mtu        = s2_mtu;
      main_link_write       = s2_post && (s2_direct || s2_follows_last || s2_behind_load);
      if (s2_direct && s2_multi) begin
        main_link   = s2_chunk_tag;
        main_follow = s2_chunk_fresh ? LINK_CHUNK : LINK_WAIT;
      end else if (s2_direct || s2_zero_now) begin
        main_link   = s2_next_tag;
        main_follow = LINK_NONE;
      end else begin
        main_link   = s2_entry_tag;
        main_follow = LINK_VALID;
      end
    end
  end

  // Tail fields
  always_comb begin
    if (load_hold) begin
      main_tail_write = load_land && load_fresh && !load_skip && load_pending && load_tail == load_tag;
      main_tail       = tag_next0;
      main_pending    = 1'b1;
    end else begin
      main_tail_write = s2_post;
      main_tail       = s2_next_fresh ? s2_next_tag : s2_entry_tag;
      main_pending    = !s2_next_fresh;
    end
  end

  // The load engine's copy of its queue's tail takes this cycle's write
  logic load_tail_write;

  assign load_tail_write  = main_tail_write && (load_hold || s2_queue == load_queue);
  assign load_tail_now    = load_tail_write ? main_tail : result_tail;
  assign load_pending_now = load_tail_write ? main_pending : result_pending;

  assign cancel_clear = cancel_valid && cancel_pending && cancel_tail == cancel_tag;

  // The reset value of each tail is its queue number. It goes through two
  // shared copies of the write data, one forced to 0 and one to 1 during
  // rst, so that no tail flop needs a gate of its own for the reset.
  logic [9:0] tail_clear;
  logic [9:0] tail_set;

  assign tail_clear = rst ? 10'h000 : main_tail;
  assign tail_set   = rst ? 10'h3ff : main_tail;

  always_ff @(posedge gclk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (rst || (main_tail_write && tail_hit[q])) begin
        tail[q] <= (tail_set & 10'(q)) | (tail_clear & ~10'(q));
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        pending[q] <= 1'b0;
      end
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (main_tail_write && tail_hit[q]) begin
          pending[q] <= main_pending;
        end
        if (cancel_clear && cancel_hit[q]) begin
          pending[q] <= 1'b0;
        end
      end
    end
  end

  // Segment states and their summary for the root gate
  logic [NUM_QUEUES-1:0] queue_busy;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      queue_busy[q] = seg_state[q] != SEG_IDLE;
    end
  end

  // Follow at a chunk end
  // The grant of an offered load result reads the result's follow, because
  // its queue still holds the follow of the message before. A post that
  // links behind it in the same cycle makes it VALID, as if the link had
  // been written first.
  logic       grant_link;
  logic [1:0] grant_follow [NUM_QUEUES];

  assign grant_link = s2_post && s2_links && s2_queue == pick_queue_old;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      grant_follow[q] = (grant_link || (offer_old && !load_none)) ? LINK_VALID
                                                                  : (offer_old ? LINK_NONE : seg_follow[q]);
    end
  end

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      seg_state_next[q] = seg_state[q];
      if (rst) begin
        seg_state_next[q] = SEG_IDLE;
      end else if (main_state_write && main_hit[q]) begin
        seg_state_next[q] = main_state;
      end else if (grant_end && grant_hit[q]) begin
        seg_state_next[q] = end_state(pick_last_old, grant_follow[q]);
      end else if (reuse_valid && reuse_hit[q]) begin
        seg_state_next[q] = SEG_REUSE;
      end
    end
  end

  // A queue leaves IDLE only through the main port, in a cycle with stage 2
  // or a load result, so queue_any_busy is taken from this cycle's states
  // and those two. It can stay 1 for a cycle after the last queue idles.
  // The requests of both round robins are bits of the state flops, so that
  // no state decoder is in front of them.
  always_ff @(posedge gclk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      seg_state[q] <= seg_state_next[q];
    end
    queue_any_busy <= !rst && (|queue_busy || s2_valid || load_process);
  end

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      seg_state_send[q] = seg_state[q][0];
      load_request[q]   = seg_state[q][1];
    end
  end

  // The peer lookup reads the stored chunk in the cycle of a load, so the
  // chunks are cleared, through the shared write word, to keep that first
  // lookup known after power-up. The clear is a local copy of rst, one
  // cycle late, so the reset tree stays off the 128 write enables. No chunk
  // is written in the cycle after reset, because init holds wr_ready at 0.
  logic   chunk_clear;
  chunk_t chunk_word;

  always_ff @(posedge gclk) begin
    chunk_clear <= rst;
  end

  assign chunk_word = chunk_clear ? '0 : main_chunk;

  always_ff @(posedge gclk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (chunk_clear || (main_chunk_write && main_hit[q])) begin
        seg_chunk[q] <= chunk_word;
      end
      if (main_link_write && main_hit[q]) begin
        seg_link[q]   <= main_link;
        seg_follow[q] <= main_follow;
      end
      if (main_chunk_write && main_hit[q]) begin
        seg_slot[q] <= '0;
      end else if (grant && grant_hit[q]) begin
        seg_slot[q] <= pick_slot_old + 5'd1;
      end
    end
  end

  // Queue state of stage 2
  // Stage 2 works from its own copy of its queue's tail, pending, state and
  // follow, read in stage 1 and kept current with every write to that queue,
  // so that a post does not read and write the per-queue state in one cycle.
  // The copy is formed for the request staying in stage 2 and for the one
  // arriving from stage 1, each against its own queue, and s1_advance,
  // which comes late through the hold of stage 2, selects one at the end.
  typedef struct packed {
    logic [9:0] tail;
    logic       pending;
    logic [2:0] state;
    logic [1:0] follow;
  } queue_copy_t;

  logic [6:0]  main_queue;
  logic [6:0]  tail_queue;
  logic [6:0]  side_queue [2];
  queue_copy_t side_read  [2];
  queue_copy_t side_copy  [2];
  logic [9:0]  copy_tail;
  logic        copy_pending;
  logic [2:0]  copy_state;
  logic [1:0]  copy_follow;

  assign main_queue    = load_land ? load_queue : s2_queue;
  assign tail_queue    = load_hold ? load_queue : s2_queue;
  assign side_queue[0] = s2_queue;
  assign side_queue[1] = s1_request[6:0];
  assign side_read[0]  = {s2_tail, s2_pending, s2_seg, s2_follow};
  assign side_read[1]  = {port_tail, port_pending, port_state, port_follow};

  // Icarus cannot assign a member of an unpacked array's element, so each
  // side's copy is formed in a local struct and written whole.
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      queue_copy_t copy;
      copy = side_read[side];
      if (main_tail_write && tail_queue == side_queue[side]) begin
        copy.tail    = main_tail;
        copy.pending = main_pending;
      end
      if (cancel_clear && cancel_queue == side_queue[side]) begin
        copy.pending = 1'b0;
      end
      if (main_state_write && main_queue == side_queue[side]) begin
        copy.state = main_state;
      end else if (grant_end && pick_queue_old == side_queue[side]) begin
        copy.state = end_state(pick_last_old, (grant_link || (offer_old && !load_none)) ? LINK_VALID
                                                                                        : (offer_old ? LINK_NONE : copy.follow));
      end else if (reuse_valid && reuse_queue == side_queue[side]) begin
        copy.state = SEG_REUSE;
      end
      if (main_link_write && main_queue == side_queue[side]) begin
        copy.follow = main_follow;
      end
      side_copy[side] = copy;
    end
  end

  assign {copy_tail, copy_pending, copy_state, copy_follow} = s1_advance ? side_copy[1] : side_copy[0];

  always_ff @(posedge gclk) begin
    s2_tail    <= copy_tail;
    s2_pending <= copy_pending;
    s2_seg     <= copy_state;
    s2_follow  <= copy_follow;
  end

  // ------------------------------------------------------------------------
  // Cancelled pending links release the parked queue
  // ------------------------------------------------------------------------
  always_ff @(posedge gclk) begin
    if (rst) begin
      unpark_valid <= 1'b0;
    end else begin
      unpark_valid <= cancel_clear;
    end
  end

  always_ff @(posedge gclk) begin
    unpark_queue <= cancel_queue;
  end

  // ------------------------------------------------------------------------
  // Root gate enable and tag demand
  // ------------------------------------------------------------------------
  assign tag_demand = s2_valid | load_process;

  // The gate leaves about half a cycle for its enable, so every term below
  // is a flop. wake_reset is a copy of rst kept apart from the reset tree.
  logic wake_reset;

  (* keep *) always_ff @(posedge clk) begin
    wake_reset <= rst_next;
  end

  // reuse_valid is left out because its queue is in WAIT, which holds
  // queue_any_busy, and the flop fans out to every queue.
  assign wake = wake_reset | port_valid | skid_valid | s1_valid | s2_valid | post_pending | mt_valid
              | hold_valid | load_busy | queue_any_busy | choice_valid | pick_valid | pick_valid_old
              | ring_pending | ring_wait | reg_valid | init_valid | pick_result_valid
              | cancel_valid | mt_rvalid | zero_written | zero_done_valid | skip_done | unpark_valid
              | err_wr_malformed | err_wr_disabled | reg_done | count_wr_step;

  // Wake check
  bit reset_seen = 1'b0;

  queue_any_covers_busy: assert property (@(posedge clk) rst || !(|queue_busy) || queue_any_busy);

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | rst;
  end

  // A queue can leave IDLE only in a cycle with stage 2 or a load result,
  // and queue_any_busy follows these by one cycle.
  bit queue_recent = 1'b0;

  always_ff @(posedge clk) begin
    queue_recent <= !rst && (|queue_busy || s2_valid || load_process);
  end

  wake_matches_reference: assert property (@(posedge clk)
    !(reset_seen || rst)
    || (wake == (rst | port_valid | skid_valid | s1_valid | s2_valid | post_busy | mt_valid
                 | hold_valid | load_busy | queue_recent | choice_valid | pick_valid | pick_valid_old
                 | ring_pending | ring_wait | reg_valid | init_valid | pick_result_valid
                 | reuse_valid | cancel_valid | mt_rvalid | zero_written | zero_done_valid | skip_done
                 | unpark_valid | err_wr_malformed | err_wr_disabled | reg_done
                 | count_wr_step)));

  // ------------------------------------------------------------------------
  // MT word checks (simulation only)
  // ------------------------------------------------------------------------
  // word_image holds every MT word as the intake has decided it, posts from
  // stage 2 and loads from the channel issue. Every load, from MT or from
  // the stage buffer, must see that word, and a posted LINK must reach the
  // channel ahead of any read of its word. A reused word is compared
  // without its packet count, which the ack countdown has changed.
`ifndef SYNTHESIS
  logic [1023:0] link_queued;
  logic [1023:0] image_valid;
  logic [63:0]   word_image [1024];
  logic [63:0]   image_mask;
  longint        image_checks;
  longint        image_staged_checks;
  longint        link_posts;

  always_ff @(posedge gclk) begin
    if (rst) begin
      link_queued <= '0;
      image_valid <= '0;
    end else begin
      if (mt_valid && mt_ready && mt_op == OP_LINK) begin
        link_queued[mt_tag] <= 1'b0;
      end
      if (issue_valid && !post_emit && !emit_load_read) begin
        image_valid[issue_tag] <= 1'b1;
        word_image[issue_tag]  <= issue_wdata;
      end
      if (s2_post) begin
        image_valid[s2_entry_tag] <= 1'b1;
        word_image[s2_entry_tag]  <= s2_first_word;
        if (s2_chunk_fresh) begin
          image_valid[s2_chunk_tag] <= 1'b1;
          word_image[s2_chunk_tag]  <= s2_chunk_word;
        end
        if (s2_pending) begin
          link_queued[s2_tail]                <= 1'b1;
          word_image[s2_tail][F_NEXT +: 10]   <= s2_entry_tag;
          word_image[s2_tail][F_PENDING]      <= 1'b0;
        end
      end
    end
  end

  assign image_mask = load_reuse ? ~(64'h1f << F_COUNT) : '1;

  initial begin
    image_checks        = 0;
    image_staged_checks = 0;
    link_posts          = 0;
  end

  always_ff @(posedge gclk) begin
    if (!rst) begin
      if (s2_post && s2_pending) begin
        link_posts <= link_posts + 1;
      end
      if (load_end) begin
        image_checks        <= image_checks + 1;
        image_staged_checks <= image_staged_checks + 64'(load_staged);
      end
      assert (!(mt_valid && mt_ready && mt_op == OP_READ && link_queued[mt_tag]))
        else $error("txe_intake: MT read of tag %0d passes its queued LINK", mt_tag);
      assert (!load_end || (image_valid[load_tag]
                            && ((load_word ^ word_image[load_tag]) & image_mask) == '0))
        else $error("txe_intake: load of tag %0d reads %h, intake wrote %h", load_tag, load_word,
                    word_image[load_tag]);
    end
  end

  final begin
    $display("txe_intake: %0d loads checked against the written word, %0d of them staged, %0d pending links posted",
             image_checks, image_staged_checks, link_posts);
  end

  // Waiting load results
  // Each check compares a bypass with the state that it stands for. A
  // result lands beside a post only when the post writes no main field, a
  // post passes only a result whose own entry is linked, and the registered
  // follow is the one computed from the word. An offered result reads as its
  // MT word, and its grant ends its message with the follow that a landing
  // would have written. A post behind a waiting result is found in the
  // landed link or behind the LOAD of the ended queue, and a post taken as
  // idle meets a grant that leaves its queue IDLE.
  longint     load_waits;
  longint     offer_grants;
  longint     grant_links;
  longint     behind_posts;
  longint     ending_posts;
  logic       behind_valid;
  logic [9:0] behind_tag;

  always_ff @(posedge gclk) begin
    if (rst || load_end) begin
      behind_valid <= 1'b0;
    end else if (s2_post && s2_behind_load) begin
      behind_valid <= 1'b1;
      behind_tag   <= s2_entry_tag;
    end
  end

  initial begin
    load_waits     = 0;
    offer_grants   = 0;
    grant_links    = 0;
    behind_posts   = 0;
    ending_posts   = 0;
  end

  always_ff @(posedge gclk) begin
    if (!rst) begin
      if (load_process && !load_end) begin
        load_waits <= load_waits + 1;
      end
      if (grant && offer_old) begin
        offer_grants <= offer_grants + 1;
      end
      if (grant_end && grant_link) begin
        grant_links <= grant_links + 1;
      end
      if (s2_post && s2_behind_load) begin
        behind_posts <= behind_posts + 1;
      end
      if (s2_post && s2_ends) begin
        ending_posts <= ending_posts + 1;
      end
      assert (!(load_land && !load_hold && s2_post && (s2_direct || s2_follows_last)))
        else $error("txe_intake: load result of queue %0d lands beside a post to an idle or ending queue", load_queue);
      assert (!(load_process && s2_post && s2_queue == load_queue && !load_shared))
        else $error("txe_intake: post to queue %0d while its unlinked load result waits", load_queue);
      assert (!(load_land && load_plain && behind_valid)
              || (main_link == behind_tag && main_follow == LINK_VALID))
        else $error("txe_intake: load result of queue %0d lands without the link of the post behind it", load_queue);
      assert (!(grant && offer_old && behind_valid)
              || (seg_link[load_queue] == behind_tag && seg_state_next[load_queue] == SEG_LOAD))
        else $error("txe_intake: offered result of queue %0d ends without the link of the post behind it", load_queue);
      assert (!load_process || load_none == (load_follow == LINK_NONE))
        else $error("txe_intake: registered follow of the load result of queue %0d differs", load_queue);
      assert (!(load_process && !load_plain && !load_land))
        else $error("txe_intake: load result of queue %0d that needs stage 2 waits", load_queue);
      assert (!offer_choice || (load_process && load_single && seg_state[load_queue] == SEG_LOAD
                                && offer_row.peer == word_image[load_tag][12:7]
                                && offer_row.cookie == word_image[load_tag][28:13]
                                && offer_row.mtu == word_image[load_tag][31:29]
                                && offer_row.chunk == word_image[load_tag][F_CHUNK +: 7]
                                && word_image[load_tag][F_COUNT +: 5] == '0
                                && word_image[load_tag][F_LAST +: 7] == offer_row.chunk))
        else $error("txe_intake: offered load result of tag %0d differs from its MT word", load_tag);
      assert (!(grant && offer_old) || (load_process && pick_queue_old == load_queue && grant_end
                                        && pick_last_old && (load_follow == LINK_NONE || behind_valid)))
        else $error("txe_intake: grant of an offered load result of queue %0d is not its message end", load_queue);
      assert (!(s2_post && s2_ends) || (seg_state[s2_queue] == SEG_SEND && !grant_link
                                        && end_state(pick_last_old, grant_follow[s2_queue]) == SEG_IDLE))
        else $error("txe_intake: post to queue %0d taken as idle while its message does not end", s2_queue);
      assert (!(grant_end && grant_link) || (main_link_write && main_hit[pick_queue_old]
                                             && main_link == s2_entry_tag && main_follow == LINK_VALID
                                             && seg_state_next[pick_queue_old] == SEG_LOAD))
        else $error("txe_intake: link behind the chunk end of queue %0d is lost", pick_queue_old);
    end
  end

  final begin
    $display("txe_intake: %0d cycles of waiting load results, %0d offered results granted, %0d links at a chunk end, %0d behind a waiting result, %0d posts at a message end",
             load_waits, offer_grants, grant_links, behind_posts, ending_posts);
  end
`endif

  // ------------------------------------------------------------------------
  // Invariants
  // ------------------------------------------------------------------------
  always_ff @(posedge gclk) begin
    if (!rst) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        assert (load_request[q] == (seg_state[q] == SEG_LOAD || seg_state[q] == SEG_REUSE)
                && seg_state_send[q] == (seg_state[q] == SEG_SEND))
          else $error("txe_intake: request bit differs from the state");
      end
      assert (!pick_result_valid || pick_result_queue == pick_queue_old)
        else $error("txe_intake: pick result for another queue");
      assert (!reuse_valid || seg_state[reuse_queue] == SEG_WAIT)
        else $error("txe_intake: chunk reuse for a queue that is not waiting");
      assert (!(mt_valid && mt_ready && mt_op == OP_READ) || load_wait || load_read)
        else $error("txe_intake: stray MT read");
      assert (!(reuse_valid || cancel_valid) || (event_queue_hit == 128'(1) << cancel_queue
                                                 && reuse_queue == cancel_queue))
        else $error("txe_intake: one-hot queue of a walk event does not match");
      assert (!(grant_end && reuse_valid && reuse_queue == pick_queue_old))
        else $error("txe_intake: chunk end and reuse of one queue in one cycle");
    end
  end

endmodule
