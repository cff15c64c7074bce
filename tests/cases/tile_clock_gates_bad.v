// ============================================================================
// tile_clock_gates_bad.v : a tile netlist whose clocks do not all trace
// ============================================================================
// Written by hand for make tile-clock-gates-bad. The register
// u_xbar_slice.out_q[0] takes its clock from a net that nothing drives, and
// the clock gate u_voq_ctrl.u_gate drives no register, so the count must
// stop with exit 2 on the first.
module xbar_tile (clk, d, q);
  input clk;
  input d;
  output q;
  wire gclk;
  wire loose_clk;
  wire buffered_clk;
  BUFx2_ASAP7_75t_R clkbuf_0 (
    .A(clk),
    .Y(buffered_clk)
  );
  ICGx1_ASAP7_75t_R \u_voq_ctrl.u_gate (
    .CLK(buffered_clk),
    .ENA(d),
    .SE(1'b0),
    .GCLK(gclk)
  );
  DFFHQNx1_ASAP7_75t_R \u_xbar_slice.in_q[0] (
    .CLK(buffered_clk),
    .D(d),
    .QN(q)
  );
  DFFHQNx1_ASAP7_75t_R \u_xbar_slice.out_q[0] (
    .CLK(loose_clk),
    .D(d),
    .QN(q)
  );
endmodule
