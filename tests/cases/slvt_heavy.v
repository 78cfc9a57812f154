module t;
  INVx1_ASAP7_75t_SL u_a (.A(a), .Y(b));
  INVx1_ASAP7_75t_SL u_b (.A(b), .Y(c));
  INVx1_ASAP7_75t_L u_c (.A(c), .Y(d));
endmodule
