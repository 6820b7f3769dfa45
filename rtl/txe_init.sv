// ==========================================================================
// txe_init.sv: memory init sequencer and core reset status
// ==========================================================================

module txe_init (
  input  logic       clk,
  input  logic       rst_early,
  output logic       init_valid,
  output logic [6:0] init_addr,
  output logic       core_ready,
  output logic       core_in_reset
);

  // ------------------------------------------------------------------------
  // Init sequence
  // ------------------------------------------------------------------------
  // The whole sequencer is held by rst_early, which spans every reset
  // stage, so init starts only after the last stage has fallen and the
  // ready registers stay low from the cycle after rst_n is sampled low.
  always_ff @(posedge clk) begin
    if (rst_early) begin
      init_valid <= 1'b0;
      init_addr  <= '0;
    end else if (init_valid) begin
      init_valid <= init_addr != 7'd127;
      init_addr  <= init_addr + 7'd1;
    end else if (!core_ready) begin
      init_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_early) begin
      core_ready <= 1'b0;
    end else if (init_valid && init_addr == 7'd127) begin
      core_ready <= 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Status for the ring slave
  // ------------------------------------------------------------------------
  // The handshake flops take this status as their reset, so it is raised
  // one cycle before they are reset by construction.
  always_ff @(posedge clk) begin
    core_in_reset <= rst_early | ~core_ready;
  end

endmodule
