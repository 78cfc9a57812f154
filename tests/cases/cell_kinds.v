// ---------------------------------------------------------------------------
// cell_kinds.v : one cell of each kind and two scan chains
// ---------------------------------------------------------------------------
module cell_kinds (core_clk, desc_clk, reg_clk, scan_clk, scan_mode, scan_en, scan_in, scan_out, data_in,
                   data_out);
  input core_clk;
  input desc_clk;
  input reg_clk;
  input scan_clk;
  input scan_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  output data_out;
  wire scan_clock, mode_n, core_root, desc_root, trunk, packer_clock, lane_clock, packer_leaf, sram_clock;
  wire probe, scan_in_buffered, packer_enable, lane_enable, word0, word0_held, word1, tap0, tap1;
  wire hold, hold_n, config, tie_low, rd0, rd1;

  // Clock selection and trunk
  BUFx4f_ASAP7_75t_SL clk_scan_buf (.A(scan_clk), .Y(scan_clock));
  INVx1_ASAP7_75t_R \u_core_clock_mux.u_invert  (.A(scan_mode), .Y(mode_n));
  AO22x2_ASAP7_75t_R \u_core_clock_mux.u_select  (.A1(scan_clock), .A2(scan_mode), .B1(core_clk), .B2(mode_n),
                                                  .Y(core_root));
  AO22x2_ASAP7_75t_R \u_desc_clock_mux.u_select  (.A1(scan_clock), .A2(scan_mode), .B1(desc_clk), .B2(mode_n),
                                                  .Y(desc_root));
  BUFx4f_ASAP7_75t_SL clk_trunk (.A(core_root), .Y(trunk));

  // Regional gates and leaves
  ICGx2_ASAP7_75t_SL \u_gate_packer.u_icg  (.CLK(trunk), .ENA(packer_enable), .SE(scan_en), .GCLK(packer_clock));
  ICGx2_ASAP7_75t_SL \g_lane[0].u_gate.u_icg  (.CLK(trunk), .ENA(lane_enable), .SE(scan_en), .GCLK(lane_clock));
  BUFx2_ASAP7_75t_R clk_leaf_packer (.A(packer_clock), .Y(packer_leaf));
  BUFx2_ASAP7_75t_R clk_leaf_sram (.A(trunk), .Y(sram_clock));

  // The trunk read as data is logic, not clock tree
  AND2x2_ASAP7_75t_R u_clock_probe (.A(trunk), .B(data_in), .Y(probe));

  // Chain 0: ungated, packer, packer, lane0
  BUFx2_ASAP7_75t_R input_buffer (.A(scan_in[0]), .Y(scan_in_buffered));
  SDFHx1_ASAP7_75t_L \u_gate_packer.enable_q$_DFF_P_  (.CLK(trunk), .D(data_in), .SE(scan_en), .SI(scan_in_buffered),
                                                       .QN(packer_enable));
  SDFHx1_ASAP7_75t_L \u_packer.word[0]$_DFF_P_  (.CLK(packer_leaf), .D(data_in), .SE(scan_en), .SI(packer_enable),
                                                 .QN(word0));
  HB1xp67_ASAP7_75t_R hold_cell (.A(word0), .Y(word0_held));
  SDFHx1_ASAP7_75t_L \u_packer.word[1]$_DFF_P_  (.CLK(packer_leaf), .D(word0), .SE(scan_en), .SI(word0_held),
                                                 .QN(word1));
  SDFHx1_ASAP7_75t_L \g_lane[0].u_lane.tap[0]$_DFF_P_  (.CLK(lane_clock), .D(word1), .SE(scan_en), .SI(word1),
                                                        .QN(tap0));
  BUFx2_ASAP7_75t_R output_buffer (.A(tap0), .Y(scan_out[0]));

  // Chain 1: ungated, lane0, desc_clk, reg_clk
  SDFHx1_ASAP7_75t_L \g_lane[0].u_gate.enable_q$_DFF_P_  (.CLK(trunk), .D(probe), .SE(scan_en), .SI(scan_in[1]),
                                                          .QN(lane_enable));
  SDFHx1_ASAP7_75t_L \g_lane[0].u_lane.tap[1]$_DFF_P_  (.CLK(lane_clock), .D(tap0), .SE(scan_en), .SI(lane_enable),
                                                        .QN(tap1));
  SDFHx1_ASAP7_75t_L \u_descriptor.hold$_DFF_P_  (.CLK(desc_root), .D(rd0), .SE(scan_en), .SI(tap1), .QN(hold));
  INVx1_ASAP7_75t_R scan_inverter (.A(hold), .Y(hold_n));
  SDFHx1_ASAP7_75t_L \u_registers.config$_DFF_P_  (.CLK(reg_clk), .D(hold), .SE(scan_en), .SI(hold_n), .QN(config));
  assign scan_out[1] = config;

  // Logic, tie and macro
  AND2x2_ASAP7_75t_R u_logic (.A(config), .B(tap1), .Y(data_out));
  TIELOx1_ASAP7_75t_L u_tie (.L(tie_low));
  fakeram_256x128 \u_sram.u_macro  (.clk(sram_clock), .we_in(tie_low), .addr_in({ data_in, tap1 }),
                                    .rd_out({ rd1, rd0 }));
endmodule
