// ==========================================================================
// slvt_heavy.v: small netlist with four SLVT cells of nine
// ==========================================================================

module vt_stage (
  input  clk,
  input  d,
  output q
);
  wire qn;

  DFFHQNx1_ASAP7_75t_R \u_flop.q_reg  (.CLK(clk), .D(d), .QN(qn));
  INVx1_ASAP7_75t_SL \u_flop.out  (.A(qn), .Y(q));
endmodule

module vt_slvt_heavy (
  input  clk,
  input  a,
  input  b,
  output y
);
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire q1;

  NAND2xp5_ASAP7_75t_SL _101_ (.A(a), .B(b), .Y(n1));
  NOR2xp33_ASAP7_75t_SL _102_ (.A(n1), .B(a), .Y(n2));
  AND2x2_ASAP7_75t_L _103_ (.A(n2), .B(b), .Y(n3));
  XOR2xp5_ASAP7_75t_L _104_ (.A(n3), .B(a), .Y(n4));
  vt_stage \u_stage0  (.clk(clk), .d(n4), .q(q1));
  vt_stage \u_stage1  (.clk(clk), .d(q1), .q(y));
  BUFx2_ASAP7_75t_L \u_spare.buf  (.A(1'b0), .Y());
  TAPCELL_ASAP7_75t_L TAP_0 ();
  DECAPx2_ASAP7_75t_R DECAP_0 ();
endmodule
