// ---------------------------------------------------------------------------
// ftu_lane.sv : edge-aware 2x upscaler lane
// ---------------------------------------------------------------------------

module ftu_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         word_load,
  input  logic [511:0] row_words,
  input  logic         pixel_valid,
  input  logic [2:0]   pixel_x,
  input  logic         phase_y,
  output logic         pixel_out_valid,
  output logic [29:0]  pixel_out
);

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  typedef logic [16:0] row_t;

  typedef struct packed {
    row_t carry;
    row_t sum;
  } pair_t;

  // channel c of a pixel (2 red, 1 green, 0 blue)
  function automatic logic [9:0] channel(input logic [29:0] pixel, input int c);
    return pixel[10*c +: 10];
  endfunction

  // Three rows to two. Bit 0 of the carry row is free and takes one more unit.
  function automatic pair_t compress(input row_t a, input row_t b, input row_t c, input logic unit);
    logic [15:0] majority;
    majority = (a[15:0] & b[15:0]) | (a[15:0] & c[15:0]) | (b[15:0] & c[15:0]);
    compress.sum   = a ^ b ^ c;
    compress.carry = {majority, unit};
  endfunction

  // twelve magnitudes and their twelve sign units in five levels
  function automatic pair_t tree_12(input logic [11:0][9:0] magnitude, input logic [11:0] unit);
    pair_t level1 [4];
    pair_t level2 [3];
    pair_t level3 [2];
    pair_t level4;
    for (int i = 0; i < 4; i++) begin
      level1[i] = compress(row_t'(magnitude[3*i]), row_t'(magnitude[3*i+1]), row_t'(magnitude[3*i+2]), unit[i]);
    end
    level2[0] = compress(level1[0].sum, level1[0].carry, level1[1].sum, unit[5]);
    level2[1] = compress(level1[1].carry, level1[2].sum, level1[2].carry, unit[6]);
    level2[2] = compress(level1[3].sum, level1[3].carry, row_t'(unit[4]), unit[7]);
    level3[0] = compress(level2[0].sum, level2[0].carry, level2[1].sum, unit[8]);
    level3[1] = compress(level2[1].carry, level2[2].sum, level2[2].carry, unit[9]);
    level4    = compress(level3[0].sum, level3[0].carry, level3[1].sum, unit[10]);
    return compress(level4.sum, level4.carry, level3[1].carry, unit[11]);
  endfunction

  // nine magnitudes and their nine sign units in five levels
  function automatic pair_t tree_9(input logic [8:0][9:0] magnitude, input logic [8:0] unit);
    pair_t level1 [3];
    pair_t level2 [2];
    pair_t level3;
    pair_t level4;
    for (int i = 0; i < 3; i++) begin
      level1[i] = compress(row_t'(magnitude[3*i]), row_t'(magnitude[3*i+1]), row_t'(magnitude[3*i+2]), unit[i]);
    end
    level2[0] = compress(level1[0].sum, level1[0].carry, level1[1].sum, unit[3]);
    level2[1] = compress(level1[1].carry, level1[2].sum, level1[2].carry, unit[4]);
    level3    = compress(level2[0].sum, level2[0].carry, level2[1].sum, unit[5]);
    level4    = compress(level3.sum, level3.carry, level2[1].carry, unit[6]);
    return compress(level4.sum, level4.carry, row_t'(unit[7]), unit[8]);
  endfunction

  // Carry-save sum of 9(t1 + t2) - t0 - t3 + 4092, each tap t being first +
  // second. The outer taps enter as ones' complements, so every row is
  // positive and the sum is the weighted sum plus 4076.
  function automatic pair_t weigh(input logic [3:0][9:0] first, input logic [3:0][9:0] second);
    row_t  rows   [12];
    pair_t level1 [4];
    pair_t level2 [2];
    pair_t level3 [2];
    pair_t level4;
    rows[0]  = row_t'({first[1], 3'b000});
    rows[1]  = row_t'(first[1]);
    rows[2]  = row_t'({second[1], 3'b000});
    rows[3]  = row_t'(second[1]);
    rows[4]  = row_t'({first[2], 3'b000});
    rows[5]  = row_t'(first[2]);
    rows[6]  = row_t'({second[2], 3'b000});
    rows[7]  = row_t'(second[2]);
    rows[8]  = {7'b0000000, ~first[0]};
    rows[9]  = {7'b0000000, ~second[0]};
    rows[10] = {7'b0000000, ~first[3]};
    rows[11] = {7'b0000000, ~second[3]};
    for (int i = 0; i < 4; i++) begin
      level1[i] = compress(rows[3*i], rows[3*i+1], rows[3*i+2], 1'b0);
    end
    level2[0] = compress(level1[0].sum, level1[0].carry, level1[1].sum, 1'b0);
    level2[1] = compress(level1[1].carry, level1[2].sum, level1[2].carry, 1'b0);
    level3[0] = compress(level2[0].sum, level2[0].carry, level2[1].sum, 1'b0);
    level3[1] = compress(level2[1].carry, level1[3].sum, level1[3].carry, 1'b0);
    level4    = compress(level3[0].sum, level3[0].carry, level3[1].sum, 1'b0);
    return compress(level4.sum, level4.carry, level3[1].carry, 1'b0);
  endfunction

  // gS - gF for two gradients of equal weight, each given as sum and carry
  // rows. The two units are the +1 of the two negated rows.
  function automatic row_t margin_equal(input logic [12:0] second_sum, input logic [12:0] second_carry,
                                        input logic [12:0] first_sum, input logic [12:0] first_carry);
    pair_t level1;
    pair_t level2;
    level1 = compress(row_t'(second_sum), row_t'(second_carry), ~row_t'(first_sum), 1'b1);
    level2 = compress(level1.sum, level1.carry, ~row_t'(first_carry), 1'b1);
    return level2.sum + level2.carry;
  endfunction

  // 4gD - 3gG for a diagonal gradient D against G, each given as sum and
  // carry rows. The four units are the +1 of the four negated rows.
  function automatic row_t margin_cross(input logic [12:0] diagonal_sum, input logic [12:0] diagonal_carry,
                                        input logic [12:0] other_sum, input logic [12:0] other_carry);
    pair_t level1 [2];
    pair_t level2;
    pair_t level3;
    level1[0] = compress(row_t'({diagonal_sum, 2'b00}), row_t'({diagonal_carry, 2'b00}), ~row_t'(other_sum), 1'b1);
    level1[1] = compress(~row_t'({other_sum, 1'b0}), ~row_t'(other_carry), ~row_t'({other_carry, 1'b0}), 1'b1);
    level2    = compress(level1[0].sum, level1[0].carry, level1[1].sum, 1'b1);
    level3    = compress(level2.sum, level2.carry, level1[1].carry, 1'b1);
    return level3.sum + level3.carry;
  endfunction

  // ---------------------------------------------------------------------------
  // Pipeline control
  // ---------------------------------------------------------------------------

  logic [8:1] valid;
  logic [4:1] phase_x_pipe;
  logic [4:1] phase_y_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[7:1], pixel_valid};
    end
  end

  always_ff @(posedge clk) begin
    phase_x_pipe <= {phase_x_pipe[3:1], pixel_x[0]};
    phase_y_pipe <= {phase_y_pipe[3:1], phase_y};
  end

  assign pixel_out_valid = valid[8];

  // ---------------------------------------------------------------------------
  // Row words
  // ---------------------------------------------------------------------------

  logic [29:0] incoming  [4][4];
  logic [29:0] cur_word  [4][4];
  logic [29:0] prev_word [4][1:3];

  // bits [127:120] of each row word carry no pixel
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        incoming[row][pixel] = row_words[128*row + 30*pixel +: 30];
      end
    end
  end

  // Columns 1 to 7 of {previous, current}, moved on by one word on a load.
  // They are also the next contents of the two words, so the words need no
  // enable of their own. Pixel 0 of the previous word never falls inside a
  // window and is not kept.
  logic [29:0] column [4][1:7];

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int pixel = 1; pixel < 4; pixel++) begin
        column[row][pixel] = word_load ? cur_word[row][pixel] : prev_word[row][pixel];
      end
      for (int pixel = 0; pixel < 4; pixel++) begin
        column[row][pixel+4] = word_load ? incoming[row][pixel] : cur_word[row][pixel];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      for (int pixel = 1; pixel < 4; pixel++) begin
        prev_word[row][pixel] <= column[row][pixel];
      end
      for (int pixel = 0; pixel < 4; pixel++) begin
        cur_word[row][pixel] <= column[row][pixel+4];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: window assembly
  // ---------------------------------------------------------------------------

  logic [1:0]  first;
  logic [29:0] window [1:5][4][4];

  // window column 0 sits at column first + 1
  assign first = {~pixel_x[2], pixel_x[1]};

  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      for (int col = 0; col < 4; col++) begin
        window[1][row][col] <= column[row][3'(first) + 3'(col) + 3'd1];
      end
    end
  end

  // window copies held until tap select
  always_ff @(posedge clk) begin
    for (int stage = 2; stage <= 5; stage++) begin
      window[stage] <= window[stage-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: luma
  // ---------------------------------------------------------------------------

  logic [11:0] luma_sum [4][4];
  logic [9:0]  luma     [4][4];

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int col = 0; col < 4; col++) begin
        luma_sum[row][col] = {2'b00, channel(window[1][row][col], 2)}
                           + {1'b0, channel(window[1][row][col], 1), 1'b0}
                           + {2'b00, channel(window[1][row][col], 0)}
                           + 12'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      for (int col = 0; col < 4; col++) begin
        luma[row][col] <= luma_sum[row][col][11:2];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: luma differences
  // ---------------------------------------------------------------------------

  // 42 differences: H in 0 to 11, V in 12 to 23, D1 in 24 to 32, D2 in 33 to 41
  localparam int FIRST_V  = 12;
  localparam int FIRST_D1 = 24;
  localparam int FIRST_D2 = 33;
  localparam int PAIRS    = 42;

  logic [10:0] delta      [PAIRS];
  logic [10:0] difference [PAIRS];

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int col = 0; col < 3; col++) begin
        delta[3*row + col] = {1'b0, luma[row][col+1]} - {1'b0, luma[row][col]};
      end
    end
    for (int row = 0; row < 3; row++) begin
      for (int col = 0; col < 4; col++) begin
        delta[FIRST_V + 4*row + col] = {1'b0, luma[row+1][col]} - {1'b0, luma[row][col]};
      end
    end
    for (int row = 0; row < 3; row++) begin
      for (int col = 0; col < 3; col++) begin
        delta[FIRST_D1 + 3*row + col] = {1'b0, luma[row+1][col+1]} - {1'b0, luma[row][col]};
        delta[FIRST_D2 + 3*row + col] = {1'b0, luma[row+1][col]} - {1'b0, luma[row][col+1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    difference <= delta;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: gradient sums, carry-save
  // ---------------------------------------------------------------------------

  // A negative difference is inverted and its sign is added back as a unit in
  // the gradient tree, which saves a second carry chain in stage 3.
  logic [PAIRS-1:0][9:0] magnitude;
  logic [PAIRS-1:0]      negative;

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      negative[pair]  = difference[pair][10];
      magnitude[pair] = difference[pair][9:0] ^ {10{negative[pair]}};
    end
  end

  pair_t tree_h;
  pair_t tree_v;
  pair_t tree_d1;
  pair_t tree_d2;

  assign tree_h  = tree_12(magnitude[FIRST_V-1:0], negative[FIRST_V-1:0]);
  assign tree_v  = tree_12(magnitude[FIRST_D1-1:FIRST_V], negative[FIRST_D1-1:FIRST_V]);
  assign tree_d1 = tree_9(magnitude[FIRST_D2-1:FIRST_D1], negative[FIRST_D2-1:FIRST_D1]);
  assign tree_d2 = tree_9(magnitude[PAIRS-1:FIRST_D2], negative[PAIRS-1:FIRST_D2]);

  // Neither row of a gradient tree reaches bit 13, although their sum can.
  logic [12:0] grad_h_sum;
  logic [12:0] grad_h_carry;
  logic [12:0] grad_v_sum;
  logic [12:0] grad_v_carry;
  logic [12:0] grad_d1_sum;
  logic [12:0] grad_d1_carry;
  logic [12:0] grad_d2_sum;
  logic [12:0] grad_d2_carry;

  always_ff @(posedge clk) begin
    grad_h_sum    <= tree_h.sum[12:0];
    grad_h_carry  <= tree_h.carry[12:0];
    grad_v_sum    <= tree_v.sum[12:0];
    grad_v_carry  <= tree_v.carry[12:0];
    grad_d1_sum   <= tree_d1.sum[12:0];
    grad_d1_carry <= tree_d1.carry[12:0];
    grad_d2_sum   <= tree_d2.sum[12:0];
    grad_d2_carry <= tree_d2.carry[12:0];
  end

  // ---------------------------------------------------------------------------
  // Stage 5: direction pick
  // ---------------------------------------------------------------------------

  // A cost margin is negative when the second cost is the lower one. Only
  // the signs are used.
  /* verilator lint_off UNUSEDSIGNAL */
  row_t margin_h_v;
  row_t margin_d1_d2;
  row_t margin_h_d1;
  row_t margin_h_d2;
  row_t margin_v_d1;
  row_t margin_v_d2;
  /* verilator lint_on UNUSEDSIGNAL */

  // cH and cV carry the same weight, as do cD1 and cD2
  assign margin_h_v   = margin_equal(grad_v_sum, grad_v_carry, grad_h_sum, grad_h_carry);
  assign margin_d1_d2 = margin_equal(grad_d2_sum, grad_d2_carry, grad_d1_sum, grad_d1_carry);
  assign margin_h_d1  = margin_cross(grad_d1_sum, grad_d1_carry, grad_h_sum, grad_h_carry);
  assign margin_h_d2  = margin_cross(grad_d2_sum, grad_d2_carry, grad_h_sum, grad_h_carry);
  assign margin_v_d1  = margin_cross(grad_d1_sum, grad_d1_carry, grad_v_sum, grad_v_carry);
  assign margin_v_d2  = margin_cross(grad_d2_sum, grad_d2_carry, grad_v_sum, grad_v_carry);

  // each true when the first cost wins, ties included
  logic h_over_v;
  logic d1_over_d2;
  logic h_over_d1;
  logic h_over_d2;
  logic v_over_d1;
  logic v_over_d2;

  assign h_over_v   = ~margin_h_v[16];
  assign d1_over_d2 = ~margin_d1_d2[16];
  assign h_over_d1  = ~margin_h_d1[16];
  assign h_over_d2  = ~margin_h_d2[16];
  assign v_over_d1  = ~margin_v_d1[16];
  assign v_over_d2  = ~margin_v_d2[16];

  // a diagonal wins only when neither H nor V does
  logic wins_h;
  logic wins_v;
  logic wins_d1;
  logic wins_d2;

  assign wins_h  = h_over_v & h_over_d1 & h_over_d2;
  assign wins_v  = ~h_over_v & v_over_d1 & v_over_d2;
  assign wins_d1 = ~wins_h & ~wins_v & d1_over_d2;
  assign wins_d2 = ~wins_h & ~wins_v & ~d1_over_d2;

  // phase (py, px) of the pixel
  logic phase_00;
  logic phase_01;
  logic phase_10;
  logic phase_11;

  assign phase_00 = ~phase_y_pipe[4] & ~phase_x_pipe[4];
  assign phase_01 = ~phase_y_pipe[4] & phase_x_pipe[4];
  assign phase_10 = phase_y_pipe[4] & ~phase_x_pipe[4];
  assign phase_11 = phase_y_pipe[4] & phase_x_pipe[4];

  // The direction is stored as the tap select it gives, because the phase
  // terms arrive early and the decode then costs no more than the pick.
  // Each tap is first + second. Copy repeats P11 + its neighbour on all four
  // taps, because (-1, 9, 9, -1) on four equal taps is (0, 16, 0, 0).
  // Each channel and each tap row has its own copy of the selects, so that
  // no flop drives more than 40 multiplexer inputs.
  logic [2:0] first_p11;
  logic [2:0] first_row1;
  logic [2:0] first_col1;
  logic [2:0] first_diag;
  logic [2:0] first_anti;
  logic [2:0] second_p11;
  logic [2:0] second_p12;
  logic [2:0] second_p21;
  logic [2:0] second_row1;
  logic [2:0] second_row2;
  logic [2:0] second_col1;
  logic [2:0] second_col2;
  logic [2:0] second_diag;
  logic [2:0] second_anti;

  always_ff @(posedge clk) begin
    first_p11   <= {3{phase_00 | (phase_01 & ~wins_h) | (phase_10 & ~wins_v)}};
    first_row1  <= {3{phase_x_pipe[4] & wins_h}};
    first_col1  <= {3{phase_y_pipe[4] & wins_v}};
    first_diag  <= {3{phase_11 & wins_d1}};
    first_anti  <= {3{phase_11 & wins_d2}};
    second_p11  <= {3{phase_00}};
    second_p12  <= {3{phase_01 & ~wins_h}};
    second_p21  <= {3{phase_10 & ~wins_v}};
    second_row1 <= {3{phase_01 & wins_h}};
    second_row2 <= {3{phase_11 & wins_h}};
    second_col1 <= {3{phase_10 & wins_v}};
    second_col2 <= {3{phase_11 & wins_v}};
    second_diag <= {3{phase_11 & wins_d1}};
    second_anti <= {3{phase_11 & wins_d2}};
  end

  // ---------------------------------------------------------------------------
  // Stage 6: tap select
  // ---------------------------------------------------------------------------

  logic [3:0][9:0] first_next  [3];
  logic [3:0][9:0] second_next [3];
  logic [3:0][9:0] first_tap   [3];
  logic [3:0][9:0] second_tap  [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < 4; k++) begin
        first_next[c][k] = ({10{first_p11[c]}}  & channel(window[5][1][1], c))
                         | ({10{first_row1[c]}} & channel(window[5][1][k], c))
                         | ({10{first_col1[c]}} & channel(window[5][k][1], c))
                         | ({10{first_diag[c]}} & channel(window[5][k][k], c))
                         | ({10{first_anti[c]}} & channel(window[5][k][3-k], c));
        second_next[c][k] = ({10{second_p11[c]}}  & channel(window[5][1][1], c))
                          | ({10{second_p12[c]}}  & channel(window[5][1][2], c))
                          | ({10{second_p21[c]}}  & channel(window[5][2][1], c))
                          | ({10{second_row1[c]}} & channel(window[5][1][k], c))
                          | ({10{second_row2[c]}} & channel(window[5][2][k], c))
                          | ({10{second_col1[c]}} & channel(window[5][k][1], c))
                          | ({10{second_col2[c]}} & channel(window[5][k][2], c))
                          | ({10{second_diag[c]}} & channel(window[5][k][k], c))
                          | ({10{second_anti[c]}} & channel(window[5][k][3-k], c));
      end
    end
  end

  always_ff @(posedge clk) begin
    first_tap  <= first_next;
    second_tap <= second_next;
  end

  // ---------------------------------------------------------------------------
  // Stage 7: weighted tap sum, carry-save
  // ---------------------------------------------------------------------------

  // Bits 1 and 0 of the carry row are always 0, as are those of the 4076
  // taken off in stage 8, so bits 1 and 0 of the sum row never carry into the
  // rounded result and are not stored. Neither row reaches bit 15, although
  // their sum can.
  pair_t       weighed        [3];
  logic [14:2] weighted_sum   [3];
  logic [14:2] weighted_carry [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      weighed[c] = weigh(first_tap[c], second_tap[c]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      weighted_sum[c]   <= weighed[c].sum[14:2];
      weighted_carry[c] <= weighed[c].carry[14:2];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 8: rounding and clamp
  // ---------------------------------------------------------------------------

  // The weighted sum lies in -4076 to 36844, so bit 16 is its sign and bit 15
  // marks a result above 1023 after the shift by 5.
  row_t       weighted [3];
  logic [9:0] clamped  [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      weighted[c] = row_t'({weighted_sum[c], 2'b00}) + row_t'({weighted_carry[c], 2'b00}) - row_t'(4076);
      if (weighted[c][16]) begin
        clamped[c] = '0;
      end else if (weighted[c][15]) begin
        clamped[c] = '1;
      end else begin
        clamped[c] = weighted[c][14:5];
      end
    end
  end

  always_ff @(posedge clk) begin
    pixel_out <= {clamped[2], clamped[1], clamped[0]};
  end

endmodule
