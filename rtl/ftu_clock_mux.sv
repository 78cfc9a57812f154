// ---------------------------------------------------------------------------
// ftu_clock_mux.sv : test clock select for one clock domain
// ---------------------------------------------------------------------------
module ftu_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic scan_mode_n;

  // The kit has no multiplexer cell, so the select is an AND-OR with an inverted leg.
  // scan_mode is static, so the select never switches while a clock runs.
  INVx2_ASAP7_75t_R u_invert (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk_scan),
    .A2 (scan_mode),
    .B1 (clk_func),
    .B2 (scan_mode_n),
    .Y  (clk_out)
  );

endmodule
