// ============================================================================
// floorplan_metrics_bad_tile.v : netlist of the bad tile floorplan
// ============================================================================
module xbar_tile (clk, d);
 input clk;
 input d;
 DFFHQNx1_ASAP7_75t_SL flop_0 (.CLK(clk), .D(d));
 DFFHQNx1_ASAP7_75t_R flop_1 (.CLK(clk), .D(d));
 DFFHQNx1_ASAP7_75t_SL flop_2 (.CLK(clk), .D(d));
 DFFHQNx1_ASAP7_75t_R flop_3 (.CLK(clk), .D(d));
 DFFHQNx1_ASAP7_75t_SL flop_4 (.CLK(clk), .D(d));
 DFFHQNx1_ASAP7_75t_R flop_5 (.CLK(clk), .D(d));
 DFFHQNx1_ASAP7_75t_SL flop_6 (.CLK(clk), .D(d));
 DFFHQNx1_ASAP7_75t_R flop_7 (.CLK(clk), .D(d));
 DFFHQNx1_ASAP7_75t_SL flop_8 (.CLK(clk), .D(d));
 DFFHQNx1_ASAP7_75t_R flop_9 (.CLK(clk), .D(d));
 DFFHQNx1_ASAP7_75t_SL flop_10 (.CLK(clk), .D(d));
 DFFHQNx1_ASAP7_75t_R flop_11 (.CLK(clk), .D(d));
 DFFHQNx1_ASAP7_75t_SL flop_12 (.CLK(clk), .D(d));
 DFFHQNx1_ASAP7_75t_R flop_13 (.CLK(clk), .D(d));
 DFFHQNx1_ASAP7_75t_SL flop_14 (.CLK(clk), .D(d));
 DFFHQNx1_ASAP7_75t_R flop_15 (.CLK(clk), .D(d));
 DFFHQNx1_ASAP7_75t_SL flop_16 (.CLK(clk), .D(d));
 DFFHQNx1_ASAP7_75t_R flop_17 (.CLK(clk), .D(d));
 DFFHQNx1_ASAP7_75t_SL flop_18 (.CLK(clk), .D(d));
 DFFHQNx1_ASAP7_75t_R flop_19 (.CLK(clk), .D(d));
endmodule
