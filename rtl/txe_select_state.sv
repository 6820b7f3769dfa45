// ==========================================================================
// txe_select_state.sv: count, credit and room of every flow
// ==========================================================================

module txe_select_state (
  input  logic            clk,
  input  logic            dec_clk,
  input  logic            rst,

  // ------------------------------------------------------------------------
  // Peer read and grant write
  // ------------------------------------------------------------------------
  input  logic [5:0]      peer_address,
  input  logic [63:0]     peer_select,
  output logic [5:0]      peer_count  [4],
  output logic [1:0]      peer_room   [4],
  output logic [5:0]      peer_credit [4],
  output logic            peer_enable [4],
  input  logic            grant_write,
  input  logic            grant_load,
  input  logic [5:0]      grant_peer,
  input  logic [3:0]      grant_hot,
  input  logic [5:0]      grant_count  [4],
  input  logic [5:0]      grant_credit [4],
  input  logic            grant_enable [4],
  input  logic [1:0]      grant_room   [4],
  input  logic [3:0]      grant_busy,

  // ------------------------------------------------------------------------
  // Decrement read and write
  // ------------------------------------------------------------------------
  input  logic [7:0]      dec_flow,
  input  logic [7:0]      dec_next_flow,
  output logic [5:0]      dec_count,
  output logic [5:0]      dec_credit,
  output logic            dec_enable,
  input  logic            dec_write,
  input  logic [5:0]      dec_new_count,
  input  logic [5:0]      dec_new_credit,
  input  logic            dec_new_enable,
  input  logic [1:0]      dec_new_room,
  input  logic            dec_new_busy,

  // ------------------------------------------------------------------------
  // Credit read and write
  // ------------------------------------------------------------------------
  input  logic [7:0]      config_flow,
  input  logic [15:0]     config_high,
  input  logic [15:0]     config_low,
  output logic [5:0]      config_count,
  output logic            config_enable,
  input  logic            config_write,
  input  logic [5:0]      config_new_credit,
  input  logic            config_new_enable,

  // ------------------------------------------------------------------------
  // Span read, busy flows and peer room
  // ------------------------------------------------------------------------
  input  logic [7:0]      span_read_flow,
  output logic [5:0]      span_read_count,
  output logic [255:0]    flow_busy,
  output logic [127:0]    room_sum
);

  localparam int FLOWS = 256;
  localparam int PEERS = 64;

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
  // Stored words
  // ------------------------------------------------------------------------
  // usage holds {room ^ 3, count} and setting holds {!enable, credit ^ 32},
  // so that every field resets to 0 and the reset goes through the write
  // data instead of a gate on every flop.
  logic [7:0] usage   [FLOWS];
  logic [6:0] setting [FLOWS];

  // The decrement, credit and span reads take a copy of the count and
  // setting, so that their trees and the peer read's can be placed apart
  // and share no flop output. The setting copy is stored inverted, which
  // keeps synthesis from merging it with the array. The count copy's data
  // is written as an AND-OR of the pending words instead, because its
  // inverse needed a write multiplexer of its own in every flow.
  logic [5:0] count_copy     [FLOWS];
  logic [6:0] setting_copy_n [FLOWS];

  // ------------------------------------------------------------------------
  // Pending writes
  // ------------------------------------------------------------------------
  // A port's write lands in the array one edge after the port takes it.
  // Until then the word waits here and every read takes it from here. The
  // credit port registers count, CREDIT and ENABLE only, and the room of
  // its word is formed from these registers in the pending cycle. The
  // decrement port registers its room with the count. The grant port
  // registers the new count and room of all four flows of the peer with
  // the one-hot choice, so that neither the room nor the choice's select
  // lies on the selection loop. The per-peer room sum then starts at flops
  // for both words. The grant and decrement ports also register
  // whether each new count is above 0, because a compare of the pending
  // count would lie on the path through flow_busy to all 256 flows. The
  // grant's word registers load on grant_load, which is early and set on
  // every grant, and are read only while grant_pending is set.
  logic       grant_pending;
  logic [5:0] grant_pending_peer;
  logic [3:0] grant_pending_hot;
  logic [5:0] grant_word_count  [4];
  logic [5:0] grant_word_credit [4];
  logic       grant_word_enable [4];
  logic [1:0] grant_word_room   [4];
  logic [3:0] grant_word_busy;
  logic       dec_pending;
  logic [7:0] dec_pending_flow;
  logic [5:0] dec_word_count;
  logic [5:0] dec_word_credit;
  logic       dec_word_enable;
  logic [1:0] dec_word_room;
  logic       dec_word_busy;
  logic       config_pending;
  logic [7:0] config_pending_flow;
  logic [5:0] config_word_count;
  logic [6:0] setting_word;
  logic [5:0] config_word_credit;
  logic       config_word_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_pending  <= 1'b0;
      dec_pending    <= 1'b0;
      config_pending <= 1'b0;
    end else begin
      grant_pending  <= grant_write;
      dec_pending    <= dec_write;
      config_pending <= config_write;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_load) begin
      grant_pending_peer <= grant_peer;
      grant_pending_hot  <= grant_hot;
      grant_word_busy    <= grant_busy;
      // Icarus cannot load a whole unpacked array from a port, so the
      // members are copied one by one.
      for (int member = 0; member < 4; member++) begin
        grant_word_count[member]  <= grant_count[member];
        grant_word_credit[member] <= grant_credit[member];
        grant_word_enable[member] <= grant_enable[member];
        grant_word_room[member]   <= grant_room[member];
      end
    end
    if (dec_write) begin
      dec_pending_flow <= dec_flow;
      dec_word_count   <= dec_new_count;
      dec_word_credit  <= dec_new_credit;
      dec_word_enable  <= dec_new_enable;
      dec_word_room    <= dec_new_room;
      dec_word_busy    <= dec_new_busy;
    end
    if (config_write) begin
      config_pending_flow <= config_flow;
      config_word_count   <= config_count;
      setting_word        <= {!config_new_enable, config_new_credit ^ 6'd32};
    end
  end

  // A write still pending when rst rises is dropped, like any write taken
  // during rst.
  logic grant_live;
  logic dec_live;
  logic config_live;

  assign grant_live  = grant_pending && !rst;
  assign dec_live    = dec_pending && !rst;
  assign config_live = config_pending && !rst;

  // Room of the credit word
  logic [1:0] config_word_room;

  assign config_word_room = room_of(config_word_count, config_word_credit, config_word_enable);

  // Pending words in the stored form {room ^ 3, count}, and the chosen
  // flow's word for the readers that address one flow
  logic [7:0] grant_word_member [4];
  logic [7:0] grant_pending_flow;
  logic [7:0] grant_word;
  logic [7:0] dec_word;
  logic [7:0] config_word;

  always_comb begin
    grant_word = '0;
    for (int member = 0; member < 4; member++) begin
      grant_word_member[member] = {grant_word_room[member] ^ 2'd3, grant_word_count[member]};
      grant_word = grant_word | (grant_word_member[member] & {8{grant_pending_hot[member]}});
    end
  end

  assign grant_pending_flow = {grant_pending_peer,
                               grant_pending_hot[3] || grant_pending_hot[2],
                               grant_pending_hot[3] || grant_pending_hot[1]};
  assign dec_word           = {dec_word_room ^ 2'd3, dec_word_count};
  assign config_word        = {config_word_room ^ 2'd3, config_word_count};
  assign config_word_credit = setting_word[5:0] ^ 6'd32;
  assign config_word_enable = !setting_word[6];

  // ------------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------------
  logic [FLOWS-1:0] dec_next_select;
  logic [FLOWS-1:0] config_select;
  logic [FLOWS-1:0] span_select;

  always_comb begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      dec_next_select[flow] = dec_next_flow == 8'(flow);
      config_select[flow]   = config_high[flow / 16] && config_low[flow % 16];
      span_select[flow]     = span_read_flow == 8'(flow);
    end
  end

  // ------------------------------------------------------------------------
  // Reads
  // ------------------------------------------------------------------------
  // The read multiplexers take the words complemented. The library flop
  // has only an inverted output, which then drives them without an
  // inverter on every bit. A flow held by more than one pending register
  // takes the grant's word first and the decrement's next, because the
  // grant's word includes a decrement and a credit of its cycle and the
  // decrement's includes the credit.
  logic [FLOWS*15-1:0] full_words;
  logic [FLOWS*13-1:0] dec_words;
  logic [FLOWS*7-1:0]  config_words;
  logic [FLOWS*6-1:0]  span_words;

  for (genvar flow = 0; flow < FLOWS; flow++) begin : g_words
    assign full_words[15*flow +: 15] = ~{setting[flow], usage[flow]};
    assign dec_words[13*flow +: 13]  = {setting_copy_n[flow], ~count_copy[flow]};
    assign config_words[7*flow +: 7] = {setting_copy_n[flow][6], ~count_copy[flow]};
    assign span_words[6*flow +: 6]   = ~count_copy[flow];
  end

  // Peer read, one multiplexer for each of the four flows
  logic peer_grant;

  assign peer_grant = grant_live && (grant_pending_peer == peer_address);

  for (genvar member = 0; member < 4; member++) begin : g_peer_read
    logic [PEERS*15-1:0] member_words;
    logic [14:0]         member_value;
    logic                member_grant;
    logic                member_dec;
    logic                member_config;
    logic [7:0]          member_usage;
    logic [6:0]          member_setting;

    for (genvar peer = 0; peer < PEERS; peer++) begin : g_peer
      assign member_words[15*peer +: 15] = full_words[15*(4*peer + member) +: 15];
    end

    txe_select_read #(.ENTRIES(PEERS), .WIDTH(15)) u_read (
      .data   (member_words),
      .select (peer_select),
      .value  (member_value)
    );

    assign member_grant   = peer_grant && grant_pending_hot[member];
    assign member_dec     = dec_live && (dec_pending_flow == {peer_address, 2'(member)});
    assign member_config  = config_live && (config_pending_flow == {peer_address, 2'(member)});
    assign member_usage   = member_grant  ? grant_word_member[member]
                          : member_dec    ? dec_word
                          : member_config ? config_word
                          : ~member_value[7:0];
    assign member_setting = member_config ? setting_word : ~member_value[14:8];

    assign peer_count[member]  = member_usage[5:0];
    assign peer_room[member]   = member_usage[7:6] ^ 2'd3;
    assign peer_credit[member] = member_setting[5:0] ^ 6'd32;
    assign peer_enable[member] = !member_setting[6];
  end

  // Decrement, credit and span reads
  logic [12:0] dec_next_value;
  logic [6:0]  config_value;
  logic [5:0]  span_value;

  txe_select_read #(.ENTRIES(FLOWS), .WIDTH(13)) u_dec_read (
    .data   (dec_words),
    .select (dec_next_select),
    .value  (dec_next_value)
  );

  txe_select_read #(.ENTRIES(FLOWS), .WIDTH(7)) u_config_read (
    .data   (config_words),
    .select (config_select),
    .value  (config_value)
  );

  txe_select_read #(.ENTRIES(FLOWS), .WIDTH(6)) u_span_read (
    .data   (span_words),
    .select (span_select),
    .value  (span_value)
  );

  // A credit write keeps the count, and the array takes every pending word
  // at the edge that follows it. While a credit word is pending, the array
  // therefore already holds its count, so the count reads and flow_busy
  // take only the grant's and the decrement's words.
  function automatic logic [5:0] pending_count(input logic [7:0] flow,
                                               input logic [5:0] stored,
                                               input logic       grant_hit_valid,
                                               input logic [7:0] grant_hit_flow,
                                               input logic [5:0] grant_hit_count,
                                               input logic       dec_hit_valid,
                                               input logic [7:0] dec_hit_flow,
                                               input logic [5:0] dec_hit_count);
    if (grant_hit_valid && (grant_hit_flow == flow)) begin
      return grant_hit_count;
    end else if (dec_hit_valid && (dec_hit_flow == flow)) begin
      return dec_hit_count;
    end
    return stored;
  endfunction

  // Decrement read one cycle ahead
  // The decrement's flow is read in the cycle before its decrement, from
  // the ack's next job head, and the words pending in that cycle are
  // applied before the register, because they land in the array at the
  // same edge. The register is clocked by the ack unit, whose clock runs
  // in every cycle before a decrement while the selector's may stop. When
  // the selector's clock stops, its array and pending words stay as they
  // are, and applying them again in the decrement's cycle changes nothing.
  logic [5:0] dec_next_count;
  logic [6:0] dec_next_setting;
  logic       dec_next_config;
  logic [5:0] dec_early_count;
  logic [6:0] dec_early_setting;

  assign dec_next_config  = config_live && (config_pending_flow == dec_next_flow);
  assign dec_next_setting = dec_next_config ? setting_word : ~dec_next_value[12:6];
  assign dec_next_count   = pending_count(dec_next_flow, ~dec_next_value[5:0],
                                          grant_live, grant_pending_flow, grant_word[5:0],
                                          dec_live, dec_pending_flow, dec_word_count);

  // The reset word is the one the array takes during rst.
  always_ff @(posedge dec_clk) begin
    if (rst) begin
      dec_early_count   <= '0;
      dec_early_setting <= '0;
    end else begin
      dec_early_count   <= dec_next_count;
      dec_early_setting <= dec_next_setting;
    end
  end

  // Decrement cycle
  // The words pending in the decrement's own cycle are applied to the
  // registered read, as they would be to the array.
  logic       dec_config;
  logic       config_config;
  logic [6:0] dec_setting;

  assign dec_config    = config_live && (config_pending_flow == dec_flow);
  assign config_config = config_live && (config_pending_flow == config_flow);
  assign dec_setting   = dec_config ? setting_word : dec_early_setting;

  assign dec_count       = pending_count(dec_flow, dec_early_count,
                                         grant_live, grant_pending_flow, grant_word[5:0],
                                         dec_live, dec_pending_flow, dec_word_count);
  assign dec_credit      = dec_setting[5:0] ^ 6'd32;
  assign dec_enable      = !dec_setting[6];
  assign config_count    = pending_count(config_flow, ~config_value[5:0],
                                         grant_live, grant_pending_flow, grant_word[5:0],
                                         dec_live, dec_pending_flow, dec_word_count);
  assign config_enable   = config_config ? config_word_enable : config_value[6];
  assign span_read_count = pending_count(span_read_flow, ~span_value,
                                         grant_live, grant_pending_flow, grant_word[5:0],
                                         dec_live, dec_pending_flow, dec_word_count);

  // ------------------------------------------------------------------------
  // Array writes from the pending registers
  // ------------------------------------------------------------------------
  logic [6:0]         setting_source;
  logic [2*FLOWS-1:0] flow_room;
  logic [PEERS-1:0]   grant_peer_hit;

  assign setting_source = rst ? 7'd0 : setting_word;

  always_comb begin
    for (int peer = 0; peer < PEERS; peer++) begin
      grant_peer_hit[peer] = grant_live && (grant_pending_peer == 6'(peer));
    end
  end

  for (genvar flow = 0; flow < FLOWS; flow++) begin : g_flow
    logic       grant_hit;
    logic       dec_hit;
    logic       config_hit;
    logic       pending_hit;
    logic [7:0] pending_usage;
    logic [5:0] copy_count;

    assign grant_hit     = grant_peer_hit[flow / 4] && grant_pending_hot[flow % 4];
    assign dec_hit       = dec_live && (dec_pending_flow == 8'(flow));
    assign config_hit    = config_live && (config_pending_flow == 8'(flow));
    assign pending_hit   = grant_hit || dec_hit || config_hit;
    assign pending_usage = grant_hit  ? grant_word_member[flow % 4]
                         : dec_hit    ? dec_word
                         : config_hit ? config_word
                         : 8'd0;

    // During rst no hit is set, so the pending word is 0.
    always_ff @(posedge clk) begin
      if (rst || pending_hit) begin
        usage[flow] <= pending_usage;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || config_hit) begin
        setting[flow] <= setting_source;
      end
    end

    assign copy_count = ({6{grant_hit}} & grant_word_member[flow % 4][5:0])
                      | ({6{dec_hit && !grant_hit}} & dec_word_count)
                      | ({6{config_hit && !grant_hit && !dec_hit}} & config_word_count);

    always_ff @(posedge clk) begin
      if (rst || pending_hit) begin
        count_copy[flow] <= copy_count;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || config_hit) begin
        setting_copy_n[flow] <= ~setting_source;
      end
    end

    // Busy flows and room codes see the pending word.
    assign flow_room[2*flow +: 2] = pending_hit ? ~pending_usage[7:6] : ~usage[flow][7:6];

    assign flow_busy[flow] = grant_hit ? grant_word_busy[flow % 4]
                           : dec_hit   ? dec_word_busy
                           : (usage[flow][5:0] != 6'd0);
  end

  // ------------------------------------------------------------------------
  // Room of every peer
  // ------------------------------------------------------------------------
  for (genvar peer = 0; peer < PEERS; peer++) begin : g_room
    logic [1:0] room [4];
    logic [3:0] total;

    for (genvar member = 0; member < 4; member++) begin : g_member
      assign room[member] = flow_room[2*(4*peer + member) +: 2];
    end

    assign total = {2'd0, room[0]} + {2'd0, room[1]} + {2'd0, room[2]} + {2'd0, room[3]};
    assign room_sum[2*peer +: 2] = (total >= 4'd3) ? 2'd3 : total[1:0];
  end

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | rst;
  end

  for (genvar flow = 0; flow < FLOWS; flow++) begin : g_copy_check
    copy_matches: assert property (@(posedge clk)
      !reset_seen || ((count_copy[flow] == usage[flow][5:0]) && (setting_copy_n[flow] == ~setting[flow])));
  end

  // Reference decrement read, made in the decrement's own cycle
  logic [12:0] dec_reference_value;
  logic [6:0]  dec_reference_setting;
  logic [5:0]  dec_reference_count;

  always_comb begin
    dec_reference_value = '0;
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (dec_flow == 8'(flow)) begin
        dec_reference_value = dec_words[13*flow +: 13];
      end
    end
  end

  assign dec_reference_setting = dec_config ? setting_word : ~dec_reference_value[12:6];
  assign dec_reference_count   = pending_count(dec_flow, ~dec_reference_value[5:0],
                                               grant_live, grant_pending_flow, grant_word[5:0],
                                               dec_live, dec_pending_flow, dec_word_count);

  early_read_exact: assert property (@(posedge clk)
    !reset_seen || rst || !dec_write
    || ((dec_count == dec_reference_count) && (dec_setting == dec_reference_setting)));

  // The grant's room, formed beside its adder, matches its stored fields.
  for (genvar member = 0; member < 4; member++) begin : g_grant_room_check
    grant_room_exact: assert property (@(posedge clk)
      !reset_seen || rst || !grant_pending
      || (grant_word_room[member] == room_of(grant_word_count[member], grant_word_credit[member],
                                             grant_word_enable[member])));
  end

  grant_loads_word: assert property (@(posedge clk)
    rst || !grant_write || grant_load);

  grant_one_flow: assert property (@(posedge clk)
    rst || !grant_pending || $onehot(grant_pending_hot));

  for (genvar member = 0; member < 4; member++) begin : g_busy_check
    grant_busy_exact: assert property (@(posedge clk)
      !reset_seen || rst || !grant_pending
      || (grant_word_busy[member] == (grant_word_count[member] != 6'd0)));
  end

  dec_room_exact: assert property (@(posedge clk)
    !reset_seen || rst || !dec_pending
    || (dec_word_room == room_of(dec_word_count, dec_word_credit, dec_word_enable)));

  dec_busy_exact: assert property (@(posedge clk)
    !reset_seen || rst || !dec_pending || (dec_word_busy == (dec_word_count != 6'd0)));

  config_count_held: assert property (@(posedge clk)
    !reset_seen || rst || !config_pending || (config_word_count == usage[config_pending_flow][5:0]));

  // A grant's count is one above the decrement's and the credit's of the
  // same flow and cycle, less the decrement where it meets one.
  grant_meets_dec: assert property (@(posedge clk)
    rst || !(grant_pending && dec_pending && (grant_pending_flow == dec_pending_flow))
        || (grant_word[5:0] == dec_word_count + 6'd1));

  grant_meets_config: assert property (@(posedge clk)
    rst || !(grant_pending && config_pending && (grant_pending_flow == config_pending_flow))
        || (dec_pending && (dec_pending_flow == config_pending_flow))
        || (grant_word[5:0] == config_word_count + 6'd1));

  // A decrement and a credit of one flow carry the same CREDIT and ENABLE.
  dec_meets_config: assert property (@(posedge clk)
    rst || !(dec_pending && config_pending && (dec_pending_flow == config_pending_flow))
        || ((dec_word_credit == config_word_credit) && (dec_word_enable == config_word_enable)));

  // The grant's word of its flow carries the credit of that cycle.
  grant_meets_setting: assert property (@(posedge clk)
    rst || !(grant_pending && config_pending && (grant_pending_flow == config_pending_flow))
        || ((grant_word_credit[config_pending_flow[1:0]] == config_word_credit)
            && (grant_word_enable[config_pending_flow[1:0]] == config_word_enable)));

endmodule
