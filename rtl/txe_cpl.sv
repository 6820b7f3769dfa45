// ==========================================================================
// txe_cpl.sv: per-queue completion reorder and message table
// ==========================================================================

module txe_cpl
  import txe_pkg::STATUS_OK, txe_pkg::NUM_QUEUES, txe_pkg::NUM_TAGS;
#(
  parameter int RETIRE_WIDTH = 8
)
(
  input  logic                      clk,
  input  logic                      gclk,
  input  logic                      rst,
  input  logic                      rst_next,
  input  logic                      rst_early,
  input  logic                      scan_en,
  output logic                      wake,

  // ------------------------------------------------------------------------
  // Register access (CNT_CPL, MT_DEBUG)
  // ------------------------------------------------------------------------
  input  logic                      reg_valid,
  input  logic                      reg_write,
  input  logic [15:0]               reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]               reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                      reg_done,
  output logic                      reg_error,
  output logic [31:0]               reg_rdata,

  // ------------------------------------------------------------------------
  // Completion port
  // ------------------------------------------------------------------------
  output logic                      cpl_valid,
  input  logic                      cpl_ready,
  output logic [63:0]               cpl_data,

  // ------------------------------------------------------------------------
  // Retire events from the ack path
  // ------------------------------------------------------------------------
  input  logic [RETIRE_WIDTH-1:0]   retire_valid,
  input  logic                      retire_any,
  input  logic [10*RETIRE_WIDTH-1:0] retire_tag,
  input  logic [RETIRE_WIDTH-1:0]   retire_single,
  output logic                      retire_ready,

  // ------------------------------------------------------------------------
  // Chunk reads for retransmission
  // ------------------------------------------------------------------------
  input  logic                      chunk_read_valid,
  input  logic [9:0]                chunk_read_tag,
  output logic                      chunk_read_ready,
  output logic                      chunk_valid,
  output logic [6:0]                chunk_queue,
  output logic [15:0]               chunk_cookie,
  output logic [6:0]                chunk_number,
  output logic                      chunk_last,
  output logic [2:0]                chunk_mtu,

  // ------------------------------------------------------------------------
  // MT requests from the intake (mt_ready is combinational)
  // ------------------------------------------------------------------------
  input  logic                      mt_valid,
  input  logic [1:0]                mt_op,
  input  logic [9:0]                mt_tag,
  input  logic [63:0]               mt_wdata,
  output logic                      mt_ready,
  output logic                      mt_rvalid,
  output logic [63:0]               mt_rdata,

  // ------------------------------------------------------------------------
  // Chunk events with the intake
  // ------------------------------------------------------------------------
  input  logic                      zero_done_valid,
  input  logic [9:0]                zero_done_tag,
  output logic                      reuse_valid,
  output logic [6:0]                reuse_queue,
  output logic                      cancel_valid,
  output logic [6:0]                cancel_queue,
  output logic [9:0]                cancel_tag,
  output logic [NUM_QUEUES-1:0]     event_queue_hit,
  input  logic                      unpark_valid,
  input  logic [6:0]                unpark_queue,

  // ------------------------------------------------------------------------
  // Tag free
  // ------------------------------------------------------------------------
  output logic                      free_valid,
  output logic [9:0]                free_tag
);


  localparam int CPL_DEPTH = 6;
  localparam int RANK_BITS = $clog2(RETIRE_WIDTH);

  // MT word fields
  localparam int F_NEXT    = 32;
  localparam int F_PENDING = 42;
  localparam int F_WAIT    = 43;
  localparam int F_ERROR   = 44;
  localparam int F_CHUNK   = 45;
  localparam int F_LAST    = 52;
  localparam int F_COUNT   = 59;

  logic [3:0]   bank_taken;
  logic [255:0] bank_data;
  logic         mt_busy;

  // ------------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------------
  logic        ring_pending;
  logic        ring_issue;
  logic        ring_read_wait;
  logic        ring_half;
  logic [9:0]  ring_tag;
  logic [63:0] ring_word;
  logic        ring_grant;
  logic        ring_mt;
  logic [31:0] count_cpl;
  logic        cpl_fire;

  assign ring_mt = reg_addr[15:11] == 5'b01010;

  always_ff @(posedge gclk) begin
    if (rst) begin
      ring_pending   <= 1'b0;
      ring_issue     <= 1'b0;
      ring_read_wait <= 1'b0;
      reg_done       <= 1'b0;
      reg_error      <= 1'b0;
      reg_rdata      <= '0;
    end else begin
      reg_done  <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
      if (reg_valid) begin
        if (!reg_write && ring_mt) begin
          ring_pending <= 1'b1;
        end else begin
          reg_done  <= 1'b1;
          reg_error <= reg_write || reg_addr != 16'h0025;
          reg_rdata <= (!reg_write && reg_addr == 16'h0025) ? count_cpl : '0;
        end
      end
      ring_issue     <= ring_pending && ring_grant;
      ring_read_wait <= ring_issue;
      if (ring_pending && ring_grant) begin
        ring_pending <= 1'b0;
      end
      if (ring_read_wait) begin
        ring_read_wait <= 1'b0;
        reg_done       <= 1'b1;
        reg_rdata      <= ring_half ? ring_word[63:32] : ring_word[31:0];
      end
    end
  end

  // MT_DEBUG tag and half, taken with reg_valid so that the ring's address
  // does not reach the MT arbiter and the walk pick behind it
  always_ff @(posedge gclk) begin
    if (reg_valid) begin
      ring_tag  <= {reg_addr[8:1], reg_addr[10:9]};
      ring_half <= reg_addr[0];
    end
  end

  always_comb begin
    ring_word = '0;
    for (int b = 0; b < 4; b++) begin
      ring_word |= bank_data[64*b +: 64] & {64{ring_tag[1:0] == 2'(b)}};
    end
  end

  // A transfer is counted one cycle after it, so that cpl_ready only loads
  // one flop here.
  logic cpl_fired;

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_fired <= 1'b0;
    end else begin
      cpl_fired <= cpl_fire;
    end
  end

  // The upper half counts on a registered carry, set when the lower half
  // reaches all ones, so no carry crosses 32 bits in one cycle.
  logic        count_cpl_carry;
  logic [15:0] count_cpl_low;

  assign count_cpl_low = count_cpl[15:0] + 16'(cpl_fired);

  always_ff @(posedge gclk) begin
    if (rst) begin
      count_cpl_carry <= 1'b0;
      count_cpl       <= '0;
    end else begin
      count_cpl_carry <= &count_cpl_low;
      count_cpl[15:0] <= count_cpl_low;
      if (cpl_fired && count_cpl_carry) begin
        count_cpl[31:16] <= count_cpl[31:16] + 16'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Retire groups
  // ------------------------------------------------------------------------
  logic                      stage_valid;
  logic [RETIRE_WIDTH-1:0]   stage_bits;
  logic [RETIRE_WIDTH-1:0]   stage_single;
  logic [10*RETIRE_WIDTH-1:0] stage_tag;
  logic                      skid_valid;
  logic [RETIRE_WIDTH-1:0]   skid_bits;
  logic [RETIRE_WIDTH-1:0]   skid_single;
  logic [10*RETIRE_WIDTH-1:0] skid_tag;
  logic                      retire_take;
  logic                      stage_free;
  logic [RETIRE_WIDTH-1:0]   handled;
  logic [RETIRE_WIDTH-1:0]   pending_dec;
  logic [RETIRE_WIDTH-1:0]   pending_single;
  logic [RETIRE_WIDTH-1:0]   merged;
  logic                      single_first_valid;
  logic                      single_second_valid;
  logic [9:0]                single_first_tag;
  logic [9:0]                single_second_tag;
  logic [RANK_BITS*RETIRE_WIDTH-1:0] single_rank;
  logic [1:0]                single_used;
  logic [RETIRE_WIDTH-1:0]   single_taken;

  assign retire_take    = retire_ready & |retire_valid;
  assign pending_dec    = stage_bits & ~stage_single;
  assign pending_single = stage_bits & stage_single;

  // ------------------------------------------------------------------------
  // Done events, two per cycle
  // ------------------------------------------------------------------------
  // Single-packet chunks leave in lane order. The first two pending ones
  // are registers loaded from the next state of the stage, and every lane
  // keeps its rank among the pending ones, so the done events come straight
  // from flops.
  logic       dec_done_valid;
  logic [9:0] dec_done_tag;
  logic       event_a_valid;
  logic [9:0] event_a_tag;
  logic       event_b_valid;
  logic [9:0] event_b_tag;

  always_comb begin
    event_a_valid = dec_done_valid || single_first_valid;
    event_a_tag   = dec_done_valid ? dec_done_tag : single_first_tag;
    event_b_valid = zero_done_valid || (dec_done_valid ? single_first_valid : single_second_valid);
    if (zero_done_valid) begin
      event_b_tag = zero_done_tag;
    end else begin
      event_b_tag = dec_done_valid ? single_first_tag : single_second_tag;
    end
  end

  always_comb begin
    if (!dec_done_valid && !zero_done_valid) begin
      single_used = 2'(single_first_valid) + 2'(single_second_valid);
    end else if (!dec_done_valid || !zero_done_valid) begin
      single_used = 2'(single_first_valid);
    end else begin
      single_used = 2'd0;
    end
    for (int i = 0; i < RETIRE_WIDTH; i++) begin
      single_taken[i] = pending_single[i] && single_rank[RANK_BITS*i +: RANK_BITS] < RANK_BITS'(single_used);
    end
  end

  assign handled    = single_taken | merged;
  assign stage_free = !stage_valid || (stage_bits & ~handled) == '0;

  always_ff @(posedge gclk) begin
    if (rst || rst_early) begin
      retire_ready <= 1'b0;
    end else begin
      retire_ready <= !(skid_valid ? !stage_free || retire_take : !stage_free && retire_take);
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      skid_valid  <= 1'b0;
    end else begin
      if (stage_free) begin
        stage_valid <= skid_valid || retire_take;
        skid_valid  <= skid_valid && retire_take;
      end else begin
        skid_valid  <= skid_valid || retire_take;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      stage_bits <= '0;
    end else if (stage_free && skid_valid) begin
      stage_bits <= skid_bits;
    end else if (stage_free && retire_take) begin
      stage_bits <= retire_valid;
    end else begin
      stage_bits <= stage_bits & ~handled;
    end
  end

  always_ff @(posedge gclk) begin
    if (stage_free && skid_valid) begin
      stage_single <= skid_single;
      stage_tag    <= skid_tag;
    end else if (stage_free && retire_take) begin
      stage_single <= retire_single;
      stage_tag    <= retire_tag;
    end
    if (retire_take && (skid_valid || !stage_free)) begin
      skid_bits   <= retire_valid;
      skid_single <= retire_single;
      skid_tag    <= retire_tag;
    end
  end

  // Single-packet chunks of the next stage contents
  function automatic logic [RANK_BITS*RETIRE_WIDTH-1:0] rank_of(input logic [RETIRE_WIDTH-1:0] singles);
    logic [RANK_BITS-1:0] count;
    count = '0;
    for (int i = 0; i < RETIRE_WIDTH; i++) begin
      rank_of[RANK_BITS*i +: RANK_BITS] = count;
      count = count + RANK_BITS'(singles[i]);
    end
  endfunction

  function automatic logic [10:0] single_at(input logic [RETIRE_WIDTH-1:0]           singles,
                                            input logic [RANK_BITS*RETIRE_WIDTH-1:0] rank,
                                            input logic [10*RETIRE_WIDTH-1:0]        tags,
                                            input logic [RANK_BITS-1:0]              wanted);
    single_at = '0;
    for (int i = 0; i < RETIRE_WIDTH; i++) begin
      if (singles[i] && rank[RANK_BITS*i +: RANK_BITS] == wanted) begin
        single_at = {1'b1, tags[10*i +: 10]};
      end
    end
  endfunction

  // The group that a free stage loads comes from the skid or the port
  logic [RETIRE_WIDTH-1:0]           incoming_singles;
  logic [10*RETIRE_WIDTH-1:0]        incoming_tag;
  logic [RANK_BITS*RETIRE_WIDTH-1:0] incoming_rank;
  logic [RANK_BITS*RETIRE_WIDTH-1:0] kept_rank;
  logic [10:0]                       incoming_first;
  logic [10:0]                       incoming_second;
  logic [10:0]                       kept_first;
  logic [10:0]                       kept_second;

  assign incoming_singles = skid_valid ? skid_bits & skid_single : retire_valid & retire_single;
  assign incoming_tag     = skid_valid ? skid_tag : retire_tag;
  assign incoming_rank    = rank_of(incoming_singles);
  assign incoming_first   = single_at(incoming_singles, incoming_rank, incoming_tag, RANK_BITS'(0));
  assign incoming_second  = single_at(incoming_singles, incoming_rank, incoming_tag, RANK_BITS'(1));
  assign kept_first       = single_at(pending_single, single_rank, stage_tag, RANK_BITS'(single_used));
  assign kept_second      = single_at(pending_single, single_rank, stage_tag, RANK_BITS'(single_used) + RANK_BITS'(1));

  always_comb begin
    for (int i = 0; i < RETIRE_WIDTH; i++) begin
      kept_rank[RANK_BITS*i +: RANK_BITS] = single_rank[RANK_BITS*i +: RANK_BITS] - RANK_BITS'(single_used);
    end
  end

  // Contents loaded into a free stage, with stage_free taken last
  logic [RANK_BITS*RETIRE_WIDTH-1:0] loaded_rank;
  logic [10:0]                       loaded_first;
  logic [10:0]                       loaded_second;

  always_comb begin
    if (skid_valid || retire_take) begin
      loaded_rank   = incoming_rank;
      loaded_first  = incoming_first;
      loaded_second = incoming_second;
    end else begin
      loaded_rank   = kept_rank;
      loaded_first  = kept_first;
      loaded_second = kept_second;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      single_first_valid  <= 1'b0;
      single_second_valid <= 1'b0;
    end else begin
      single_first_valid  <= stage_free ? loaded_first[10] : kept_first[10];
      single_second_valid <= stage_free ? loaded_second[10] : kept_second[10];
    end
  end

  always_ff @(posedge gclk) begin
    single_rank       <= stage_free ? loaded_rank : kept_rank;
    single_first_tag  <= stage_free ? loaded_first[9:0] : kept_first[9:0];
    single_second_tag <= stage_free ? loaded_second[9:0] : kept_second[9:0];
  end

  // ------------------------------------------------------------------------
  // Countdown merge table
  // ------------------------------------------------------------------------
  // Each entry holds a tag and the packets retired since its last DEC
  // (0 stands for 32). Lanes of a tag in the table add to its entry, and up
  // to two missing tags take free entries, each with every lane equal to it,
  // so a group leaves in one cycle unless it brings three new tags. Above
  // RETIRE_WIDTH 8 the table has eight entries, because a peer's chunks,
  // often in one bank, then arrive faster than that bank's DECs drain them.
  localparam int MERGE_ENTRIES = (RETIRE_WIDTH > 8) ? 8 : 4;
  localparam int MERGE_NEW     = 2;

  logic [MERGE_ENTRIES-1:0] merge_valid;
  logic [9:0]               merge_tag   [MERGE_ENTRIES];
  logic [4:0]               merge_count [MERGE_ENTRIES];
  logic [MERGE_ENTRIES-1:0] merge_pick;
  logic [RETIRE_WIDTH-1:0]  merge_hit   [MERGE_ENTRIES];
  logic [MERGE_ENTRIES-1:0] merge_touch;
  logic [MERGE_ENTRIES-1:0] merge_take;
  logic [RETIRE_WIDTH-1:0]  lane_found;
  logic [RETIRE_WIDTH-1:0]  lane_missing;
  logic [RETIRE_WIDTH-1:0]  same_tag    [RETIRE_WIDTH];
  logic [RETIRE_WIDTH-1:0]  missing_lead;
  logic [RETIRE_WIDTH-1:0]  lead_left   [MERGE_NEW+1];
  logic [RETIRE_WIDTH-1:0]  lead_pick   [MERGE_NEW];
  logic [MERGE_ENTRIES-1:0] free_left   [MERGE_NEW+1];
  logic [MERGE_ENTRIES-1:0] free_pick   [MERGE_NEW];
  logic [MERGE_NEW-1:0]     new_load;
  logic [RETIRE_WIDTH-1:0]  new_lanes   [MERGE_NEW];
  logic [9:0]               new_tag     [MERGE_NEW];
  logic [4:0]               new_count   [MERGE_NEW];
  logic [3:0]               rmw_banks;
  logic                     dec_grant;
  logic                     dec_valid;
  logic [9:0]               dec_tag;
  logic [4:0]               dec_count;

  // Lanes found in the table
  always_comb begin
    lane_found = '0;
    for (int e = 0; e < MERGE_ENTRIES; e++) begin
      for (int i = 0; i < RETIRE_WIDTH; i++) begin
        merge_hit[e][i] = pending_dec[i] && merge_valid[e] && stage_tag[10*i +: 10] == merge_tag[e];
      end
      lane_found |= merge_hit[e];
    end
  end

  // Lane tag compares, each pair once
  always_comb begin
    for (int i = 0; i < RETIRE_WIDTH; i++) begin
      same_tag[i][i] = 1'b1;
      for (int j = i + 1; j < RETIRE_WIDTH; j++) begin
        same_tag[i][j] = stage_tag[10*i +: 10] == stage_tag[10*j +: 10];
        same_tag[j][i] = same_tag[i][j];
      end
    end
  end

  // First missing lane of every missing tag
  assign lane_missing = pending_dec & ~lane_found;

  always_comb begin
    for (int j = 0; j < RETIRE_WIDTH; j++) begin
      missing_lead[j] = lane_missing[j];
      for (int i = 0; i < j; i++) begin
        missing_lead[j] = missing_lead[j] && !(lane_missing[i] && same_tag[i][j]);
      end
    end
  end

  // Lowest missing tags into the lowest free entries. An entry granted in
  // this cycle is not yet free.
  always_comb begin
    lead_left[0] = missing_lead;
    free_left[0] = ~merge_valid;
    merge_take   = '0;
    for (int k = 0; k < MERGE_NEW; k++) begin
      lead_pick[k]   = lead_left[k] & (~lead_left[k] + RETIRE_WIDTH'(1));
      free_pick[k]   = free_left[k] & (~free_left[k] + MERGE_ENTRIES'(1));
      lead_left[k+1] = lead_left[k] & ~lead_pick[k];
      free_left[k+1] = free_left[k] & ~free_pick[k];
      new_load[k]    = |lead_pick[k] && |free_pick[k];
      merge_take    |= free_pick[k] & {MERGE_ENTRIES{new_load[k]}};
      new_tag[k]     = '0;
      for (int j = 0; j < RETIRE_WIDTH; j++) begin
        new_tag[k] |= stage_tag[10*j +: 10] & {10{lead_pick[k][j]}};
      end
      for (int i = 0; i < RETIRE_WIDTH; i++) begin
        new_lanes[k][i] = pending_dec[i] && |(lead_pick[k] & same_tag[i]);
      end
      new_count[k] = 5'($countones(new_lanes[k]));
    end
  end

  always_comb begin
    merged = lane_found;
    for (int k = 0; k < MERGE_NEW; k++) begin
      merged |= new_lanes[k] & {RETIRE_WIDTH{new_load[k]}};
    end
  end

  always_comb begin
    for (int e = 0; e < MERGE_ENTRIES; e++) begin
      merge_touch[e] = merge_take[e] || |merge_hit[e];
    end
  end

  // New tag and count of every entry, at most one from each free pick
  logic [9:0] load_tag   [MERGE_ENTRIES];
  logic [4:0] load_count [MERGE_ENTRIES];

  always_comb begin
    for (int e = 0; e < MERGE_ENTRIES; e++) begin
      load_tag[e]   = '0;
      load_count[e] = '0;
      for (int k = 0; k < MERGE_NEW; k++) begin
        load_tag[e]   |= new_tag[k] & {10{free_pick[k][e]}};
        load_count[e] |= new_count[k] & {5{free_pick[k][e]}};
      end
    end
  end

  // Entries. A granted entry keeps only the lanes added in its grant cycle,
  // because the DEC carries the count registered before them.
  always_ff @(posedge gclk) begin
    if (rst) begin
      merge_valid <= '0;
    end else begin
      for (int e = 0; e < MERGE_ENTRIES; e++) begin
        if (merge_take[e]) begin
          merge_valid[e] <= 1'b1;
        end else if (dec_grant && merge_pick[e]) begin
          merge_valid[e] <= |merge_hit[e];
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int e = 0; e < MERGE_ENTRIES; e++) begin
      if (merge_take[e]) begin
        merge_tag[e]   <= load_tag[e];
        merge_count[e] <= load_count[e];
      end else if (dec_grant && merge_pick[e]) begin
        merge_count[e] <= 5'($countones(merge_hit[e]));
      end else begin
        merge_count[e] <= merge_count[e] + 5'($countones(merge_hit[e]));
      end
    end
  end

  // Entry offered in the next cycle, round robin after this one. An entry
  // that took lanes in this cycle waits, so that the rest of its ack can
  // join it, and so does one whose bank goes to an RMW write-back in the
  // next cycle, because the arbiter would refuse it.
  logic [MERGE_ENTRIES-1:0] pick_ready;
  logic [MERGE_ENTRIES-1:0] pick_after;
  logic [MERGE_ENTRIES-1:0] pick_blocked;

  function automatic logic [MERGE_ENTRIES-1:0] round_robin(input logic [MERGE_ENTRIES-1:0] ready,
                                                           input logic [MERGE_ENTRIES-1:0] after);
    logic [2*MERGE_ENTRIES-1:0] twice;
    logic [2*MERGE_ENTRIES-1:0] seen;
    logic [2*MERGE_ENTRIES-1:0] first;
    twice = {ready, ready & after};
    seen  = twice << 1;
    for (int step = 1; step < 2 * MERGE_ENTRIES; step = step * 2) begin
      seen = seen | (seen << step);
    end
    first = twice & ~seen;
    return first[MERGE_ENTRIES +: MERGE_ENTRIES] | first[0 +: MERGE_ENTRIES];
  endfunction

  always_comb begin
    pick_after = merge_pick << 1;
    for (int step = 1; step < MERGE_ENTRIES; step = step * 2) begin
      pick_after = pick_after | (pick_after << step);
    end
    for (int e = 0; e < MERGE_ENTRIES; e++) begin
      pick_blocked[e] = rmw_banks[merge_tag[e][1:0]];
    end
  end

  assign pick_ready = merge_valid & ~merge_touch & ~merge_pick & ~pick_blocked;

  always_ff @(posedge gclk) begin
    if (rst) begin
      merge_pick <= '0;
    end else begin
      merge_pick <= round_robin(pick_ready, pick_after);
    end
  end

  logic [4:0] pick_count;

  always_comb begin
    dec_tag    = '0;
    pick_count = '0;
    for (int e = 0; e < MERGE_ENTRIES; e++) begin
      dec_tag    |= merge_tag[e] & {10{merge_pick[e]}};
      pick_count |= merge_count[e] & {5{merge_pick[e]}};
    end
  end

  assign dec_count = pick_count - 5'd1;
  assign dec_valid = |merge_pick;

  // ------------------------------------------------------------------------
  // Chunk reads for retransmission
  // ------------------------------------------------------------------------
  logic [1:0] chunk_count;
  logic [9:0] chunk_tag0;
  logic [9:0] chunk_tag1;
  logic       chunk_take;
  logic       chunk_grant;
  logic       chunk_request_valid;
  logic [9:0] chunk_request_tag;
  logic       chunk_issue;
  logic       chunk_wait;
  logic [1:0] chunk_issue_bank;
  logic [1:0] chunk_bank;
  logic [1:0] chunk_count_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] chunk_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign chunk_take       = chunk_read_valid & chunk_read_ready;
  assign chunk_count_next = chunk_count + 2'(chunk_take) - 2'(chunk_grant);

  // A request taken with none queued goes to the arbiter in the same cycle,
  // which keeps the response three cycles after the take.
  assign chunk_request_valid = (chunk_count != 2'd0) || chunk_take;
  assign chunk_request_tag   = (chunk_count != 2'd0) ? chunk_tag0 : chunk_read_tag;

  always_ff @(posedge gclk) begin
    if (rst || rst_early) begin
      chunk_read_ready <= 1'b0;
    end else begin
      chunk_read_ready <= chunk_count_next != 2'd2;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      chunk_count <= '0;
      chunk_issue <= 1'b0;
      chunk_wait  <= 1'b0;
      chunk_valid <= 1'b0;
    end else begin
      chunk_count <= chunk_count_next;
      chunk_issue <= chunk_grant;
      chunk_wait  <= chunk_issue;
      chunk_valid <= chunk_wait;
    end
  end

  always_ff @(posedge gclk) begin
    if (chunk_grant) begin
      chunk_tag0       <= (chunk_count == 2'd2) ? chunk_tag1 : chunk_read_tag;
      chunk_issue_bank <= chunk_request_tag[1:0];
    end else if (chunk_take && chunk_count == 2'd0) begin
      chunk_tag0 <= chunk_read_tag;
    end
    if (chunk_take && (chunk_count_next == 2'd2)) begin
      chunk_tag1 <= chunk_read_tag;
    end
    chunk_bank <= chunk_issue_bank;
  end

  assign chunk_word = bank_data[64*chunk_bank +: 64];

  always_ff @(posedge gclk) begin
    if (chunk_wait) begin
      chunk_queue  <= chunk_word[6:0];
      chunk_cookie <= chunk_word[28:13];
      chunk_mtu    <= chunk_word[31:29];
      chunk_number <= chunk_word[F_CHUNK +: 7];
      chunk_last   <= chunk_word[F_CHUNK +: 7] == chunk_word[F_LAST +: 7];
    end
  end

  // ------------------------------------------------------------------------
  // Intake read responses
  // ------------------------------------------------------------------------
  logic       intake_grant;
  logic       intake_issue;
  logic       intake_wait;
  logic [1:0] intake_issue_bank;
  logic [1:0] intake_bank;

  assign mt_ready = intake_grant;

  always_ff @(posedge gclk) begin
    if (rst) begin
      intake_issue <= 1'b0;
      intake_wait  <= 1'b0;
      mt_rvalid    <= 1'b0;
    end else begin
      intake_issue <= intake_grant && mt_op == 2'd0;
      intake_wait  <= intake_issue;
      mt_rvalid    <= intake_wait;
    end
  end

  always_ff @(posedge gclk) begin
    intake_issue_bank <= mt_tag[1:0];
    intake_bank       <= intake_issue_bank;
    if (intake_wait) begin
      mt_rdata <= bank_data[64*intake_bank +: 64];
    end
  end

  // ------------------------------------------------------------------------
  // Queue heads and done map
  // ------------------------------------------------------------------------
  logic [9:0]            head [NUM_QUEUES];
  logic [NUM_QUEUES-1:0] ready;
  logic [NUM_QUEUES-1:0] ready_next;
  logic                  ready_any;
  logic [NUM_QUEUES-1:0] parked;
  logic [NUM_TAGS-1:0]   done_map;
  logic                  link_done_valid;
  logic [6:0]            link_done_queue;

  // Walk stages
  logic                  walk_valid;
  logic                  walk_issue_valid;
  logic [6:0]            walk_issue_queue;
  logic [NUM_QUEUES-1:0] walk_issue_hit;
  logic [9:0]            walk_issue_tag;
  logic                  spec_valid;
  logic [9:0]            spec_tag;
  logic                  direct_valid;
  logic [9:0]            direct_tag;
  logic                  direct_grant;
  logic                  read_valid;
  logic                  read_spec;
  logic [6:0]            read_queue;
  logic [9:0]            read_tag;
  logic [63:0]           read_word;
  logic                  read_good;
  logic                  entry_valid;
  logic [6:0]            entry_queue;
  logic [NUM_QUEUES-1:0] read_hit;
  logic [NUM_QUEUES-1:0] entry_hit;
  logic [9:0]            entry_tag;
  logic [63:0]           entry;
  logic                  entry_last;
  logic                  entry_continues;
  logic                  entry_advance;
  logic                  entry_cancel;
  logic                  entry_reuse;
  logic                  entry_complete;
  logic                  entry_parked;
  logic [9:0]            entry_next;
  logic [9:0]            lookup_tag;
  logic                  lookup_done;

  // Done lookup, with the events of this cycle. A speculative read in R is
  // kept only when it follows the valid entry in P, whose NEXT is then the
  // tag of that read, so one lookup serves both stages.
  assign entry_next  = entry[F_NEXT +: 10];
  assign lookup_tag  = entry_next;
  // The group of the done map that holds the next tag is read in stage R,
  // where the bank output arrives early, and registered with a one-hot
  // decode of the bit. The map's set and clear of that cycle are kept
  // beside it (the clear is entry_done and free_tag) and applied here.
  logic        entry_done;
  logic [31:0] entry_next_group;
  logic [31:0] entry_next_bit;
  logic [31:0] read_next_group;
  logic        done_a_valid;
  logic [9:0]  done_a_tag;
  logic        done_b_valid;
  logic [9:0]  done_b_tag;
  logic        lookup_map;
  logic        lookup_event;

  always_comb begin
    read_next_group = '0;
    for (int g = 0; g < 32; g++) begin
      read_next_group |= done_map[32*g +: 32] & {32{read_word[F_NEXT + 5 +: 5] == 5'(g)}};
    end
  end

  always_ff @(posedge gclk) begin
    entry_next_group <= rst ? '0 : read_next_group;
    entry_next_bit   <= 32'(1) << read_word[F_NEXT +: 5];
    done_a_valid     <= !rst && event_a_valid;
    done_a_tag       <= event_a_tag;
    done_b_valid     <= !rst && event_b_valid;
    done_b_tag       <= event_b_tag;
  end

  assign lookup_map = (|(entry_next_group & entry_next_bit) && !(entry_done && free_tag == lookup_tag))
                    || (done_a_valid && done_a_tag == lookup_tag)
                    || (done_b_valid && done_b_tag == lookup_tag);

  // Events of this cycle, each tag compared apart and the valids last
  logic lookup_dec;
  logic lookup_first;
  logic lookup_second;
  logic lookup_zero;

  assign lookup_dec    = dec_done_tag == lookup_tag;
  assign lookup_first  = single_first_valid && single_first_tag == lookup_tag;
  assign lookup_second = single_second_valid && single_second_tag == lookup_tag;
  assign lookup_zero   = zero_done_tag == lookup_tag;

  always_comb begin
    if (dec_done_valid) begin
      lookup_event = lookup_dec || (zero_done_valid ? lookup_zero : lookup_first);
    end else begin
      lookup_event = lookup_first || (zero_done_valid ? lookup_zero : lookup_second);
    end
  end

  assign lookup_done = lookup_map || lookup_event;

  // ------------------------------------------------------------------------
  // Walk: pick a ready queue
  // ------------------------------------------------------------------------
  logic [NUM_QUEUES-1:0]   walk_open;
  logic [2*NUM_QUEUES-1:0] bank_twice [4];
  logic [2*NUM_QUEUES-1:0] bank_below [4];
  logic [2*NUM_QUEUES-1:0] candidate_twice;
  logic [2*NUM_QUEUES-1:0] candidate_below;
  logic [2*NUM_QUEUES-1:0] candidate_first;
  logic [NUM_QUEUES-1:0]   walk_hit;
  logic [NUM_QUEUES-1:0]   walk_mask;
  logic [NUM_QUEUES-1:0]   walk_mask_kept;
  logic [NUM_QUEUES-1:0]   walk_issue_above;
  logic [2:0]              fifo_count;
  logic                    walk_credit;
  logic                    spec_credit;

  // FIFO room for the reads in flight, as compares on the FIFO count and a
  // count of the reads, so that no adder chain is in front of the pick
  logic [CPL_DEPTH:0] fifo_room;
  logic [2:0]         spec_reads;
  logic [2:0]         walk_reads;

  always_comb begin
    for (int reads = 0; reads <= CPL_DEPTH; reads++) begin
      fifo_room[reads] = 4'(fifo_count) + 4'(reads) < 4'(CPL_DEPTH);
    end
  end

  assign spec_reads  = 3'(read_valid) + 3'(entry_valid);
  assign walk_reads  = 3'(walk_issue_valid) + 3'(read_valid) + 3'(entry_valid) + 3'(spec_valid);
  assign spec_credit = fifo_room[spec_reads];
  assign walk_credit = fifo_room[walk_reads];

  // OR of the lower bits, in log depth
  function automatic logic [2*NUM_QUEUES-1:0] below_twice(input logic [2*NUM_QUEUES-1:0] request);
    logic [2*NUM_QUEUES-1:0] seen;
    seen = request << 1;
    for (int step = 1; step < 2 * NUM_QUEUES; step = step * 2) begin
      seen = seen | (seen << step);
    end
    return seen;
  endfunction

  // Round robin as one find-first over the queues after the last pick and
  // over all queues side by side. bank_taken arrives late from the MT
  // clients, so the prefix ORs are formed for each head bank apart and the
  // free banks are selected after them. A prefix OR of a union is the union
  // of the prefix ORs, so the pick is the same as over the free banks alone.
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      walk_open[q] = ready[q]
                   && !walk_issue_hit[q]
                   && !(read_valid && read_hit[q])
                   && !(entry_valid && entry_hit[q]);
    end
  end

  // Mask of the queues after the last pick. It is formed from the issued
  // pick in stage R and kept from then on, so that the end of the pick
  // drives no 128-bit select or enable.
  always_comb begin
    walk_issue_above = walk_issue_hit << 1;
    for (int step = 1; step < NUM_QUEUES; step = step * 2) begin
      walk_issue_above = walk_issue_above | (walk_issue_above << step);
    end
  end

  assign walk_mask = walk_issue_valid ? walk_issue_above : walk_mask_kept;

  always_comb begin
    candidate_twice = '0;
    candidate_below = '0;
    for (int b = 0; b < 4; b++) begin
      logic [NUM_QUEUES-1:0] open_bank;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        open_bank[q] = walk_open[q] && head[q][1:0] == 2'(b);
      end
      bank_twice[b] = {open_bank, open_bank & walk_mask};
      bank_below[b] = below_twice(bank_twice[b]);
      if (!bank_taken[b]) begin
        candidate_twice |= bank_twice[b];
        candidate_below |= bank_below[b];
      end
    end
  end

  assign candidate_first = candidate_twice & ~candidate_below;
  assign walk_hit        = candidate_first[NUM_QUEUES +: NUM_QUEUES] | candidate_first[0 +: NUM_QUEUES];
  assign walk_valid      = (candidate_below[2*NUM_QUEUES-1] || candidate_twice[2*NUM_QUEUES-1]) && walk_credit;

  // Head of the picked queue in stage R. The queue is in none of the
  // stages R, D and P when it is picked, so its head cannot move before
  // this read.
  always_comb begin
    walk_issue_tag = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      walk_issue_tag |= head[q] & {10{walk_issue_hit[q]}};
    end
  end

  // Speculative continuation in a cycle with no issued walk read. The read
  // is sent before its entry is known to be done or to continue, so that
  // only the bank select and the address mux follow the bank output. A
  // read that turns out not to follow is discarded a cycle later, and no
  // read is continued from a read whose own entry in P is not valid.
  assign read_word  = bank_data[64*read_tag[1:0] +: 64];
  assign read_good  = !read_spec || (entry_valid && entry_continues && lookup_done);
  assign spec_valid = read_valid && (!read_spec || entry_valid) && !walk_issue_valid && spec_credit;
  assign spec_tag   = read_word[F_NEXT +: 10];

  // Both walk reads use the MT port that is addressed in the cycle of the
  // access. The read of a picked head needs no registered grant, because
  // its bank was left out of every request that could be granted for R.
  assign direct_valid = walk_issue_valid || spec_valid;
  assign direct_tag   = walk_issue_valid ? walk_issue_tag : spec_tag;

  // The grant of a read continued from a discarded read is dropped at once.
  // Its tag can come from a word that was never written (a queue's next tag
  // before its post), which leaves the grant unknown in four-state
  // simulation.
  always_ff @(posedge gclk) begin
    if (rst) begin
      walk_issue_valid <= 1'b0;
      read_valid       <= 1'b0;
      entry_valid      <= 1'b0;
      walk_mask_kept   <= '0;
    end else begin
      walk_issue_valid <= walk_valid;
      read_valid       <= direct_grant && (walk_issue_valid || read_good);
      entry_valid      <= read_valid && read_good;
      walk_mask_kept   <= walk_mask;
    end
  end

  // Copy of entry_valid for the head loads
  // The 128 head enables each drive a leaf clock gate, whose enable is due
  // early, so they get their own copy and not the end of entry_valid's
  // buffer tree.
  (* keep *) logic entry_valid_head;

  always_ff @(posedge gclk) begin
    entry_valid_head <= !rst && read_valid && read_good;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      walk_issue_hit <= '0;
    end else begin
      walk_issue_hit <= walk_hit & {NUM_QUEUES{walk_credit}};
    end
  end

  // The picked queue is encoded in stage R, off the pick
  always_comb begin
    walk_issue_queue = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      walk_issue_queue |= 7'(q) & {7{walk_issue_hit[q]}};
    end
  end

  always_ff @(posedge gclk) begin
    if (walk_issue_valid) begin
      read_spec  <= 1'b0;
      read_queue <= walk_issue_queue;
      read_hit   <= walk_issue_hit;
      read_tag   <= walk_issue_tag;
    end else begin
      read_spec  <= 1'b1;
      read_tag   <= spec_tag;
    end
    entry_queue <= read_queue;
    entry_hit   <= read_hit;
    entry_tag   <= read_tag;
    entry       <= read_word;
  end

  // Last-chunk and continue flags of the entry
  // They are registered from the read word beside the entry, because
  // entry_advance feeds the load enable of every head and so every head's
  // leaf clock gate, whose enable is due early.
  logic read_word_last;

  assign read_word_last = read_word[F_ERROR] || read_word[F_CHUNK +: 7] == read_word[F_LAST +: 7];

  always_ff @(posedge gclk) begin
    entry_last      <= read_word_last;
    entry_continues <= read_word_last ? !read_word[F_PENDING] : !read_word[F_WAIT];
  end

  // ------------------------------------------------------------------------
  // Walk: process the registered entry
  // ------------------------------------------------------------------------
  assign entry_cancel   = !entry_parked && entry_last && entry[F_PENDING];
  assign entry_reuse    = !entry_parked && !entry_last && entry[F_WAIT];
  assign entry_advance  = entry_parked || entry_continues;
  assign entry_complete = !entry_parked && entry_last;

  // The reset value of each head is its queue number. It goes through two
  // shared copies of the next tag, one forced to 0 and one to 1 during rst,
  // so that no head flop needs a gate of its own for the reset.
  logic [9:0] head_clear;
  logic [9:0] head_set;

  assign head_clear = rst ? 10'h000 : entry_next;
  assign head_set   = rst ? 10'h3ff : entry_next;

  always_ff @(posedge gclk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (rst || (entry_valid_head && entry_hit[q] && entry_advance)) begin
        head[q] <= (head_set & 10'(q)) | (head_clear & ~10'(q));
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      parked <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (entry_valid && entry_hit[q]) begin
          parked[q] <= entry_cancel;
        end else begin
          if (unpark_valid && unpark_queue == 7'(q)) begin
            parked[q] <= 1'b0;
          end
        end
      end
    end
  end

  // Parked bit of the next entry, from the next state of the parked bits
  always_ff @(posedge gclk) begin
    if (rst) begin
      entry_parked <= 1'b0;
    end else if (entry_valid && entry_queue == read_queue) begin
      entry_parked <= entry_cancel;
    end else if (unpark_valid && unpark_queue == read_queue) begin
      entry_parked <= 1'b0;
    end else begin
      entry_parked <= parked[read_queue];
    end
  end

  // Ready bits and their summary for the root gate
  always_comb begin
    ready_next = ready;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (entry_valid && entry_hit[q]) begin
        ready_next[q] = entry_advance && lookup_done;
      end else begin
        if ((event_a_valid && event_a_tag == head[q]) || (event_b_valid && event_b_tag == head[q])) begin
          ready_next[q] = 1'b1;
        end
        if (link_done_valid && link_done_queue == 7'(q) && parked[q]) begin
          ready_next[q] = 1'b1;
        end
      end
    end
    if (rst) begin
      ready_next = '0;
    end
  end

  // ready_any covers every source that can set a ready bit, so it can stay
  // 1 for a cycle after the last ready head leaves. This keeps the 128-bit
  // reduction of the next state off the root gate enable.
  always_ff @(posedge gclk) begin
    ready     <= ready_next;
    ready_any <= !rst && (|ready || event_a_valid || event_b_valid || entry_valid || link_done_valid);
  end

  // Done map set and clear, decoded by group and bit
  logic [31:0] set_a_group;
  logic [31:0] set_a_bit;
  logic [31:0] set_b_group;
  logic [31:0] set_b_bit;
  logic [31:0] clear_group;
  logic [31:0] clear_bit;

  // During rst the clear covers the whole map and the sets are off, so that
  // the reset goes through the decodes and not through every bit.
  assign set_a_group = (event_a_valid && !rst) ? 32'(1) << event_a_tag[9:5] : '0;
  assign set_a_bit   = 32'(1) << event_a_tag[4:0];
  assign set_b_group = (event_b_valid && !rst) ? 32'(1) << event_b_tag[9:5] : '0;
  assign set_b_bit   = 32'(1) << event_b_tag[4:0];
  assign clear_group = rst ? '1 : entry_valid ? 32'(1) << entry_tag[9:5] : '0;
  assign clear_bit   = rst ? '1 : 32'(1) << entry_tag[4:0];

  always_ff @(posedge gclk) begin
    for (int g = 0; g < 32; g++) begin
      for (int b = 0; b < 32; b++) begin
        done_map[32*g + b] <= (done_map[32*g + b] & ~(clear_group[g] & clear_bit[b]))
                            | (set_a_group[g] & set_a_bit[b])
                            | (set_b_group[g] & set_b_bit[b]);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Tag free and events to the intake
  // ------------------------------------------------------------------------
  always_ff @(posedge gclk) begin
    if (rst) begin
      free_valid   <= 1'b0;
      cancel_valid <= 1'b0;
      reuse_valid  <= 1'b0;
    end else begin
      free_valid   <= entry_valid && entry_advance;
      cancel_valid <= entry_valid && entry_cancel;
      reuse_valid  <= entry_valid && entry_reuse;
    end
  end

  always_ff @(posedge gclk) begin
    free_tag     <= entry_tag;
    cancel_tag   <= entry_tag;
    cancel_queue    <= entry_queue;
    reuse_queue     <= entry_queue;
    event_queue_hit <= entry_hit;
  end

  // ------------------------------------------------------------------------
  // Completion FIFO and output register
  // ------------------------------------------------------------------------
  logic [31:0] fifo_data [CPL_DEPTH];
  logic [2:0]  fifo_read;
  logic [2:0]  fifo_write;
  logic        fifo_push;
  logic        fifo_pop;
  logic [31:0] completion;
  logic [1:0]  status;

  assign status     = entry[F_ERROR] ? entry[F_COUNT +: 2] : STATUS_OK;
  assign completion = {entry[28:13], 6'd0, status, 1'b0, entry_queue};
  assign fifo_push  = entry_valid && entry_complete;
  assign fifo_pop   = fifo_count != 3'd0 && (!cpl_valid || cpl_ready);
  assign cpl_fire   = cpl_valid && cpl_ready;

  always_ff @(posedge gclk) begin
    if (rst) begin
      fifo_count <= '0;
      fifo_read  <= '0;
      fifo_write <= '0;
    end else begin
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
      if (fifo_pop) begin
        fifo_read <= (fifo_read == 3'(CPL_DEPTH - 1)) ? 3'd0 : fifo_read + 3'd1;
      end
      if (fifo_push) begin
        fifo_write <= (fifo_write == 3'(CPL_DEPTH - 1)) ? 3'd0 : fifo_write + 3'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (fifo_push) begin
      fifo_data[fifo_write] <= completion;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      cpl_valid <= 1'b0;
    end else if (!cpl_valid || cpl_ready) begin
      cpl_valid <= fifo_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      cpl_data <= {32'd0, fifo_data[fifo_read]};
    end
  end

  // ------------------------------------------------------------------------
  // Message table
  // ------------------------------------------------------------------------
  // Both walk reads go through the spec port, so the registered walk port
  // is tied off.
  /* verilator lint_off UNUSEDSIGNAL */
  logic walk_port_grant;
  /* verilator lint_on UNUSEDSIGNAL */

  txe_mt u_mt (
    .clk             (gclk),
    .rst             (rst),
    .scan_en         (scan_en),
    .ring_valid      (ring_pending),
    .ring_tag        (ring_tag),
    .ring_grant      (ring_grant),
    .intake_valid    (mt_valid),
    .intake_op       (mt_op),
    .intake_tag      (mt_tag),
    .intake_wdata    (mt_wdata),
    .intake_grant    (intake_grant),
    .dec_valid       (dec_valid),
    .dec_tag         (dec_tag),
    .dec_count       (dec_count),
    .dec_grant       (dec_grant),
    .rmw_banks       (rmw_banks),
    .chunk_valid     (chunk_request_valid),
    .chunk_tag       (chunk_request_tag),
    .chunk_grant     (chunk_grant),
    .walk_valid      (1'b0),
    .walk_tag        (10'd0),
    .walk_grant      (walk_port_grant),
    .spec_valid      (direct_valid),
    .spec_tag        (direct_tag),
    .spec_grant      (direct_grant),
    .bank_taken      (bank_taken),
    .bank_data       (bank_data),
    .dec_done_valid  (dec_done_valid),
    .dec_done_tag    (dec_done_tag),
    .link_done_valid (link_done_valid),
    .link_done_queue (link_done_queue),
    .busy            (mt_busy)
  );

  // ------------------------------------------------------------------------
  // Root gate enable
  // ------------------------------------------------------------------------
  // The gate leaves about half a cycle for its enable, so every term below
  // is a flop. wake_reset is a copy of rst kept apart from the reset tree.
  logic wake_reset;

  (* keep *) always_ff @(posedge clk) begin
    wake_reset <= rst_next;
  end

  // entry_done is the OR of free_valid, cancel_valid and reuse_valid in a
  // flop of its own, because reuse_valid also fans out to every queue of
  // the intake.
  always_ff @(posedge gclk) begin
    entry_done <= !rst && entry_valid;
  end

  assign wake = wake_reset | ready_any | walk_issue_valid | read_valid | entry_valid | fifo_count != 3'd0
              | cpl_valid | cpl_fired | stage_valid | skid_valid | |merge_valid
              | chunk_count != 2'd0 | chunk_issue | chunk_wait | chunk_valid | intake_issue
              | intake_wait | mt_rvalid | mt_busy | ring_pending | ring_issue | ring_read_wait
              | entry_done | mt_valid | zero_done_valid | unpark_valid
              | retire_any | chunk_read_valid | reg_valid | reg_done;

  // Wake check
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | rst;
  end

  // A head can be set ready by a done event, a walk entry or a link
  // write-back, and ready_any follows these by one cycle.
  bit ready_recent = 1'b0;

  always_ff @(posedge clk) begin
    ready_recent <= !rst && (|ready || event_a_valid || event_b_valid || entry_valid || link_done_valid);
  end

  wake_matches_reference: assert property (@(posedge clk)
    !(reset_seen || rst)
    || (wake == (rst | ready_recent | walk_issue_valid | read_valid | entry_valid | fifo_count != 3'd0
                 | cpl_valid | cpl_fired | stage_valid | skid_valid | |merge_valid
                 | chunk_count != 2'd0 | chunk_issue | chunk_wait | chunk_valid | intake_issue
                 | intake_wait | mt_rvalid | mt_busy | ring_pending | ring_issue | ring_read_wait
                 | free_valid | cancel_valid | reuse_valid | mt_valid | zero_done_valid
                 | unpark_valid | |retire_valid | chunk_read_valid | reg_valid | reg_done)));

  // ------------------------------------------------------------------------
  // Invariants
  // ------------------------------------------------------------------------
  ready_any_covers_ready: assert property (@(posedge clk) rst || !(|ready) || ready_any);

  // Reference order of the single-packet chunks: lowest lanes first
  logic [10:0] first_reference;
  logic [10:0] second_reference;

  always_comb begin
    first_reference  = '0;
    second_reference = '0;
    for (int i = RETIRE_WIDTH - 1; i >= 0; i--) begin
      if (pending_single[i]) begin
        second_reference = first_reference;
        first_reference  = {1'b1, stage_tag[10*i +: 10]};
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst) begin
      assert (spec_credit == (4'(fifo_count) + 4'(read_valid) + 4'(entry_valid) + 4'd1 <= 4'(CPL_DEPTH))
              && walk_credit == (4'(fifo_count) + 4'(walk_issue_valid) + 4'(read_valid) + 4'(entry_valid)
                                 + 4'(spec_valid) + 4'd1 <= 4'(CPL_DEPTH)))
        else $error("txe_cpl: walk credit differs from the FIFO count");
      assert ({single_first_valid, single_first_valid ? single_first_tag : 10'd0} == first_reference
              && {single_second_valid, single_second_valid ? single_second_tag : 10'd0} == second_reference)
        else $error("txe_cpl: single-packet chunks out of lane order");
      assert (!walk_issue_valid || direct_grant) else $error("txe_cpl: walk read refused");
      for (int e = 0; e < MERGE_ENTRIES; e++) begin
        for (int f = e + 1; f < MERGE_ENTRIES; f++) begin
          assert (!(merge_valid[e] && merge_valid[f] && merge_tag[e] == merge_tag[f]))
            else $error("txe_cpl: tag %0d held by two merge entries", merge_tag[e]);
        end
      end
      assert (!dec_valid || (merge_pick & merge_valid) == merge_pick)
        else $error("txe_cpl: DEC offered from an empty merge entry");
      assert (!entry_valid || entry_hit == NUM_QUEUES'(1) << entry_queue)
        else $error("txe_cpl: one-hot queue of the entry does not match");
      assert (!(entry_valid && entry_parked && entry[F_PENDING]))
        else $error("txe_cpl: parked queue advanced before its link");
      assert (!(fifo_push && fifo_count == 3'(CPL_DEPTH) && !fifo_pop))
        else $error("txe_cpl: completion FIFO overflow");
    end
  end

endmodule
