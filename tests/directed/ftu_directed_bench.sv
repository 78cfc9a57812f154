// ---------------------------------------------------------------------------
// ftu_directed_bench.sv : inset packets, descriptors, resets and their checks
// ---------------------------------------------------------------------------

`timescale 1ns/100fs

module ftu_directed_bench #(
  parameter real WATCHDOG_NS = 100000.0
);

  import ftu_ref_pkg::*;

  ftu_directed_host #(.WATCHDOG_NS(WATCHDOG_NS)) host ();

  localparam int SPACING       = 2000;
  localparam int LANDING_EDGES = 16;

  // A beat of a packet whose row has been strobed waits only for the
  // decision hold after a strobe and for read slots, never for a row, so a
  // stall of ing_ready longer than this is an error.
  localparam int STALL_LIMIT = 64;

  localparam logic [11:0] REG_CONTROL       = 12'h004;
  localparam logic [11:0] REG_UNDERRUN      = 12'h020;
  localparam logic [11:0] REG_EARLY         = 12'h024;
  localparam logic [11:0] REG_MALFORMED     = 12'h028;
  localparam logic [11:0] REG_LATE          = 12'h02C;
  localparam logic [11:0] REG_COMMIT_TIME_1 = 12'h040;
  localparam logic [11:0] REG_ROWS_SENT     = 12'h044;

`ifdef FTU_W256
  localparam string CONFIG   = "foyer_ftu_w256";
  localparam int    PARTS    = 1;
  localparam int    BUS_BITS = 240;
`else
  localparam string CONFIG   = "foyer_ftu";
  localparam int    PARTS    = 2;
  localparam int    BUS_BITS = 120;
`endif

  // -------------------------------------------------------------------------
  // Frame settings and region sets
  // -------------------------------------------------------------------------
  int      first_active = 3;
  int      active_rows  = 14;
  int      prefill_rows = 3;
  int      lane_pixels  = 1920;
  int      image        = 0;
  region_t regions [2];

  // seed of the run
  int seed = 1;

  function automatic void take_seed();
    void'($value$plusargs("seed=%d", seed));
    image = seed;
  endfunction

  function automatic int pick(int salt, int low, int high);
    return low + int'(mix32(32'(seed) * 32'h9E3779B9 ^ 32'(salt) * 32'h85EBCA6B) % 32'(high - low + 1));
  endfunction

  task automatic configure(int fa, int ar, int pf, int lp, bit enable);
    first_active = fa;
    active_rows  = ar;
    prefill_rows = pf;
    lane_pixels  = lp;
    host.write_register(host.REG_FIRST_ACTIVE, fa);
    host.write_register(host.REG_ACTIVE_ROWS, ar);
    host.write_register(host.REG_PREFILL_ROWS, pf);
    host.write_register(host.REG_LANE_PIXELS, lp);
    host.write_register(REG_CONTROL, {31'd0, enable});
  endtask

  // -------------------------------------------------------------------------
  // Descriptors
  // -------------------------------------------------------------------------
  localparam real DESC_QUARTER_NS = 1.0;

  realtime descriptor_time = 0.0;
  event    descriptor_taken;

  task automatic send_descriptor(logic [63:0] data);
    bit taken;
    int cycles;
    @(posedge host.desc_clk);
    #(DESC_QUARTER_NS);
    host.desc_valid = 1'b1;
    host.desc_data  = data;
    cycles = 0;
    do begin
      @(negedge host.desc_clk);
      taken = (host.desc_ready === 1'b1);
      @(posedge host.desc_clk);
      cycles++;
    end while (!taken && cycles < 20000);
    if (!taken)
      host.fail($sformatf("descriptor %h not taken", data));
    descriptor_time = $realtime;
    -> descriptor_taken;
    #(DESC_QUARTER_NS);
    host.desc_valid = 1'b0;
  endtask

  task automatic send_region(int eye, region_t region_set);
    regions[eye] = region_set;
    send_descriptor(descriptor(eye, region_set, 16'hC0DE));
  endtask

  // -------------------------------------------------------------------------
  // Row strobes
  // -------------------------------------------------------------------------
  int     row_number = -1;
  longint accepted_edge = -1;
  longint strobe_edge [int];
  bit     strobe_accepted [int];
  int     strobe_count = 0;

  task automatic strobe(longint sample_edge, bit frame_start);
    host.strobe_at(sample_edge, frame_start);
    row_number = frame_start ? 0 : row_number + 1;
    strobe_edge[row_number]     = host.last_strobe_edge;
    strobe_accepted[row_number] = (accepted_edge < 0) || (host.last_strobe_edge - accepted_edge >= SPACING);
    if (strobe_accepted[row_number])
      accepted_edge = host.last_strobe_edge;
    strobe_count++;
  endtask

  // output row of the last strobe, early or accepted
  function automatic int strobed_row();
    return row_number - first_active;
  endfunction

  // A frame of strobes at the minimum spacing, row 0 with frame start. Row
  // early_row, if any, comes early_lead edges before its slot, and the rows
  // after it keep the slots.
  bit     strobes_running = 1'b0;
  longint plan_first;
  int     plan_count;
  int     plan_early_row;
  int     plan_early_lead;

  task automatic start_strobes(longint first_edge, int count, int early_row = -1, int early_lead = 0);
    plan_first      = first_edge;
    plan_count      = count;
    plan_early_row  = early_row;
    plan_early_lead = early_lead;
    strobes_running = 1'b1;
  endtask

  task automatic wait_strobes();
    wait (!strobes_running);
  endtask

  initial
    forever begin
      wait (strobes_running);
      for (int row = 0; row < plan_count; row++) begin
        if (plan_early_row >= 0 && row == plan_early_row)
          strobe(plan_first + SPACING * row - plan_early_lead, row == 0);
        else if (plan_early_row >= 0 && row > plan_early_row)
          strobe(plan_first + SPACING * (row - 1), row == 0);
        else
          strobe(plan_first + SPACING * row, row == 0);
      end
      strobes_running = 1'b0;
    end

  // One accepted strobe at the next free slot, then 100 cycles, after which
  // a row packet of 16 pixels has left.
  task automatic quiet_row(bit frame_start);
    longint slot;
    slot = host.edge_count + 10;
    if (accepted_edge >= 0 && slot < accepted_edge + SPACING)
      slot = accepted_edge + SPACING;
    strobe(slot, frame_start);
    while (host.edge_count < host.last_strobe_edge + 100)
      @(posedge host.core_clk);
    #(host.CORE_PERIOD_NS / 4.0);
  endtask

  // -------------------------------------------------------------------------
  // Ingress packets, with the edge of every beat taken
  // -------------------------------------------------------------------------
  typedef struct {
    int     kind;
    int     eye;
    int     row;
    int     group;
    int     payload;
    int     taken;
    longint header_edge;
    longint first_edge;
    longint stop_edge;
    longint last_edge;
  } packet_t;

  packet_t packets [$];
  int      offered_group = -1000;
  bit      offering = 1'b0;

  function automatic logic [255:0] header_beat(int kind, int eye, int tag, int row);
    logic [255:0] header;
    header        = '0;
    header[1:0]   = 2'(kind);
    header[2]     = 1'(eye);
    header[11:8]  = 4'(tag);
    header[23:12] = 12'(row);
    return header;
  endfunction

  function automatic logic [255:0] inset_payload(int eye, int row, int beat, int words);
    logic [255:0] data;
    data = {2{8'h3C, 120'd0}};
    for (int half = 0; half < 2; half++)
      if (2 * beat + half < words)
        for (int k = 0; k < 4; k++)
          data[128*half + 30*k +: 30] = inset_pixel(host.SEED, image, eye, row, 4 * (2 * beat + half) + k);
    return data;
  endfunction

  // Sends one packet at full rate. With pause_after > 0 the link controller
  // stops after that many payload beats and offers the rest from resume_delay
  // edges after the strobe of row number resume_row.
  task automatic send_packet(int kind, int eye, int tag, int row, int words, int group,
                             int pause_after = 0, int resume_row = 0, int resume_delay = 0);
    packet_t packet;
    int      beats;
    int      index;
    beats  = (kind == 1) ? lane_pixels / 8 : (words + 1) / 2;
    packet = '{kind: kind, eye: eye, row: row, group: group, payload: beats, taken: 0,
               header_edge: -1, first_edge: -1, stop_edge: -1, last_edge: -1};
    packets.push_back(packet);
    index = packets.size() - 1;
    offered_group = group;
    offering      = 1'b1;
    host.send_beat(header_beat(kind, eye, tag, row), 1'b0);
    packets[index].header_edge = host.edge_count;
    for (int b = 0; b < beats; b++) begin
      if (pause_after > 0 && b == pause_after) begin
        packets[index].stop_edge = host.edge_count;
        offering = 1'b0;
        wait (row_number >= resume_row);
        while (host.edge_count < strobe_edge[resume_row] + resume_delay - 1) begin
          @(posedge host.core_clk);
          #(host.CORE_PERIOD_NS / 4.0);
        end
        offering = 1'b1;
      end
      if (kind == 1)
        host.send_beat(host.periphery_beat(image, eye, row, b), b == beats - 1);
      else
        host.send_beat(inset_payload(eye, row, b, words), b == beats - 1);
      if (b == 0)
        packets[index].first_edge = host.edge_count;
      packets[index].taken++;
    end
    packets[index].last_edge = host.edge_count;
    offering = 1'b0;
  endtask

  function automatic int inset_words(int eye, int y);
    return inset_row(regions[eye], y) ? int'(regions[eye].w) : 0;
  endfunction

  // Packet order of interface section 4.3. The inset packet of row
  // pause_row of eye 0 stops after pause_after beats until resume_delay
  // edges after the strobe of that row.
  task automatic send_frame(int tag, int pause_row = -1, int pause_after = 0, int resume_delay = 0);
    int rows;
    rows = active_rows / 2;
    for (int b = 0; b < 5 && b < rows; b++)
      for (int eye = 0; eye < 2; eye++)
        send_packet(1, eye, tag, b, 0, -prefill_rows);
    for (int eye = 0; eye < 2; eye++)
      if (inset_words(eye, 0) > 0)
        send_packet(2, eye, tag, 0, inset_words(eye, 0), -prefill_rows);
    for (int y = 0; y <= active_rows - 2; y++) begin
      for (int eye = 0; eye < 2; eye++)
        if (inset_words(eye, y + 1) > 0) begin
          if (y + 1 == pause_row && eye == 0)
            send_packet(2, eye, tag, y + 1, inset_words(eye, y + 1), y, pause_after, first_active + y + 1,
                        resume_delay);
          else
            send_packet(2, eye, tag, y + 1, inset_words(eye, y + 1), y);
        end
      if (y % 2 == 0 && y >= 4 && y / 2 + 3 < rows)
        for (int eye = 0; eye < 2; eye++)
          send_packet(1, eye, tag, y / 2 + 3, 0, y);
    end
  endtask

  function automatic int find_packet(int kind, int eye, int row);
    foreach (packets[i])
      if (packets[i].kind == kind && packets[i].eye == eye && packets[i].row == row)
        return i;
    return -1;
  endfunction

  // An inset packet of row y is late if it is decided after the strobe of
  // row y. Its first payload beat shows the decision, which a strobe holds
  // off for 7 edges, so a first beat up to 9 edges after the strobe may be
  // either.
  function automatic void late_insets(output int least, output int most);
    longint reach;
    least = 0;
    most  = 0;
    foreach (packets[i])
      if (packets[i].kind == 2 && strobe_edge.exists(first_active + packets[i].row)) begin
        reach = strobe_edge[first_active + packets[i].row];
        if (packets[i].first_edge > reach + 9)
          least++;
        if (packets[i].first_edge > reach)
          most++;
      end
  endfunction

  // Every packet of G(y) must have been taken before the strobe of the next
  // row (interface section 4.3).
  function automatic void check_group(int y);
    longint row_end;
    string  kind;
    row_end = strobe_edge[first_active + y + 1];
    foreach (packets[i]) begin
      kind = (packets[i].kind == 1) ? "periphery" : "inset";
      if (packets[i].group == y && (packets[i].last_edge < 0 || packets[i].last_edge >= row_end))
        host.fail($sformatf("G(%0d): %s packet of row %0d, eye %0d taken up to edge %0d, after the strobe of row %0d at %0d",
                            y, kind, packets[i].row, packets[i].eye, packets[i].last_edge, y + 1, row_end));
    end
  endfunction

  // -------------------------------------------------------------------------
  // ing_ready held low for an eligible packet
  // -------------------------------------------------------------------------
  int     stall = 0;
  int     longest_stall = 0;
  longint longest_stall_edge = 0;

  always @(negedge host.core_clk) begin
    if (host.ing_valid === 1'b1 && host.ing_ready !== 1'b1 && offering && offered_group <= strobed_row()
        && row_number >= 0) begin
      stall++;
      if (stall > longest_stall) begin
        longest_stall      = stall;
        longest_stall_edge = host.edge_count;
      end
      if (stall == STALL_LIMIT + 1)
        host.fail($sformatf("ing_ready low for more than %0d cycles with a beat of G(%0d) offered after its strobe",
                            STALL_LIMIT, offered_group));
    end else begin
      stall = 0;
    end
  end

  // -------------------------------------------------------------------------
  // Row packets with inset, against the reference functions
  // -------------------------------------------------------------------------
  function automatic logic [29:0] output_pixel(int eye, int y, int x);
    logic [29:0] upscaled;
    int          alpha;
    upscaled = host.expected_pixel(image, eye, y, x, lane_pixels, active_rows);
    alpha    = alpha_at(regions[eye], x, y);
    if (alpha == 0)
      return upscaled;
    return blend(upscaled, inset_pixel(host.SEED, image, eye, y, x - 4 * int'(regions[eye].x)), alpha);
  endfunction

  // Underrun bits set in either_mask may take either value. Pixels of an
  // eye that the header marks as underrun are not compared.
  function automatic void check_row(int index, int y, int tag, logic [1:0] underrun, logic [1:0] either_mask);
    logic [127:0] header;
    logic [127:0] expected;
    logic [1:0]   inset;
    logic [1:0]   marked;
    logic [31:0]  crc;
    logic [29:0]  pixel;
    longint       strobe_at;
    int           pixel_errors;
    string        row_name;
    row_name  = $sformatf("row %0d", y);
    strobe_at = strobe_edge[first_active + y];
    header    = host.received[index].header;
    host.rows_checked++;
    if (host.received[index].header_edge - strobe_at != host.D_ROW)
      host.fail($sformatf("%s: header sampled %0d edges after its strobe, expected %0d",
                          row_name, host.received[index].header_edge - strobe_at, host.D_ROW));
    for (int eye = 0; eye < 2; eye++)
      inset[eye] = inset_row(regions[eye], y);
    marked   = header[17:16];
    expected = row_header(y, tag, (underrun & ~either_mask) | (marked & either_mask), inset, lane_pixels);
    if (header !== expected)
      host.fail($sformatf("%s: header %h, expected %h", row_name, header, expected));
    if (host.received[index].beats.size() != lane_pixels)
      host.fail($sformatf("%s: %0d pixel beats, expected %0d", row_name, host.received[index].beats.size(),
                          lane_pixels));
    crc = crc_beat(32'hFFFFFFFF, header);
    for (int n = 0; n < host.received[index].beats.size(); n++)
      crc = crc_beat(crc, host.received[index].beats[n]);
    if (host.received[index].crc !== {96'd0, crc})
      host.fail($sformatf("%s: CRC beat %h, expected %h", row_name, host.received[index].crc, crc));
    pixel_errors = 0;
    for (int n = 0; n < host.received[index].beats.size() && n < lane_pixels; n++) begin
      if (host.received[index].beats[n][127:120] !== 8'd0)
        pixel_errors++;
      for (int lane = 0; lane < 4; lane++) begin
        if (marked[lane / 2] !== 1'b0)
          continue;
        pixel = output_pixel(lane / 2, y, (lane % 2 == 0) ? n : lane_pixels + n);
        host.pixels_checked++;
        if (host.received[index].beats[n][30*lane +: 30] !== pixel) begin
          pixel_errors++;
          if (pixel_errors <= 4)
            host.fail($sformatf("%s beat %0d lane %0d: pixel %h, expected %h",
                                row_name, n, lane, host.received[index].beats[n][30*lane +: 30], pixel));
        end
      end
    end
    if (pixel_errors > 0)
      host.fail($sformatf("%s: %0d pixel errors", row_name, pixel_errors));
  endfunction

  // -------------------------------------------------------------------------
  // Inset macros: writes kept and reads not interleaved with writes
  // -------------------------------------------------------------------------
  // A write that meets a read of its macro must wait, never be dropped, so
  // each write on the bus at the inset buffer's ports must reach its macro's
  // pins in order within a few cycles. No bank may be written between two
  // reads of one row, so that its lanes never read a row that changes.
  typedef struct {
    logic [7:0]          address;
    logic [BUS_BITS-1:0] data;
    longint              edge_number;
  } inset_write_t;

  int inset_writes = 0;
  int inset_reads = 0;
  int macro_errors = 0;

  function automatic void macro_fail(string message);
    macro_errors++;
    if (macro_errors <= 10)
      host.fail(message);
  endfunction

  for (genvar e = 0; e < 2; e++) begin : g_eye
    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic [PARTS-1:0] part_read;
      logic [PARTS-1:0] part_write;
      int               row_seen = 0;
      bit               row_read = 1'b0;
      bit               written_after_read = 1'b0;

      for (genvar p = 0; p < PARTS; p++) begin : g_part
        inset_write_t        pending [$];
        logic                pin_ce;
        logic                pin_we;
        logic [7:0]          pin_address;
        logic [BUS_BITS-1:0] pin_data;
        logic                bus_write;
        logic [7:0]          bus_address;
        logic [BUS_BITS-1:0] bus_data;

`ifdef FTU_W256
        assign pin_ce      = host.dut.g_eye[e].u_inset_buffer.g_bank[b].u_sram.u_macro.ce_in;
        assign pin_we      = host.dut.g_eye[e].u_inset_buffer.g_bank[b].u_sram.u_macro.we_in;
        assign pin_address = host.dut.g_eye[e].u_inset_buffer.g_bank[b].u_sram.u_macro.addr_in;
        assign pin_data    = host.dut.g_eye[e].u_inset_buffer.g_bank[b].u_sram.u_macro.wd_in[BUS_BITS-1:0];
        assign bus_write   = host.dut.g_eye[e].u_inset_buffer.write_valid
                             & host.dut.g_eye[e].u_inset_buffer.ingress_active
                             & ~host.dut.g_eye[e].u_inset_buffer.write_periphery
                             & (host.dut.g_eye[e].u_inset_buffer.write_eye == 1'(e))
                             & (host.dut.g_eye[e].u_inset_buffer.write_target_bank == 1'(b));
`else
        assign pin_ce      = host.dut.g_eye[e].u_inset_buffer.g_bank[b].g_part[p].u_sram.u_macro.ce_in;
        assign pin_we      = host.dut.g_eye[e].u_inset_buffer.g_bank[b].g_part[p].u_sram.u_macro.we_in;
        assign pin_address = host.dut.g_eye[e].u_inset_buffer.g_bank[b].g_part[p].u_sram.u_macro.addr_in;
        assign pin_data    = host.dut.g_eye[e].u_inset_buffer.g_bank[b].g_part[p].u_sram.u_macro.wd_in[BUS_BITS-1:0];
        assign bus_write   = host.dut.g_eye[e].u_inset_buffer.write_valid
                             & host.dut.g_eye[e].u_inset_buffer.ingress_active
                             & ~host.dut.g_eye[e].u_inset_buffer.write_periphery
                             & (host.dut.g_eye[e].u_inset_buffer.write_eye == 1'(e))
                             & (host.dut.g_eye[e].u_inset_buffer.write_target_bank == 1'(b))
                             & (host.dut.g_eye[e].u_inset_buffer.write_part == 1'(p));
`endif
        assign bus_address   = host.dut.g_eye[e].u_inset_buffer.write_address;
        assign bus_data      = host.dut.g_eye[e].u_inset_buffer.write_data;
        assign part_read[p]  = (pin_ce === 1'b1) && (pin_we === 1'b0);
        assign part_write[p] = (pin_ce === 1'b1) && (pin_we === 1'b1);

        always @(negedge host.core_clk) begin
          if (host.dut.core_reset !== 1'b0) begin
            pending.delete();
          end else begin
            if (part_write[p]) begin
              if (pending.size() == 0) begin
                macro_fail($sformatf("eye %0d bank %0d part %0d: write of word %0d at the macro without a write on the bus",
                                     e, b, p, pin_address));
              end else begin
                if (pin_address !== pending[0].address || pin_data !== pending[0].data)
                  macro_fail($sformatf("eye %0d bank %0d part %0d: macro writes word %0d, the bus wrote word %0d at edge %0d",
                                       e, b, p, pin_address, pending[0].address, pending[0].edge_number));
                void'(pending.pop_front());
              end
            end
            if (pending.size() > 0 && host.edge_count - pending[0].edge_number > LANDING_EDGES) begin
              macro_fail($sformatf("eye %0d bank %0d part %0d: write of word %0d from edge %0d not at the macro after %0d cycles",
                                   e, b, p, pending[0].address, pending[0].edge_number, LANDING_EDGES));
              void'(pending.pop_front());
            end
            if (bus_write === 1'b1) begin
              pending.push_back('{address: bus_address, data: bus_data, edge_number: host.edge_count});
              inset_writes++;
            end
          end
        end
      end

      // reads and writes of the bank since the last strobe
      always @(negedge host.core_clk) begin
        if (strobe_count != row_seen) begin
          row_seen           = strobe_count;
          row_read           = 1'b0;
          written_after_read = 1'b0;
        end
        if (|part_read) begin
          inset_reads++;
          if (written_after_read)
            macro_fail($sformatf("eye %0d bank %0d: written between two reads of one row", e, b));
          row_read           = 1'b1;
          written_after_read = 1'b0;
        end
        if (|part_write && row_read)
          written_after_read = 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Resets of one domain, started at a time or after a descriptor
  // -------------------------------------------------------------------------
  localparam int CORE_RESET = 0;
  localparam int DESC_RESET = 1;
  localparam int REG_RESET  = 2;

  bit      reset_pending = 1'b0;
  bit      reset_after_descriptor = 1'b0;
  int      reset_domain;
  realtime reset_start;
  int      reset_cycles;

  // The pin falls a quarter period after the first edge of its own clock at
  // or after start_ns, and stays low for the given number of cycles.
  task automatic schedule_reset(int domain, realtime start_ns, int cycles);
    reset_domain           = domain;
    reset_start            = start_ns;
    reset_cycles           = cycles;
    reset_after_descriptor = 1'b0;
    reset_pending          = 1'b1;
  endtask

  // as above, offset_ns after the desc_clk edge of the next descriptor taken
  task automatic schedule_reset_after_descriptor(int domain, realtime offset_ns, int cycles);
    reset_domain           = domain;
    reset_start            = offset_ns;
    reset_cycles           = cycles;
    reset_after_descriptor = 1'b1;
    reset_pending          = 1'b1;
  endtask

  task automatic wait_reset();
    wait (!reset_pending);
  endtask

  initial
    forever begin
      wait (reset_pending);
      if (reset_after_descriptor) begin
        @(descriptor_taken);
        reset_start = descriptor_time + reset_start;
      end
      if (reset_start > $realtime)
        #(reset_start - $realtime);
      case (reset_domain)
        CORE_RESET: begin
          @(posedge host.core_clk);
          #(host.CORE_PERIOD_NS / 4.0);
          host.core_rst_n = 1'b0;
          repeat (reset_cycles) @(posedge host.core_clk);
          #(host.CORE_PERIOD_NS / 4.0);
          host.core_rst_n = 1'b1;
        end
        DESC_RESET: begin
          @(posedge host.desc_clk);
          #(host.DESC_PERIOD_NS / 4.0);
          host.desc_rst_n = 1'b0;
          repeat (reset_cycles) @(posedge host.desc_clk);
          #(host.DESC_PERIOD_NS / 4.0);
          host.desc_rst_n = 1'b1;
        end
        default: begin
          @(posedge host.reg_clk);
          #(host.REG_PERIOD_NS / 4.0);
          host.reg_rst_n = 1'b0;
          repeat (reset_cycles) @(posedge host.reg_clk);
          #(host.REG_PERIOD_NS / 4.0);
          host.reg_rst_n = 1'b1;
        end
      endcase
      reset_pending = 1'b0;
    end

  // -------------------------------------------------------------------------
  // Held data of the clock crossings
  // -------------------------------------------------------------------------
  ftu_held_check #(.WIDTH(32), .NAME("read_hold"), .TARGET("register")) read_check (
    .source_clk   (host.core_clk),
    .target_clk   (host.reg_clk),
    .target_reset (host.dut.reg_reset),
    .data         (host.dut.u_registers.read_hold),
    .announce     (host.dut.u_registers.read_acknowledge),
    .sync_stage   (host.dut.u_registers.u_sync_read_acknowledge.stage),
    .sync_out     (host.dut.u_registers.u_sync_read_acknowledge.q),
    .edge_count   (host.edge_count)
  );

  ftu_held_check #(.WIDTH(4), .NAME("status_hold"), .TARGET("register")) status_check (
    .source_clk   (host.core_clk),
    .target_clk   (host.reg_clk),
    .target_reset (host.dut.reg_reset),
    .data         (host.dut.u_registers.status_hold),
    .announce     (host.dut.u_registers.status_request),
    .sync_stage   (host.dut.u_registers.u_sync_status_request.stage),
    .sync_out     (host.dut.u_registers.u_sync_status_request.q),
    .edge_count   (host.edge_count)
  );

  ftu_held_check #(.WIDTH(40), .NAME("config_hold"), .TARGET("core")) config_check (
    .source_clk   (host.reg_clk),
    .target_clk   (host.core_clk),
    .target_reset (host.dut.core_reset),
    .data         (host.dut.u_registers.config_hold),
    .announce     (host.dut.u_registers.config_request),
    .sync_stage   (host.dut.u_registers.u_sync_config_request.stage),
    .sync_out     (host.dut.u_registers.u_sync_config_request.q),
    .edge_count   (host.edge_count)
  );

  ftu_held_check #(.WIDTH(48), .NAME("descriptor hold_data"), .TARGET("core")) descriptor_check (
    .source_clk   (host.desc_clk),
    .target_clk   (host.core_clk),
    .target_reset (host.dut.core_reset),
    .data         (host.dut.u_descriptor.hold_data),
    .announce     (host.dut.u_descriptor.request),
    .sync_stage   (host.dut.u_descriptor.u_sync_request.stage),
    .sync_out     (host.dut.u_descriptor.u_sync_request.q),
    .edge_count   (host.edge_count)
  );

  // -------------------------------------------------------------------------
  // End of test
  // -------------------------------------------------------------------------
  task automatic finish(string name);
    int held_errors;
    held_errors = read_check.errors + status_check.errors + config_check.errors + descriptor_check.errors;
    $display("configuration %s", CONFIG);
    $display("handshakes: read %0d, status %0d, config %0d, descriptor %0d",
             read_check.handshakes, status_check.handshakes, config_check.handshakes,
             descriptor_check.handshakes);
    $display("held data changed in a target reset: read %0d, status %0d, config %0d, descriptor %0d",
             read_check.excused, status_check.excused, config_check.excused, descriptor_check.excused);
    $display("held data violations %0d", held_errors);
    $display("inset macros: %0d writes on the bus, %0d reads, %0d errors", inset_writes, inset_reads, macro_errors);
    $display("longest eligible ing_ready stall %0d cycles, ending at edge %0d", longest_stall, longest_stall_edge);
    host.errors += held_errors;
    host.finish_test(name);
  endtask

endmodule
