// ---------------------------------------------------------------------------
// ftu_row_control.sv : row strobes, frame state and row schedule
// ---------------------------------------------------------------------------
module ftu_row_control #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         reset,

  // panel timing
  input  logic         row_strobe,
  input  logic         frame_start,
  input  logic         ingress_payload,

  // configuration copy from the register file
  input  logic         pending_enable,
  input  logic [11:0]  pending_first_active,
  input  logic [11:0]  pending_active_rows,
  input  logic [3:0]   pending_prefill_rows,
  input  logic [10:0]  pending_lane_pixels,

  // active region sets, eye 1 in the upper half
  input  logic [1:0]   region_enable,
  input  logic [23:0]  region_top,
  input  logic [23:0]  region_height,

  // buffer state from the ingress region
  input  logic [1:0]   rows_present,
  input  logic [1:0]   inset_present,

  // strobe and frame state
  output logic         strobe_accept,
  output logic         decision_hold,
  output logic [11:0]  active_rows,
  output logic [8:0]   lane_groups,
  output logic [7:0]   ingress_words,
  output logic [3:0]   frame_tag,
  output logic [12:0]  next_output_row,
  output logic         ingress_window,
  output logic         event_accept,
  output logic         event_clear,

  // current row
  output logic [11:0]  row_y,
  output logic [43:0]  source_rows,
  output logic [19:0]  slot_select,
  output logic [4:0]   slot_mask,

  // line-buffer reads, one copy per lane, and lanes (even lanes are lane A
  // of their eye, odd lanes lane B)
  output logic                read_next,
  output logic [LANES-1:0]    read_now,
  output logic [8*LANES-1:0]  read_address,
  output logic [5*LANES-1:0]  read_slots,
  output logic [20*LANES-1:0] read_select,
  output logic [LANES-1:0]    read_capture,
  output logic [LANES-1:0]    read_apron,
  output logic [LANES-1:0]    read_advance,
  output logic [LANES-1:0]    word_load,
  output logic [LANES-1:0]    pixel_valid,
  output logic [3*LANES-1:0]  pixel_x,
  output logic                phase_y,

  // inset read side
  output logic         inset_start,

  // packer
  output logic         beat_valid,
  output logic [1:0]   beat_kind,
  output logic [127:0] header,

  // regional gates: ingress, lane 0 to 3, inset, packer
  output logic [6:0]   gate_enable,
  output logic         ingress_active,
  output logic [3:0]   lane_active,
  output logic         inset_active,

  // status
  output logic         early_event,
  output logic         underrun_event,
  output logic         row_sent_event,
  output logic         frame_event,
  output logic [16:0]  row_state,
  output logic [31:0]  timestamp,
  output logic [31:0]  timestamp_next,
  output logic [31:0]  strobe_time
);

  // 16 is 1 mod 5, so the nibbles of a row number add up to a value with
  // the same remainder, and the remainder takes a small table.
  function automatic logic [2:0] modulo_five(input logic [10:0] value);
    logic [5:0] digits;
    digits = 6'(value[3:0]) + 6'(value[7:4]) + 6'(value[10:8]);
    return 3'(digits % 6'd5);
  endfunction

  // -------------------------------------------------------------------------
  // Strobe capture and spacing
  // -------------------------------------------------------------------------
  logic        strobe_pin;
  logic        frame_start_pin;
  logic        capture_reset;
  logic        strobe_q;
  logic        frame_start_q;
  logic [10:0] spacing_count;
  logic        spacing_done;

  // The capture flops take the pins with no logic in front, since the
  // strobe arrives 390 ps into the cycle. Their reset acts one register
  // later, on the captured value.
  always_ff @(posedge clk) begin
    strobe_pin      <= row_strobe;
    frame_start_pin <= frame_start;
    capture_reset   <= reset;
  end

  assign strobe_q      = strobe_pin & ~capture_reset;
  assign frame_start_q = frame_start_pin & ~capture_reset;

  assign strobe_accept = strobe_q & spacing_done;

  // done rises 2,000 edges after the sampling edge of an accepted strobe
  always_ff @(posedge clk) begin
    if (reset) begin
      spacing_count <= '0;
      spacing_done  <= 1'b1;
    end else if (strobe_accept) begin
      spacing_count <= 11'd1998;
      spacing_done  <= 1'b0;
    end else if (!spacing_done) begin
      spacing_count <= spacing_count - 11'd1;
      spacing_done  <= (spacing_count == 11'd0);
    end
  end

  // -------------------------------------------------------------------------
  // Row number, frame and applied configuration
  // -------------------------------------------------------------------------
  logic [12:0] row_number;
  logic        row_full;
  logic        frame_pending;
  logic        frame_started;
  logic        apply_frame;
  logic        enable_applied;
  logic [10:0] lane_pixels;
  logic [11:0] first_active;
  logic [3:0]  prefill_rows;

  assign apply_frame = strobe_accept & (frame_start_q | frame_pending);

  always_ff @(posedge clk) begin
    if (reset) begin
      row_number     <= '0;
      row_full       <= 1'b0;
      frame_pending  <= 1'b0;
      frame_started  <= 1'b0;
      frame_tag      <= '0;
      enable_applied <= 1'b0;
      first_active   <= 12'd8;
      active_rows    <= 12'd3840;
      prefill_rows   <= 4'd4;
      lane_pixels    <= 11'd1920;
    end else begin
      // a registered flag marks the saturated count, so that the
      // increment does not wait for a thirteen-bit compare
      if (strobe_q && frame_start_q) begin
        row_number <= '0;
        row_full   <= 1'b0;
      end else if (strobe_q && !row_full) begin
        row_number <= row_number + 13'd1;
        row_full   <= (row_number == 13'h1FFE);
      end

      if (apply_frame) begin
        frame_pending <= 1'b0;
      end else if (strobe_q && frame_start_q) begin
        frame_pending <= 1'b1;
      end

      if (apply_frame) begin
        frame_started  <= 1'b1;
        frame_tag      <= frame_started ? frame_tag + 4'd1 : 4'd0;
        enable_applied <= pending_enable;
        first_active   <= pending_first_active;
        active_rows    <= pending_active_rows;
        prefill_rows   <= pending_prefill_rows;
        lane_pixels    <= {pending_lane_pixels[10:4], 4'd0};
      end
    end
  end

  // The ingress at the west end takes its own copy of the words per lane,
  // which steer its write multiplexers. Both copies round LP down to a
  // multiple of 16, since each lane's row must start on a whole memory word.
  always_ff @(posedge clk) begin
    if (reset) begin
      ingress_words <= 8'd240;
    end else if (apply_frame) begin
      ingress_words <= {pending_lane_pixels[10:4], 1'b0};
    end
  end

  // derived from the applied configuration
  logic [7:0]  lane_words;
  logic [6:0]  pair_words;
  logic [11:0] load_stop;
  logic [10:0] pixel_last;
  logic [11:0] lane_stop;
  logic [11:0] packer_stop;
  logic [11:0] run_stop;
  logic [10:0] source_last;

  always_ff @(posedge clk) begin
    lane_words  <= lane_pixels[10:3];
    pair_words  <= lane_pixels[10:4];
    load_stop   <= {1'b0, lane_pixels} + 12'd4;
    pixel_last  <= lane_pixels - 11'd1;
    lane_stop   <= {1'b0, lane_pixels} + 12'd16;
    packer_stop <= {1'b0, lane_pixels} + 12'd23;
    run_stop    <= {1'b0, lane_pixels} + 12'd26;
    source_last <= active_rows[11:1] - 11'd1;
  end

  // -------------------------------------------------------------------------
  // Row decision, two cycles after the strobe
  // -------------------------------------------------------------------------
  logic               strobe_d1;
  logic               strobe_d2;
  logic               accept_d1;
  logic               accept_d2;
  logic               apply_d1;
  logic               apply_d2;
  logic signed [13:0] row_offset;
  logic               row_negative;
  logic               row_in_frame;
  logic               row_in_window;
  logic               row_send;
  logic               row_send_q;
  logic [12:0]        output_row_next;
  logic               window_next;
  logic [2:0]         hold_count;
  logic [2:0]         hold_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      strobe_d1   <= 1'b0;
      strobe_d2   <= 1'b0;
      accept_d1   <= 1'b0;
      accept_d2   <= 1'b0;
      apply_d1    <= 1'b0;
      apply_d2    <= 1'b0;
      early_event <= 1'b0;
    end else begin
      strobe_d1   <= strobe_q;
      strobe_d2   <= strobe_d1;
      accept_d1   <= strobe_accept;
      accept_d2   <= accept_d1;
      apply_d1    <= apply_frame;
      apply_d2    <= apply_d1;
      early_event <= strobe_q & ~spacing_done;
    end
    row_offset <= $signed({1'b0, row_number}) - $signed({2'b00, first_active});
  end

  assign row_negative    = row_offset[13];
  assign row_in_frame    = !row_negative && (row_offset[12:0] < {1'b0, active_rows});
  assign row_in_window   = (row_offset + $signed({10'd0, prefill_rows}) >= 0)
                           && (row_negative || (row_offset[12:0] < {1'b0, active_rows}))
                           && enable_applied
                           && frame_started;
  assign row_send        = accept_d2 && row_in_frame && enable_applied && frame_started;
  assign output_row_next = row_negative ? 13'd0 : row_offset[12:0] + 13'd1;
  assign window_next     = strobe_d2 ? row_in_window : ingress_window;

  // Ingress decisions wait while a strobe updates the state they read. The
  // hold is a register, since the ingress sits at the far end of the die; the
  // state it guards changes only from the second cycle after the strobe.
  assign hold_next = strobe_q ? 3'd6 : ((hold_count != 3'd0) ? hold_count - 3'd1 : 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      next_output_row <= '0;
      ingress_window  <= 1'b0;
      event_accept    <= 1'b0;
      event_clear     <= 1'b0;
      row_send_q      <= 1'b0;
      row_y           <= '0;
      hold_count      <= '0;
      decision_hold   <= 1'b0;
    end else begin
      if (strobe_d2) begin
        next_output_row <= output_row_next;
      end
      ingress_window <= window_next;
      event_accept   <= accept_d2;
      event_clear    <= apply_d2;
      row_send_q     <= row_send;
      if (row_send) begin
        row_y <= row_offset[11:0];
      end
      hold_count    <= hold_next;
      decision_hold <= strobe_q | (hold_count != 3'd0);
    end
  end

  assign phase_y     = row_y[0];
  assign lane_groups = lane_pixels[10:2];

  // -------------------------------------------------------------------------
  // Source rows and their slots
  // -------------------------------------------------------------------------
  logic [10:0] center_row;
  logic [10:0] source_row_next [4];
  logic        row_send_d;

  assign center_row = row_y[11:1];

  always_comb begin
    source_row_next[0] = (center_row == 11'd0) ? 11'd0 : center_row - 11'd1;
    source_row_next[1] = center_row;
    source_row_next[2] = (center_row >= source_last) ? source_last : center_row + 11'd1;
    source_row_next[3] = ({1'b0, center_row} + 12'd2 > {1'b0, source_last}) ? source_last : center_row + 11'd2;
  end

  logic [19:0] select_next;
  logic [4:0]  mask_next;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      select_next[5*j +: 5] = 5'd1 << modulo_five(source_rows[11*j +: 11]);
    end
  end

  assign mask_next = select_next[4:0] | select_next[9:5] | select_next[14:10] | select_next[19:15];

  // Each lane's line-buffer half gets its own copy of the slot selects and
  // of the read enables and address below, since one copy drove 480
  // multiplexer inputs across both macro tiers.
  always_ff @(posedge clk) begin
    if (reset) begin
      row_send_d  <= 1'b0;
      source_rows <= '0;
      slot_select <= '0;
      slot_mask   <= '0;
      read_select <= '0;
      read_slots  <= '0;
    end else begin
      row_send_d <= row_send_q;
      if (row_send_q) begin
        for (int j = 0; j < 4; j++) begin
          source_rows[11*j +: 11] <= source_row_next[j];
        end
      end
      if (row_send_d) begin
        slot_select <= select_next;
        slot_mask   <= mask_next;
        read_select <= {LANES{select_next}};
        read_slots  <= {LANES{mask_next}};
      end
    end
  end

  // rows inside each eye's active inset
  logic [1:0] inset_row;
  logic       inset_any;

  always_ff @(posedge clk) begin
    if (reset) begin
      inset_row <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        inset_row[e] <= region_enable[e]
                        && (row_y >= region_top[12*e +: 12])
                        && ({1'b0, row_y} < {1'b0, region_top[12*e +: 12]} + {1'b0, region_height[12*e +: 12]});
      end
    end
  end

  assign inset_any = |inset_row;

  // -------------------------------------------------------------------------
  // Row schedule, tick = cycles since the registered strobe
  // -------------------------------------------------------------------------
  logic [11:0] tick;
  logic        running;
  logic        read_next_a;
  logic        read_next_b;
  logic [7:0]  next_a;
  logic [7:0]  next_b;
  logic        word_load_d1;
  logic [10:0] pixel_index;
  logic        pixel_run;
  logic [10:0] pixel_history;
  logic        header_beat;
  logic        pixel_beat;
  logic        crc_beat;
  logic [1:0]  underrun;
  logic [1:0]  inset_flags;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      tick    <= '0;
    end else if (row_send_q) begin
      running <= 1'b1;
      tick    <= 12'd4;
    end else if (running) begin
      tick <= tick + 12'd1;
      if (tick == run_stop) begin
        running <= 1'b0;
      end
    end
  end

  // One 256-bit word serves a lane for 16 pixels. Lane A reads word 0 at
  // tick 7 and word m at tick 16m+4. Lane B reads word q = LP/16 at tick 8
  // and word q+m at tick 16m+3, the cycle before lane A, since both lanes
  // need their words by the same beat and share the macros.
  logic read_cond_a;
  logic read_cond_b;

  assign read_cond_a = running
                       && ((tick == 12'd5)
                           || ((tick[3:0] == 4'd2) && (tick >= 12'd18) && (next_a <= {1'b0, pair_words})));
  assign read_cond_b = running
                       && ((tick == 12'd6)
                           || ((tick[3:0] == 4'd1) && (tick >= 12'd17) && (next_b <= lane_words)));

  always_ff @(posedge clk) begin
    if (reset) begin
      read_next    <= 1'b0;
      read_next_a  <= 1'b0;
      read_next_b  <= 1'b0;
      read_now     <= '0;
      read_address <= '0;
      next_a       <= '0;
      next_b       <= '0;
      read_capture <= '0;
      read_apron   <= '0;
      read_advance <= '0;
      word_load_d1 <= 1'b0;
      word_load    <= '0;
    end else begin
      read_next   <= read_cond_a | read_cond_b;
      read_next_a <= read_cond_a;
      read_next_b <= read_cond_b;
      read_now    <= {(LANES/2){read_next_b, read_next_a}};
      if (row_send_q) begin
        next_a <= '0;
        next_b <= {1'b0, pair_words};
      end else begin
        if (read_next_a) begin
          next_a <= next_a + 8'd1;
        end
        if (read_next_b) begin
          next_b <= next_b + 8'd1;
        end
      end
      for (int n = 0; n < LANES; n += 2) begin
        if (read_next_a) begin
          read_address[8*n +: 8] <= next_a;
        end
        if (read_next_b) begin
          read_address[8*(n+1) +: 8] <= next_b;
        end
      end

      // read registers: capture in the cycle after the read, the apron at
      // tick 9 (lane A) or 8 (lane B), and the upper half of each word
      // moved down at tick 16m+13
      read_capture <= read_now;
      read_apron   <= {(LANES/2){running && (tick == 12'd7), running && (tick == 12'd8)}};
      read_advance <= {LANES{running && (tick[3:0] == 4'd12) && (tick < {1'b0, lane_pixels})}};

      // words enter the lanes at ticks 9 and 10, then at tick 8w+6
      word_load_d1 <= running
                      && ((tick == 12'd7)
                          || (tick == 12'd8)
                          || ((tick[2:0] == 3'd4) && (tick >= 12'd12) && (tick <= load_stop)));
      word_load    <= {LANES{word_load_d1}};
    end
  end

  // pixel n enters the lanes at tick 10+n
  // Each lane gets its own copy of the pixel controls, because they drive
  // hundreds of window flops in every lane across the whole die.
  always_ff @(posedge clk) begin
    if (reset) begin
      pixel_run     <= 1'b0;
      pixel_valid   <= '0;
      pixel_x       <= '0;
      pixel_index   <= '0;
      pixel_history <= '0;
      header_beat   <= 1'b0;
      pixel_beat    <= 1'b0;
      crc_beat      <= 1'b0;
    end else begin
      pixel_run   <= running && ((tick == 12'd9) || (pixel_run && pixel_index != pixel_last));
      pixel_valid <= {LANES{running && ((tick == 12'd9) || (pixel_run && pixel_index != pixel_last))}};
      if (running && tick == 12'd9) begin
        pixel_index <= '0;
        pixel_x     <= '0;
      end else if (pixel_run) begin
        pixel_index <= pixel_index + 11'd1;
        pixel_x     <= {LANES{pixel_index[2:0] + 3'd1}};
      end
      pixel_history <= {pixel_history[9:0], pixel_run};
      header_beat   <= pixel_history[8] & ~pixel_history[9];
      pixel_beat    <= pixel_history[9];
      crc_beat      <= pixel_history[10] & ~pixel_history[9];
    end
  end

  assign beat_valid = header_beat | pixel_beat | crc_beat;
  assign beat_kind  = {crc_beat, pixel_beat};

  // underrun sampled at tick 8, header built at tick 9
  always_ff @(posedge clk) begin
    if (reset) begin
      underrun       <= '0;
      inset_flags    <= '0;
      header         <= '0;
      underrun_event <= 1'b0;
      row_sent_event <= 1'b0;
      inset_start    <= 1'b0;
    end else begin
      if (running && tick == 12'd8) begin
        for (int e = 0; e < 2; e++) begin
          underrun[e] <= ~(rows_present[e] & ingress_active)
                         | (inset_row[e] & ~(inset_present[e] & ingress_active));
        end
        inset_flags <= inset_row;
      end
      if (running && tick == 12'd9) begin
        header <= {97'd0, lane_pixels, inset_flags, underrun, frame_tag, row_y};
      end
      underrun_event <= running && (tick == 12'd9) && (|underrun);
      row_sent_event <= header_beat;
      inset_start    <= running && (tick == 12'd7);
    end
  end

  // -------------------------------------------------------------------------
  // Regional gate enables and region-active flags
  // -------------------------------------------------------------------------
  // An enable here passes the edge two cycles later (one more register sits
  // at the gate), so each window opens two ticks before its first edge.
  logic       lane_enable_next;
  logic       inset_enable_next;
  logic       packer_enable_next;
  logic [5:0] active_d1;
  logic [5:0] active_d2;

  assign lane_enable_next   = running && (tick >= 12'd5) && (tick <= lane_stop);
  assign inset_enable_next  = running && inset_any && (tick >= 12'd4) && (tick <= lane_stop);
  assign packer_enable_next = running && (tick >= 12'd15) && (tick <= packer_stop);

  always_ff @(posedge clk) begin
    if (reset) begin
      gate_enable <= '0;
      active_d1   <= '0;
      active_d2   <= '0;
    end else begin
      gate_enable <= {packer_enable_next, inset_enable_next, {4{lane_enable_next}},
                      window_next | (hold_next != 3'd0) | (ingress_payload & ingress_active)};
      active_d1   <= gate_enable[5:0];
      active_d2   <= active_d1;
    end
  end

  assign ingress_active = active_d2[0];
  assign lane_active    = active_d2[4:1];
  assign inset_active   = active_d2[5];

  // -------------------------------------------------------------------------
  // Time stamps and row state
  // -------------------------------------------------------------------------
  assign timestamp_next = timestamp + 32'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      timestamp   <= '0;
      strobe_time <= '0;
    end else begin
      timestamp <= timestamp_next;
      if (strobe_accept) begin
        strobe_time <= timestamp;
      end
    end
  end

  assign row_state = {frame_started, frame_tag, row_number[11:0]};

  // one cycle after each applied frame start, for STATUS.FRAME
  assign frame_event = apply_d1;

endmodule
