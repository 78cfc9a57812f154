// ---------------------------------------------------------------------------
// chain_clock_inverter.v : scan chain that leaves through a clock inverter
// ---------------------------------------------------------------------------
module chain_clock_inverter (scan_clk, scan_en, scan_in, scan_out, data_in);
  input scan_clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input data_in;
  wire first_q, second_q, second_n;

  SDFHx1_ASAP7_75t_L first (.CLK(scan_clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(first_q));
  SDFHx1_ASAP7_75t_L second (.CLK(scan_clk), .D(data_in), .SE(scan_en), .SI(first_q), .QN(second_q));
  // timing repair may drive a port from a clock inverter
  CKINVDCx20_ASAP7_75t_L repair_inverter (.A(second_q), .Y(second_n));
  BUFx2_ASAP7_75t_R output_buffer (.A(second_n), .Y(scan_out[0]));
endmodule
