// ---------------------------------------------------------------------------
// ftu_line_buffer.sv : five wide periphery row slots of one eye
// ---------------------------------------------------------------------------
module ftu_line_buffer #(
  parameter int EYE = 0
) (
  input  logic          clk,
  input  logic          ingress_clk,
  input  logic [1:0]    lane_clk,
  input  logic          reset,

  // read schedule, one copy per half
  input  logic [1:0]    read_now,
  input  logic [15:0]   read_address,
  input  logic [9:0]    read_slots,
  input  logic [39:0]   read_select,
  input  logic [19:0]   slot_select,
  input  logic [43:0]   source_rows,
  input  logic [1:0]    read_capture,
  input  logic [1:0]    read_apron,
  input  logic [1:0]    read_advance,

  // write bus
  input  logic          ingress_active,
  input  logic          write_valid,
  input  logic          write_periphery,
  input  logic          write_eye,
  input  logic [2:0]    write_slot,
  input  logic          write_left,
  input  logic [7:0]    write_address,
  input  logic [239:0]  write_data,

  // slot state events
  input  logic          slot_claim,
  input  logic          slot_fill,
  input  logic          packet_eye,
  input  logic [2:0]    packet_slot,
  input  logic [10:0]   packet_row,
  input  logic          event_accept,
  input  logic          event_clear,
  input  logic [12:0]   next_output_row,

  output logic [4:0]    slot_free,
  output logic          rows_present,
  output logic [1023:0] row_words
);

  // -------------------------------------------------------------------------
  // Row-slot state
  // -------------------------------------------------------------------------
  logic [4:0]  slot_valid;
  logic [4:0]  slot_present;
  logic [4:0]  slot_ready;
  logic [10:0] slot_row [5];
  logic        eye_claim;
  logic        eye_fill;

  assign eye_claim = slot_claim & (packet_eye == 1'(EYE));
  assign eye_fill  = slot_fill & (packet_eye == 1'(EYE));

  // Row b is retired at the accepted strobe of output row Y when 2b+4 <= Y,
  // that is 2b+5 <= Y+1. slot_ready keeps the presence seen at that strobe.
  for (genvar s = 0; s < 5; s++) begin : g_state
    logic retire;

    assign retire = ({1'b0, slot_row[s], 1'b0} + 13'd5) <= next_output_row;

    always_ff @(posedge ingress_clk) begin
      if (reset) begin
        slot_valid[s]   <= 1'b0;
        slot_present[s] <= 1'b0;
        slot_ready[s]   <= 1'b0;
        slot_row[s]     <= '0;
      end else begin
        if (event_clear) begin
          slot_valid[s] <= 1'b0;
        end else if (event_accept && retire) begin
          slot_valid[s] <= 1'b0;
        end else if (eye_claim && packet_slot == 3'(s)) begin
          slot_valid[s] <= 1'b1;
        end

        if (eye_claim && packet_slot == 3'(s)) begin
          slot_row[s]     <= packet_row;
          slot_present[s] <= 1'b0;
        end else if (eye_fill && packet_slot == 3'(s) && slot_valid[s]) begin
          slot_present[s] <= 1'b1;
        end

        if (event_accept) begin
          slot_ready[s] <= slot_valid[s] & slot_present[s] & ~event_clear;
        end
      end
    end
  end

  assign slot_free = ~slot_valid;

  // the four source rows of the current output row
  logic [3:0] row_match;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [10:0] selected_row;
      logic        selected_ready;
      selected_row   = '0;
      selected_ready = 1'b0;
      for (int s = 0; s < 5; s++) begin
        selected_row   = selected_row | (slot_select[5*j + s] ? slot_row[s] : 11'd0);
        selected_ready = selected_ready | (slot_select[5*j + s] & slot_ready[s]);
      end
      row_match[j] = selected_ready && (selected_row == source_rows[11*j +: 11]);
    end
  end

  always_ff @(posedge ingress_clk) begin
    if (reset) begin
      rows_present <= 1'b0;
    end else begin
      rows_present <= &row_match;
    end
  end

  // -------------------------------------------------------------------------
  // Macros: one per row slot, read by both lanes in adjacent cycles
  // -------------------------------------------------------------------------
  // Word k of a row holds pixels 8k to 8k+7, and word LP/8 holds eight
  // copies of pixel LP-1. Pixel LP/2-1, lane B's left neighbour, is kept
  // beside each slot in a register.
  logic         write_to_eye;
  logic [239:0] slot_data [5];
  logic [29:0]  left_pixel [5];

  assign write_to_eye = write_valid & ingress_active & write_periphery & (write_eye == 1'(EYE));

  for (genvar s = 0; s < 5; s++) begin : g_slot
    logic         read_a;
    logic         read_b;
    logic         write_hit;
    logic [255:0] rdata;

    assign read_a    = read_now[0] & read_slots[s];
    assign read_b    = read_now[1] & read_slots[5 + s];
    assign write_hit = write_to_eye & (write_slot == 3'(s));

    // the lane reads keep their slots; the ingress never schedules a write against them
    ftu_sram_256x256 u_sram (
      .clk   (clk),
      .ce    (read_a | read_b | write_hit),
      .we    (write_hit & ~read_a & ~read_b),
      .addr  (read_a ? read_address[7:0] : (read_b ? read_address[15:8] : write_address)),
      .wdata ({16'd0, write_data}),
      .rdata (rdata)
    );

    assign slot_data[s] = rdata[239:0];

    always_ff @(posedge ingress_clk) begin
      if (write_hit && write_left) begin
        left_pixel[s] <= write_data[239:210];
      end
    end

    assert property (@(posedge clk) disable iff (reset !== 1'b0) !(read_a && read_b));
    assert property (@(posedge clk) disable iff (reset !== 1'b0) !((read_a || read_b) && write_hit));

    // each lane read reaches the macro pins of every slot it selects
    for (genvar h = 0; h < 2; h++) begin : g_pins
      assert property (@(posedge clk) disable iff (reset !== 1'b0)
        (read_now[h] && read_slots[5*h + s])
          |-> (u_sram.ce && !u_sram.we && u_sram.addr == read_address[8*h +: 8]));
    end
  end

  // both lanes read the slots of the four source rows
  for (genvar h = 0; h < 2; h++) begin : g_slots
    assert property (@(posedge clk) disable iff (reset !== 1'b0)
      read_now[h]
        |-> (read_slots[5*h +: 5] == (slot_select[4:0] | slot_select[9:5] | slot_select[14:10] | slot_select[19:15])
             && read_select[20*h +: 20] == slot_select));
  end

  // -------------------------------------------------------------------------
  // Read registers at the macro pins, on each lane's gated clock
  // -------------------------------------------------------------------------
  // Both lanes of the eye read the same four rows, so one slot selection
  // serves both. Lane A's copy of the selects steers the lower half and
  // lane B's the upper half, to share the load.
  logic [239:0] selected [4];
  logic [29:0]  left [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      selected[j] = '0;
      left[j]     = '0;
      for (int s = 0; s < 5; s++) begin
        selected[j][119:0]   = selected[j][119:0] | (read_select[5*j + s] ? slot_data[s][119:0] : 120'd0);
        selected[j][239:120] = selected[j][239:120] | (read_select[20 + 5*j + s] ? slot_data[s][239:120] : 120'd0);
        left[j]              = left[j] | (read_select[20 + 5*j + s] ? left_pixel[s] : 30'd0);
      end
    end
  end

  // Each lane keeps its whole word and shows the lane the lower half. At
  // tick 16m+13 the upper half moves down. Lane A's apron at tick 9 shows
  // pixel 0 in the place of pixel 3. Lane B's apron is its left neighbour,
  // loaded at tick 8 into pixel 3 of the word it has finished with.
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [239:0] word_q [4];

    always_ff @(posedge lane_clk[h]) begin
      for (int j = 0; j < 4; j++) begin
        if (read_capture[h]) begin
          word_q[j] <= selected[j];
        end else if (read_advance[h]) begin
          word_q[j][119:0] <= word_q[j][239:120];
        end else if (read_apron[h] && h == 1) begin
          word_q[j][119:90] <= left[j];
        end
      end
    end

    // lane B's left neighbour is in pixel 3 in the cycle after its load
    if (h == 1) begin : g_apron
      for (genvar j = 0; j < 4; j++) begin : g_row
        assert property (@(posedge clk) disable iff (reset !== 1'b0)
          read_apron[1] |=> (word_q[j][119:90] == $past(left[j])));
      end
    end

    for (genvar j = 0; j < 4; j++) begin : g_row
      logic [119:0] shown;

      assign shown[89:0]   = word_q[j][89:0];
      assign shown[119:90] = (read_apron[h] && h == 0) ? word_q[j][29:0] : word_q[j][119:90];

      assign row_words[512*h + 128*j +: 128] = {8'd0, shown};
    end
  end

endmodule
