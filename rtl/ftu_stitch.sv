// ---------------------------------------------------------------------------
// ftu_stitch.sv : feather blend of inset over upscaled pixel
// ---------------------------------------------------------------------------

module ftu_stitch (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [29:0] upscaled,
  input  logic [29:0] inset_pixel,
  input  logic [4:0]  alpha,
  output logic        out_valid,
  output logic [29:0] pixel
);

  // The blend is written as U + ((alpha (I - U) + 8) >> 4), which equals
  // (alpha I + (16 - alpha) U + 8) >> 4 because 16 U is a multiple of 16.

  logic [3:1] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:1], in_valid};
    end
  end

  assign out_valid = valid[3];

  // ---------------------------------------------------------------------------
  // Stage 1: inset minus upscaled
  // ---------------------------------------------------------------------------

  logic [10:0] difference    [3];
  logic [29:0] upscaled_pipe [1:2];
  logic [4:0]  weight;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      difference[c] <= {1'b0, inset_pixel[10*c +: 10]} - {1'b0, upscaled[10*c +: 10]};
    end
    upscaled_pipe[1] <= upscaled;
    weight           <= alpha;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: weighting and rounding
  // ---------------------------------------------------------------------------

  // Bits 3:0 of alpha (I - U) + 8 fall away in the shift, and bits above 13
  // do not reach a sum taken modulo 1024.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [15:0] scaled  [3];
  /* verilator lint_on UNUSEDSIGNAL */
  logic        [13:4] rounded [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      scaled[c] = 16'($signed(difference[c]) * $signed({1'b0, weight})) + 16'sd8;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      rounded[c] <= scaled[c][13:4];
    end
    upscaled_pipe[2] <= upscaled_pipe[1];
  end

  // ---------------------------------------------------------------------------
  // Stage 3: blend
  // ---------------------------------------------------------------------------

  // the blend lies in 0 to 1023, so the sum is taken modulo 1024
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      pixel[10*c +: 10] <= upscaled_pipe[2][10*c +: 10] + rounded[c];
    end
  end

endmodule
