// ==========================================================================
// four_state.sv: control outputs known after reset
// ==========================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam int    CORE_RESET_CYCLES = 1;
  localparam int    RING_RESET_CYCLES = 1;
  localparam int    READY_TIMEOUT     = 400;
  localparam int    IDLE_CYCLES       = 300;
  localparam int    TRAFFIC_TIMEOUT   = 2000;
  localparam [5:0]  NODE              = 6'd9;
  localparam int    RING_RESPONSES    = 3;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
  logic         wr_valid;
  logic         wr_ready;
  logic [127:0] wr_data;
  logic         ack_valid;
  logic         ack_ready;
  logic [95:0]  ack_data;
  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [63:0]  cpl_data;
  logic         ring_in_valid;
  logic [63:0]  ring_in_data;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  lundy_txe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_data        (wr_data),
    .ack_valid      (ack_valid),
    .ack_ready      (ack_ready),
    .ack_data       (ack_data),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (NODE),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ========================================================================
  // Clocks
  // ========================================================================
  always begin
    #0.556 clk = 1'b1;
    #0.555 clk = 1'b0;
  end

  always begin
    #5 ring_clk = 1'b1;
    #5 ring_clk = 1'b0;
  end

  // ========================================================================
  // Unknown checks
  // ========================================================================
  // Outputs are sampled at the falling edge, half a cycle after the rising
  // edge that updates them. A ring frame's KIND, NODE and OP fields count
  // as control while ring_out_valid is 1.
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  int core_cycle   = 0;
  int ring_cycle   = 0;
  int failures     = 0;

  localparam int WR_READY       = 0;
  localparam int ACK_READY      = 1;
  localparam int DESC_VALID     = 2;
  localparam int CPL_VALID      = 3;
  localparam int SCAN_OUT       = 4;
  localparam int RING_OUT_VALID = 5;
  localparam int RING_OUT_KIND  = 6;
  localparam int PORTS          = 7;
  int unknown_count [PORTS];
  int unknown_first [PORTS];

  function automatic string port_name(int port);
    case (port)
      WR_READY:       return "wr_ready";
      ACK_READY:      return "ack_ready";
      DESC_VALID:     return "desc_valid";
      CPL_VALID:      return "cpl_valid";
      SCAN_OUT:       return "scan_out";
      RING_OUT_VALID: return "ring_out_valid";
      default:        return "ring_out_data[63:54]";
    endcase
  endfunction

  // Each port is reported at its first unknown sample and counted after
  function automatic void report_unknown(int port, string value, string clock, int cycle);
    failures++;
    if (unknown_count[port] == 0) begin
      unknown_first[port] = cycle;
      $display("four_state: FAIL %s is %s at %0.3f ns, %s cycle %0d after reset",
               port_name(port), value, $realtime, clock, cycle);
    end
    unknown_count[port]++;
  endfunction

  always @(negedge clk) begin
    if (core_checked) begin
      core_cycle++;
      if ($isunknown(wr_ready))   report_unknown(WR_READY,   $sformatf("%b", wr_ready),   "clk", core_cycle);
      if ($isunknown(ack_ready))  report_unknown(ACK_READY,  $sformatf("%b", ack_ready),  "clk", core_cycle);
      if ($isunknown(desc_valid)) report_unknown(DESC_VALID, $sformatf("%b", desc_valid), "clk", core_cycle);
      if ($isunknown(cpl_valid))  report_unknown(CPL_VALID,  $sformatf("%b", cpl_valid),  "clk", core_cycle);
      if ($isunknown(scan_out))   report_unknown(SCAN_OUT,   $sformatf("%b", scan_out),   "clk", core_cycle);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      ring_cycle++;
      if ($isunknown(ring_out_valid)) begin
        report_unknown(RING_OUT_VALID, $sformatf("%b", ring_out_valid), "ring_clk", ring_cycle);
      end else if (ring_out_valid && $isunknown(ring_out_data[63:54])) begin
        report_unknown(RING_OUT_KIND, $sformatf("%b", ring_out_data[63:54]), "ring_clk", ring_cycle);
      end
    end
  end

  // ========================================================================
  // Resets
  // ========================================================================
  // Each reset is held for the single cycle of its clock that the
  // specification requires from power-up, and every register starts at X.
  // Checking starts at the falling edge after the first rising edge that
  // samples the reset high, from which the ready and valid registers are
  // held low.
  initial begin
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    core_checked = 1'b1;
  end

  initial begin
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    ring_checked = 1'b1;
  end

  // ========================================================================
  // Stimulus
  // ========================================================================
  // Inputs change at the falling edge, away from the sampling edge.
  int descriptors    = 0;
  int completions    = 0;
  int ring_responses = 0;
  int ring_forwarded = 0;
  int packets_posted = 0;
  int requests_posted = 0;

  logic [7:0]  ack_flow  [$];
  logic [23:0] ack_psn   [$];

  function automatic logic [127:0] work_request(int queue, int peer, int length, logic [15:0] cookie);
    logic [127:0] record;
    record        = '0;
    record[6:0]   = queue[6:0];
    record[13:8]  = peer[5:0];
    record[35:16] = length[19:0];
    record[63:48] = cookie;
    return record;
  endfunction

  function automatic logic [63:0] ring_frame(logic [1:0] kind, logic [5:0] node, logic [1:0] op,
                                             logic [5:0] tag, logic [15:0] address, logic [31:0] data);
    return {kind, node, op, tag, address, data};
  endfunction

  task automatic post(int queue, int peer, int length, int packets);
    wr_valid = 1'b1;
    wr_data  = work_request(queue, peer, length, 16'(requests_posted + 16'h0a00));
    do @(posedge clk); while (!wr_ready);
    @(negedge clk);
    wr_valid = 1'b0;
    wr_data  = '0;
    requests_posted++;
    packets_posted += packets;
  endtask

  task automatic ring_send(logic [63:0] frame);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = frame;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  // Descriptors are taken with desc_ready high on two cycles of three
  always @(negedge clk) begin
    desc_ready <= core_cycle % 3 != 2;
  end

  always @(posedge clk) begin
    if (core_checked && desc_valid === 1'b1 && desc_ready === 1'b1) begin
      descriptors++;
      ack_flow.push_back(desc_data[7:0]);
      ack_psn.push_back(desc_data[31:8]);
    end
    if (core_checked && cpl_valid === 1'b1 && cpl_ready === 1'b1) begin
      completions++;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_checked && ring_out_valid === 1'b1) begin
      if (ring_out_data[63:62] == 2'd2 && ring_out_data[61:56] == NODE) begin
        ring_responses++;
        $display("four_state: ring response TAG %0d OP %0d at ring_clk cycle %0d",
                 ring_out_data[53:48], ring_out_data[55:54], ring_cycle);
      end else begin
        ring_forwarded++;
      end
    end
  end

  // Every descriptor is acknowledged on its own flow in the order taken
  bit ack_taken = 1'b0;

  always @(posedge clk) begin
    ack_taken = ack_valid && ack_ready === 1'b1;
  end

  initial begin
    ack_valid = 1'b0;
    ack_data  = '0;
    forever begin
      @(negedge clk);
      if (ack_taken) begin
        ack_valid = 1'b0;
      end
      if (!ack_valid && ack_flow.size() > 0) begin
        ack_data        = '0;
        ack_data[7:0]   = ack_flow.pop_front();
        ack_data[31:8]  = ack_psn.pop_front() + 24'd1;
        ack_valid       = 1'b1;
      end
    end
  end

  initial begin
    desc_ready    = 1'b1;
    wr_valid      = 1'b0;
    wr_data       = '0;
    cpl_ready     = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    scan_en       = 1'b0;
    scan_in       = '0;

    // Init, with one ring access that finds the core still in init
    wait (core_checked && ring_checked);
    ring_send(ring_frame(2'd1, NODE, 2'd0, 6'd1, 16'h0010, 32'd0));
    for (int cycle = 0; cycle < READY_TIMEOUT && wr_ready !== 1'b1; cycle++) @(posedge clk);
    if (wr_ready !== 1'b1) begin
      $display("four_state: FAIL wr_ready did not rise within %0d cycles of reset", READY_TIMEOUT);
      failures++;
    end
    $display("four_state: wr_ready is 1 at clk cycle %0d after reset", core_cycle);

    // Idle
    repeat (IDLE_CYCLES) @(posedge clk);

    // Transfers
    fork
      begin
        post(3, 5, 100, 1);
        post(3, 5, 0, 1);
        post(7, 9, 3 * 4096, 3);
        post(100, 63, 5000, 2);
      end
      begin
        ring_send(ring_frame(2'd1, NODE + 6'd1, 2'd0, 6'd2, 16'h0000, 32'd0));
        ring_send(ring_frame(2'd1, NODE, 2'd0, 6'd3, 16'h0000, 32'd0));
        repeat (4) @(negedge ring_clk);
        ring_send(ring_frame(2'd1, NODE, 2'd0, 6'd4, 16'h0010, 32'd0));
      end
    join

    for (int cycle = 0; cycle < TRAFFIC_TIMEOUT; cycle++) begin
      if (descriptors == packets_posted && completions == requests_posted
          && ring_responses == RING_RESPONSES && ring_forwarded == 1 && ack_flow.size() == 0 && !ack_valid) begin
        break;
      end
      @(posedge clk);
    end

    // Idle after traffic
    repeat (IDLE_CYCLES) @(posedge clk);

    $display("four_state: %0d descriptors of %0d packets, %0d completions of %0d requests, %0d of %0d ring responses, %0d forwarded",
             descriptors, packets_posted, completions, requests_posted, ring_responses, RING_RESPONSES, ring_forwarded);
    if (descriptors != packets_posted || completions != requests_posted || ring_responses != RING_RESPONSES || ring_forwarded != 1) begin
      $display("four_state: FAIL traffic did not complete");
      failures++;
    end
    for (int port = 0; port < PORTS; port++) begin
      if (unknown_count[port] > 0) begin
        $display("four_state: FAIL %s unknown in %0d samples from cycle %0d",
                 port_name(port), unknown_count[port], unknown_first[port]);
      end
    end
    if (failures == 0) begin
      $display("four_state: PASS %0d clk and %0d ring_clk samples, no control output unknown", core_cycle, ring_cycle);
    end else begin
      $display("four_state: FAIL %0d unknown or missing results", failures);
    end
    $finish;
  end

endmodule
