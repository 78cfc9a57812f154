// ---------------------------------------------------------------------------
// ftu_control_runs.sv : descriptor, strobe, late packet and register runs
// ---------------------------------------------------------------------------

`timescale 1ns/100fs

module ftu_control_runs;

  import ftu_bench_pkg::*;
  import ftu_ref_pkg::*;

  // ---------------------------------------------------------------------------
  // Common steps
  // ---------------------------------------------------------------------------

  // strobe number of row r of a frame whose frame start is strobe number first
  function automatic int strobe_number(int first, int row);
    return first + row;
  endfunction

  function automatic int find_packet(ref ingress_packet list[$], input int kind, input int eye, input int row);
    foreach (list[i])
      if (list[i].kind == kind && list[i].eye == eye && list[i].row == row)
        return i;
    return -1;
  endfunction

  function automatic void expect_underruns(int frame_number, logic [127:0] wanted, string what);
    logic [127:0] got;
    got = ftu_tb.u_host.underrun_map(frame_number);
    if (got != wanted)
      ftu_tb.fail($sformatf("%s: underrun rows (bit 2*row+eye) 0x%0x, expected 0x%0x", what, got, wanted));
  endfunction

  function automatic logic [127:0] rows_of(int eye, int first, int last);
    logic [127:0] map;
    map = '0;
    for (int y = first; y <= last; y++)
      map[2 * y + eye] = 1'b1;
    return map;
  endfunction

  // ---------------------------------------------------------------------------
  // test=descriptor: commits 63, 64 and 65 edges before a strobe, and two
  // sets for one eye 100 and 50 edges before one, the other eye's behind
  // ---------------------------------------------------------------------------

  localparam int FA = 4;
  localparam int AR = 16;

  int latency_low;
  int latency_high;

  // reads COMMIT_TIME_n and pins the descriptor's commit edge
  task automatic read_commit(desc_record d, output longint c);
    logic [31:0] value;
    ftu_tb.u_regs.read(d.eye == 0 ? REG_COMMIT_TIME_0 : REG_COMMIT_TIME_1, value);
    c = ftu_tb.u_model.edge_of(value);
    ftu_tb.u_model.resolve_commit(d, c);
  endtask

  task automatic note_latency(desc_record d, longint c);
    int latency;
    latency = int'(c - d.transfer_edge);
    if (latency < latency_low)
      latency_low = latency;
    if (latency > latency_high)
      latency_high = latency;
  endtask

  // Sends a set so that its commit lands target edges before the next strobe.
  task automatic place(int eye, region_t r, int target, output int achieved);
    longint     earliest;
    longint     k;
    longint     c;
    desc_record d;
    earliest = ftu_tb.u_sink.last_strobe_edge + MIN_SPACING + 8;
    ftu_tb.wait_edge(earliest - target - latency_high);
    ftu_tb.u_desc.send_region(eye, r, d);
    k = d.transfer_edge + latency_high + target;
    if (k < earliest)
      k = earliest;
    ftu_tb.u_sink.strobe_at(k, 1'b0);
    read_commit(d, c);
    note_latency(d, c);
    achieved = int'(k - c);
    ftu_tb.note($sformatf("eye %0d set committed at edge %0d, strobe at edge %0d: k - c = %0d", eye, c, k, achieved));
  endtask

  task automatic run_descriptor();
    region_t     sets [4];
    region_t     off;
    bit [2:0]    done;
    int          achieved;
    int          tries;
    longint      c;
    longint      k;
    longint      c_b;
    longint      c_other;
    desc_record  set_a;
    desc_record  set_b;
    desc_record  other;

    sets[0] = region(1, 1, 0, 4, AR, 2);
    sets[1] = region(1, 2, 0, 3, AR, 4);
    sets[2] = region(1, 0, 0, 4, AR, 1);
    off     = region(0, 1, 0, 4, AR, 2);

    ftu_tb.u_host.jitter = 0;
    ftu_tb.u_host.configure(1'b1, FA, AR, 3, 16);
    ftu_tb.core_cycles(CONFIG_LATENCY);
    ftu_tb.u_host.plan_clear();
    ftu_tb.u_host.inset_every_row[0] = 4;
    ftu_tb.u_host.inset_every_row[1] = 4;
    ftu_tb.u_host.send_region(0, off);
    ftu_tb.u_host.send_region(1, off);
    ftu_tb.u_host.fill_pattern(31, 16, AR);
    ftu_tb.u_host.queue_frame(0, 16, AR);
    ftu_tb.u_host.strobe(1'b1);
    ftu_tb.u_host.calibrate_timestamp();

    // latency from the port to the commit, in blanking
    latency_low  = 1000;
    latency_high = 0;
    for (int n = 0; n < 2; n++) begin
      desc_record d;
      ftu_tb.u_desc.send_region(0, off, d);
      ftu_tb.core_cycles(DESC_LATENCY + 4);
      read_commit(d, c);
      note_latency(d, c);
      ftu_tb.u_host.rows(1);
    end
    ftu_tb.note($sformatf("descriptor latency %0d to %0d edges", latency_low, latency_high));
    ftu_tb.u_host.rows(FA - 3);

    // 63, 64 and 65 edges, each set differing from the one before
    done  = '0;
    tries = 0;
    while (done != 3'b111) begin
      int target;
      target = 63 + (done[0] ? (done[1] ? 2 : 1) : 0);
      place(0, (tries % 2 == 0) ? sets[0] : off, target, achieved);
      if (achieved >= 63 && achieved <= 65)
        done[achieved - 63] = 1'b1;
      tries++;
      if (tries > 9)
        ftu_tb.fail($sformatf("could not place commits at 63, 64 and 65 edges (reached 0b%b)", done));
    end

    // two sets for eye 0 at 100 and 50 edges, then eye 1's set behind them
    ftu_tb.u_host.rows(1);
    k = ftu_tb.u_sink.last_strobe_edge + MIN_SPACING + 20;
    ftu_tb.wait_edge(k - 100 - latency_high - 8);
    ftu_tb.u_desc.send_region(0, sets[1], set_a);
    set_a.commit_low  = set_a.transfer_edge + latency_low;
    set_a.commit_high = set_a.transfer_edge + latency_high;
    k = set_a.transfer_edge + latency_high + 100;
    ftu_tb.wait_edge(k - 50 - latency_high - 8);
    fork
      begin
        ftu_tb.u_desc.send_region(0, sets[0], set_b);
        ftu_tb.u_desc.send_region(1, sets[2], other);
      end
      ftu_tb.u_sink.strobe_at(k, 1'b0);
    join
    read_commit(set_b, c_b);
    read_commit(other, c_other);
    ftu_tb.note($sformatf("set A taken at %0d, set B committed at %0d, eye 1 at %0d, strobe at %0d",
                          set_a.transfer_edge, c_b, c_other, k));
    if (c_b < set_a.commit_low + COMMIT_DELAY || c_b > set_a.commit_high + 2 * COMMIT_DELAY)
      ftu_tb.fail($sformatf("second set committed at edge %0d, not after the first set's 64 edges in staging", c_b));
    if (c_other < c_b || c_other > c_b + COMMIT_DELAY)
      ftu_tb.fail($sformatf("eye 1 set behind the second eye 0 set committed at edge %0d (eye 0 set at %0d)",
                            c_other, c_b));
    ftu_tb.u_host.rows(1);

    while (ftu_tb.u_model.now_state.row_number < FA + AR)
      ftu_tb.u_host.rows(1);
    ftu_tb.u_host.expect_clean_frame(0, "descriptor");
    ftu_tb.u_host.finish("descriptor");
  endtask

  // ---------------------------------------------------------------------------
  // test=strobe: early strobes inside a frame and an early frame start
  // ---------------------------------------------------------------------------

  // The first packet of G(Y) is held back until its header is sampled Y edges
  // after strobe number row_zero + Y, for Y up to last.
  function automatic void offset_groups(ref ingress_packet list[$], input int row_zero, input int last);
    for (int y = 0; y <= last; y++) begin
      int index;
      index = find_packet(list, KIND_INSET, 0, y + 1);
      if (index < 0)
        index = find_packet(list, KIND_INSET, 1, y + 1);
      list[index].after_strobes = row_zero + y;
      list[index].after_margin  = y - 1;
    end
  endfunction

  task automatic run_strobe();
    ingress_packet list[$];
    longint        accepted;
    int            first;
    ftu_tb.u_host.jitter = 0;
    ftu_tb.u_host.configure(1'b1, 4, 14, 3, 16);
    ftu_tb.core_cycles(CONFIG_LATENCY);
    ftu_tb.u_host.plan_clear();
    ftu_tb.u_host.plan(0, 0, region(1, 1, 2, 5, 7, 2));
    ftu_tb.u_host.plan(1, 0, region(1, 0, 0, 8, 14, 0));
    ftu_tb.u_host.send_region(0, region(1, 1, 2, 5, 7, 2));
    ftu_tb.u_host.send_region(1, region(1, 0, 0, 8, 14, 0));
    ftu_tb.u_host.fill_pattern(41, 16, 14);
    ftu_tb.u_host.build_frame(0, 16, 14, list);

    // The header of group G(Y)'s first packet is sampled Y edges after the
    // strobe of row Y, among them the early strobes of rows 4 and 7.
    first = ftu_tb.u_sink.strobes_sent + 1;
    offset_groups(list, strobe_number(first, 4), 12);
    ftu_tb.u_host.queue_list(list);
    ftu_tb.u_host.strobe(1'b1);
    ftu_tb.u_host.calibrate_timestamp();

    // an early strobe in blanking
    ftu_tb.u_host.rows(1);
    ftu_tb.u_sink.strobe_at(ftu_tb.u_model.last_accept_edge + 1200, 1'b0);
    ftu_tb.u_sink.strobe_at(ftu_tb.u_model.last_accept_edge + MIN_SPACING, 1'b0);

    // output row 4 at 1,999 edges loses only its own row, row 6 comes at exactly
    // 2,000, and row 7 is lost to a strobe at 1,000
    ftu_tb.u_host.rows(4);
    accepted = ftu_tb.u_model.last_accept_edge;
    ftu_tb.u_sink.strobe_at(accepted + MIN_SPACING - 1, 1'b0);
    ftu_tb.u_sink.strobe_at(accepted + MIN_SPACING + 300, 1'b0);
    ftu_tb.u_sink.strobe_at(ftu_tb.u_model.last_accept_edge + MIN_SPACING, 1'b0);
    ftu_tb.u_sink.frame_start_alone(ftu_tb.edge_count + 700);
    accepted = ftu_tb.u_model.last_accept_edge;
    ftu_tb.u_sink.strobe_at(accepted + 1000, 1'b0);
    ftu_tb.u_sink.strobe_at(accepted + MIN_SPACING, 1'b0);
    ftu_tb.u_host.rows(6);
    ftu_tb.u_sink.wait_rows_done("strobe frame 1");
    expect_underruns(0, '0, "strobe frame 1");
    if (ftu_tb.u_sink.rows_checked != 14 - 2)
      ftu_tb.fail($sformatf("strobe frame 1: %0d rows sent, expected 12", ftu_tb.u_sink.rows_checked));
    ftu_tb.u_host.check_counters("strobe frame 1");

    // next frame's geometry, then an early strobe with frame start
    ftu_tb.u_host.configure(1'b1, 4, 8, 3, 32);
    ftu_tb.u_host.plan_clear();
    ftu_tb.u_host.plan(0, 0, region(1, 4, 0, 6, 8, 4));
    ftu_tb.u_host.fill_pattern(42, 32, 8);
    ftu_tb.u_host.queue_frame(1, 32, 8);
    ftu_tb.u_host.rows(1);
    ftu_tb.u_host.send_region(0, region(1, 4, 0, 6, 8, 4));
    ftu_tb.u_host.send_region(1, region(0, 0, 0, 0, 0, 0));
    accepted = ftu_tb.u_model.last_accept_edge;
    ftu_tb.u_sink.strobe_at(accepted + MIN_SPACING - 1, 1'b1);
    ftu_tb.u_host.check_row_state("after the early frame start");
    ftu_tb.u_sink.strobe_at(accepted + MIN_SPACING + 400, 1'b0);
    if (ftu_tb.u_model.now_state.frame_number != 1)
      ftu_tb.fail("bench model did not apply the early frame start");
    ftu_tb.u_host.rows(4 + 8 - 1);
    ftu_tb.u_host.expect_clean_frame(1, "strobe frame 2");

    // Frame 3 prefills over a burst of 13 early strobes, one packet's header
    // 0 to 12 edges after each. A late packet of another frame leads the
    // twelve prefill packets.
    ftu_tb.u_host.configure(1'b1, 15, 10, 15, 16);
    ftu_tb.core_cycles(CONFIG_LATENCY);
    ftu_tb.u_host.plan_clear();
    ftu_tb.u_host.plan(0, 0, region(1, 0, 0, 4, 10, 1));
    ftu_tb.u_host.plan(1, 0, region(1, 5, 0, 3, 10, 2));
    ftu_tb.u_host.send_region(0, region(1, 0, 0, 4, 10, 1));
    ftu_tb.u_host.send_region(1, region(1, 5, 0, 3, 10, 2));
    ftu_tb.u_host.fill_pattern(43, 16, 10);
    ftu_tb.u_host.build_frame(2, 16, 10, list);
    list.push_front(ftu_tb.u_host.raw_packet(KIND_INSET, 1, 10, 0, 1));
    first = ftu_tb.u_sink.strobes_sent + 1;
    for (int n = 0; n < 13; n++) begin
      list[n].after_strobes = strobe_number(first, 1 + n);
      list[n].after_margin  = n - 1;
    end
    offset_groups(list, strobe_number(first, 15), 8);
    ftu_tb.u_host.queue_list(list);
    ftu_tb.u_host.strobe(1'b1);
    accepted = ftu_tb.u_model.last_accept_edge;
    for (int n = 1; n <= 13; n++)
      ftu_tb.u_sink.strobe_at(accepted + 140 * n, 1'b0);
    ftu_tb.u_sink.strobe_at(accepted + MIN_SPACING, 1'b0);
    ftu_tb.u_host.rows(10 + 1);
    ftu_tb.u_host.expect_clean_frame(2, "strobe frame 3");
    ftu_tb.u_host.finish("strobe");

    ftu_tb.u_irq.run_strobe_frame();
  endtask

  // ---------------------------------------------------------------------------
  // test=late: late inset and periphery rows, packets of other frames
  // ---------------------------------------------------------------------------

  localparam int LATE_RUN = 260;

  task automatic run_late();
    ingress_packet list[$];
    ingress_packet moved;
    int            first;
    int            index;
    ftu_tb.u_link.gap_percent = 10;

    // frame 0: inset row 6 of eye 1 after the strobe of row 6, periphery row 5
    // of eye 0 after the strobe of row 13
    ftu_tb.u_host.configure(1'b1, 4, 16, 3, 16);
    ftu_tb.core_cycles(CONFIG_LATENCY);
    ftu_tb.u_host.plan_clear();
    ftu_tb.u_host.plan(1, 0, region(1, 1, 0, 5, 16, 1));
    ftu_tb.u_host.send_region(1, region(1, 1, 0, 5, 16, 1));
    ftu_tb.u_host.fill_pattern(51, 16, 16);
    ftu_tb.u_host.build_frame(0, 16, 16, list);
    first = ftu_tb.u_sink.strobes_sent + 1;

    index = find_packet(list, KIND_INSET, 1, 6);
    list[index].after_strobes = strobe_number(first, 4 + 6);
    list[index].after_margin  = 100;

    index = find_packet(list, KIND_PERIPHERY, 0, 5);
    moved = list[index];
    list.delete(index);
    moved.after_strobes = strobe_number(first, 4 + 13);
    moved.after_margin  = 100;
    index = find_packet(list, KIND_INSET, 1, 15);
    list.insert(index, moved);

    ftu_tb.u_host.queue_list(list);
    ftu_tb.u_host.strobe(1'b1);
    ftu_tb.u_host.calibrate_timestamp();
    ftu_tb.u_host.rows(4 + 16);
    ftu_tb.u_sink.wait_rows_done("late frame 0");
    expect_underruns(0, rows_of(1, 6, 6) | rows_of(0, 6, 13), "late frame 0");
    if (ftu_tb.u_model.late_count != 2)
      ftu_tb.fail($sformatf("late frame 0: bench counted %0d late packets, expected 2", ftu_tb.u_model.late_count));
    ftu_tb.u_host.check_counters("late frame 0");

    // frame 1 starts with a packet of frame 0 and one eight frames ahead, and
    // frame 2's packets queue behind frame 1's while frame 1 runs
    ftu_tb.u_host.configure(1'b1, 3, 6, 3, 16);
    ftu_tb.u_host.plan_clear();
    ftu_tb.u_host.plan(0, 0, region(1, 0, 0, 8, 6, 4));
    ftu_tb.u_host.send_region(0, region(1, 0, 0, 8, 6, 4));
    ftu_tb.u_host.send_region(1, region(0, 0, 0, 0, 0, 0));
    ftu_tb.u_host.fill_pattern(52, 16, 6);
    ftu_tb.u_link.push(ftu_tb.u_host.periphery_packet(0, 0, 0, 16));
    ftu_tb.u_link.push(ftu_tb.u_host.inset_packet(0, 1, 9, 8));
    ftu_tb.u_host.queue_frame(1, 16, 6);
    // Frame 2 opens with a run of packets eight frames ahead, enough to carry
    // LATE_COUNT past 256. They sit behind its first packet, so they are
    // decided only once frame 2 has started, and fit in its prefill rows.
    ftu_tb.u_host.fill_pattern(53, 16, 6);
    ftu_tb.u_host.build_frame(2, 16, 6, list);
    for (int n = 0; n < LATE_RUN; n++)
      list.insert(1 + n, (n % 2 == 0) ? ftu_tb.u_host.raw_packet(KIND_INSET, (n / 2) % 2, 10, n % 6, 1 + n % 3)
                                      : ftu_tb.u_host.raw_packet(KIND_PERIPHERY, (n / 2) % 2, 10, n % 3, 1 + n % 2));
    ftu_tb.u_host.queue_list(list);
    ftu_tb.core_cycles(CONFIG_LATENCY);
    ftu_tb.u_host.frame(3 + 6 + 1);
    ftu_tb.u_sink.wait_rows_done("late frame 1");
    expect_underruns(1, '0, "late frame 1");
    if (ftu_tb.u_model.late_count != 4)
      ftu_tb.fail($sformatf("late frame 1: bench counted %0d late packets, expected 4", ftu_tb.u_model.late_count));

    ftu_tb.u_host.frame(3 + 6 + 1);
    ftu_tb.u_host.expect_clean_frame(2, "late frame 2");
    if (ftu_tb.u_model.late_count != 4 + LATE_RUN)
      ftu_tb.fail($sformatf("late frame 2: bench counted %0d late packets, expected %0d", ftu_tb.u_model.late_count,
                            4 + LATE_RUN));
    ftu_tb.u_host.finish("late");
  endtask

  // ---------------------------------------------------------------------------
  // test=registers: reset values, access rules, STATUS, IRQ, malformed packets
  // ---------------------------------------------------------------------------

  task automatic check_timestamp();
    logic [31:0] value;
    longint      start_edge;
    longint      end_edge;
    longint      edge_seen;
    start_edge = ftu_tb.edge_count;
    ftu_tb.u_regs.read(REG_TIMESTAMP, value);
    end_edge = ftu_tb.edge_count;
    edge_seen = ftu_tb.u_model.edge_of(value);
    if (edge_seen < start_edge || edge_seen > end_edge)
      ftu_tb.fail($sformatf("TIMESTAMP names edge %0d, read between edges %0d and %0d",
                            edge_seen, start_edge, end_edge));
  endtask

  task automatic run_registers();
    ingress_packet list[$];
    logic [31:0]   value;
    logic [31:0]   first_stamp;
    int            index;

    // reset values
    ftu_tb.u_regs.read_expect(REG_ID, ID_VALUE, "reset value");
    ftu_tb.u_regs.check_rw_registers("reset value");
    ftu_tb.u_regs.read_expect(REG_STATUS, 32'd0, "reset value");
    for (logic [11:0] a = REG_UNDERRUN_COUNT; a <= REG_ROWS_SENT; a += 4)
      if (a != REG_TIMESTAMP)
        ftu_tb.u_regs.read_expect(a, 32'd0, "reset value");
    ftu_tb.u_regs.read(REG_TIMESTAMP, first_stamp);
    ftu_tb.u_regs.read(REG_TIMESTAMP, value);
    if (first_stamp == 0 || value <= first_stamp)
      ftu_tb.fail($sformatf("TIMESTAMP read 0x%08x then 0x%08x", first_stamp, value));
    if (ftu_tb.reg_irq !== 1'b0)
      ftu_tb.fail("reg_irq high after reset");

    // read and write access to every writable register, and the byte lanes ignored
    for (logic [11:0] a = REG_CONTROL; a <= REG_IRQ_ENABLE; a += 4) begin
      ftu_tb.u_regs.write(a, 32'hFFFF_FFFF);
      ftu_tb.u_regs.check_rw_registers("all ones");
      ftu_tb.u_regs.write(a | 12'h3, 32'h5A5A_A5A5);
      ftu_tb.u_regs.check_rw_registers("pattern");
    end
    ftu_tb.u_regs.write(REG_ID, 32'h0);
    ftu_tb.u_regs.read_expect(REG_ID | 12'h2, ID_VALUE, "ID after a write");

    // unmapped addresses read 0, ignore writes and are acknowledged
    for (int n = 0; n < 5; n++) begin
      logic [11:0] a;
      a = (n == 0) ? 12'h048 : (n == 1) ? 12'h04C : (n == 2) ? 12'h100 : (n == 3) ? 12'h7FC : 12'hFFC;
      ftu_tb.u_regs.write(a, 32'hFFFF_FFFF);
      ftu_tb.u_regs.read_expect(a, 32'd0, "unmapped address");
    end
    ftu_tb.u_regs.check_rw_registers("after unmapped writes");

    // accesses back to back, each started in the cycle after the last acknowledge
    ftu_tb.u_regs.write(REG_IRQ_ENABLE, 32'hF);
    ftu_tb.u_regs.access_now(1'b0, REG_ID, 32'd0, value);
    for (int n = 0; n < 12; n++) begin
      logic [11:0] a;
      a = 12'(4 * ($urandom % 18));
      ftu_tb.u_regs.access_now(1'b0, a, 32'd0, value);
      if (a == REG_ID && value != ID_VALUE)
        ftu_tb.fail($sformatf("back-to-back read of ID gave 0x%08x", value));
      ftu_tb.u_regs.access_now(1'b1, REG_STATUS, 32'd0, value);
    end

    // a frame with malformed, late and early events
    ftu_tb.u_host.configure(1'b1, 4, 12, 3, 16);
    ftu_tb.core_cycles(CONFIG_LATENCY);
    ftu_tb.u_host.plan_clear();
    ftu_tb.u_host.plan(0, 0, region(1, 1, 2, 4, 2, 1));
    ftu_tb.u_host.plan(1, 0, region(1, 1, 4, 6, 2, 2));
    ftu_tb.u_host.send_region(0, region(1, 1, 2, 4, 2, 1));
    ftu_tb.u_host.send_region(1, region(1, 1, 4, 6, 2, 2));
    ftu_tb.u_host.fill_pattern(61, 16, 12);
    ftu_tb.u_host.build_frame(0, 16, 12, list);
    // junk and a stale frame ahead of the prefill, more malformed headers
    // between its periphery rows, and bad lengths on rows the frame needs.
    // Eye 1's inset row 4, the packet after the over-long inset row 3 of
    // eye 0, waits for its row and must then be written as a good row.
    list.push_front(ftu_tb.u_host.raw_packet(0, 0, 0, 1, 3));
    list.push_front(ftu_tb.u_host.raw_packet(3, 1, 0, 2, 1));
    list.push_front(ftu_tb.u_host.periphery_packet(1, 0, 15, 16));
    list.insert(12, ftu_tb.u_host.raw_packet(KIND_PERIPHERY, 0, 0, 1, 0));
    list.insert(13, ftu_tb.u_host.raw_packet(KIND_PERIPHERY, 1, 0, 6, 2));
    list.insert(14, ftu_tb.u_host.raw_packet(KIND_INSET, 0, 0, 12, 2));
    index = find_packet(list, KIND_PERIPHERY, 1, 5);
    list[index].beats.delete(list[index].beats.size() - 1);
    index = find_packet(list, KIND_PERIPHERY, 0, 5);
    list[index].beats.push_back('1);
    list[index].beats.push_back('0);
    index = find_packet(list, KIND_INSET, 0, 3);
    list[index] = ftu_tb.u_host.raw_packet(KIND_INSET, 0, 0, 3, INSET_BEATS + 1);
    ftu_tb.u_host.queue_list(list);
    ftu_tb.u_host.strobe(1'b1);
    ftu_tb.u_host.calibrate_timestamp();
    check_timestamp();
    ftu_tb.u_host.rows(2);
    ftu_tb.u_sink.strobe_at(ftu_tb.u_model.last_accept_edge + 500, 1'b0);
    ftu_tb.u_host.rows(4 + 12 - 3);
    ftu_tb.u_sink.wait_rows_done("registers frame");
    expect_underruns(0, rows_of(0, 3, 3) | rows_of(0, 6, 11) | rows_of(1, 6, 11), "registers frame");
    if (ftu_tb.u_model.malformed_count != 8)
      ftu_tb.fail($sformatf("bench counted %0d malformed packets, expected 8", ftu_tb.u_model.malformed_count));
    ftu_tb.u_host.finish("registers frame");

    // STATUS bits clear one at a time, and reg_irq follows IRQ_ENABLE
    if (ftu_tb.u_model.status[3:0] != 4'hF)
      ftu_tb.fail($sformatf("bench expected every STATUS event, has 0x%x", ftu_tb.u_model.status));
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      ftu_tb.u_regs.write(REG_IRQ_ENABLE, 32'(1 << bit_index));
      ftu_tb.u_host.check_status("one IRQ enable");
      ftu_tb.u_regs.write(REG_STATUS, 32'd0);
      ftu_tb.u_host.check_status("write of 0 to STATUS");
      ftu_tb.u_regs.write(REG_STATUS, 32'(1 << bit_index));
      ftu_tb.u_model.status_clear(4'(1 << bit_index));
      ftu_tb.u_host.check_status("one bit cleared");
    end
    ftu_tb.u_regs.write(REG_IRQ_ENABLE, 32'hF);
    ftu_tb.u_host.check_status("all cleared");
    check_timestamp();

    ftu_tb.u_irq.run_registers_frame();
  endtask

endmodule
