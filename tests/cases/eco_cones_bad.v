// ============================================================================
// eco_cones_bad.v : netlist whose register cone reads an undriven net
// ============================================================================
module eco_bad(clk, a);
  input clk;
  input a;
  wire n1;
  wire n2;
  wire q;
  NAND2xp5_ASAP7_75t_R _1_ (
    .A(a),
    .B(n2),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_R \count[0]$_DFF_P_  (
    .QN(q),
    .CLK(clk),
    .D(n1)
  );
endmodule
