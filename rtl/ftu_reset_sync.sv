// ---------------------------------------------------------------------------
// ftu_reset_sync.sv : reset synchronizer, asserted and released on clock
// ---------------------------------------------------------------------------
module ftu_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset_early,
  output logic reset
);

  logic released;
  logic released_q;

  ftu_sync u_sync (
    .clk (clk),
    .d   (reset_n),
    .q   (released)
  );

  // ready outputs drop on reset_early, one cycle before the logic resets
  always_ff @(posedge clk) begin
    released_q <= released;
  end

  assign reset_early = ~released & ~scan_mode;
  assign reset       = ~released_q & ~scan_mode;

endmodule
