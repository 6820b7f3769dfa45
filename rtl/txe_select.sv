// ==========================================================================
// txe_select.sv: flow selector and next PSN assignment
// ==========================================================================

module txe_select (
  input  logic            clk,
  input  logic            gclk,
  input  logic            ack_gclk,
  input  logic            rst,
  input  logic            rst_next,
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

  input  logic            init_valid,
  input  logic [6:0]      init_addr,
  input  logic            cfg_enable,

  // ------------------------------------------------------------------------
  // Queue pick from the message side
  // ------------------------------------------------------------------------
  input  logic            pick_valid,
  input  logic [6:0]      pick_queue,
  input  logic [5:0]      pick_peer,
  input  logic [63:0]     pick_peer_hot,
  input  logic [9:0]      pick_tag,
  input  logic [4:0]      pick_slot,
  input  logic            pick_chunk_last,
  input  logic [11:0]     pick_index,
  input  logic            pick_last,
  input  logic [15:0]     pick_cookie,
  input  logic [2:0]      pick_mtu,
  output logic            pick_result_valid,
  output logic            pick_result_grant,
  output logic [6:0]      pick_result_queue,
  output logic [127:0]    peer_room,

  // ------------------------------------------------------------------------
  // Span and credit updates from the ack path
  // ------------------------------------------------------------------------
  input  logic            span_dec_valid,
  input  logic            span_dec_wake,
  input  logic [7:0]      span_dec_flow,
  input  logic [7:0]      span_dec_next_flow,
  input  logic [5:0]      span_dec_count,
  input  logic            credit_load_valid,
  input  logic [7:0]      credit_load_flow,
  input  logic [5:0]      credit_load_value,
  output logic            credit_stall,

  // ------------------------------------------------------------------------
  // Span read, busy flows and timer arm
  // ------------------------------------------------------------------------
  input  logic [7:0]      span_read_flow,
  output logic [5:0]      span_read_count,
  output logic [255:0]    flow_busy,
  output logic            busy_any,
  output logic            timer_arm_valid,
  output logic [7:0]      timer_arm_flow,

  // ------------------------------------------------------------------------
  // PMM slot write
  // ------------------------------------------------------------------------
  output logic            slot_write_valid,
  output logic [7:0]      slot_write_flow,
  output logic [4:0]      slot_write_psn,
  output logic            slot_write_full,
  output logic [15:0]     slot_write_value,
  input  logic            slot_write_stop,

  // ------------------------------------------------------------------------
  // New descriptor
  // ------------------------------------------------------------------------
  output logic            new_desc_valid,
  output logic [127:0]    new_desc_data,
  input  logic            new_desc_stop
);

  // ------------------------------------------------------------------------
  // Room of one flow
  // ------------------------------------------------------------------------
  // A credit above 32 acts as 32. The room is the number of free slots of
  // an open flow, saturated at 3.
  function automatic logic [1:0] room_of(input logic [5:0] count,
                                         input logic [5:0] credit,
                                         input logic       enable);
    logic [5:0] limit;
    logic [5:0] free_slots;
    limit      = credit[5] ? 6'd32 : credit;
    free_slots = limit - count;
    if (!enable || (count >= limit)) begin
      return 2'd0;
    end else if (free_slots >= 6'd3) begin
      return 2'd3;
    end
    return free_slots[1:0];
  endfunction

  // ------------------------------------------------------------------------
  // Register access decode
  // ------------------------------------------------------------------------
  // The ring core's copy of the access sits by the ring slave, across the
  // die. It is registered here before use, so that its decode and the peer
  // read it addresses start at a flop beside the selector, one cycle after
  // reg_valid.
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [15:0] access_high_hot;
  logic [15:0] access_low_hot;
  logic [3:0]  access_quad_hot;

  always_ff @(posedge gclk) begin
    if (rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= reg_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (reg_valid) begin
      access_write <= reg_write;
      access_wdata <= reg_wdata;
    end
  end

  // The one-hot decodes of the flow field are loaded with access_addr, so
  // that the selects of the peer read and the credit read start at flops.
  // The address also loads during rst, because the peer read takes its
  // select from these decodes before the first access.
  always_ff @(posedge gclk) begin
    if (reg_valid || rst) begin
      access_addr <= reg_addr;
      for (int part = 0; part < 16; part++) begin
        access_high_hot[part] <= reg_addr[7:4] == 4'(part);
        access_low_hot[part]  <= reg_addr[3:0] == 4'(part);
      end
      for (int quad = 0; quad < 4; quad++) begin
        access_quad_hot[quad] <= reg_addr[3:2] == 2'(quad);
      end
    end
  end

  logic       ring_config;
  logic       ring_fss;
  logic       ring_write;
  logic [7:0] ring_flow;
  logic [5:0] ring_credit;
  logic       ring_enable;

  assign ring_config = access_addr[15:8] == 8'h10;
  assign ring_fss    = access_addr[15:8] == 8'h30;
  assign ring_write  = access_write;
  assign ring_flow   = access_addr[7:0];
  assign ring_credit = access_wdata[5:0];
  assign ring_enable = access_wdata[8];

  logic config_read;

  assign config_read = access_valid && !ring_write && ring_config;

  // ------------------------------------------------------------------------
  // Flow state array
  // ------------------------------------------------------------------------
  logic         fss_ring_pending;
  logic         config_read_pending;
  logic [5:0]   peer_address;
  logic [63:0]  ring_peer_select;
  logic [63:0]  peer_select;

  logic         grant_write;
  logic [7:0]   grant_flow;
  logic         dec_write;
  logic [5:0]   dec_base;
  logic [5:0]   dec_credit_final;
  logic         dec_enable_final;
  logic         config_port_write;
  logic [7:0]   config_port_flow;
  logic [15:0]  config_high_hot;
  logic [15:0]  config_low_hot;

  logic [5:0]   peer_count     [4];
  logic [1:0]   peer_room_code [4];
  logic [5:0]   peer_credit    [4];
  logic         peer_enable    [4];
  logic [5:0]   dec_count;
  logic [5:0]   dec_credit;
  logic         dec_enable;
  logic [5:0]   config_port_count;
  logic         config_port_enable;
  logic [127:0] room_sum;
  logic [3:0]   chosen_hot;
  logic [5:0]   member_next   [4];
  logic [5:0]   member_credit [4];
  logic         member_enable [4];
  logic [1:0]   member_room   [4];
  logic [3:0]   member_busy;
  logic         dec_busy;
  logic [1:0]   dec_room;
  logic [5:0]   new_credit;
  logic         new_enable;

  // A FLOW_CONFIG read takes the peer read port in a cycle without a pick.
  // The read's select is formed from the two registered one-hot decodes,
  // because a decode of peer_address after the multiplexer sat ahead of
  // the read on the selection loop.
  always_comb begin
    for (int peer = 0; peer < 64; peer++) begin
      ring_peer_select[peer] = access_high_hot[peer / 4] && access_quad_hot[peer % 4];
    end
  end

  assign peer_address = pick_valid ? pick_peer : ring_flow[7:2];
  assign peer_select  = ({64{pick_valid}} & pick_peer_hot) | ({64{!pick_valid}} & ring_peer_select);

  txe_select_state u_state (
    .clk                  (gclk),
    .dec_clk              (ack_gclk),
    .rst                  (rst),
    .peer_address         (peer_address),
    .peer_select          (peer_select),
    .peer_count           (peer_count),
    .peer_room            (peer_room_code),
    .peer_credit          (peer_credit),
    .peer_enable          (peer_enable),
    .grant_write          (grant_write),
    .grant_load           (pick_valid),
    .grant_peer           (pick_peer),
    .grant_hot            (chosen_hot),
    .grant_count          (member_next),
    .grant_credit         (member_credit),
    .grant_enable         (member_enable),
    .grant_room           (member_room),
    .grant_busy           (member_busy),
    .dec_flow             (span_dec_flow),
    .dec_next_flow        (span_dec_next_flow),
    .dec_count            (dec_count),
    .dec_credit           (dec_credit),
    .dec_enable           (dec_enable),
    .dec_write            (dec_write),
    .dec_new_count        (dec_base),
    .dec_new_credit       (dec_credit_final),
    .dec_new_enable       (dec_enable_final),
    .dec_new_room         (dec_room),
    .dec_new_busy         (dec_busy),
    .config_flow          (config_port_flow),
    .config_high          (config_high_hot),
    .config_low           (config_low_hot),
    .config_count         (config_port_count),
    .config_enable        (config_port_enable),
    .config_write         (config_port_write),
    .config_new_credit    (new_credit),
    .config_new_enable    (new_enable),
    .span_read_flow       (span_read_flow),
    .span_read_count      (span_read_count),
    .flow_busy            (flow_busy),
    .room_sum             (room_sum)
  );

  // ------------------------------------------------------------------------
  // Credit and enable writes
  // ------------------------------------------------------------------------
  // A ring write takes the credit port in its access_valid cycle, and an
  // ack credit of another flow in that cycle is held and written one cycle
  // later. Every newer ack credit then waits a cycle behind the held one
  // until a cycle brings no credit or one of the held flow, which replaces
  // it. A ring write that finds a credit held waits for the hold to empty.
  // An ack credit of the ring's own flow is replaced by the ring's CREDIT.
  logic       config_write;
  logic       config_write_wait;
  logic       config_write_active;
  logic       config_write_apply;
  logic       credit_held_valid;
  logic [7:0] credit_held_flow;
  logic [5:0] credit_held_value;
  logic       credit_load_merge;
  logic       credit_load_held;
  logic       config_write_next;
  logic       config_wait_next;

  assign config_write_active = config_write || config_write_wait;
  assign credit_load_merge   = credit_held_valid && (credit_load_flow == credit_held_flow);
  assign credit_load_held    = credit_load_valid
                            && (credit_held_valid ? !credit_load_merge
                                                  : config_write_active && (credit_load_flow != ring_flow));

  // The write's decode and its apply flag are registered, so that the
  // credit port's flow select and the selects behind it leave flops.
  assign config_write_next = reg_valid && reg_write && (reg_addr[15:8] == 8'h10);
  assign config_wait_next  = config_write_active && credit_held_valid;

  always_ff @(posedge gclk) begin
    if (rst) begin
      config_write       <= 1'b0;
      config_write_wait  <= 1'b0;
      config_write_apply <= 1'b0;
      credit_held_valid  <= 1'b0;
    end else begin
      config_write       <= config_write_next;
      config_write_wait  <= config_wait_next;
      config_write_apply <= (config_write_next || config_wait_next) && !credit_load_held;
      credit_held_valid  <= credit_load_held;
    end
  end

  // Halves of the flow decoded for the credit read
  logic [15:0] load_high_hot;
  logic [15:0] load_low_hot;
  logic [15:0] held_high_hot;
  logic [15:0] held_low_hot;

  always_comb begin
    for (int part = 0; part < 16; part++) begin
      load_high_hot[part] = credit_load_flow[7:4] == 4'(part);
      load_low_hot[part]  = credit_load_flow[3:0] == 4'(part);
    end
  end

  always_ff @(posedge gclk) begin
    if (credit_load_valid) begin
      credit_held_flow  <= credit_load_flow;
      credit_held_value <= credit_load_value;
      held_high_hot     <= load_high_hot;
      held_low_hot      <= load_low_hot;
    end
  end

  always_comb begin
    if (config_write_apply) begin
      config_port_flow = ring_flow;
    end else if (credit_held_valid) begin
      config_port_flow = credit_held_flow;
    end else begin
      config_port_flow = credit_load_flow;
    end
    if (config_write_apply) begin
      new_credit = ring_credit;
    end else if (credit_held_valid && !(credit_load_valid && credit_load_merge)) begin
      new_credit = credit_held_value;
    end else begin
      new_credit = credit_load_value;
    end
  end

  // The credit read's select is chosen among the decoded halves, so that
  // the multiplexer of config_port_flow and the decode behind it stay off
  // the read. Its select terms are flops.
  logic select_ring;
  logic select_held;
  logic select_load;

  assign select_ring     = config_write_apply;
  assign select_held     = !config_write_apply && credit_held_valid;
  assign select_load     = !config_write_apply && !credit_held_valid;
  assign config_high_hot = ({16{select_ring}} & access_high_hot)
                         | ({16{select_held}} & held_high_hot)
                         | ({16{select_load}} & load_high_hot);
  assign config_low_hot  = ({16{select_ring}} & access_low_hot)
                         | ({16{select_held}} & held_low_hot)
                         | ({16{select_load}} & load_low_hot);

  // Stall request
  // A write that starts to wait makes the ack unit skip one issue slot. The
  // slot reaches the credit port four cycles later as a cycle without a
  // credit load, which empties the hold, so the write lands at most six
  // cycles after access_valid whatever the acks carry.
  always_ff @(posedge gclk) begin
    if (rst) begin
      credit_stall <= 1'b0;
    end else begin
      credit_stall <= config_write && !config_write_wait && credit_held_valid;
    end
  end

  assign config_port_write = config_write_active || credit_load_valid || credit_held_valid;
  assign new_enable        = config_write_apply ? ring_enable : config_port_enable;

  // ------------------------------------------------------------------------
  // Updates that meet the picked peer
  // ------------------------------------------------------------------------
  // These compares do not wait for the array read.
  logic [3:0] member_dec;
  logic [3:0] member_config;
  logic       dec_hits_config;

  always_comb begin
    for (int member = 0; member < 4; member++) begin
      member_dec[member]    = span_dec_valid && (span_dec_flow == {pick_peer, 2'(member)});
      member_config[member] = config_port_write && (config_port_flow == {pick_peer, 2'(member)});
    end
  end

  assign dec_hits_config = config_port_write && (config_port_flow == span_dec_flow);

  // ------------------------------------------------------------------------
  // Grant word of every member
  // ------------------------------------------------------------------------
  // Each member's count after a grant is formed beside the choice, with the
  // decrement and credit of this cycle that meet it. All four go to the
  // grant's pending register with the one-hot choice, which selects there.
  logic [5:0] dec_step;
  logic [5:0] dec_wrap_count;
  logic       member_full  [4];
  logic       member_idle  [4];
  logic       member_first [4];

  assign dec_step       = 6'd1 - span_dec_count;
  assign dec_wrap_count = span_dec_count - 6'd1;

  always_comb begin
    for (int member = 0; member < 4; member++) begin
      member_next[member]   = peer_count[member] + (member_dec[member] ? dec_step : 6'd1);
      member_credit[member] = member_config[member] ? new_credit : peer_credit[member];
      member_enable[member] = (member_config[member] && config_write_apply) ? ring_enable
                                                                            : peer_enable[member];
      member_full[member]   = member_dec[member] ? (peer_count[member] <= span_dec_count + 6'd3)
                                                 : (peer_count[member] <= 6'd3);
      member_idle[member]   = peer_count[member] == 6'd0;
      member_first[member]  = member_dec[member] && (peer_count[member] == span_dec_count);
    end
  end

  // A new count is 0 only when the old one is 63, or D - 1 with a decrement
  // of D. The compare runs beside the adder, so the busy bit that the
  // pending register takes does not wait for the sum.
  always_comb begin
    for (int member = 0; member < 4; member++) begin
      member_busy[member] = peer_count[member] != (member_dec[member] ? dec_wrap_count : 6'd63);
    end
  end

  // Room after the grant
  // The room of each member's new count is registered with the count, so
  // that the pending word's room does not wait for a subtraction from the
  // count register. It is the limit less the new count, which is
  // limit + ~count + D with D the decrement of this cycle. The three
  // operands are added in carry-save form ahead of one carry chain, to
  // keep the sum about as deep as the count's own adder. The decrement's
  // room below is formed the same way.
  logic [7:0] room_limit [4];
  logic [7:0] room_count [4];
  logic [7:0] room_dec   [4];
  logic [7:0] room_half  [4];
  logic [6:0] room_carry [4];
  logic [7:0] room_free  [4];

  always_comb begin
    for (int member = 0; member < 4; member++) begin
      room_limit[member] = {2'd0, member_credit[member][5] ? 6'd32 : member_credit[member]};
      room_count[member] = {2'd3, ~peer_count[member]};
      room_dec[member]   = member_dec[member] ? {2'd0, span_dec_count} : 8'd0;
      room_half[member]  = room_limit[member] ^ room_count[member] ^ room_dec[member];
      room_carry[member] = (room_limit[member][6:0] & room_count[member][6:0])
                         | (room_limit[member][6:0] & room_dec[member][6:0])
                         | (room_count[member][6:0] & room_dec[member][6:0]);
      room_free[member]  = room_half[member] + {room_carry[member], 1'b0};
      member_room[member] = (!member_enable[member] || room_free[member][7]) ? 2'd0
                          : (room_free[member][6:2] != 5'd0)                 ? 2'd3
                          : room_free[member][1:0];
    end
  end

  // ------------------------------------------------------------------------
  // Least-loaded open flow of the picked peer
  // ------------------------------------------------------------------------
  // Every pair is compared at once. A member wins when no open member has
  // a lower count, and a tie keeps the lower flow number.
  logic       candidate_open [4];
  logic       low_wins [4][4];
  logic [1:0] chosen;
  logic       grant;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      candidate_open[i] = peer_room_code[i] != 2'd0;
    end
  end

  always_comb begin
    for (int low = 0; low < 4; low++) begin
      for (int high = 0; high < 4; high++) begin
        low_wins[low][high] = (low < high) && (peer_count[low] <= peer_count[high]);
      end
    end
  end

  always_comb begin
    for (int member = 0; member < 4; member++) begin
      chosen_hot[member] = candidate_open[member];
      for (int other = 0; other < 4; other++) begin
        if (other < member) begin
          chosen_hot[member] = chosen_hot[member]
                            && (!candidate_open[other] || !low_wins[other][member]);
        end
        if (other > member) begin
          chosen_hot[member] = chosen_hot[member]
                            && (!candidate_open[other] || low_wins[member][other]);
        end
      end
    end
  end

  assign chosen = {chosen_hot[3] || chosen_hot[2], chosen_hot[3] || chosen_hot[1]};
  assign grant  = pick_valid && (candidate_open[0] || candidate_open[1]
                              || candidate_open[2] || candidate_open[3]);

  // ------------------------------------------------------------------------
  // Grant port
  // ------------------------------------------------------------------------
  assign grant_write = grant;
  assign grant_flow  = {pick_peer, chosen};

  // ------------------------------------------------------------------------
  // Decrement port
  // ------------------------------------------------------------------------
  // The decrement's word leaves out a grant of the same flow, whose own
  // word includes the decrement and takes precedence in the array.
  assign dec_base         = dec_count - span_dec_count;
  assign dec_busy         = dec_count != span_dec_count;
  assign dec_credit_final = dec_hits_config ? new_credit : dec_credit;
  assign dec_enable_final = (dec_hits_config && config_write_apply) ? ring_enable : dec_enable;
  assign dec_write        = span_dec_valid;

  // Room after the decrement, limit + ~count + D + 1
  logic [7:0] dec_room_limit;
  logic [7:0] dec_room_count;
  logic [7:0] dec_room_step;
  logic [7:0] dec_room_half;
  logic [6:0] dec_room_carry;
  logic [7:0] dec_room_free;

  assign dec_room_limit = {2'd0, dec_credit_final[5] ? 6'd32 : dec_credit_final};
  assign dec_room_count = {2'd3, ~dec_count};
  assign dec_room_step  = {2'd0, span_dec_count};
  assign dec_room_half  = dec_room_limit ^ dec_room_count ^ dec_room_step;
  assign dec_room_carry = (dec_room_limit[6:0] & dec_room_count[6:0])
                        | (dec_room_limit[6:0] & dec_room_step[6:0])
                        | (dec_room_count[6:0] & dec_room_step[6:0]);
  assign dec_room_free  = dec_room_half + {dec_room_carry, 1'b1};
  assign dec_room       = (!dec_enable_final || dec_room_free[7]) ? 2'd0
                        : (dec_room_free[6:2] != 5'd0)           ? 2'd3
                        : dec_room_free[1:0];

  // ------------------------------------------------------------------------
  // Busy flow count
  // ------------------------------------------------------------------------
  // The retransmit unit's gate needs the OR of every flow's busy bit in the
  // cycle it is used, so the flows with a count above 0 are counted here and
  // the OR is registered from the count. The count is kept one cycle behind
  // and corrected by the registered events of the last cycle, so that it
  // does not wait for the choice. A grant wakes a flow exactly when an open
  // flow of the peer is idle, because an idle flow is then the least loaded.
  // A decrement that empties its flow leaves it busy when the grant takes
  // the same flow, which is known only from the registered choice. The
  // empty event is kept as the decrement's valid and busy bit, which the
  // decrement's pending register also holds, so the busy compare ends at
  // those flops and not behind an AND with span_dec_valid.
  logic [8:0] busy_flows_last;
  logic [8:0] busy_flows;
  logic       grant_wakes;
  logic       wake_seen;
  logic       dec_seen;
  logic       dec_busy_seen;
  logic       empty_seen;
  logic       empty_granted;
  logic [3:0] dec_member_seen;
  logic [3:0] chosen_seen;

  always_comb begin
    grant_wakes = 1'b0;
    for (int member = 0; member < 4; member++) begin
      grant_wakes = grant_wakes || (candidate_open[member] && member_idle[member]);
    end
  end

  assign empty_seen    = dec_seen && !dec_busy_seen;
  assign empty_granted = (dec_member_seen & chosen_seen) != 4'd0;
  assign busy_flows    = busy_flows_last + {8'd0, wake_seen} - {8'd0, empty_seen && !empty_granted};

  always_ff @(posedge gclk) begin
    if (rst) begin
      busy_flows_last <= '0;
      wake_seen       <= 1'b0;
      dec_seen        <= 1'b0;
      dec_member_seen <= '0;
      chosen_seen     <= '0;
      busy_any        <= 1'b0;
    end else begin
      busy_flows_last <= busy_flows;
      wake_seen       <= pick_valid && grant_wakes;
      dec_seen        <= span_dec_valid;
      dec_member_seen <= member_dec & {4{pick_valid}};
      chosen_seen     <= chosen_hot & {4{pick_valid}};
      busy_any        <= grant || (busy_flows > 9'd1)
                      || ((busy_flows == 9'd1) && (!span_dec_valid || dec_busy));
    end
  end

  always_ff @(posedge gclk) begin
    if (span_dec_valid) begin
      dec_busy_seen <= dec_busy;
    end
  end

  // ------------------------------------------------------------------------
  // Pick result, timer arm and peer room
  // ------------------------------------------------------------------------
  logic room_stop;

  // Room reads 0 while the descriptor or PMM queues are near full, while
  // descriptors are disabled, and while a ring read waits for the peer read
  // port, so that the message side stops offering packets.
  assign room_stop = !cfg_enable || slot_write_stop || new_desc_stop
                  || fss_ring_pending || config_read_pending;

  // The timer is armed without the choice. When an open flow of the peer
  // is idle, the lowest such flow is the one granted. Otherwise only a flow
  // that the decrement of this cycle empties can leave span 0 with the
  // grant, and it is armed whether or not it is granted. When it is not,
  // it ends the cycle idle, and the deadline of an idle flow is unused.
  logic [3:0] arm_idle;
  logic [3:0] arm_emptied;
  logic       arm_valid;
  logic [1:0] arm_member;

  always_comb begin
    for (int member = 0; member < 4; member++) begin
      arm_idle[member]    = candidate_open[member] && member_idle[member];
      arm_emptied[member] = candidate_open[member] && member_first[member];
    end
  end

  assign arm_valid  = pick_valid && ((arm_idle != 4'd0) || (arm_emptied != 4'd0));
  assign arm_member = arm_idle[0] ? 2'd0
                    : arm_idle[1] ? 2'd1
                    : arm_idle[2] ? 2'd2
                    : arm_idle[3] ? 2'd3
                    : {arm_emptied[3] || arm_emptied[2], arm_emptied[3] || arm_emptied[1]};

  always_ff @(posedge gclk) begin
    if (rst) begin
      pick_result_valid <= 1'b0;
      pick_result_grant <= 1'b0;
      pick_result_queue <= '0;
      timer_arm_valid   <= 1'b0;
      timer_arm_flow    <= '0;
    end else begin
      pick_result_valid <= pick_valid;
      pick_result_grant <= grant;
      pick_result_queue <= pick_queue;
      timer_arm_valid   <= arm_valid;
      timer_arm_flow    <= {pick_peer, arm_member};
    end
  end

  always_ff @(posedge gclk) begin
    if (rst || room_stop) begin
      peer_room <= '0;
    end else begin
      peer_room <= room_sum;
    end
  end

  // ------------------------------------------------------------------------
  // FSS read, cycle of the grant
  // ------------------------------------------------------------------------
  logic        fss_ring_read;
  logic        fss_read_enable;
  logic [6:0]  fss_read_address;
  logic [63:0] fss_read_data;

  // The ring takes the read port in a cycle without a pick. Its pending
  // flag holds the room at 0 until then. The address follows pick_valid
  // rather than the later grant, because a refused pick does not read.
  assign fss_ring_read    = fss_ring_pending && !pick_valid;
  assign fss_read_enable  = grant || fss_ring_read;
  assign fss_read_address = pick_valid ? grant_flow[7:1] : ring_flow[7:1];

  // ------------------------------------------------------------------------
  // Stage 5: FSS data
  // ------------------------------------------------------------------------
  logic        s5_valid;
  logic        s5_ring;
  logic [7:0]  s5_flow;
  logic [5:0]  s5_count [4];
  logic [3:0]  s5_dec_member;
  logic [5:0]  s5_dec_limit;
  logic [6:0]  s5_queue;
  logic [9:0]  s5_tag;
  logic [4:0]  s5_slot;
  logic        s5_chunk_last;
  logic [11:0] s5_index;
  logic        s5_last;
  logic [15:0] s5_cookie;
  logic [2:0]  s5_mtu;

  always_ff @(posedge gclk) begin
    if (rst) begin
      s5_valid <= 1'b0;
      s5_ring  <= 1'b0;
    end else begin
      s5_valid <= grant;
      s5_ring  <= fss_ring_read;
    end
  end

  // These registers load on every pick rather than on the grant, which
  // comes late from the peer read. Stage 6 takes them only after a grant,
  // so a refused pick's values are never used. With no packet outstanding
  // on the flow the slot word holds no other live slot, so the PMM bank
  // writes it without a read. The full flag that says so is compared in
  // stage 5 from the counts as read.
  always_ff @(posedge gclk) begin
    if (pick_valid) begin
      s5_flow       <= grant_flow;
      s5_dec_member <= member_dec;
      s5_dec_limit  <= span_dec_count + 6'd3;
      s5_queue      <= pick_queue;
      s5_tag        <= pick_tag;
      s5_slot       <= pick_slot;
      s5_chunk_last <= pick_chunk_last;
      s5_index      <= pick_index;
      s5_last       <= pick_last;
      s5_cookie     <= pick_cookie;
      s5_mtu        <= pick_mtu;
      for (int member = 0; member < 4; member++) begin
        s5_count[member] <= peer_count[member];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Stage 6: PSN assignment
  // ------------------------------------------------------------------------
  logic        s6_valid;
  logic        s6_ring;
  logic [7:0]  s6_flow;
  logic        s6_full;
  logic [6:0]  s6_queue;
  logic [9:0]  s6_tag;
  logic [4:0]  s6_slot;
  logic        s6_chunk_last;
  logic [11:0] s6_index;
  logic        s6_last;
  logic [15:0] s6_cookie;
  logic [2:0]  s6_mtu;
  logic [47:0] s6_word;
  logic [9:0]  s6_word_carry;
  logic        s6_hit_last;
  logic        s6_hit_older;
  logic        last_valid;
  logic [7:0]  last_flow;
  logic [23:0] last_psn;
  logic [4:0]  last_carry;
  logic        older_valid;
  logic [7:0]  older_flow;
  logic [23:0] older_psn;
  logic [4:0]  older_carry;

  always_ff @(posedge gclk) begin
    if (rst) begin
      s6_valid <= 1'b0;
      s6_ring  <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
      s6_ring  <= s5_ring;
    end
  end

  always_ff @(posedge gclk) begin
    if (s5_valid || s5_ring) begin
      s6_word       <= {fss_read_data[55:32], fss_read_data[23:0]};
      s6_word_carry <= {psn_group_carry(fss_read_data[55:32]), psn_group_carry(fss_read_data[23:0])};
    end
    if (s5_valid) begin
      s6_flow       <= s5_flow;
      s6_full       <= s5_dec_member[s5_flow[1:0]] ? (s5_count[s5_flow[1:0]] <= s5_dec_limit)
                                                     : (s5_count[s5_flow[1:0]] <= 6'd3);
      s6_queue      <= s5_queue;
      s6_tag        <= s5_tag;
      s6_slot       <= s5_slot;
      s6_chunk_last <= s5_chunk_last;
      s6_index      <= s5_index;
      s6_last       <= s5_last;
      s6_cookie     <= s5_cookie;
      s6_mtu        <= s5_mtu;
      s6_hit_last   <= s6_valid && (s6_flow == s5_flow);
      s6_hit_older  <= last_valid && (last_flow == s5_flow);
    end
  end

  // The writes of the two previous grants have not landed when this
  // grant's read was taken, so they are forwarded by flow. A grant's
  // compares are made in stage 5 against the grants that will be one and
  // two ahead of it in stage 6. Ring reads compare in stage 6.
  function automatic logic [23:0] forward_psn(input logic [7:0]  flow,
                                              input logic [23:0] stored,
                                              input logic        last_hit_valid,
                                              input logic [7:0]  last_hit_flow,
                                              input logic [23:0] last_hit_psn,
                                              input logic        older_hit_valid,
                                              input logic [7:0]  older_hit_flow,
                                              input logic [23:0] older_hit_psn);
    if (last_hit_valid && (last_hit_flow == flow)) begin
      return last_hit_psn;
    end else if (older_hit_valid && (older_hit_flow == flow)) begin
      return older_hit_psn;
    end
    return stored;
  endfunction

  logic [23:0] s6_psn;
  logic [23:0] s6_psn_next;
  logic [23:0] s6_write_psn;
  logic [23:0] ring_psn_low;
  logic [23:0] ring_psn_high;

  // The FSS write data takes PSN + 1 of every candidate before the select,
  // so that the select and s6_flow[0] come after the carry. The carry into
  // each 4-bit group is a register loaded beside its PSN, which leaves a
  // chain of three bits at most. Synthesis would fold a combinational
  // lookahead back into one 24-bit chain.
  function automatic logic [23:0] psn_increment(input logic [23:0] psn,
                                                input logic [4:0]  group_carry);
    logic [5:0]  group_in;
    logic [23:0] group_bits;
    logic [23:0] carry;
    group_in = {group_carry, 1'b1};
    for (int position = 0; position < 24; position++) begin
      group_bits      = ((24'd1 << position) - 24'd1) & ~((24'd1 << (4*(position/4))) - 24'd1);
      carry[position] = group_in[position/4] && (&(psn | ~group_bits));
    end
    return psn ^ carry;
  endfunction

  // Carry into bits 4, 8, 12, 16 and 20 of PSN + 1
  function automatic logic [4:0] psn_group_carry(input logic [23:0] psn);
    logic [4:0] group_carry;
    for (int group = 0; group < 5; group++) begin
      group_carry[group] = &(psn | ~((24'd1 << (4*group + 4)) - 24'd1));
    end
    return group_carry;
  endfunction

  // The same carries for PSN + 2, formed from PSN. The low bits of PSN + 1
  // are all ones exactly when those of PSN are all ones above a 0 at bit 0.
  function automatic logic [4:0] psn_next_group_carry(input logic [23:0] psn);
    logic [4:0] group_carry;
    for (int group = 0; group < 5; group++) begin
      group_carry[group] = !psn[0] && (&(psn | ~((24'd1 << (4*group + 4)) - 24'd2)));
    end
    return group_carry;
  endfunction

  assign s6_psn      = s6_hit_last  ? last_psn
                     : s6_hit_older ? older_psn
                     : s6_flow[0]   ? s6_word[47:24]
                     : s6_word[23:0];
  assign s6_psn_next = s6_psn + 24'd1;

  assign s6_write_psn = s6_hit_last  ? psn_increment(last_psn, last_carry)
                      : s6_hit_older ? psn_increment(older_psn, older_carry)
                      : s6_flow[0]   ? psn_increment(s6_word[47:24], s6_word_carry[9:5])
                      : psn_increment(s6_word[23:0], s6_word_carry[4:0]);

  assign ring_psn_low  = forward_psn({ring_flow[7:1], 1'b0}, s6_word[23:0],
                                     last_valid, last_flow, last_psn,
                                     older_valid, older_flow, older_psn);
  assign ring_psn_high = forward_psn({ring_flow[7:1], 1'b1}, s6_word[47:24],
                                     last_valid, last_flow, last_psn,
                                     older_valid, older_flow, older_psn);

  always_ff @(posedge gclk) begin
    if (rst) begin
      last_valid  <= 1'b0;
      older_valid <= 1'b0;
    end else begin
      last_valid  <= s6_valid;
      older_valid <= last_valid;
    end
  end

  always_ff @(posedge gclk) begin
    last_flow   <= s6_flow;
    last_psn    <= s6_psn_next;
    last_carry  <= psn_next_group_carry(s6_psn);
    older_flow  <= last_flow;
    older_psn   <= last_psn;
    older_carry <= last_carry;
  end

  // ------------------------------------------------------------------------
  // FSS write
  // ------------------------------------------------------------------------
  logic        fss_write_enable;
  logic [6:0]  fss_write_address;
  logic [63:0] fss_write_data;
  logic [63:0] fss_write_mask;

  assign fss_write_enable  = s6_valid || init_valid;
  assign fss_write_address = init_valid ? init_addr : s6_flow[7:1];
  assign fss_write_data    = init_valid ? 64'd0 : {8'd0, s6_write_psn, 8'd0, s6_write_psn};
  assign fss_write_mask    = init_valid ? {64{1'b1}}
                           : s6_flow[0] ? {{32{1'b1}}, 32'd0}
                           : {32'd0, {32{1'b1}}};

  txe_regfile_128x64 u_fss_ram (
    .clk           (gclk),
    .scan_en       (scan_en),
    .read_enable   (fss_read_enable),
    .read_address  (fss_read_address),
    .read_data     (fss_read_data),
    .write_enable  (fss_write_enable),
    .write_address (fss_write_address),
    .write_data    (fss_write_data),
    .write_mask    (fss_write_mask)
  );

  // ------------------------------------------------------------------------
  // PMM slot write and new descriptor
  // ------------------------------------------------------------------------
  assign slot_write_valid = s6_valid;
  assign slot_write_flow  = s6_flow;
  assign slot_write_psn   = s6_psn[4:0];
  assign slot_write_full  = s6_full;
  assign slot_write_value = {s6_tag, s6_slot, s6_chunk_last};

  logic [82:0] descriptor;

  assign descriptor = {s6_tag,
                       s6_mtu,
                       1'b0,
                       s6_last,
                       s6_index == 12'd0,
                       s6_index,
                       s6_cookie,
                       s6_queue,
                       s6_psn,
                       s6_flow};

  always_ff @(posedge gclk) begin
    if (rst_early) begin
      new_desc_valid <= 1'b0;
    end else begin
      new_desc_valid <= s6_valid;
    end
  end

  logic [82:0] new_desc_low;

  always_ff @(posedge gclk) begin
    if (s6_valid) begin
      new_desc_low <= descriptor;
    end
  end

  assign new_desc_data = {45'd0, new_desc_low};

  // ------------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------------
  logic config_read_active;
  logic config_read_slot;

  assign config_read_active = config_read || config_read_pending;
  assign config_read_slot   = config_read_active && !pick_valid;

  always_ff @(posedge gclk) begin
    if (rst) begin
      fss_ring_pending    <= 1'b0;
      config_read_pending <= 1'b0;
    end else begin
      if (access_valid && !ring_write && ring_fss) begin
        fss_ring_pending <= 1'b1;
      end else if (fss_ring_read) begin
        fss_ring_pending <= 1'b0;
      end
      config_read_pending <= config_read_active && !config_read_slot;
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
      if (config_write_apply) begin
        reg_done <= 1'b1;
      end
      if (config_read_slot) begin
        reg_done  <= 1'b1;
        reg_rdata <= {10'd0, peer_count[ring_flow[1:0]], 7'd0, peer_enable[ring_flow[1:0]],
                      2'd0, peer_credit[ring_flow[1:0]]};
      end
      if (access_valid && ring_write && !ring_config) begin
        reg_done  <= 1'b1;
        reg_error <= 1'b1;
      end
      if (s6_ring) begin
        reg_done  <= 1'b1;
        reg_rdata <= {8'd0, ring_flow[0] ? ring_psn_high : ring_psn_low};
      end
    end
  end

  // ------------------------------------------------------------------------
  // Root gate enable
  // ------------------------------------------------------------------------
  // A span decrement or an ack credit changes the flow state at the edge
  // that ends its cycle, and the peer room is registered from that state
  // one edge later. room_refresh keeps the clock for that second edge.
  logic enable_seen;
  logic stop_seen;
  logic room_refresh;

  always_ff @(posedge gclk) begin
    if (rst) begin
      enable_seen  <= 1'b1;
      stop_seen    <= 1'b0;
      room_refresh <= 1'b0;
    end else begin
      enable_seen  <= cfg_enable;
      stop_seen    <= slot_write_stop || new_desc_stop;
      room_refresh <= span_dec_valid || credit_load_valid || credit_held_valid;
    end
  end

  // The gate leaves about half a cycle for its enable, so every term below
  // is a flop. wake_reset is a copy of rst kept apart from the reset tree.
  logic wake_reset;

  (* keep *) always_ff @(posedge clk) begin
    wake_reset <= rst_next;
  end

  assign wake = wake_reset || pick_valid || span_dec_wake || credit_load_valid || init_valid
             || pick_result_valid || timer_arm_valid || s5_valid || s5_ring
             || s6_valid || s6_ring || last_valid || older_valid || new_desc_valid
             || access_valid || fss_ring_pending || config_read_pending || config_write_wait
             || credit_held_valid || reg_done || slot_write_stop || new_desc_stop
             || stop_seen || room_refresh || (enable_seen != cfg_enable);

  // Wake check
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | rst;
  end

  wake_matches_reference: assert property (@(posedge clk)
    !(reset_seen || rst)
    || (wake == (rst || pick_valid || span_dec_valid || credit_load_valid || init_valid
                 || pick_result_valid || timer_arm_valid || s5_valid || s5_ring
                 || s6_valid || s6_ring || last_valid || older_valid || new_desc_valid
                 || access_valid || fss_ring_pending || config_read_pending || config_write_wait
                 || credit_held_valid || reg_done || slot_write_stop || new_desc_stop
                 || stop_seen || room_refresh || (enable_seen != cfg_enable))));

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------
  busy_count_exact: assert property (@(posedge clk)
    !reset_seen || rst || (busy_flows == 9'($countones(flow_busy))));

  config_apply_exact: assert property (@(posedge gclk)
    rst || (config_write_apply == (config_write_active && !credit_held_valid)));

  // The stall is raised only while the write waits, which keeps the clock.
  stall_while_waiting: assert property (@(posedge clk)
    !reset_seen || rst || !credit_stall || config_write_wait);

  // The timer arm and the busy count agree with the choice.
  arm_matches_grant: assert property (@(posedge gclk)
    rst || !grant
        || ((member_next[chosen] == 6'd1) == (arm_valid && (arm_member == chosen))));

  wake_matches_choice: assert property (@(posedge gclk)
    rst || !grant || (grant_wakes == member_idle[chosen]));

  forward_matches_flow: assert property (@(posedge gclk)
    rst || !s6_valid
        || ((s6_hit_last == (last_valid && (last_flow == s6_flow)))
            && (s6_hit_older == (older_valid && (older_flow == s6_flow)))));

  peer_select_exact: assert property (@(posedge gclk)
    !reset_seen || (peer_select == (64'd1 << peer_address)));

  config_select_exact: assert property (@(posedge gclk)
    rst || !config_port_write
        || ((config_high_hot == (16'd1 << config_port_flow[7:4]))
            && (config_low_hot == (16'd1 << config_port_flow[3:0]))));

  busy_any_exact: assert property (@(posedge clk)
    !reset_seen || rst || (busy_any == (flow_busy != '0)));

  logic [5:0] grant_limit;
  logic       unused_wdata;
  logic       unused_fss_bits;

  assign grant_limit       = peer_credit[chosen][5] ? 6'd32 : peer_credit[chosen];
  assign unused_wdata      = ^{access_wdata[31:9], access_wdata[7:6]};
  assign unused_fss_bits   = ^{fss_read_data[63:56], fss_read_data[31:24]};

  // No span ever exceeds min(credit, 32): a grant is given only below it.
  span_within_credit: assert property (@(posedge gclk)
    rst || !grant || (member_next[chosen] <= grant_limit));

  span_never_negative: assert property (@(posedge gclk)
    rst || !span_dec_valid || (dec_count >= span_dec_count));

  full_matches_count: assert property (@(posedge gclk)
    rst || !grant || (member_full[chosen] == (member_next[chosen] <= 6'd4)));

  init_without_grant: assert property (@(posedge gclk)
    rst || !(init_valid && s6_valid));

  // The stored room codes of the peer being read match their fields.
  for (genvar member = 0; member < 4; member++) begin : g_room_check
    room_code_exact: assert property (@(posedge gclk)
      rst || (peer_room_code[member] == room_of(peer_count[member], peer_credit[member],
                                                 peer_enable[member])));
  end

endmodule
