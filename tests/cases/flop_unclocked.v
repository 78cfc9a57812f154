// ---------------------------------------------------------------------------
// flop_unclocked.v : chain flop clocked from a data input
// ---------------------------------------------------------------------------
module flop_unclocked (scan_clk, scan_en, scan_in, scan_out, data_in);
  input scan_clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input data_in;
  wire first_q, second_q;

  SDFHx1_ASAP7_75t_L first (.CLK(scan_clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(first_q));
  SDFHx1_ASAP7_75t_L second (.CLK(data_in), .D(first_q), .SE(scan_en), .SI(first_q), .QN(second_q));
  assign scan_out[0] = second_q;
endmodule
