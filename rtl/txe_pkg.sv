// ==========================================================================
// txe_pkg.sv: sizes and record formats of the send engine
// ==========================================================================

package txe_pkg;

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------
  localparam int NUM_QUEUES     = 128;
  localparam int NUM_PEERS      = 64;
  localparam int FLOWS_PER_PEER = 4;
  localparam int NUM_FLOWS      = NUM_PEERS * FLOWS_PER_PEER;
  localparam int WINDOW         = 32;
  localparam int NUM_TAGS       = 1024;
  localparam int CHUNK_PACKETS  = 32;
  localparam int RETIRE_WIDTH   = 8;

  localparam int QUEUE_BITS = 7;
  localparam int PEER_BITS  = 6;
  localparam int FLOW_BITS  = 8;
  localparam int TAG_BITS   = 10;
  localparam int PSN_BITS   = 24;
  localparam int INDEX_BITS = 12;
  localparam int SLOT_BITS  = 5;
  localparam int MTU_BITS   = 3;

  // ------------------------------------------------------------------------
  // Work request, 128 bits
  // ------------------------------------------------------------------------
  localparam int WR_QUEUE_LSB  = 0;
  localparam int WR_PEER_LSB   = 8;
  localparam int WR_LENGTH_LSB = 16;
  localparam int WR_LENGTH_BITS = 20;
  localparam int WR_COOKIE_LSB = 48;
  localparam int COOKIE_BITS   = 16;

  // ------------------------------------------------------------------------
  // Ack record, 96 bits
  // ------------------------------------------------------------------------
  localparam int ACK_FLOW_LSB     = 0;
  localparam int ACK_CUM_LSB      = 8;
  localparam int ACK_SACK_LSB     = 32;
  localparam int ACK_CREDIT_LSB   = 64;
  localparam int ACK_CREDIT_BITS  = 6;
  localparam int ACK_CREDIT_VALID = 70;

  // ------------------------------------------------------------------------
  // Descriptor, 128 bits
  // ------------------------------------------------------------------------
  localparam int DESC_FLOW_LSB   = 0;
  localparam int DESC_PSN_LSB    = 8;
  localparam int DESC_QUEUE_LSB  = 32;
  localparam int DESC_COOKIE_LSB = 39;
  localparam int DESC_INDEX_LSB  = 55;
  localparam int DESC_FIRST      = 67;
  localparam int DESC_LAST       = 68;
  localparam int DESC_RETRANSMIT = 69;
  localparam int DESC_MTU_LSB    = 70;
  localparam int DESC_TAG_LSB    = 73;

  // ------------------------------------------------------------------------
  // Completion, 64 bits
  // ------------------------------------------------------------------------
  localparam int CPL_QUEUE_LSB  = 0;
  localparam int CPL_STATUS_LSB = 8;
  localparam int CPL_COOKIE_LSB = 16;

  localparam logic [1:0] STATUS_OK       = 2'd0;
  localparam logic [1:0] STATUS_DISABLED = 2'd1;
  localparam logic [1:0] STATUS_MALFORMED = 2'd2;

  // ------------------------------------------------------------------------
  // Ring frame, 64 bits
  // ------------------------------------------------------------------------
  localparam logic [1:0] FRAME_REQUEST  = 2'b01;
  localparam logic [1:0] FRAME_RESPONSE = 2'b10;

  localparam int RING_UNITS         = 6;
  localparam int RING_UNIT_INTAKE   = 0;
  localparam int RING_UNIT_SELECT   = 1;
  localparam int RING_UNIT_ACK      = 2;
  localparam int RING_UNIT_CPL      = 3;
  localparam int RING_UNIT_RTX      = 4;
  localparam int RING_UNIT_DESC_OUT = 5;

  localparam logic [1:0] RING_OK    = 2'd0;
  localparam logic [1:0] RING_ERROR = 2'd1;
  localparam logic [1:0] RING_BUSY  = 2'd2;

endpackage
