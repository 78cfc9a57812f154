// ---------------------------------------------------------------------------
// ftu_line_buffer.sv : five periphery row slots of one eye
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

  // write bus
  input  logic          ingress_active,
  input  logic          write_valid,
  input  logic          write_periphery,
  input  logic          write_eye,
  input  logic [2:0]    write_slot,
  input  logic          write_half_a,
  input  logic          write_half_b,
  input  logic [7:0]    write_address_a,
  input  logic [7:0]    write_address_b,
  input  logic [119:0]  write_data,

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
  // Macros: half 0 holds lane A, half 1 lane B, one macro per row slot
  // -------------------------------------------------------------------------
  logic write_to_eye;

  assign write_to_eye = write_valid & ingress_active & write_periphery & (write_eye == 1'(EYE));

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [119:0] slot_data [5];
    logic [119:0] row_q [4];

    for (genvar s = 0; s < 5; s++) begin : g_slot
      logic         read_hit;
      logic         write_hit;
      logic [127:0] rdata;

      assign read_hit  = read_now[h] & read_slots[5*h + s];
      assign write_hit = write_to_eye & (write_slot == 3'(s)) & ((h == 0) ? write_half_a : write_half_b);

      // the lane read keeps its slot; the ingress never schedules a write against it
      ftu_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (read_hit | write_hit),
        .we    (write_hit & ~read_hit),
        .addr  (read_hit ? read_address[8*h +: 8] : ((h == 0) ? write_address_a : write_address_b)),
        .wdata ({8'd0, write_data}),
        .rdata (rdata)
      );

      assign slot_data[s] = rdata[119:0];

      assert property (@(posedge clk) disable iff (reset !== 1'b0) !(read_hit && write_hit));
    end

    // read registers at the macro pins, on the lane's gated clock
    always_ff @(posedge lane_clk[h]) begin
      for (int j = 0; j < 4; j++) begin
        logic [119:0] selected;
        selected = '0;
        for (int s = 0; s < 5; s++) begin
          selected = selected | (read_select[20*h + 5*j + s] ? slot_data[s] : 120'd0);
        end
        row_q[j] <= selected;
      end
    end

    for (genvar j = 0; j < 4; j++) begin : g_row
      assign row_words[512*h + 128*j +: 128] = {8'd0, row_q[j]};
    end
  end

endmodule
