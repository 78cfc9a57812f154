// ---------------------------------------------------------------------------
// ftu_ingress.sv : region packet parser and whole-word write scheduler
// ---------------------------------------------------------------------------
module ftu_ingress (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         reset,
  input  logic         reset_early,

  // link controller port
  input  logic         ing_valid,
  output logic         ing_ready,
  output logic         payload_open,
  input  logic [255:0] ing_data,
  input  logic         ing_last,

  // row control
  input  logic         ingress_window,
  input  logic         ingress_active,
  input  logic         decision_hold,
  input  logic [3:0]   frame_tag,
  input  logic [12:0]  next_output_row,
  input  logic [11:0]  active_rows,
  input  logic [7:0]   lane_words,
  input  logic         read_next,
  input  logic [4:0]   slot_mask,

  // buffer state, eye 1 in the upper bits
  input  logic [9:0]   slot_free,
  input  logic [1:0]   write_bank,
  input  logic [1:0]   write_bank_free,

  // claims and fills
  output logic         slot_claim,
  output logic         slot_fill,
  output logic         bank_claim,
  output logic         bank_fill,
  output logic         packet_eye,
  output logic [2:0]   packet_slot,
  output logic [11:0]  packet_row,
  output logic         packet_bank,

  // write bus
  output logic         write_valid,
  output logic         write_periphery,
  output logic         write_eye,
  output logic [2:0]   write_slot,
  output logic         write_left,
  output logic         write_target_bank,
  output logic [7:0]   write_address,
  output logic [239:0] write_data,

  // counted events
  output logic         malformed_event,
  output logic         late_event
);

  // 16 is 1 mod 5, so the nibbles of a row number add up to a value with
  // the same remainder, and the remainder takes a small table.
  function automatic logic [2:0] modulo_five(input logic [10:0] value);
    logic [5:0] digits;
    digits = 6'(value[3:0]) + 6'(value[7:4]) + 6'(value[10:8]);
    return 3'(digits % 6'd5);
  endfunction

  // -------------------------------------------------------------------------
  // Skid buffer: two beats of {last, upper pixels, lower pixels}
  // -------------------------------------------------------------------------
  logic [240:0] entry0;
  logic [240:0] entry1;
  logic         head_select;
  logic         control_select;
  logic         tail_select;
  logic [1:0]   fill_count;
  logic         push;
  logic         pop;
  logic [239:0] head;
  logic [19:0]  head_control;
  logic         head_valid;
  logic         head_last;
  logic [240:0] incoming;

  // The last flag and the header fields take their own copy of the head
  // pointer, so that the packet state does not wait for the tree that
  // drives 240 data multiplexers.
  assign push         = ing_valid & ing_ready;
  assign incoming     = {ing_last, ing_data[247:128], ing_data[119:0]};
  assign head         = head_select ? entry1[239:0] : entry0[239:0];
  assign head_control = control_select ? {entry1[240], entry1[23:8], entry1[2:0]}
                                       : {entry0[240], entry0[23:8], entry0[2:0]};
  assign head_valid   = (fill_count != 2'd0);
  assign head_last    = head_control[19];

  // The free entry loads whenever ready is high, so that ing_valid steers
  // only the pointers. A load without a transfer leaves the entry free.
  // The entries take a copy of ready, which leaves the port's own flop at
  // its pin.
  logic entry_ready;

  always_ff @(posedge gated_clk) begin
    if (entry_ready && !tail_select) begin
      entry0 <= incoming;
    end
    if (entry_ready && tail_select) begin
      entry1 <= incoming;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      head_select    <= 1'b0;
      control_select <= 1'b0;
      tail_select    <= 1'b0;
      fill_count     <= '0;
    end else begin
      if (push) begin
        tail_select <= ~tail_select;
      end
      if (pop) begin
        head_select    <= ~head_select;
        control_select <= ~control_select;
      end
      fill_count <= fill_count + {1'b0, push} - {1'b0, pop};
    end
  end

  // -------------------------------------------------------------------------
  // Packet state
  // -------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    SETTLE,
    DECIDE,
    WRITE,
    DISCARD
  } state_t;

  state_t      state;
  logic [1:0]  header_kind;
  logic        header_last;
  logic [3:0]  header_tag;
  logic        header_periphery;
  logic [12:0] late_limit;
  logic        claimed_bank;
  logic [3:0]  claimed_tag;

  assign header_periphery = (header_kind == 2'd1);

  // Port side of the packet boundary. A header may enter whenever an entry
  // is free, but payload beats wait until their packet is decided, so that
  // ready stays low while a packet waits.
  logic port_header;
  logic port_open;
  logic header_push;
  logic decided;

  assign header_push = push & port_header;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      port_header <= 1'b1;
      port_open   <= 1'b0;
    end else begin
      if (push) begin
        port_header <= ing_last;
      end
      if (header_push) begin
        port_open <= 1'b0;
      end else if (decided) begin
        port_open <= 1'b1;
      end
    end
  end

  // A decided packet is taken to its last beat even when the window closes
  // under it, so the window ends only between packets.
  assign payload_open = port_open & ~port_header;

  // ready is registered on the free-running clock and implies an open gate
  logic ready_next;

  assign ready_next = (ingress_window | payload_open)
                      & ingress_active
                      & ~reset_early
                      & ~reset
                      & (port_open ? ~header_push : (port_header & ~push))
                      & ((fill_count == 2'd0) | ((fill_count == 2'd1) & ~push));

  always_ff @(posedge clk) begin
    ing_ready   <= ready_next;
    entry_ready <= ready_next;
  end

  // header checks
  logic        header_malformed;
  logic [12:0] twice_row_limit;
  logic [12:0] late_limit_next;

  assign header_malformed = ((header_kind != 2'd1) && (header_kind != 2'd2))
                            || header_last
                            || (header_periphery && (packet_row >= {1'b0, active_rows[11:1]}))
                            || (!header_periphery && (packet_row >= active_rows));
  assign twice_row_limit  = {packet_row, 1'b0} + 13'd4;
  assign late_limit_next  = !header_periphery ? {1'b0, packet_row} + 13'd1
                          : (twice_row_limit < {1'b0, active_rows}) ? twice_row_limit
                          : {1'b0, active_rows};

  // decision conditions, one cycle old
  logic [3:0] frame_distance;
  logic       frame_late;
  logic       frame_wait;
  logic       row_late;
  logic       space_free;
  logic [4:0] eye_slots_free;
  logic [4:0] slot_bit;

  assign frame_distance = header_tag - frame_tag;
  assign eye_slots_free = packet_eye ? slot_free[9:5] : slot_free[4:0];
  assign slot_bit       = 5'd1 << packet_slot;

  always_ff @(posedge gated_clk) begin
    frame_late <= frame_distance[3];
    frame_wait <= (frame_distance != 4'd0) && !frame_distance[3];
    row_late   <= (next_output_row >= late_limit);
    space_free <= header_periphery ? |(eye_slots_free & slot_bit)
                : ({1'b0, packet_row} == next_output_row) && write_bank_free[packet_eye];
  end

  // -------------------------------------------------------------------------
  // Write sequencing, one whole beat a write
  // -------------------------------------------------------------------------
  logic [7:0]  beat_index;
  logic        edge_step;
  logic        overflow;
  logic [8:0]  beat_limit;
  logic [7:0]  last_beat;
  logic [7:0]  left_beat;
  logic        beat_over;
  logic        edge_next;
  logic        conflict;
  logic        dropped;
  logic        issue;
  logic        advance;
  logic        finish;
  logic        packet_ok;

  assign beat_limit = {1'b0, lane_words};
  assign last_beat  = lane_words - 8'd1;
  assign left_beat  = {1'b0, lane_words[7:1]} - 8'd1;
  assign beat_over  = header_periphery ? ({1'b0, beat_index} >= beat_limit) : (beat_index >= 8'd160);
  assign edge_next  = header_periphery && !edge_step && (beat_index == last_beat);
  assign conflict   = header_periphery & read_next & |(slot_mask & slot_bit);

  // An inset packet whose row has been strobed can no longer be shown, and its
  // bank becomes the read bank at the swap that follows. The rest of it is
  // discarded, so that no write reaches a bank under read and no packet waits.
  assign dropped    = (claimed_tag != frame_tag) || (!header_periphery && row_late);

  always_comb begin
    issue   = 1'b0;
    advance = 1'b0;
    pop     = 1'b0;
    finish  = 1'b0;
    case (state)
      IDLE: begin
        pop = head_valid;
      end
      WRITE: begin
        if (!dropped && head_valid) begin
          if (beat_over) begin
            pop    = 1'b1;
            finish = head_last;
          end else if (!conflict) begin
            issue   = 1'b1;
            advance = !edge_next;
            pop     = advance;
            finish  = pop && head_last;
          end
        end
      end
      DISCARD: begin
        pop = head_valid;
      end
      default: begin
        pop = 1'b0;
      end
    endcase
  end

  assign packet_ok = !overflow && !beat_over
                     && (!header_periphery || ({1'b0, beat_index} == beat_limit - 9'd1));

  // a packet with payload leaves CHECK or DECIDE to be written or discarded
  assign decided = ((state == CHECK) && header_malformed && !header_last)
                   || ((state == DECIDE) && !decision_hold
                       && (frame_late || (!frame_wait && (row_late || space_free))));

  // -------------------------------------------------------------------------
  // Packet state machine
  // -------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      state           <= IDLE;
      header_kind     <= '0;
      header_last     <= 1'b0;
      header_tag      <= '0;
      packet_eye      <= 1'b0;
      packet_row      <= '0;
      packet_slot     <= '0;
      late_limit      <= '0;
      claimed_bank    <= 1'b0;
      claimed_tag     <= '0;
      beat_index      <= '0;
      edge_step       <= 1'b0;
      overflow        <= 1'b0;
      slot_claim      <= 1'b0;
      bank_claim      <= 1'b0;
      slot_fill       <= 1'b0;
      bank_fill       <= 1'b0;
      malformed_event <= 1'b0;
      late_event      <= 1'b0;
    end else begin
      slot_claim      <= 1'b0;
      bank_claim      <= 1'b0;
      slot_fill       <= 1'b0;
      bank_fill       <= 1'b0;
      malformed_event <= 1'b0;
      late_event      <= 1'b0;

      case (state)
        IDLE: begin
          if (head_valid) begin
            header_kind <= head_control[1:0];
            packet_eye  <= head_control[2];
            header_tag  <= head_control[6:3];
            packet_row  <= head_control[18:7];
            header_last <= head_last;
            state       <= CHECK;
          end
        end

        CHECK: begin
          late_limit  <= late_limit_next;
          packet_slot <= modulo_five(packet_row[10:0]);
          if (header_malformed) begin
            malformed_event <= 1'b1;
            state           <= header_last ? IDLE : DISCARD;
          end else begin
            state <= SETTLE;
          end
        end

        SETTLE: begin
          state <= DECIDE;
        end

        DECIDE: begin
          if (!decision_hold) begin
            if (frame_late || (!frame_wait && row_late)) begin
              late_event <= 1'b1;
              state      <= DISCARD;
            end else if (!frame_wait && space_free) begin
              slot_claim   <= header_periphery;
              bank_claim   <= !header_periphery;
              claimed_bank <= write_bank[packet_eye];
              claimed_tag  <= frame_tag;
              beat_index   <= '0;
              edge_step    <= 1'b0;
              overflow     <= 1'b0;
              state        <= WRITE;
            end
          end
        end

        WRITE: begin
          if (dropped) begin
            state <= DISCARD;
          end else begin
            if (issue) begin
              edge_step <= edge_next;
            end
            if (advance) begin
              beat_index <= beat_index + 8'd1;
            end
            if (pop && beat_over) begin
              overflow <= 1'b1;
            end
            if (finish) begin
              slot_fill       <= packet_ok && header_periphery;
              bank_fill       <= packet_ok && !header_periphery;
              malformed_event <= !packet_ok;
              state           <= IDLE;
            end
          end
        end

        DISCARD: begin
          if (head_valid && head_last) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign packet_bank = claimed_bank;

  // -------------------------------------------------------------------------
  // Write bus register
  // -------------------------------------------------------------------------
  // A beat is one memory word and is written whole. The last periphery beat
  // is issued twice, and its second issue writes the right apron word, eight
  // copies of its pixel 7. The beat that holds pixel LP/2-1 also writes lane B's left
  // neighbour register.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= issue;
    end
  end

  // The fields load in every cycle and only write_valid waits for the
  // decision, because an enable on 260 flops was the slowest path here.
  // Without write_valid the buffers ignore them.
  always_ff @(posedge gated_clk) begin
    write_periphery   <= header_periphery;
    write_eye         <= packet_eye;
    write_slot        <= packet_slot;
    write_target_bank <= claimed_bank;
    if (header_periphery && edge_step) begin
      write_left    <= 1'b0;
      write_address <= lane_words;
      write_data    <= {8{head[239:210]}};
    end else begin
      write_left    <= header_periphery && (beat_index == left_beat);
      write_address <= beat_index;
      write_data    <= head;
    end
  end

  // -------------------------------------------------------------------------
  // Assertions: whole-word writes
  // -------------------------------------------------------------------------
  // Each entry keeps the number of its beat in the packet, and a data write
  // must take both halves of its word from the beat of the same number.
  logic [7:0] push_number;
  logic [7:0] entry0_number;
  logic [7:0] entry1_number;
  logic [7:0] head_number;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      push_number <= '0;
    end else if (push) begin
      push_number <= port_header ? 8'd0 : push_number + 8'd1;
    end
    if (push && !tail_select) begin
      entry0_number <= push_number;
    end
    if (push && tail_select) begin
      entry1_number <= push_number;
    end
  end

  assign head_number = head_select ? entry1_number : entry0_number;

  assert property (@(posedge gated_clk) disable iff (reset !== 1'b0)
    issue |-> (head_number == beat_index));

  assert property (@(posedge gated_clk) disable iff (reset !== 1'b0)
    (issue && header_periphery && edge_step) |-> (beat_index == last_beat));

  // An entry holds word 2n of its beat in the lower half and word 2n+1 in
  // the upper half, and a write takes each half from the head entry.
  assert property (@(posedge gated_clk) disable iff (reset !== 1'b0)
    $past(push && !tail_select)
      |-> (entry0 == {$past(ing_last), $past(ing_data[247:128]), $past(ing_data[119:0])}));

  assert property (@(posedge gated_clk) disable iff (reset !== 1'b0)
    $past(push && tail_select)
      |-> (entry1 == {$past(ing_last), $past(ing_data[247:128]), $past(ing_data[119:0])}));

  assert property (@(posedge gated_clk) disable iff (reset !== 1'b0)
    $past(issue && !(header_periphery && edge_step))
      |-> (write_address == $past(beat_index)
           && write_data[119:0] == $past(head_select ? entry1[119:0] : entry0[119:0])
           && write_data[239:120] == $past(head_select ? entry1[239:120] : entry0[239:120])));

  // the apron write holds eight copies of the last pixel of the last beat
  assert property (@(posedge gated_clk) disable iff (reset !== 1'b0)
    $past(issue && header_periphery && edge_step)
      |-> (write_address == $past(lane_words)
           && write_data == {8{$past(head_select ? entry1[239:210] : entry0[239:210])}}));

  // the left neighbour is written from beat LP/16-1 alone
  assert property (@(posedge gated_clk) disable iff (reset !== 1'b0)
    $past(issue)
      |-> (write_left == $past(header_periphery && !edge_step && {beat_index, 1'b0} == lane_words - 8'd2)));

endmodule
