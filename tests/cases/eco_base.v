module small (clk, se, si, so, a, y);
 input clk;
 input se;
 input si;
 output so;
 input a;
 output y;
 wire n1;
 wire q1_n;
 wire q2_n;
 SDFHx1_ASAP7_75t_L \u_top.first$_DFF_P_  (.CLK(clk),
    .QN(q1_n),
    .D(a),
    .SE(se),
    .SI(si));
 SDFHx1_ASAP7_75t_L \u_top.second$_DFF_P_  (.CLK(clk),
    .QN(q2_n),
    .D(n1),
    .SE(se),
    .SI(q1_n));
 INVx1_ASAP7_75t_R g1 (.A(q1_n),
    .Y(n1));
 BUFx2_ASAP7_75t_R g2 (.A(q2_n),
    .Y(so));
 INVx1_ASAP7_75t_R g3 (.A(q2_n),
    .Y(y));
endmodule
