// ==========================================================================
// scan_shift.sv: shift testbench for the stitched netlist
// ==========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 16384;

  logic        clk      = 1'b0;
  logic        ring_clk = 1'b0;
  logic [15:0] scan_in  = '0;
  logic [15:0] scan_out;
  logic [15:0] pattern [MAX_CYCLES];

  // Functional inputs are held at rest, resets inactive
  lundy_txe dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .wr_valid       (1'b0),
    .wr_ready       (),
    .wr_data        (128'd0),
    .ack_valid      (1'b0),
    .ack_ready      (),
    .ack_data       (96'd0),
    .desc_valid     (),
    .desc_ready     (1'b0),
    .desc_data      (),
    .cpl_valid      (),
    .cpl_ready      (1'b0),
    .cpl_data       (),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (64'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .ring_node_id   (6'd0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ========================================================================
  // Shift
  // ========================================================================
  // One 10 ns cycle per pattern word: scan_in changes at the start of the
  // cycle, scan_out is sampled 4 ns later, and both clocks rise at 5 ns.
  // The word sampled in cycle t is therefore the chain's state after t
  // rising edges.
  int    cycles;
  string pattern_file;
  string out_file;
  int    out;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file)
        || !$value$plusargs("out=%s", out_file)) begin
      $fatal(1, "scan_shift: +cycles, +pattern and +out are required");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift: %0d cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    out = $fopen(out_file, "w");
    if (out == 0) begin
      $fatal(1, "scan_shift: cannot write %s", out_file);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #4;
      $fwrite(out, "%b\n", scan_out);
      #1;
      clk      = 1'b1;
      ring_clk = 1'b1;
      #5;
      clk      = 1'b0;
      ring_clk = 1'b0;
    end

    $fclose(out);
    $display("scan_shift: %0d shift cycles done", cycles);
    $finish;
  end

endmodule

// ==========================================================================
// SRAM enables in shift
// ==========================================================================
// scan_en is 1 for the whole run, so every edge of a macro clock is a shift
// edge, and any enable seen high at one of them is a fault of the gating.
module scan_shift_enable_check #(
  parameter string PIN = ""
) (
  input logic clock,
  input logic enable
);

  longint edges  = 0;
  longint active = 0;
  realtime first = -1;

  always @(posedge clock) begin
    edges++;
    if (enable !== 1'b0) begin
      if (active == 0) first = $realtime;
      active++;
    end
  end

  final $display("scan_shift: enable %s %0d %0d %0.1f %m", PIN, edges, active, first);

endmodule

bind fakeram_256x128    scan_shift_enable_check #("ce_in")  ce_check  (.clock(clk),  .enable(ce_in));
bind fakeram_256x128    scan_shift_enable_check #("we_in")  we_check  (.clock(clk),  .enable(we_in));
bind fakeram_256x64     scan_shift_enable_check #("ce_in")  ce_check  (.clock(clk),  .enable(ce_in));
bind fakeram_256x64     scan_shift_enable_check #("we_in")  we_check  (.clock(clk),  .enable(we_in));
bind fakeram7_128x64    scan_shift_enable_check #("ce_in")  ce_check  (.clock(clk),  .enable(ce_in));
bind fakeram7_128x64    scan_shift_enable_check #("we_in")  we_check  (.clock(clk),  .enable(we_in));
bind fakeregfile_128x64 scan_shift_enable_check #("ren_in") ren_check (.clock(rclk), .enable(ren_in));
bind fakeregfile_128x64 scan_shift_enable_check #("wen_in") wen_check (.clock(wclk), .enable(wen_in));
