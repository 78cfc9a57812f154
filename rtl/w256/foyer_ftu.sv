// ---------------------------------------------------------------------------
// foyer_ftu.sv : foveated stream unpacker, wide-memory configuration
// ---------------------------------------------------------------------------
module foyer_ftu #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [255:0] ing_data,
  input  logic         ing_last,

  output logic         egr_valid,
  output logic         egr_sop,
  output logic         egr_eop,
  output logic [127:0] egr_data,
  input  logic         egr_row_strobe,
  input  logic         egr_frame_start,

  input  logic         desc_clk,
  input  logic         desc_rst_n,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // -------------------------------------------------------------------------
  // Clocks and resets
  // -------------------------------------------------------------------------
  logic core_clock;
  logic desc_clock;
  logic reg_clock;
  logic core_reset;
  logic core_reset_early;
  logic desc_reset;
  logic desc_reset_early;
  logic reg_reset;
  logic reg_reset_early;

  ftu_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  ftu_clock_mux u_desc_clock_mux (
    .clk_func  (desc_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (desc_clock)
  );

  ftu_clock_mux u_reg_clock_mux (
    .clk_func  (reg_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (reg_clock)
  );

  ftu_reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .reset_n     (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_early (core_reset_early),
    .reset       (core_reset)
  );

  ftu_reset_sync u_desc_reset_sync (
    .clk         (desc_clock),
    .reset_n     (desc_rst_n),
    .scan_mode   (scan_mode),
    .reset_early (desc_reset_early),
    .reset       (desc_reset)
  );

  ftu_reset_sync u_reg_reset_sync (
    .clk         (reg_clock),
    .reset_n     (reg_rst_n),
    .scan_mode   (scan_mode),
    .reset_early (reg_reset_early),
    .reset       (reg_reset)
  );

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  // Checks wait until reset is known to be low, because a four-state run
  // starts with every register unknown.
  logic row_check;

  assign row_check = (core_reset === 1'b0) && (scan_mode === 1'b0);

  // -------------------------------------------------------------------------
  // Regional clock gates
  // -------------------------------------------------------------------------
  logic [6:0]       gate_enable;
  logic             ingress_clock;
  logic [LANES-1:0] lane_clock;
  logic             inset_clock;
  logic             packer_clock;

  ftu_clock_gate u_gate_ingress (
    .clk         (core_clock),
    .enable      (gate_enable[0]),
    .reset       (core_reset_early),
    .test_enable (scan_en),
    .gated_clk   (ingress_clock)
  );

  ftu_clock_gate u_gate_inset (
    .clk         (core_clock),
    .enable      (gate_enable[5]),
    .reset       (core_reset_early),
    .test_enable (scan_en),
    .gated_clk   (inset_clock)
  );

  ftu_clock_gate u_gate_packer (
    .clk         (core_clock),
    .enable      (gate_enable[6]),
    .reset       (core_reset_early),
    .test_enable (scan_en),
    .gated_clk   (packer_clock)
  );

  // -------------------------------------------------------------------------
  // Row control, descriptors and registers
  // -------------------------------------------------------------------------
  logic         strobe_accept;
  logic         decision_hold;
  logic [11:0]  active_rows;
  logic [8:0]   lane_groups;
  logic [7:0]   ingress_words;
  logic [3:0]   frame_tag;
  logic [12:0]  next_output_row;
  logic         ingress_window;
  logic         ingress_payload;
  logic         event_accept;
  logic         event_clear;
  logic [11:0]  row_y;
  logic [43:0]  source_rows;
  logic [19:0]  slot_select;
  logic [4:0]   slot_mask;
  logic         read_next;
  logic [LANES-1:0]    read_now;
  logic [8*LANES-1:0]  read_address;
  logic [5*LANES-1:0]  read_slots;
  logic [20*LANES-1:0] read_select;
  logic [LANES-1:0]    read_capture;
  logic [LANES-1:0]    read_apron;
  logic [LANES-1:0]    read_advance;
  logic [LANES-1:0]    word_load;
  logic [LANES-1:0]    pixel_valid;
  logic [3*LANES-1:0]  pixel_x;
  logic         phase_y;
  logic         inset_start;
  logic         beat_valid;
  logic [1:0]   beat_kind;
  logic [127:0] header;
  logic         ingress_active;
  logic [3:0]   lane_active;
  logic         inset_active;
  logic         early_event;
  logic         underrun_event;
  logic         row_sent_event;
  logic         frame_event;
  logic [16:0]  row_state;
  logic [31:0]  timestamp;
  logic [31:0]  timestamp_next;
  logic [31:0]  strobe_time;
  logic [1:0]   rows_present;
  logic [1:0]   inset_present;

  logic         core_settling;
  logic         pending_enable;
  logic [11:0]  pending_first_active;
  logic [11:0]  pending_active_rows;
  logic [3:0]   pending_prefill_rows;
  logic [10:0]  pending_lane_pixels;
  logic [93:0]  region_active;
  logic [31:0]  commit_time_0;
  logic [31:0]  commit_time_1;
  logic         malformed_event;
  logic         late_event;

  // region set fields, {feather, height, width, top, left, enable} per eye
  logic [1:0]   region_enable;
  logic [19:0]  region_left;
  logic [23:0]  region_top;
  logic [17:0]  region_width;
  logic [23:0]  region_height;
  logic [5:0]   region_feather;

  for (genvar e = 0; e < 2; e++) begin : g_region
    assign region_enable[e]           = region_active[47*e];
    assign region_left[10*e +: 10]    = region_active[47*e + 1 +: 10];
    assign region_top[12*e +: 12]     = region_active[47*e + 11 +: 12];
    assign region_width[9*e +: 9]     = region_active[47*e + 23 +: 9];
    assign region_height[12*e +: 12]  = region_active[47*e + 32 +: 12];
    assign region_feather[3*e +: 3]   = region_active[47*e + 44 +: 3];
  end

  ftu_row_control #(
    .LANES (LANES)
  ) u_row_control (
    .clk                  (core_clock),
    .reset                (core_reset),
    .row_strobe           (egr_row_strobe),
    .frame_start          (egr_frame_start),
    .ingress_payload      (ingress_payload),
    .pending_enable       (pending_enable),
    .pending_first_active (pending_first_active),
    .pending_active_rows  (pending_active_rows),
    .pending_prefill_rows (pending_prefill_rows),
    .pending_lane_pixels  (pending_lane_pixels),
    .region_enable        (region_enable),
    .region_top           (region_top),
    .region_height        (region_height),
    .rows_present         (rows_present),
    .inset_present        (inset_present),
    .strobe_accept        (strobe_accept),
    .decision_hold        (decision_hold),
    .active_rows          (active_rows),
    .lane_groups          (lane_groups),
    .ingress_words        (ingress_words),
    .frame_tag            (frame_tag),
    .next_output_row      (next_output_row),
    .ingress_window       (ingress_window),
    .event_accept         (event_accept),
    .event_clear          (event_clear),
    .row_y                (row_y),
    .source_rows          (source_rows),
    .slot_select          (slot_select),
    .slot_mask            (slot_mask),
    .read_next            (read_next),
    .read_now             (read_now),
    .read_address         (read_address),
    .read_slots           (read_slots),
    .read_select          (read_select),
    .read_capture         (read_capture),
    .read_apron           (read_apron),
    .read_advance         (read_advance),
    .word_load            (word_load),
    .pixel_valid          (pixel_valid),
    .pixel_x              (pixel_x),
    .phase_y              (phase_y),
    .inset_start          (inset_start),
    .beat_valid           (beat_valid),
    .beat_kind            (beat_kind),
    .header               (header),
    .gate_enable          (gate_enable),
    .ingress_active       (ingress_active),
    .lane_active          (lane_active),
    .inset_active         (inset_active),
    .early_event          (early_event),
    .underrun_event       (underrun_event),
    .row_sent_event       (row_sent_event),
    .frame_event          (frame_event),
    .row_state            (row_state),
    .timestamp            (timestamp),
    .timestamp_next       (timestamp_next),
    .strobe_time          (strobe_time)
  );

  ftu_descriptor u_descriptor (
    .desc_clk         (desc_clock),
    .desc_reset       (desc_reset),
    .desc_reset_early (desc_reset_early),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .core_clk         (core_clock),
    .core_reset       (core_reset),
    .core_reset_early (core_reset_early),
    .core_settling    (core_settling),
    .strobe_accept    (strobe_accept),
    .timestamp_next   (timestamp_next),
    .region_active    (region_active),
    .commit_time_0    (commit_time_0),
    .commit_time_1    (commit_time_1)
  );

  ftu_registers u_registers (
    .reg_clk              (reg_clock),
    .reg_reset            (reg_reset),
    .reg_reset_early      (reg_reset_early),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .reg_irq              (reg_irq),
    .core_clk             (core_clock),
    .core_reset           (core_reset),
    .core_settling        (core_settling),
    .pending_enable       (pending_enable),
    .pending_first_active (pending_first_active),
    .pending_active_rows  (pending_active_rows),
    .pending_prefill_rows (pending_prefill_rows),
    .pending_lane_pixels  (pending_lane_pixels),
    .ingress_active       (ingress_active),
    .underrun_event       (underrun_event),
    .early_event          (early_event),
    .malformed_event      (malformed_event),
    .late_event           (late_event),
    .row_sent_event       (row_sent_event),
    .frame_event          (frame_event),
    .row_state            (row_state),
    .timestamp            (timestamp),
    .strobe_time          (strobe_time),
    .commit_time_0        (commit_time_0),
    .commit_time_1        (commit_time_1)
  );

  // -------------------------------------------------------------------------
  // Ingress
  // -------------------------------------------------------------------------
  logic [9:0]   slot_free;
  logic [1:0]   write_bank;
  logic [1:0]   write_bank_free;
  logic         slot_claim;
  logic         slot_fill;
  logic         bank_claim;
  logic         bank_fill;
  logic         packet_eye;
  logic [2:0]   packet_slot;
  logic [11:0]  packet_row;
  logic         packet_bank;
  logic         write_valid;
  logic         write_periphery;
  logic         write_eye;
  logic [2:0]   write_slot;
  logic         write_left;
  logic         write_target_bank;
  logic [7:0]   write_address;
  logic [239:0] write_data;

  ftu_ingress u_ingress (
    .clk               (core_clock),
    .gated_clk         (ingress_clock),
    .reset             (core_reset),
    .reset_early       (core_reset_early),
    .ing_valid         (ing_valid),
    .ing_ready         (ing_ready),
    .payload_open      (ingress_payload),
    .ing_data          (ing_data),
    .ing_last          (ing_last),
    .ingress_window    (ingress_window),
    .ingress_active    (ingress_active),
    .decision_hold     (decision_hold),
    .frame_tag         (frame_tag),
    .next_output_row   (next_output_row),
    .active_rows       (active_rows),
    .lane_words        (ingress_words),
    .read_next         (read_next),
    .slot_mask         (slot_mask),
    .slot_free         (slot_free),
    .write_bank        (write_bank),
    .write_bank_free   (write_bank_free),
    .slot_claim        (slot_claim),
    .slot_fill         (slot_fill),
    .bank_claim        (bank_claim),
    .bank_fill         (bank_fill),
    .packet_eye        (packet_eye),
    .packet_slot       (packet_slot),
    .packet_row        (packet_row),
    .packet_bank       (packet_bank),
    .write_valid       (write_valid),
    .write_periphery   (write_periphery),
    .write_eye         (write_eye),
    .write_slot        (write_slot),
    .write_left        (write_left),
    .write_target_bank (write_target_bank),
    .write_address     (write_address),
    .write_data        (write_data),
    .malformed_event   (malformed_event),
    .late_event        (late_event)
  );

  // -------------------------------------------------------------------------
  // Buffers, one line buffer and one inset buffer per eye
  // -------------------------------------------------------------------------
  logic [511:0] row_words [LANES];
  logic [29:0]  inset_pixel [LANES];
  logic [4:0]   inset_alpha [LANES];

  for (genvar e = 0; e < 2; e++) begin : g_eye
    logic [1023:0] eye_row_words;
    logic [59:0]   eye_inset_pixels;
    logic [9:0]    eye_alpha;

    ftu_line_buffer #(
      .EYE (e)
    ) u_line_buffer (
      .clk             (core_clock),
      .ingress_clk     (ingress_clock),
      .lane_clk        (lane_clock[2*e +: 2]),
      .reset           (core_reset),
      .read_now        (read_now[2*e +: 2]),
      .read_address    (read_address[16*e +: 16]),
      .read_slots      (read_slots[10*e +: 10]),
      .read_select     (read_select[40*e +: 40]),
      .slot_select     (slot_select),
      .source_rows     (source_rows),
      .read_capture    (read_capture[2*e +: 2]),
      .read_apron      (read_apron[2*e +: 2]),
      .read_advance    (read_advance[2*e +: 2]),
      .ingress_active  (ingress_active),
      .write_valid     (write_valid),
      .write_periphery (write_periphery),
      .write_eye       (write_eye),
      .write_slot      (write_slot),
      .write_left      (write_left),
      .write_address   (write_address),
      .write_data      (write_data),
      .slot_claim      (slot_claim),
      .slot_fill       (slot_fill),
      .packet_eye      (packet_eye),
      .packet_slot     (packet_slot),
      .packet_row      (packet_row[10:0]),
      .event_accept    (event_accept),
      .event_clear     (event_clear),
      .next_output_row (next_output_row),
      .slot_free       (slot_free[5*e +: 5]),
      .rows_present    (rows_present[e]),
      .row_words       (eye_row_words)
    );

    ftu_inset_buffer #(
      .EYE (e)
    ) u_inset_buffer (
      .clk               (core_clock),
      .ingress_clk       (ingress_clock),
      .inset_clk         (inset_clock),
      .reset             (core_reset),
      .ingress_active    (ingress_active),
      .write_valid       (write_valid),
      .write_periphery   (write_periphery),
      .write_eye         (write_eye),
      .write_target_bank (write_target_bank),
      .write_address     (write_address),
      .write_data        (write_data),
      .bank_claim        (bank_claim),
      .bank_fill         (bank_fill),
      .packet_eye        (packet_eye),
      .packet_bank       (packet_bank),
      .packet_row        (packet_row),
      .event_accept      (event_accept),
      .event_clear       (event_clear),
      .next_output_row   (next_output_row),
      .row_y             (row_y),
      .write_bank        (write_bank[e]),
      .write_bank_free   (write_bank_free[e]),
      .inset_present     (inset_present[e]),
      .inset_active      (inset_active),
      .inset_start       (inset_start),
      .lane_groups       (lane_groups),
      .region_enable     (region_enable[e]),
      .region_left       (region_left[10*e +: 10]),
      .region_top        (region_top[12*e +: 12]),
      .region_width      (region_width[9*e +: 9]),
      .region_height     (region_height[12*e +: 12]),
      .region_feather    (region_feather[3*e +: 3]),
      .inset_pixels      (eye_inset_pixels),
      .alpha             (eye_alpha)
    );

    for (genvar h = 0; h < 2; h++) begin : g_half
      assign row_words[2*e + h]   = eye_row_words[512*h +: 512];
      assign inset_pixel[2*e + h] = eye_inset_pixels[30*h +: 30];
      assign inset_alpha[2*e + h] = eye_alpha[5*h +: 5];
    end
  end

  // -------------------------------------------------------------------------
  // Lanes and stitch stages
  // -------------------------------------------------------------------------
  logic [LANES*30-1:0] stitched;

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic        upscaled_valid;
    logic [29:0] upscaled;
    logic        stitch_valid;
    logic [29:0] stitch_pixel;

    ftu_clock_gate u_gate (
      .clk         (core_clock),
      .enable      (gate_enable[1 + n]),
      .reset       (core_reset_early),
      .test_enable (scan_en),
      .gated_clk   (lane_clock[n])
    );

    ftu_lane u_lane (
      .clk             (lane_clock[n]),
      .rst             (core_reset),
      .word_load       (word_load[n]),
      .row_words       (row_words[n]),
      .pixel_valid     (pixel_valid[n]),
      .pixel_x         (pixel_x[3*n +: 3]),
      .phase_y         (phase_y),
      .pixel_out_valid (upscaled_valid),
      .pixel_out       (upscaled)
    );

    // values leaving a gated region are qualified by its active flag
    ftu_stitch u_stitch (
      .clk         (packer_clock),
      .rst         (core_reset),
      .in_valid    (upscaled_valid & lane_active[n]),
      .upscaled    (upscaled),
      .inset_pixel (inset_pixel[n]),
      .alpha       (inset_active ? inset_alpha[n] : 5'd0),
      .out_valid   (stitch_valid),
      .pixel       (stitch_pixel)
    );

    assign stitched[30*n +: 30] = stitch_pixel;

    assert property (@(posedge core_clock) disable iff (!row_check)
      (beat_valid && beat_kind == 2'd1) |-> stitch_valid);
  end

  // -------------------------------------------------------------------------
  // Packer
  // -------------------------------------------------------------------------
  ftu_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk        (packer_clock),
    .rst        (core_reset),
    .beat_valid (beat_valid),
    .beat_kind  (beat_kind),
    .header     (header),
    .pixels     (stitched),
    .egr_valid  (egr_valid),
    .egr_sop    (egr_sop),
    .egr_eop    (egr_eop),
    .egr_data   (egr_data)
  );

  // -------------------------------------------------------------------------
  // Assertions: row delay and read-to-port depth of every lane
  // -------------------------------------------------------------------------
  // The header is sampled by the adapter 24 edges after the strobe. Lane A
  // reads word 0 at tick 7, 17 cycles before pixel beat 0, and word m 16
  // cycles before the beat of pixel 16m-4, the first pixel that needs it.
  // Lane B reads word q = LP/16 16 cycles before pixel beat 0 and word q+m
  // 17 cycles before the beat of pixel 16m-4. The header gives LP.
  logic [10:0] egress_beat;
  logic [6:0]  row_pairs;
  logic [4:0]  settled;
  logic        depth_check;

  always_ff @(posedge core_clock) begin
    if (egr_sop) begin
      egress_beat <= '0;
      row_pairs   <= egr_data[30:24];
    end else if (egr_valid) begin
      egress_beat <= egress_beat + 11'd1;
    end
    if (core_reset) begin
      settled <= '0;
    end else if (settled != 5'd31) begin
      settled <= settled + 5'd1;
    end
  end

  assign depth_check = row_check && (settled === 5'd31);

  assert property (@(posedge core_clock) disable iff (!row_check)
    egr_sop |-> $past(egr_row_strobe, 24));

  for (genvar n = 0; n < LANES; n += 2) begin : g_depth_a
    assert property (@(posedge core_clock) disable iff (!depth_check)
      ($past(read_now[n], 16) && $past(read_address[8*n +: 8], 16) != 8'd0)
        |-> (egr_valid && !egr_sop && !egr_eop
             && {1'b0, egress_beat} == {$past(read_address[8*n +: 8], 16), 4'd0} - 12'd4));

    assert property (@(posedge core_clock) disable iff (!depth_check)
      ($past(read_now[n], 17) && $past(read_address[8*n +: 8], 17) == 8'd0)
        |-> (egr_valid && !egr_sop && !egr_eop && egress_beat == 11'd0));

    assert property (@(posedge core_clock) disable iff (!depth_check)
      ($past(read_now[n], 16) && $past(read_address[8*n +: 8], 16) == 8'd0) |-> egr_sop);
  end

  for (genvar n = 1; n < LANES; n += 2) begin : g_depth_b
    assert property (@(posedge core_clock) disable iff (!depth_check)
      ($past(read_now[n], 16) && $past(read_address[8*n +: 8], 16) == {1'b0, row_pairs})
        |-> (egr_valid && !egr_sop && !egr_eop && egress_beat == 11'd0));

    assert property (@(posedge core_clock) disable iff (!depth_check)
      ($past(read_now[n], 17) && $past(read_address[8*n +: 8], 17) != {1'b0, row_pairs})
        |-> (egr_valid && !egr_sop && !egr_eop
             && {1'b0, egress_beat} == {$past(read_address[8*n +: 8], 17) - {1'b0, row_pairs}, 4'd0} - 12'd4));
  end

  // -------------------------------------------------------------------------
  // Assertions: rows decided from the pins, and each lane's reads in a row
  // -------------------------------------------------------------------------
  // A second row decision is made here from the strobe pins and the pending
  // configuration, so that a row that is decided but never sent is caught
  // as well as a packet that leaves unasked. row_tick counts the cycles
  // after the strobe edge k, and the header is on the port in cycle k+23.
  logic        check_strobe;
  logic        check_frame;
  logic        check_reset;
  logic        check_first;
  logic [10:0] check_gap;
  logic [12:0] check_number;
  logic        check_pending;
  logic        check_started;
  logic        check_enable;
  logic [11:0] check_first_active;
  logic [11:0] check_active_rows;
  logic [10:0] check_lane_pixels;

  logic               strobe_seen;
  logic               accept_seen;
  logic               apply_seen;
  logic [12:0]        number_next;
  logic               started_next;
  logic               enable_next;
  logic [11:0]        first_active_next;
  logic [11:0]        active_rows_next;
  logic [10:0]        lane_pixels_next;
  logic signed [13:0] offset_next;
  logic               send_next;

  logic        row_open;
  logic [11:0] row_tick;
  logic [11:0] row_output;
  logic [10:0] row_pixels;
  logic [6:0]  first_word_b;
  logic        row_end;
  logic [7:0]  lane_reads [LANES];

  always_ff @(posedge core_clock) begin
    check_strobe <= egr_row_strobe;
    check_frame  <= egr_frame_start;
    check_reset  <= core_reset;
  end

  // acceptance, row number and applied configuration of interface 3.3
  assign strobe_seen = check_strobe & ~check_reset;
  assign accept_seen = strobe_seen & (check_first | (check_gap >= 11'd2000));
  assign apply_seen  = accept_seen & (check_frame | check_pending);

  always_comb begin
    if (check_frame) begin
      number_next = '0;
    end else if (check_number == 13'h1FFF) begin
      number_next = check_number;
    end else begin
      number_next = check_number + 13'd1;
    end
    started_next      = check_started | apply_seen;
    enable_next       = apply_seen ? pending_enable : check_enable;
    first_active_next = apply_seen ? pending_first_active : check_first_active;
    active_rows_next  = apply_seen ? pending_active_rows : check_active_rows;
    lane_pixels_next  = apply_seen ? {pending_lane_pixels[10:4], 4'd0} : check_lane_pixels;
    offset_next       = $signed({1'b0, number_next}) - $signed({2'b00, first_active_next});
    send_next         = accept_seen && started_next && enable_next && !offset_next[13]
                        && (offset_next[12:0] < {1'b0, active_rows_next});
  end

  assign first_word_b = row_pixels[10:4];
  assign row_end     = row_open && (row_tick == {1'b0, row_pixels} + 12'd24);

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      check_first        <= 1'b1;
      check_gap          <= '0;
      check_number       <= '0;
      check_pending      <= 1'b0;
      check_started      <= 1'b0;
      check_enable       <= 1'b0;
      check_first_active <= 12'd8;
      check_active_rows  <= 12'd3840;
      check_lane_pixels  <= 11'd1920;
      row_open           <= 1'b0;
      row_tick           <= '0;
    end else begin
      if (accept_seen) begin
        check_first <= 1'b0;
        check_gap   <= 11'd1;
      end else if (check_gap != 11'h7FF) begin
        check_gap <= check_gap + 11'd1;
      end

      if (strobe_seen) begin
        check_number       <= number_next;
        check_started      <= started_next;
        check_enable       <= enable_next;
        check_first_active <= first_active_next;
        check_active_rows  <= active_rows_next;
        check_lane_pixels  <= lane_pixels_next;
        check_pending      <= apply_seen ? 1'b0 : (check_pending | check_frame);
      end

      if (send_next) begin
        row_open   <= 1'b1;
        row_tick   <= 12'd1;
        row_output <= offset_next[11:0];
        row_pixels <= lane_pixels_next;
      end else if (row_end) begin
        row_open <= 1'b0;
      end else if (row_open) begin
        row_tick <= row_tick + 12'd1;
      end
    end

    for (int n = 0; n < LANES; n++) begin
      if (send_next) begin
        lane_reads[n] <= '0;
      end else if (read_now[n]) begin
        lane_reads[n] <= lane_reads[n] + 8'd1;
      end
    end
  end

  // header of every decided row, and no other
  assert property (@(posedge core_clock) disable iff (!depth_check)
    (row_open && row_tick == 12'd23)
      |-> (egr_valid && egr_sop && egr_data[11:0] == row_output && egr_data[30:20] == row_pixels));

  assert property (@(posedge core_clock) disable iff (!depth_check)
    egr_sop |-> (row_open && row_tick == 12'd23));

  assert property (@(posedge core_clock) disable iff (!depth_check)
    row_end |-> (egr_valid && egr_eop));

  // Lane A reads words 0 to q and lane B words q to 2q, each once and in
  // order, so a read that never happens fails at the row end.
  for (genvar n = 0; n < LANES; n++) begin : g_row_reads
    logic [7:0] first_word;

    assign first_word = (n % 2 == 0) ? 8'd0 : {1'b0, first_word_b};

    assert property (@(posedge core_clock) disable iff (!depth_check)
      read_now[n] |-> (row_open && read_address[8*n +: 8] == first_word + lane_reads[n]));

    assert property (@(posedge core_clock) disable iff (!depth_check)
      row_end |-> (lane_reads[n] == {1'b0, first_word_b} + 8'd1));

    // read register ticks: capture after each read, upper half moved down
    // at 16m+13 for m < q
    assert property (@(posedge core_clock) disable iff (!depth_check)
      read_capture[n] == $past(read_now[n]));

    assert property (@(posedge core_clock) disable iff (!depth_check)
      read_advance[n] == (row_open && row_tick[3:0] == 4'd13 && row_tick < {1'b0, row_pixels}));

    // apron: lane B's left neighbour loads at k+8, and both lanes take
    // their apron at k+9 and their first word at k+10
    assert property (@(posedge core_clock) disable iff (!depth_check)
      read_apron[n] == (row_open && row_tick == ((n % 2 == 0) ? 12'd9 : 12'd8)));

    assert property (@(posedge core_clock) disable iff (!depth_check)
      (row_open && (row_tick == 12'd9 || row_tick == 12'd10)) |-> word_load[n]);
  end

endmodule
