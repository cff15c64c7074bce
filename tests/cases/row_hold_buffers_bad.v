module xbar_row (clk,
    d_in,
    q_out);
 input clk;
 input d_in;
 output q_out;

 wire net1;
 wire net2;

 BUFx2_ASAP7_75t_R hold1 (.A(d_in),
    .Y(net1));
 (* keep *)
 DFFHQNx1_ASAP7_75t_R \u_reg.q$_DFF_P_  (.CLK(clk),
    .D(net1),
    .QN(net2));
 BUFx2_ASAP7_75t_R hold2 (.A(net2),
    .Y(q_out));
endmodule
