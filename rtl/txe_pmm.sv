// ==========================================================================
// txe_pmm.sv: packet-to-message map, four banks and their queues
// ==========================================================================

module txe_pmm (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // ------------------------------------------------------------------------
  // Slot write from the selector
  // ------------------------------------------------------------------------
  input  logic          slot_write_valid,
  input  logic [7:0]    slot_write_flow,
  input  logic [4:0]    slot_write_psn,
  input  logic          slot_write_full,
  input  logic [15:0]   slot_write_value,
  output logic          slot_write_stop,

  // ------------------------------------------------------------------------
  // Retire reads, one per bank
  // ------------------------------------------------------------------------
  input  logic          retire_push_valid,
  input  logic [7:0]    retire_push_flow,
  input  logic [31:0]   retire_push_mask,
  input  logic [3:0]    retire_push_need,
  output logic          retire_push_ready,
  output logic [3:0]    retire_room_next,
  output logic [3:0]    retire_valid,
  output logic [31:0]   retire_mask,
  output logic [511:0]  retire_word,
  input  logic [31:0]   retire_take,

  // ------------------------------------------------------------------------
  // Retransmit slot read
  // ------------------------------------------------------------------------
  input  logic          slot_read_valid,
  input  logic [7:0]    slot_read_flow,
  input  logic [4:0]    slot_read_psn,
  output logic          slot_read_ready,
  output logic          slot_valid,
  output logic [15:0]   slot_data,

  // ------------------------------------------------------------------------
  // Ring read
  // ------------------------------------------------------------------------
  input  logic          ring_read_valid,
  input  logic [1:0]    ring_read_bank,
  input  logic [7:0]    ring_read_word,
  input  logic [1:0]    ring_read_quarter,
  output logic          ring_read_ready,
  output logic          ring_valid,
  output logic [31:0]   ring_data,

  output logic          idle
);

  localparam logic [1:0] KIND_RETIRE = 2'd1;
  localparam logic [1:0] KIND_SLOT   = 2'd2;
  localparam logic [1:0] KIND_RING   = 2'd3;

  // The bank of a packet adds the flow's low bits and its peer's low bits
  // to the PSN, so that flows and peers that move in step from reset use
  // different banks.
  function automatic logic [1:0] bank_of(input logic [3:0] flow, input logic [1:0] psn);
    return psn + flow[1:0] + flow[3:2];
  endfunction

  // ------------------------------------------------------------------------
  // Request routing
  // ------------------------------------------------------------------------
  logic [1:0] write_bank;
  logic [1:0] slot_read_bank;
  logic [3:0] write_push;
  logic [3:0] write_stop;
  logic [3:0] read_room;
  logic [3:0] read_room_next;
  logic [3:0] read_push;
  logic [1:0] read_kind [4];
  logic [7:0] read_flow [4];
  logic [7:0] read_info [4];
  logic [3:0] retire_need;
  logic [3:0] bank_idle;

  assign write_bank     = bank_of(slot_write_flow[3:0], slot_write_psn[1:0]);
  assign slot_read_bank = bank_of(slot_read_flow[3:0], slot_read_psn[1:0]);

  // The banks that a retire needs come with the mask, kept per job, so the
  // push decision does not wait for the rotation of the mask.
  assign retire_need = retire_push_need;

  for (genvar bank = 0; bank < 4; bank++) begin : g_push
    assign write_push[bank] = slot_write_valid && (write_bank == 2'(bank));
  end

  // A retire takes every bank it needs in one cycle, so that the selector
  // cannot reuse a slot before its read is queued. The retransmit read and
  // the ring read take a bank that the retire leaves free.
  assign retire_push_ready = (retire_need & ~read_room) == 4'd0;
  assign retire_room_next  = read_room_next;

  logic retire_go;
  logic slot_go;
  logic ring_go;

  assign retire_go = retire_push_valid && retire_push_ready;
  assign slot_go   = slot_read_valid && read_room[slot_read_bank]
                  && !(retire_go && retire_need[slot_read_bank]);
  assign ring_go   = ring_read_valid && read_room[ring_read_bank]
                  && !(retire_go && retire_need[ring_read_bank])
                  && !(slot_go && (slot_read_bank == ring_read_bank));

  assign slot_read_ready = slot_go;
  assign ring_read_ready = ring_go;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_push[bank] = 1'b0;
      read_kind[bank] = KIND_RETIRE;
      read_flow[bank] = retire_push_flow;
      read_info[bank] = retire_push_mask[8*bank +: 8];
      if (retire_go && retire_need[bank]) begin
        read_push[bank] = 1'b1;
      end else if (slot_go && (slot_read_bank == 2'(bank))) begin
        read_push[bank] = 1'b1;
        read_kind[bank] = KIND_SLOT;
        read_flow[bank] = slot_read_flow;
        read_info[bank] = {5'd0, slot_read_psn[4:2]};
      end else if (ring_go && (ring_read_bank == 2'(bank))) begin
        read_push[bank] = 1'b1;
        read_kind[bank] = KIND_RING;
        read_flow[bank] = ring_read_word;
        read_info[bank] = {6'd0, ring_read_quarter};
      end
    end
  end

  // ------------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------------
  logic         ram_enable     [4];
  logic         ram_write      [4];
  logic [7:0]   ram_address    [4];
  logic [127:0] ram_write_data [4];
  logic [127:0] ram_read_data  [4];
  logic [3:0]   bank_slot_valid;
  logic [15:0]  bank_slot_data [4];
  logic [3:0]   bank_ring_valid;
  logic [31:0]  bank_ring_data [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_queue
    txe_pmm_queue u_queue (
      .clk            (clk),
      .rst            (rst),
      .write_push     (write_push[bank]),
      .write_flow     (slot_write_flow),
      .write_slot     (slot_write_psn[4:2]),
      .write_value    (slot_write_value),
      .write_full     (slot_write_full),
      .read_push      (read_push[bank]),
      .read_kind      (read_kind[bank]),
      .read_flow      (read_flow[bank]),
      .read_info      (read_info[bank]),
      .write_stop     (write_stop[bank]),
      .read_room      (read_room[bank]),
      .read_room_next (read_room_next[bank]),
      .idle           (bank_idle[bank]),
      .retire_valid   (retire_valid[bank]),
      .retire_mask    (retire_mask[8*bank +: 8]),
      .retire_word    (retire_word[128*bank +: 128]),
      .retire_take    (retire_take[8*bank +: 8]),
      .slot_valid     (bank_slot_valid[bank]),
      .slot_data      (bank_slot_data[bank]),
      .ring_valid     (bank_ring_valid[bank]),
      .ring_data      (bank_ring_data[bank]),
      .ram_enable     (ram_enable[bank]),
      .ram_write      (ram_write[bank]),
      .ram_address    (ram_address[bank]),
      .ram_write_data (ram_write_data[bank]),
      .ram_read_data  (ram_read_data[bank])
    );
  end

  txe_sram_256x128 u_pmm_bank0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (ram_write_data[0]),
    .read_data  (ram_read_data[0])
  );

  txe_sram_256x128 u_pmm_bank1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (ram_write_data[1]),
    .read_data  (ram_read_data[1])
  );

  txe_sram_256x128 u_pmm_bank2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable[2]),
    .write      (ram_write[2]),
    .address    (ram_address[2]),
    .write_data (ram_write_data[2]),
    .read_data  (ram_read_data[2])
  );

  txe_sram_256x128 u_pmm_bank3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable[3]),
    .write      (ram_write[3]),
    .address    (ram_address[3]),
    .write_data (ram_write_data[3]),
    .read_data  (ram_read_data[3])
  );

  // ------------------------------------------------------------------------
  // Result merge
  // ------------------------------------------------------------------------
  // At most one retransmit read and one ring read are outstanding, so the
  // bank results are OR'ed.
  always_comb begin
    slot_data = '0;
    ring_data = '0;
    for (int bank = 0; bank < 4; bank++) begin
      slot_data = slot_data | (bank_slot_valid[bank] ? bank_slot_data[bank] : 16'd0);
      ring_data = ring_data | (bank_ring_valid[bank] ? bank_ring_data[bank] : 32'd0);
    end
  end

  assign slot_valid      = bank_slot_valid != 4'd0;
  assign ring_valid      = bank_ring_valid != 4'd0;
  assign slot_write_stop = write_stop != 4'd0;
  assign idle            = bank_idle == 4'hf;

endmodule
