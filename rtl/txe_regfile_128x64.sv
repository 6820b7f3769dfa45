// ==========================================================================
// txe_regfile_128x64.sv: flow state, 128 x 64 two-port register file
// ==========================================================================

module txe_regfile_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic macro_read;
  logic macro_write;

  assign macro_read  = read_enable & ~scan_en;
  assign macro_write = write_enable & ~scan_en;

  // Both ports run on the core clock. A set mask bit writes that bit.
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_read),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (macro_write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
