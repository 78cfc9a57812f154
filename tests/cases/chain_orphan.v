// ---------------------------------------------------------------------------
// chain_orphan.v : one flop left out of the scan chain
// ---------------------------------------------------------------------------
module chain_orphan (scan_clk, scan_en, scan_in, scan_out, data_in, data_out);
  input scan_clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input data_in;
  output data_out;
  wire first_q, second_q;

  SDFHx1_ASAP7_75t_L first (.CLK(scan_clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(first_q));
  SDFHx1_ASAP7_75t_L second (.CLK(scan_clk), .D(first_q), .SE(scan_en), .SI(first_q), .QN(second_q));
  assign scan_out[0] = second_q;
  SDFHx1_ASAP7_75t_L orphan (.CLK(scan_clk), .D(second_q), .SE(scan_en), .SI(data_in), .QN(data_out));
endmodule
