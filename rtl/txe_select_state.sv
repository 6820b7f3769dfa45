// ==========================================================================
// txe_select_state.sv: count, credit and room of every flow
// ==========================================================================

module txe_select_state (
  input  logic            clk,
  input  logic            rst,

  // ------------------------------------------------------------------------
  // Peer read and grant write
  // ------------------------------------------------------------------------
  input  logic [5:0]      peer_address,
  output logic [5:0]      peer_count  [4],
  output logic [1:0]      peer_room   [4],
  output logic [5:0]      peer_credit [4],
  output logic            peer_enable [4],
  input  logic            grant_write,
  input  logic [1:0]      grant_member,
  input  logic [7:0]      grant_data,

  // ------------------------------------------------------------------------
  // Decrement read and write
  // ------------------------------------------------------------------------
  input  logic [7:0]      dec_flow,
  output logic [5:0]      dec_count,
  output logic [5:0]      dec_credit,
  output logic            dec_enable,
  input  logic            dec_write,
  input  logic [7:0]      dec_data,

  // ------------------------------------------------------------------------
  // Credit read and write
  // ------------------------------------------------------------------------
  input  logic [7:0]      config_flow,
  output logic [5:0]      config_count,
  output logic            config_enable,
  input  logic            config_write,
  input  logic [7:0]      config_data,
  input  logic [6:0]      config_setting,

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

  // ------------------------------------------------------------------------
  // Stored words
  // ------------------------------------------------------------------------
  // usage holds {room ^ 3, count} and setting holds {!enable, credit ^ 32},
  // so that every field resets to 0 and the reset goes through the write
  // data instead of a gate on every flop.
  logic [7:0] usage   [FLOWS];
  logic [6:0] setting [FLOWS];

  // ------------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------------
  logic [PEERS-1:0] peer_select;
  logic [3:0]       member_select;
  logic [FLOWS-1:0] dec_select;
  logic [FLOWS-1:0] config_select;
  logic [FLOWS-1:0] span_select;

  always_comb begin
    for (int peer = 0; peer < PEERS; peer++) begin
      peer_select[peer] = peer_address == 6'(peer);
    end
    for (int member = 0; member < 4; member++) begin
      member_select[member] = grant_member == 2'(member);
    end
    for (int flow = 0; flow < FLOWS; flow++) begin
      dec_select[flow]    = dec_flow == 8'(flow);
      config_select[flow] = config_flow == 8'(flow);
      span_select[flow]   = span_read_flow == 8'(flow);
    end
  end

  // ------------------------------------------------------------------------
  // Reads
  // ------------------------------------------------------------------------
  // The read multiplexers take the words complemented. The library flop
  // has only an inverted output, which then drives them without an
  // inverter on every bit.
  logic [FLOWS*15-1:0] full_words;
  logic [FLOWS*13-1:0] dec_words;
  logic [FLOWS*7-1:0]  config_words;
  logic [FLOWS*6-1:0]  span_words;

  for (genvar flow = 0; flow < FLOWS; flow++) begin : g_words
    assign full_words[15*flow +: 15] = ~{setting[flow], usage[flow]};
    assign dec_words[13*flow +: 13]  = ~{setting[flow], usage[flow][5:0]};
    assign config_words[7*flow +: 7] = ~{setting[flow][6], usage[flow][5:0]};
    assign span_words[6*flow +: 6]   = ~usage[flow][5:0];
  end

  // Peer read, one multiplexer for each of the four flows
  for (genvar member = 0; member < 4; member++) begin : g_peer_read
    logic [PEERS*15-1:0] member_words;
    logic [14:0]         member_value;

    for (genvar peer = 0; peer < PEERS; peer++) begin : g_peer
      assign member_words[15*peer +: 15] = full_words[15*(4*peer + member) +: 15];
    end

    txe_select_read #(.ENTRIES(PEERS), .WIDTH(15)) u_read (
      .data   (member_words),
      .select (peer_select),
      .value  (member_value)
    );

    assign peer_count[member]  = ~member_value[5:0];
    assign peer_room[member]   = member_value[7:6];
    assign peer_credit[member] = member_value[13:8] ^ 6'd31;
    assign peer_enable[member] = member_value[14];
  end

  // Decrement, credit and span reads
  logic [12:0] dec_value;
  logic [6:0]  config_value;
  logic [5:0]  span_value;

  txe_select_read #(.ENTRIES(FLOWS), .WIDTH(13)) u_dec_read (
    .data   (dec_words),
    .select (dec_select),
    .value  (dec_value)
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

  assign dec_count       = ~dec_value[5:0];
  assign dec_credit      = dec_value[11:6] ^ 6'd31;
  assign dec_enable      = dec_value[12];
  assign config_count    = ~config_value[5:0];
  assign config_enable   = config_value[6];
  assign span_read_count = ~span_value;

  // ------------------------------------------------------------------------
  // Writes
  // ------------------------------------------------------------------------
  logic       grant_live;
  logic       dec_live;
  logic       config_live;
  logic [7:0] grant_word;
  logic [7:0] dec_word;
  logic [7:0] config_word;
  logic [6:0] setting_word;

  assign grant_live   = grant_write && !rst;
  assign dec_live     = dec_write && !rst;
  assign config_live  = config_write && !rst;
  assign grant_word   = grant_data ^ 8'hC0;
  assign dec_word     = dec_data ^ 8'hC0;
  assign config_word  = config_data ^ 8'hC0;
  assign setting_word = rst ? 7'd0 : (config_setting ^ 7'h60);

  for (genvar flow = 0; flow < FLOWS; flow++) begin : g_flow
    logic grant_hit;
    logic dec_hit;
    logic config_hit;

    assign grant_hit  = grant_live && peer_select[flow / 4] && member_select[flow % 4];
    assign dec_hit    = dec_live && dec_select[flow];
    assign config_hit = config_live && config_select[flow];

    // Ports that meet on one flow carry the same word.
    always_ff @(posedge clk) begin
      if (rst || grant_hit || dec_hit || config_hit) begin
        usage[flow] <= (grant_word & {8{grant_hit}})
                     | (dec_word & {8{dec_hit}})
                     | (config_word & {8{config_hit}});
      end
    end

    always_ff @(posedge clk) begin
      if (rst || config_hit) begin
        setting[flow] <= setting_word;
      end
    end

    assign flow_busy[flow] = usage[flow][5:0] != 6'd0;
  end

  // ------------------------------------------------------------------------
  // Room of every peer
  // ------------------------------------------------------------------------
  for (genvar peer = 0; peer < PEERS; peer++) begin : g_room
    logic [1:0] room [4];
    logic [3:0] total;

    for (genvar member = 0; member < 4; member++) begin : g_member
      assign room[member] = ~usage[4*peer + member][7:6];
    end

    assign total = {2'd0, room[0]} + {2'd0, room[1]} + {2'd0, room[2]} + {2'd0, room[3]};
    assign room_sum[2*peer +: 2] = (total >= 4'd3) ? 2'd3 : total[1:0];
  end

endmodule
