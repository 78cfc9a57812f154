// ---------------------------------------------------------------------------
// ftu_inset_buffer.sv : double-buffered wide inset rows of one eye
// ---------------------------------------------------------------------------
module ftu_inset_buffer #(
  parameter int EYE = 0
) (
  input  logic         clk,
  input  logic         ingress_clk,
  input  logic         inset_clk,
  input  logic         reset,

  // write side
  input  logic         ingress_active,
  input  logic         write_valid,
  input  logic         write_periphery,
  input  logic         write_eye,
  input  logic         write_target_bank,
  input  logic [7:0]   write_address,
  input  logic [239:0] write_data,
  input  logic         bank_claim,
  input  logic         bank_fill,
  input  logic         packet_eye,
  input  logic         packet_bank,
  input  logic [11:0]  packet_row,
  input  logic         event_accept,
  input  logic         event_clear,
  input  logic [12:0]  next_output_row,
  input  logic [11:0]  row_y,
  output logic         write_bank,
  output logic         write_bank_free,
  output logic         inset_present,

  // read side
  input  logic         inset_active,
  input  logic         inset_start,
  input  logic [8:0]   lane_groups,
  input  logic         region_enable,
  input  logic [9:0]   region_left,
  input  logic [11:0]  region_top,
  input  logic [8:0]   region_width,
  input  logic [11:0]  region_height,
  input  logic [2:0]   region_feather,
  output logic [59:0]  inset_pixels,
  output logic [9:0]   alpha
);

  function automatic logic signed [13:0] minimum(input logic signed [13:0] a, input logic signed [13:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [3:0] saturate(input logic signed [13:0] value);
    if (value < 0) begin
      return 4'd0;
    end else if (value > 14'sd15) begin
      return 4'd15;
    end else begin
      return value[3:0];
    end
  endfunction

  function automatic logic [3:0] minimum4(input logic [3:0] a, input logic [3:0] b);
    return (a < b) ? a : b;
  endfunction

  // -------------------------------------------------------------------------
  // Write side: bank tags and the swap at each accepted strobe
  // -------------------------------------------------------------------------
  logic        read_bank;
  logic [1:0]  lane_bank;
  logic        bank_swap;
  logic [1:0]  bank_valid;
  logic [1:0]  bank_present;
  logic [1:0]  bank_ready;
  logic [11:0] bank_row [2];
  logic [1:0]  bank_shows_row;
  logic        eye_claim;
  logic        eye_fill;

  assign write_bank = ~read_bank;
  assign eye_claim  = bank_claim & (packet_eye == 1'(EYE));
  assign eye_fill   = bank_fill & (packet_eye == 1'(EYE));

  // a bank is kept for reading if it holds the row of the strobe
  for (genvar b = 0; b < 2; b++) begin : g_tag
    assign bank_shows_row[b] = bank_valid[b] && !event_clear
                               && ({1'b0, bank_row[b]} + 13'd1 == next_output_row);
  end

  // The banks swap unless the read bank already holds the row of the strobe
  // and the write bank does not. Each lane's read side has its own copy of
  // the read bank, which steers 120 data multiplexers and the lane's macro
  // selects.
  assign bank_swap = event_accept && (bank_shows_row[write_bank] || !bank_shows_row[read_bank]);

  always_ff @(posedge ingress_clk) begin
    if (reset) begin
      read_bank    <= 1'b0;
      lane_bank    <= '0;
      bank_valid   <= '0;
      bank_present <= '0;
      bank_ready   <= '0;
      bank_row[0]  <= '0;
      bank_row[1]  <= '0;
    end else begin
      if (bank_swap) begin
        read_bank <= ~read_bank;
        lane_bank <= ~lane_bank;
      end
      if (event_accept) begin
        bank_ready <= bank_valid & bank_present & {2{~event_clear}};
      end

      for (int b = 0; b < 2; b++) begin
        if (event_clear) begin
          bank_valid[b] <= 1'b0;
        end else if (eye_claim && packet_bank == 1'(b)) begin
          bank_valid[b] <= 1'b1;
        end

        if (eye_claim && packet_bank == 1'(b)) begin
          bank_row[b]     <= packet_row;
          bank_present[b] <= 1'b0;
        end else if (eye_fill && packet_bank == 1'(b) && bank_valid[b]) begin
          bank_present[b] <= 1'b1;
        end
      end
    end
  end

  // each bank's test is made before the choice, so the bank pointer only
  // drives the last multiplexer
  logic [1:0] bank_free;

  for (genvar b = 0; b < 2; b++) begin : g_free
    assign bank_free[b] = !(bank_valid[b] && ({1'b0, bank_row[b]} >= next_output_row));
  end

  always_ff @(posedge ingress_clk) begin
    if (reset) begin
      write_bank_free <= 1'b0;
      inset_present   <= 1'b0;
    end else begin
      write_bank_free <= bank_free[write_bank];
      inset_present   <= (bank_ready[0] && bank_row[0] == row_y) || (bank_ready[1] && bank_row[1] == row_y);
    end
  end

  // -------------------------------------------------------------------------
  // Row parameters, from the start pulse at tick 8
  // -------------------------------------------------------------------------
  logic               row_inside;
  logic signed [13:0] distance_top;
  logic signed [13:0] distance_bottom;
  logic [3:0]         row_distance;
  logic [2:0]         feather;
  logic signed [12:0] first_word [2];
  logic signed [13:0] words_right [2];
  logic [4:0]         step;
  logic [1:0]         phase;

  always_ff @(posedge inset_clk) begin
    if (reset) begin
      step <= '0;
    end else if (inset_start) begin
      step <= 5'd9;
    end else if (step != 5'd0 && step != 5'd31) begin
      step <= step + 5'd1;
    end
  end

  always_ff @(posedge inset_clk) begin
    if (reset) begin
      phase <= '0;
    end else if (inset_start) begin
      phase <= 2'd1;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge inset_clk) begin
    if (inset_start) begin
      row_inside      <= region_enable
                         && (row_y >= region_top)
                         && ({1'b0, row_y} < {1'b0, region_top} + {1'b0, region_height});
      distance_top    <= $signed({2'b00, row_y}) - $signed({2'b00, region_top});
      distance_bottom <= $signed({2'b00, region_top}) + $signed({2'b00, region_height})
                         - $signed({2'b00, row_y}) - 14'sd1;
      feather         <= (region_feather > 3'd4) ? 3'd4 : region_feather;
      first_word[0]   <= -$signed({3'b000, region_left});
      first_word[1]   <= $signed({4'b0000, lane_groups}) - $signed({3'b000, region_left});
    end
    if (step == 5'd9) begin
      row_distance   <= saturate(minimum(distance_top, distance_bottom));
      words_right[0] <= $signed({5'd0, region_width}) - $signed({first_word[0][12], first_word[0]});
      words_right[1] <= $signed({5'd0, region_width}) - $signed({first_word[1][12], first_word[1]});
    end
  end



  // -------------------------------------------------------------------------
  // Macros: one per bank, word k holding inset words 2k and 2k+1
  // -------------------------------------------------------------------------
  logic [1:0]   read_request;
  logic [7:0]   read_address [2];
  logic [29:0]  lane_pixel [2];
  logic [4:0]   lane_alpha [2];
  logic [239:0] bank_data [2];
  logic         write_to_eye;
  logic         macro_write;
  logic         macro_bank;
  logic [7:0]   macro_address;
  logic [239:0] macro_data;

  assign write_to_eye = write_valid & ingress_active & ~write_periphery & (write_eye == 1'(EYE));

  // The write bus comes 300 um from the ingress, so a write takes one more
  // register here and reaches its macro a cycle after a line-buffer write.
  // A write issued before the bank swap still lands by tick 5, ahead of the
  // row's first read at tick 14. The register runs on the free-running clock,
  // like the macros, so that a closing ingress gate can not hold a write back.
  always_ff @(posedge clk) begin
    if (reset) begin
      macro_write <= 1'b0;
    end else begin
      macro_write <= write_to_eye;
    end
  end

  always_ff @(posedge clk) begin
    macro_bank    <= write_target_bank;
    macro_address <= write_address;
    macro_data    <= write_data;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic         read_a;
    logic         read_b;
    logic         write_hit;
    logic [255:0] rdata;

    assign read_a    = read_request[0] & inset_active & (lane_bank[0] == 1'(b));
    assign read_b    = read_request[1] & inset_active & (lane_bank[1] == 1'(b));
    assign write_hit = macro_write & (macro_bank == 1'(b));

    ftu_sram_256x256 u_sram (
      .clk   (clk),
      .ce    (read_a | read_b | write_hit),
      .we    (write_hit & ~read_a & ~read_b),
      .addr  (read_a ? read_address[0] : (read_b ? read_address[1] : macro_address)),
      .wdata ({16'd0, macro_data}),
      .rdata (rdata)
    );

    assign bank_data[b] = rdata[239:0];

    assert property (@(posedge clk) disable iff (reset !== 1'b0) !(read_a && read_b));
    assert property (@(posedge clk) disable iff (reset !== 1'b0) !(write_hit && (read_a || read_b)));
  end

  // -------------------------------------------------------------------------
  // Read side, per lane: the word for pixels 4g..4g+3 is due at tick 15+4g
  // (lane A) or 14+4g (lane B), and pixel n leaves at tick 18+n
  // -------------------------------------------------------------------------
  // A lane reads the macro for an even inset word, or for the first word it
  // needs, keeps the whole macro word and takes an odd word from its upper
  // half. Lane A's slots fall on odd ticks and lane B's on even ones, so the
  // two never meet on the read bank.
  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic               request;
    logic               fetch;
    logic               held;
    logic               part;
    logic [7:0]         address;
    logic signed [12:0] word_index;
    logic [8:0]         groups_left;
    logic               request_slot;
    logic               in_range;
    logic               request_d;
    logic               fetch_d;
    logic               part_d;
    logic [239:0]       word;
    logic               half;
    logic [29:0]        pixel;
    logic signed [15:0] left;
    logic signed [15:0] right;
    logic [3:0]         clip_left;
    logic [3:0]         clip_right;
    logic               columns_inside;
    logic [3:0]         distance;
    logic               pixel_inside;
    logic [4:0]         weight;
    logic [1:0]         select;
    logic               needed;

    assign request_slot = (phase == 2'(2 - l)) && (step >= 5'(14 - l));
    assign in_range     = row_inside
                          && (word_index >= 0)
                          && (word_index < $signed({4'd0, region_width}));
    assign needed       = request_slot && (groups_left != 9'd0) && in_range;

    always_ff @(posedge inset_clk) begin
      if (reset) begin
        request     <= 1'b0;
        fetch       <= 1'b0;
        held        <= 1'b0;
        request_d   <= 1'b0;
        fetch_d     <= 1'b0;
        groups_left <= '0;
      end else begin
        request   <= needed;
        fetch     <= needed && !(word_index[0] && held);
        request_d <= request;
        fetch_d   <= fetch;
        if (inset_start) begin
          held <= 1'b0;
        end else if (request_slot) begin
          held <= needed && !word_index[0];
        end
        if (inset_start) begin
          groups_left <= lane_groups;
        end else if (request_slot && groups_left != 9'd0) begin
          groups_left <= groups_left - 9'd1;
        end
      end
    end

    always_ff @(posedge inset_clk) begin
      if (step == 5'd10) begin
        word_index <= first_word[l];
      end else if (request_slot && groups_left != 9'd0) begin
        word_index <= word_index + 13'sd1;
      end
      if (request_slot) begin
        part    <= word_index[0];
        address <= word_index[8:1];
      end
      part_d <= part;
      if (fetch_d) begin
        word <= bank_data[lane_bank[l]];
      end
      if (request_d) begin
        half <= part_d;
      end
    end

    // pixel n of the word; lane B's word arrives a cycle early and its
    // pixel takes one more register
    assign select = phase - 2'(1 - l);

    always_ff @(posedge inset_clk) begin
      pixel <= word[30*{half, select} +: 30];
    end

    if (l == 0) begin : g_direct
      assign lane_pixel[l] = pixel;
    end else begin : g_delayed
      always_ff @(posedge inset_clk) begin
        lane_pixel[l] <= pixel;
      end
    end

    // alpha: distance counters at tick 15+n, weight at tick 18+n
    always_ff @(posedge inset_clk) begin
      if (step == 5'd14) begin
        left  <= $signed({first_word[l][12], first_word[l], 2'b00});
        right <= $signed({words_right[l], 2'b00}) - 16'sd1;
      end else begin
        left  <= left + 16'sd1;
        right <= right - 16'sd1;
      end
      clip_left      <= saturate(left[13:0]);
      clip_right     <= saturate(right[13:0]);
      columns_inside <= !left[15] && !right[15];
      distance       <= minimum4(minimum4(clip_left, clip_right), row_distance);
      pixel_inside         <= columns_inside && row_inside;
      lane_alpha[l]  <= pixel_inside ? weight : 5'd0;
    end

    assign weight = ({1'b0, distance} + 5'd1 >= (5'd1 << feather)) ? 5'd16
                  : (({1'b0, distance} + 5'd1) << (3'd4 - feather));

    assign read_request[l] = fetch;
    assign read_address[l] = address;
  end

  assign inset_pixels = {lane_pixel[1], lane_pixel[0]};
  assign alpha        = {lane_alpha[1], lane_alpha[0]};


endmodule
