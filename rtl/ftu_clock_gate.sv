// ---------------------------------------------------------------------------
// ftu_clock_gate.sv : regional clock gate with its enable register
// ---------------------------------------------------------------------------
module ftu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_q;

  // The gate is held open in reset so that the flops behind it see the reset.
  always_ff @(posedge clk) begin
    enable_q <= enable | reset;
  end

  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable_q),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
