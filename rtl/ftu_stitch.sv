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
  // Stage 2: weighted channels, carry-save
  // ---------------------------------------------------------------------------

  // The partial products of both weights and the rounding constant are
  // reduced to a sum row and a carry row, and the one carry chain is left to
  // stage 3.
  typedef logic [14:0] row_t;

  typedef struct packed {
    row_t carry;
    row_t sum;
  } pair_t;

  function automatic pair_t compress(input row_t a, input row_t b, input row_t c);
    compress.sum   = a ^ b ^ c;
    compress.carry = {(a[13:0] & b[13:0]) | (a[13:0] & c[13:0]) | (b[13:0] & c[13:0]), 1'b0};
  endfunction

  // rows 0 to 4 weigh the inset channel, 5 to 9 the upscaled one
  function automatic pair_t blend(input logic [9:0] inset_channel, input logic [4:0] inset_weight,
                                  input logic [9:0] upscaled_channel, input logic [4:0] upscaled_weight);
    row_t  rows   [11];
    pair_t level1 [3];
    pair_t level2 [2];
    pair_t level3 [2];
    pair_t level4;
    for (int k = 0; k < 5; k++) begin
      rows[k]     = inset_weight[k] ? row_t'(inset_channel) << k : '0;
      rows[5 + k] = upscaled_weight[k] ? row_t'(upscaled_channel) << k : '0;
    end
    rows[10] = 15'd8;
    for (int i = 0; i < 3; i++) begin
      level1[i] = compress(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    level2[0] = compress(level1[0].sum, level1[0].carry, level1[1].sum);
    level2[1] = compress(level1[1].carry, level1[2].sum, level1[2].carry);
    level3[0] = compress(level2[0].sum, level2[0].carry, level2[1].sum);
    level3[1] = compress(level2[1].carry, rows[9], rows[10]);
    level4    = compress(level3[0].sum, level3[0].carry, level3[1].sum);
    return compress(level4.sum, level4.carry, level3[1].carry);
  endfunction

  pair_t       blended     [3];
  logic [13:4] blend_sum   [3];
  logic [13:4] blend_carry [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      blended[c] = blend(inset_q[10*c +: 10], weight_inset, upscaled_q[10*c +: 10], weight_upscaled);
    end
  end

  // Bits 3 to 0 of the carry row are always 0, so the same bits of the sum
  // row never carry into the rounded result, and only bits 13 to 4 of each
  // row are kept.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      blend_sum[c]   <= blended[c].sum[13:4];
      blend_carry[c] <= blended[c].carry[13:4];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: carry chain
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      pixel[10*c +: 10] <= blend_sum[c] + blend_carry[c];
    end
  end

endmodule
