// ==========================================================================
// txe_sram_128x64.sv: queue context, 128 x 64 single-port SRAM
// ==========================================================================

module txe_sram_128x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Enables are held low in scan shift so that the macro contents and
  // read data stay untouched while the chains toggle.
  logic macro_enable;
  logic macro_write;

  assign macro_enable = enable & ~scan_en;
  assign macro_write  = write & ~scan_en;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
