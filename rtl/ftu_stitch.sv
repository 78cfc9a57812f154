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

  // The first stage only registers the inputs. The lanes sit up to 350 um
  // west of the stitch, so their outputs get a whole cycle of wire.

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
  // Stage 1: input registers
  // ---------------------------------------------------------------------------

  logic [29:0] upscaled_q;
  logic [29:0] inset_q;
  logic [4:0]  weight_inset;
  logic [4:0]  weight_upscaled;

  always_ff @(posedge clk) begin
    upscaled_q      <= upscaled;
    inset_q         <= inset_pixel;
    weight_inset    <= alpha;
    weight_upscaled <= 5'd16 - alpha;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: weighted channels
  // ---------------------------------------------------------------------------

  logic [14:0] product_inset    [3];
  logic [14:0] product_upscaled [3];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      product_inset[c]    <= 15'(inset_q[10*c +: 10] * weight_inset);
      product_upscaled[c] <= 15'(upscaled_q[10*c +: 10] * weight_upscaled);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: sum and rounding
  // ---------------------------------------------------------------------------

  // The weights add to 16, so the rounded sum never exceeds 1023.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0] blended [3];
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      blended[c] = product_inset[c] + product_upscaled[c] + 15'd8;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      pixel[10*c +: 10] <= blended[c][13:4];
    end
  end

endmodule
