// ---------------------------------------------------------------------------
// chain_broken.v : scan chain cut after its first flop
// ---------------------------------------------------------------------------
module chain_broken (scan_clk, scan_en, scan_in, scan_out, data_in);
  input scan_clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input data_in;
  wire first_q, second_q;

  SDFHx1_ASAP7_75t_L first (.CLK(scan_clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(first_q));
  // first_q reaches only the data pin, so the chain stops here
  SDFHx1_ASAP7_75t_L second (.CLK(scan_clk), .D(first_q), .SE(scan_en), .SI(data_in), .QN(second_q));
  BUFx2_ASAP7_75t_R output_buffer (.A(second_q), .Y(scan_out[0]));
endmodule
