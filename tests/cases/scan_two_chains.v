// ---------------------------------------------------------------------------
// scan_two_chains.v : two stitched scan chains of three and four flops
// ---------------------------------------------------------------------------
module scan_pair (scan_clk, scan_mode, scan_en, scan_in, scan_out, core_rst_n, data_in);
  input scan_clk;
  input scan_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input core_rst_n;
  input data_in;
  wire clock;
  wire a0, a1, a2;
  wire b0, b1, b2, b3;
  wire b1_buffered;

  BUFx4f_ASAP7_75t_L clock_buffer (.A(scan_clk), .Y(clock));

  SDFHx1_ASAP7_75t_L chain0_stage0 (.CLK(clock), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_L chain0_stage1 (.CLK(clock), .D(a0), .SE(scan_en), .SI(a0), .QN(a1));
  SDFHx1_ASAP7_75t_R chain0_stage2 (.CLK(clock), .D(a1), .SE(scan_en), .SI(a1), .QN(a2));

  SDFHx1_ASAP7_75t_L chain1_stage0 (.CLK(scan_clk), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_L chain1_stage1 (.CLK(scan_clk), .D(b0), .SE(scan_en), .SI(b0), .QN(b1));
  BUFx2_ASAP7_75t_SL hold_buffer (.A(b1), .Y(b1_buffered));
  SDFHx1_ASAP7_75t_L chain1_stage2 (.CLK(scan_clk), .D(b1), .SE(scan_en), .SI(b1_buffered), .QN(b2));
  SDFHx1_ASAP7_75t_L chain1_stage3 (.CLK(scan_clk), .D(b2), .SE(scan_en), .SI(b2), .QN(b3));

  assign scan_out[0] = a2;
  assign scan_out[1] = b3;
endmodule
